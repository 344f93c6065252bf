# ==============================================================================
# report.tcl  det_tile timing and area at placement
# ==============================================================================

source flow/common/stage.tcl
source flow/common/report.tcl
open_stage 3_5_spares

set report_dir $build_dir/reports/3_place
file mkdir $report_dir

report_placed_timing $report_dir
report_cell_summary  $report_dir $slvt_pattern $clock_gate_pattern
report_net scan_en > $report_dir/scan_enable.txt
