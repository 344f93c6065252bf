# ==============================================================================
# otemanu_det_lp.shift.sdc  Top low-power build, scan shift mode, 100 MHz
# ==============================================================================

# The low-power build keeps the 800 MHz level's constraints
source constraints/otemanu_det.shift.sdc
