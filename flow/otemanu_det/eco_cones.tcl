# ==============================================================================
# eco_cones.tcl  fan-in cones of the changed registers, patched netlist
# ==============================================================================

source flow/common/stage.tcl
source flow/otemanu_det/eco_settings.tcl

read_timing_views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $design

set block [ord::get_db_block]

# Registers keep their RTL name with a suffix for the cell kind
proc register_inst {block register} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "${register}\$*" [$inst getName]] || [$inst getName] eq $register} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO cones: register $register matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# A register, a macro or a port ends a cone
proc cone_leaves {net} {
    set leaves {}
    set gates  0
    set queue  [list $net]
    array set seen {}
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[info exists seen([$net getName])]} {
            continue
        }
        set seen([$net getName]) 1
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} {
            foreach bterm [$net getBTerms] {
                lappend leaves port:[$bterm getName]
            }
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            lappend leaves [regsub {\$.*$} [$inst getName] {}]
            continue
        }
        incr gates
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && ![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    list [lsort -unique $leaves] $gates
}

set channel [open $build_dir/eco_cones.tcl w]
puts $channel "# Leaves of the changed registers' fan-in cones in $::env(ECO_NETLIST),"
puts $channel "# written by flow/otemanu_det/eco_cones.tcl"
foreach register $eco_registers {
    set inst [register_inst $block $register]
    lassign [cone_leaves [[$inst findITerm D] getNet]] leaves gates
    puts $channel [list set eco_leaves($register) $leaves]
    puts [format "ECO cones: %-28s %3d gates, %3d leaves" $register $gates [llength $leaves]]
}
close $channel
