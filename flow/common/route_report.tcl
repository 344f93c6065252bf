# ==============================================================================
# route_report.tcl  extraction and timing of a routed stage
# ==============================================================================

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/common/report.tcl

set stage $::env(REPORT_STAGE)

open_clocked_stage $stage

set report_dir $build_dir/reports/$stage
file mkdir $report_dir

# Parasitics
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$stage.spef
read_routed_spef $build_dir/$stage.spef

# Timing at each corner
foreach corner {slow fast} {
    report_checks -scene $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $report_dir/setup_$corner.txt
    report_checks -scene $corner -path_delay min -group_path_count 5 -digits 1 \
        > $report_dir/hold_$corner.txt
    if {"port_paths" in $routed_reports} {
        report_checks -scene $corner -path_delay max -from [all_inputs] -digits 1 > $report_dir/input_$corner.txt
        report_checks -scene $corner -path_delay max -to [all_outputs] -digits 1  > $report_dir/output_$corner.txt
    }
}
report_corner_slack $report_dir/slack.txt {slow fast}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
report_clock_tree $report_dir {slow fast}

# Level reports
if {"cells" in $routed_reports} {
    report_cell_summary $report_dir $slvt_pattern $clock_gate_pattern
}
if {"clock_sinks" in $routed_reports} {
    report_clock_sinks $report_dir/clock_sinks.txt
    puts [exec cat $report_dir/clock_sinks.txt]
}
