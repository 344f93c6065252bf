# ==============================================================================
# mode_timing.tcl  otemanu_det extracted timing of one mode
# ==============================================================================

source flow/common/stage.tcl
source flow/common/report.tcl

set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)

open_clocked_stage $stage
read_routed_spef $build_dir/$stage.spef

set report_dir $build_dir/reports/$stage
file mkdir $report_dir

# Setup at the slow corner, hold at both
report_checks -scene slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/${mode}_setup_slow.txt
foreach corner {slow fast} {
    report_checks -scene $corner -path_delay min -group_path_count 5 -digits 1 > $report_dir/${mode}_hold_$corner.txt
}
report_corner_slack $report_dir/${mode}_slack.txt {slow fast}
