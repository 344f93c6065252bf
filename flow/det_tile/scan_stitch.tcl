# ==============================================================================
# scan_stitch.tcl  det_tile scan chains by location
# ==============================================================================

source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage 3_1_global_place

stitch_scan_chains $scan_chain_count $scan_column_width $scan_buffer_cell \
    $build_dir/scan_chains.txt -reset $scan_reset

save_stage 3_2_scan_stitch
write_verilog $build_dir/3_2_scan_stitch.v
