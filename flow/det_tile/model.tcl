# ==============================================================================
# model.tcl  det_tile timing model at placement
# ==============================================================================

source flow/common/stage.tcl
source flow/common/model.tcl

read_timing_views
read_db $build_dir/3_4_detail_place.odb
source $rc_script

write_block_model $::env(SDC_FILE) $build_dir/${design}_place_ss.lib
