# ==============================================================================
# det_tile_900.flow.sdc  det_tile_900 layout constraints, scan enable free
# ==============================================================================

source constraints/det_tile_900.func.sdc

# Layout leaves scan_en free, so that repair also times the shift paths and
# their hold at the functional period. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
