# ==============================================================================
# otemanu_det_900.shift.sdc  otemanu_det_900 scan shift mode, 100 MHz
# ==============================================================================

# Scan shift runs at 10 ns with the same port budgets in both grades
source constraints/otemanu_det.shift.sdc
