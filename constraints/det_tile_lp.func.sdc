# ==============================================================================
# det_tile_lp.func.sdc  det_tile_lp functional mode, 800 MHz
# ==============================================================================

# The low-power build keeps the 800 MHz level's constraints
source constraints/det_tile.func.sdc
