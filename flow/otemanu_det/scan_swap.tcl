# ==============================================================================
# scan_swap.tcl  otemanu_det flops to scan flops
# ==============================================================================

source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage 2_3_power_grid

swap_scan_flops scan_en

save_stage 2_4_scan_swap
