# ==============================================================================
# detail_place.tcl  otemanu_det legal placement
# ==============================================================================

source flow/common/stage.tcl
open_stage 3_3_resize

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_4_detail_place
write_verilog $build_dir/3_4_detail_place.v
