# ==============================================================================
# det_tile_lp.shift.sdc  det_tile_lp scan shift mode, 100 MHz
# ==============================================================================

# The low-power build keeps the 800 MHz level's constraints
source constraints/det_tile.shift.sdc
