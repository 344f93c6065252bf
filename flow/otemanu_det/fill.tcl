# ==============================================================================
# fill.tcl  otemanu_det filler cells and routed-layout checks
# ==============================================================================

source flow/common/stage.tcl

open_clocked_stage 5_2_detail_route

set report_dir $build_dir/reports/5_route
file mkdir $report_dir

# The partial blockages that kept room for buffers beside the SRAM pins
# would also keep the fill out, which cuts the rows' wells off their taps
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $report_dir/fill_drc.rpt

save_stage 5_3_fill
write_verilog $build_dir/5_3_fill.v
