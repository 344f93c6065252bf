# ==============================================================================
# place_global.tcl  otemanu_det global placement
# ==============================================================================

source flow/common/stage.tcl
open_stage 2_3_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement \
    -density       $place_density \
    -timing_driven \
    -random_seed   1

save_stage 3_1_place_global
