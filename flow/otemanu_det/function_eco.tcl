# ==============================================================================
# function_eco.tcl  functional ECO of release 1.2 on the routed base
# ==============================================================================

source flow/common/stage.tcl
source flow/common/report.tcl
source flow/otemanu_det/eco_registers.tcl
source $build_dir/eco_cones.tcl

open_clocked_stage 6_1_eco

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set report_dir $build_dir/reports/7_function_eco
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Base as it stands
# ------------------------------------------------------------------------------

# Every placed cell of the base, to show afterwards that none has moved
array set base_place {}
foreach inst [$block getInsts] {
    set base_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Gates of the old cones, from each register's D pin back to registers,
# macros and ports
set old_cone {}
foreach root $eco_roots {
    set queue [list [[[$block findInst [lindex $root 0]] findITerm D] getNet]]
    while {[llength $queue] > 0} {
        set driver [output_iterm [lindex $queue 0]]
        set queue  [lrange $queue 1 end]
        if {$driver eq {}} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst getName] in $old_cone} {
            continue
        }
        lappend old_cone [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && ![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
}
puts "ECO: old cones hold [llength $old_cone] gates"

# ------------------------------------------------------------------------------
# New cones
# ------------------------------------------------------------------------------

global_route -start_incremental

# Cells and nets take an eco_ prefix, since the new netlist's names repeat
# those of the base
proc eco_name {name} {
    return "eco_[string trimleft $name _\\]"
}

set added_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [eco_name $name]]
    if {$inst eq "NULL"} {
        error "ECO: instance [eco_name $name] exists"
    }
    lappend added_cells $inst
}

# Leaves are found in the base by the register's or port's name
array set net_of {}
set touched_nets {}
foreach entry $eco_nets {
    set name [lindex $entry 0]
    switch [lindex $entry 1] {
        cone {
            set net [odb::dbNet_create $block [eco_name $name]]
            if {$net eq "NULL"} {
                error "ECO: net [eco_name $name] exists"
            }
        }
        pin {
            lassign [lrange $entry 2 end] leaf pin
            set inst [$block findInst $leaf]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
                error "ECO: leaf $leaf/$pin is not in the base"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        port {
            set net [[$block findBTerm [lindex $entry 2]] getNet]
        }
    }
    set net_of($name) $net
    lappend touched_nets [$net getName]
}

foreach connection $eco_connections {
    lassign $connection cell pin name
    set iterm [[$block findInst [eco_name $cell]] findITerm $pin]
    odb::dbITerm_connect $iterm $net_of($name)
}

# Each register's D pin moves to its new cone
foreach root $eco_roots {
    lassign $root register name
    set d_pin [[$block findInst $register] findITerm D]
    lappend touched_nets [[$d_pin getNet] getName]
    odb::dbITerm_disconnect $d_pin
    odb::dbITerm_connect $d_pin $net_of($name)
}

# Gates of the old cones that now drive nothing are removed, with their
# output nets. Their input nets lose a load and are routed again.
set removed_cells {}
set removed_nets  {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach name $old_cone {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs [$iterm getNet]
            } else {
                lappend touched_nets [[$iterm getNet] getName]
            }
        }
        lappend removed_cells $name
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
                lappend removed_nets [$net getName]
                odb::dbNet_destroy $net
            }
        }
        set sweeping 1
    }
}
puts "ECO: [llength $added_cells] cells added, [llength $removed_cells] gates removed"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The new cells start at the centre of the cells that they join, and only
# they may move in legalisation. The fill is drawn again afterwards.
set touched_nets [lsort -unique $touched_nets]
set x_sum 0
set y_sum 0
set count 0
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[info exists base_place([$inst getName])] && ![[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            incr x_sum $x
            incr y_sum $y
            incr count
        }
    }
}
set centre_x [expr {$x_sum / $count}]
set centre_y [expr {$y_sum / $count}]
puts [format "ECO: new cells start at (%.3f, %.3f) um" [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

remove_fillers
foreach inst $added_cells {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
}

array set base_status {}
foreach inst [$block getInsts] {
    if {![info exists base_place([$inst getName])]} {
        continue
    }
    set base_status([$inst getName]) [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[info exists base_status([$inst getName])]} {
        $inst setPlacementStatus $base_status([$inst getName])
    }
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing of the change
# ------------------------------------------------------------------------------

# Only paths through the new cells are judged here. Should one miss, only
# the new cells are repaired, with every base cell and net left as it is.
estimate_parasitics -placement
set new_pins {}
foreach root $eco_roots {
    lappend new_pins [get_pins -of_objects [get_cells [lindex $root 0]] -filter "direction == input && name == D"]
}
report_checks -path_delay max -to $new_pins -digits 1 -format full_clock_expanded > $report_dir/setup_new_paths.txt
report_checks -path_delay min -to $new_pins -digits 1 -format full_clock_expanded > $report_dir/hold_new_paths.txt
set worst_new 1e30
foreach pin $new_pins {
    foreach path_end [find_timing_paths -to $pin -path_delay max] {
        set worst_new [expr {min($worst_new, [sta::time_sta_ui [$path_end slack]])}]
    }
}
puts [format "ECO: worst setup slack into the changed registers %.1f ps" $worst_new]
if {$worst_new < $route_setup_margin} {
    foreach inst [$block getInsts] {
        if {[info exists base_status([$inst getName])]} {
            $inst setDoNotTouch 1
        }
    }
    repair_timing -setup -setup_margin $route_setup_margin
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
}

# ------------------------------------------------------------------------------
# Routing of the nets whose pins changed
# ------------------------------------------------------------------------------

set rerouted {}
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] \
    -top_routing_layer    [lindex [split $routing_layers -] 1] \
    -or_seed              $route_seed \
    -output_drc           $report_dir/route_drc.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $report_dir/eco_drc.rpt

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set moved 0
set base_kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists base_place($name)]} {
        continue
    }
    incr base_kept
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $base_place($name)} {
        incr moved
    }
}
set fill_removed 0
foreach name [array names base_place] {
    if {[$block findInst $name] eq "NULL" && $name ni $removed_cells} {
        incr fill_removed
    }
}

set channel [open $report_dir/eco.txt w]
puts $channel [format "%-36s %8d" "Cells added"                  [llength $added_cells]]
puts $channel [format "%-36s %8d" "Gates removed"                [llength $removed_cells]]
puts $channel [format "%-36s %8d" "Nets removed"                 [llength $removed_nets]]
puts $channel [format "%-36s %8d" "Nets routed again"            [llength $rerouted]]
puts $channel [format "%-36s %8d" "Base cells moved or resized"  $moved]
puts $channel [format "%-36s %8d" "Base fill cells not redrawn"  $fill_removed]
puts $channel [format "%-36s %8.1f" "Setup into changed registers, ps" $worst_new]
puts $channel ""
puts $channel "Removed gates: [lsort $removed_cells]"
puts $channel "Routed nets: [lsort $rerouted]"
close $channel
puts [exec cat $report_dir/eco.txt]

save_stage 7_1_function_eco
write_verilog $build_dir/7_1_function_eco.v
