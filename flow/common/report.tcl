# ==============================================================================
# report.tcl  timing, area and checks of a placed stage
# ==============================================================================

# Timing with placement parasitics and an ideal clock
proc report_placed_timing {report_dir} {
    estimate_parasitics -placement

    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $report_dir/setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 \
        > $report_dir/hold_paths.txt
    report_checks -path_delay max -from [all_inputs] -digits 1 \
        > $report_dir/input_paths.txt
    report_checks -path_delay max -to [all_outputs] -digits 1 \
        > $report_dir/output_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $report_dir/electrical.txt
    check_setup -verbose > $report_dir/check_setup.txt
    report_checks -unconstrained -path_delay max -group_path_count 5 \
        > $report_dir/unconstrained.txt

    puts [format "Setup: worst slack %.1f ps, total negative %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts [format "Hold: worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Cells by kind and threshold flavour, and utilization of the core. Spares
# and their ties are counted apart, and in the area and utilization.
proc report_cell_summary {report_dir slvt_pattern clock_gate_pattern} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0
    set slvt  0
    set taps  0
    set flops 0
    set gates 0
    set area  0.0
    set fill  0
    set spares 0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            incr fill
            continue
        }
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set area [expr {$area + $cell_area}]
        if {[string match $::spare_pattern [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + $cell_area}]
            continue
        }
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
            incr taps
            continue
        }
        incr cells
        if {[string match $slvt_pattern [$master getName]]} { incr slvt }
        if {[string match $clock_gate_pattern [$master getName]]} {
            incr gates
        } elseif {[$master isSequential]} {
            incr flops
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set die [$block getDieArea]

    set channel [open $report_dir/cells.txt w]
    puts $channel [format "die_um            %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    puts $channel [format "core_um           %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
    puts $channel [format "cells             %d" $cells]
    puts $channel [format "registers         %d" $flops]
    puts $channel [format "clock_gates       %d" $gates]
    puts $channel [format "tap_cells         %d" $taps]
    puts $channel [format "fill_cells        %d" $fill]
    puts $channel [format "slvt_cells        %d" $slvt]
    puts $channel [format "slvt_share_pct    %.1f" [expr {100.0 * $slvt / $cells}]]
    puts $channel [format "spare_cells       %d" $spares]
    puts $channel [format "spare_area_um2    %.1f" $spare_area]
    puts $channel [format "cell_area_um2     %.1f" $area]
    puts $channel [format "utilization_pct   %.1f" [expr {100.0 * $area / $core_area}]]
    puts $channel [format "without_spares_pct %.1f" [expr {100.0 * ($area - $spare_area) / $core_area}]]
    close $channel
    puts [read [set in [open $report_dir/cells.txt]]][close $in]
}

# Worst and total negative slack of a corner, in ps
proc corner_slack {corner side} {
    set worst [get_property [find_timing_paths -scenes $corner -path_delay $side] slack]
    set total 0.0
    foreach path [find_timing_paths -scenes $corner -path_delay $side -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [list $worst $total]
}

# Setup and hold of each corner, one line each, also into a file
proc report_corner_slack {report_file corners} {
    set channel [open $report_file w]
    foreach corner $corners {
        lassign [corner_slack $corner max] setup_worst setup_total
        lassign [corner_slack $corner min] hold_worst hold_total
        set line [format "%-6s setup_wns_ps %8.1f  setup_tns_ps %9.1f  hold_wns_ps %8.1f  hold_tns_ps %9.1f" \
            $corner $setup_worst $setup_total $hold_worst $hold_total]
        puts $line
        puts $channel $line
    }
    close $channel
}

# Parasitics of a routed stage, into the corners that the level names, or
# once for every corner where it names none
proc read_routed_spef {spef_file} {
    if {[llength $::spef_corners] == 0} {
        read_spef $spef_file
        return
    }
    foreach corner $::spef_corners {
        read_spef -corner $corner $spef_file
    }
}
