# ==============================================================================
# det_tile.flow.sdc  det_tile layout constraints, scan enable free
# ==============================================================================

source constraints/det_tile.func.sdc

# Layout leaves scan_en free, so that repair also times the shift paths and
# their hold at the functional period. Sign-off holds scan_en at 0 in func
# and times it as data in shift.
unset_case_analysis [get_ports scan_en]
