# ==============================================================================
# check.tcl  otemanu_det checks after global placement
# ==============================================================================

source flow/common/stage.tcl
source flow/common/check.tcl

set report_dir $build_dir/reports/3_place
file mkdir $report_dir

read_timing_views
read_db $build_dir/3_2_scan_stitch.odb
strict_queries
read_sdc $::env(SDC_FILE)
loose_queries

check_constrained $report_dir/check_setup.txt
check_macros
check_supplies
