# ==============================================================================
# fill.tcl  det_tile filler cells and routed-layout checks
# ==============================================================================

source flow/common/stage.tcl

open_clocked_stage 5_2_detail_route

set report_dir $build_dir/reports/5_route
file mkdir $report_dir

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# Checks of the routed layout
detailed_route -check_only -output_drc $report_dir/fill_drc.rpt
check_antennas -report_file $report_dir/fill_antenna.txt

save_stage 5_3_fill
write_verilog $build_dir/5_3_fill.v
