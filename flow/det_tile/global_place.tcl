# ==============================================================================
# global_place.tcl  det_tile timing-driven global placement
# ==============================================================================

source flow/common/stage.tcl
open_stage 2_4_scan_swap

global_placement \
    -timing_driven \
    -density $place_density \
    -pad_left  $place_padding \
    -pad_right $place_padding

save_stage 3_1_global_place
