# ==============================================================================
# clock_repair.tcl  setup and hold repair after the tree
# ==============================================================================

source flow/common/stage.tcl
source flow/common/clock.tcl

open_clocked_stage 4_1_clock_tree
if {$clock_wire_layer ne ""} {
    set_wire_rc -clock -layer $clock_wire_layer
}

set report_dir $build_dir/reports/4_cts
file mkdir $report_dir

# Setup, then hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1                            > $report_dir/hold_paths.txt
if {"clock_sinks" in $repair_reports} {
    report_clock_tree $report_dir {slow fast}
    report_clock_sinks $report_dir/clock_sinks.txt
}
report_tns
report_worst_slack -max
report_worst_slack -min

save_stage 4_2_clock_repair
