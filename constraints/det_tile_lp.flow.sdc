# ==============================================================================
# det_tile_lp.flow.sdc  det_tile_lp layout constraints, scan enable free
# ==============================================================================

# The low-power build keeps the 800 MHz level's constraints
source constraints/det_tile.flow.sdc
