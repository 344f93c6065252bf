# ==============================================================================
# otemanu_det_lp.func.sdc  Top low-power build, functional mode, 800 MHz
# ==============================================================================

# The low-power build keeps the 800 MHz level's constraints
source constraints/otemanu_det.func.sdc
