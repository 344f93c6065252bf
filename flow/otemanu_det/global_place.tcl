# ==============================================================================
# global_place.tcl  otemanu_det timing-driven global placement
# ==============================================================================

source flow/common/stage.tcl
open_stage 2_4_scan_swap

global_placement \
    -timing_driven \
    -density     $place_density \
    -pad_left    $place_padding \
    -pad_right   $place_padding \
    -keep_resize_below_overflow 0 \
    -random_seed 1

save_stage 3_1_global_place
