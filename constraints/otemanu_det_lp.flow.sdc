# ==============================================================================
# otemanu_det_lp.flow.sdc  Top low-power build, layout constraints, scan enable free
# ==============================================================================

# The low-power build keeps the 800 MHz level's constraints
source constraints/otemanu_det.flow.sdc
