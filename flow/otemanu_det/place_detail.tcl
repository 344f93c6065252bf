# ==============================================================================
# place_detail.tcl  otemanu_det electrical repair and legalization
# ==============================================================================

source flow/common/stage.tcl
open_stage 3_1_place_global

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_2_place_detail
