# ==============================================================================
# det_tile_900.shift.sdc  det_tile_900 scan shift mode, 100 MHz
# ==============================================================================

# Scan shift runs at 10 ns with the same port budgets in both grades
source constraints/det_tile.shift.sdc
