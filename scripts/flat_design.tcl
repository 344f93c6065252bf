# ==============================================================================
# flat_design.tcl  both levels' netlists and parasitics in one session
# ==============================================================================

source flow/common/platform.tcl

# ------------------------------------------------------------------------------
# Liberty by corner
# ------------------------------------------------------------------------------

# The platform lists the slow corner. The other corners' files differ only
# in the corner's name. The register files have a typical view only, and
# both are read, since the derivative's block holds the 128-word one.
proc corner_libraries {corner} {
    set libraries {}
    foreach slow $::slow_libs {
        set library [string map [list _SS_ _${corner}_] $slow]
        if {![file readable $library]} {
            puts "$::check_name: FAIL: no $corner view $library"
            exit 1
        }
        lappend libraries $library
    }
    lappend libraries $::lib_dir/fakeregfile_64x64.lib $::lib_dir/fakeregfile_128x64.lib
    return $libraries
}

proc read_corner {corner} {
    foreach library [corner_libraries $corner] {
        read_liberty $library
    }
}

# ------------------------------------------------------------------------------
# Flat design
# ------------------------------------------------------------------------------

# The top's netlist with every tile instance bound to the tile's netlist,
# each level with its own parasitics
proc read_flat_design {top_netlist top_spef tile_netlist tile_spef} {
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design otemanu_det

    set tiles [get_cells -filter "ref_name == det_tile"]
    if {[llength $tiles] != 16} {
        puts "$::check_name: FAIL: [llength $tiles] tile instances linked, not 16"
        exit 1
    }
    read_spef $top_spef
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_spef
    }
    return $tiles
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Latest arrival of the rising clock edge at a pin, or an empty string
proc rise_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e20} {
        return ""
    }
    return $arrival
}

# Clock pins of the edge-triggered registers, without clock gates and macros
# The register file's Liberty does not mark it a macro. Its clock pins are
# clocked early on purpose (hold at its inputs) and are reported apart.
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[string match fakeregfile_* [get_property $cell ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}
