# ==============================================================================
# clock_latency.tcl  clock insertion and skew across both levels
# ==============================================================================

source scripts/check_common.tcl

set level [require_env LEVEL]
check_begin check-latency-$level
require_env FLOW_HOME
source scripts/flat_design.tcl
set_thread_count [require_env THREADS]

# Limits in ps
set tile_low         110.0
set tile_high        180.0
set corner_limit     595.0
set tile_pin_limit   415.0
set skew_limit       100.0

# Nominal latency at the slow corner, without the on-chip variation derate
read_corner SS

# Latency counts from the clock pin, so the constraints are read without
# the driving cells that stand for the drivers outside the pins
proc read_constraints_from_pins {sdc} {
    set channel [open $sdc]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lmap line $lines { expr {[string match "set_driving_cell*" [string trim $line]] ? [continue] : $line} }]
    set copy [file tempfile name .sdc]
    puts $copy [join $kept \n]
    close $copy
    read_sdc $name
    file delete $name
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The tile alone stands for one copy from its clock pin. The flat block adds
# the top's tree from the corner pin.
if {$level eq "det_tile"} {
    read_db [require_file [require_env DATABASE]]
    read_constraints_from_pins [require_file [require_env SDC]]
    source $rc_script
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef [require_file $::env(SPEF)]
        figure "parasitics" $::env(SPEF)
    } else {
        estimate_parasitics -placement
        figure "parasitics" "estimated from placement"
    }
    set tiles {}
} else {
    set tiles [read_flat_design \
        [require_file [require_env TOP_NETLIST]] [require_file [require_env TOP_SPEF]] \
        [require_file [require_env TILE_NETLIST]] [require_file [require_env TILE_SPEF]]]
    read_constraints_from_pins [require_file [require_env SDC]]
    figure "parasitics" "$::env(TOP_SPEF), $::env(TILE_SPEF) in each tile"
}
set_propagated_clock [all_clocks]
unset_timing_derate

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Tile of a pin, by its instance path, or the top
proc owner {pin} {
    set name [get_full_name $pin]
    foreach tile $::tiles {
        if {[string first "[get_full_name $tile]/" $name] == 0} { return [get_full_name $tile] }
    }
    return top
}

set arrivals  [dict create]
set unclocked 0
foreach pin [register_clock_pins] {
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
        incr unclocked
        continue
    }
    dict lappend arrivals [owner $pin] $arrival
}
figure "registers without a clock" $unclocked
if {$unclocked > 0} {
    fault "$unclocked register clock pins see no clock edge"
}
if {[dict size $arrivals] == 0} {
    puts "$::check_name: FAIL: no register clock pin found"
    exit 1
}

proc span {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# ------------------------------------------------------------------------------
# Tile clock pin to tile flops
# ------------------------------------------------------------------------------

# A tile's clock pin is timed where its net enters the first cells inside
# the tile, since the flat netlist has no point at the pin itself.
proc entry_arrival {net prefix} {
    set first {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        if {$prefix ne "" && [string first $prefix [get_full_name $pin]] != 0} continue
        set arrival [rise_arrival $pin]
        if {$arrival ne ""} { lappend first $arrival }
    }
    if {[llength $first] == 0} {
        fault "no clocked cell on net [get_full_name $net] behind $prefix"
        return 0.0
    }
    tcl::mathfunc::min {*}$first
}

set corner_arrival [rise_arrival [get_ports clk]]
if {$corner_arrival eq ""} {
    puts "$::check_name: FAIL: no clock edge at the clk port"
    exit 1
}

proc tile_pin_arrival {tile} {
    if {$tile eq "top"} {
        return $::corner_arrival
    }
    entry_arrival [get_nets $tile/clk] "$tile/"
}

set pin_arrivals   {}
foreach tile [expr {$level eq "det_tile" ? "top" : [lmap tile $tiles { get_full_name $tile }]}] {
    if {![dict exists $arrivals $tile]} {
        fault "no register of $tile sees the clock"
        continue
    }
    set pin_arrival [tile_pin_arrival $tile]
    lassign [span [dict get $arrivals $tile]] early late
    set low  [expr {$early - $pin_arrival}]
    set high [expr {$late - $pin_arrival}]
    lappend pin_arrivals $pin_arrival
    set label [expr {$tile eq "top" ? "det_tile" : $tile}]
    figure "$label clock pin to flops, ps" [format "%.1f to %.1f" $low $high]
    if {$low < $tile_low || $high > $tile_high} {
        fault [format "%s flops are %.1f to %.1f ps from its clock pin, outside %.0f to %.0f" \
            $label $low $high $tile_low $tile_high]
    }
}

if {$level eq "det_tile"} {
    lassign [span [dict get $arrivals top]] early late
    figure "skew inside the tile, ps" [format %.1f [expr {$late - $early}]]
    check_end
}

# ------------------------------------------------------------------------------
# Corner pin to every register
# ------------------------------------------------------------------------------

set all_arrivals [lmap arrival [concat {*}[dict values $arrivals]] { expr {$arrival - $corner_arrival} }]
set pin_arrivals [lmap arrival $pin_arrivals { expr {$arrival - $corner_arrival} }]
lassign [span $all_arrivals] earliest latest
lassign [span $pin_arrivals] first_pin last_pin
lassign [span [dict get $arrivals top]] top_early top_late
set top_early [expr {$top_early - $corner_arrival}]
set top_late  [expr {$top_late - $corner_arrival}]

figure "registers timed"                      [llength $all_arrivals]
figure "top registers, ps"                    [format "%.1f to %.1f" $top_early $top_late]
figure "corner pin to tile clock pins, ps"    [format "%.1f to %.1f (limit %.0f)" $first_pin $last_pin $tile_pin_limit]
figure "corner pin to any register, ps"       [format "%.1f to %.1f (limit %.0f)" $earliest $latest $corner_limit]
figure "skew across the block, ps"            [format "%.1f (limit %.0f)" [expr {$latest - $earliest}] $skew_limit]

if {$last_pin > $tile_pin_limit} {
    fault [format "a tile clock pin is reached %.1f ps after the corner pin, more than %.0f" $last_pin $tile_pin_limit]
}
if {$latest > $corner_limit} {
    fault [format "a register is clocked %.1f ps after the corner pin, more than %.0f" $latest $corner_limit]
}
if {$latest - $earliest > $skew_limit} {
    fault [format "skew across the block is %.1f ps, more than %.0f" [expr {$latest - $earliest}] $skew_limit]
}

# SRAM clock pins, for the record
set sram_arrivals [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*"] -filter "direction == input"] {
    expr {[get_property $pin is_clock] ? [rise_arrival $pin] : [continue]}
}]
if {[llength $sram_arrivals] > 0} {
    lassign [span $sram_arrivals] early late
    figure "SRAM clock pins, ps" [format "%.1f to %.1f" [expr {$early - $corner_arrival}] [expr {$late - $corner_arrival}]]
}

check_end
