# ==============================================================================
# otemanu_det_rf128.flow.sdc  Top of the derivative, layout constraints, scan enable free
# ==============================================================================

source constraints/otemanu_det_rf128.func.sdc

# Layout leaves scan_en free from the clock tree on, so that repair also
# times the shift paths and their hold at the functional period. Sign-off
# holds it in each mode.
unset_case_analysis [get_ports scan_en]

# The gates of the scan outputs put the free enable on a path from port to
# port. Sign-off never times it, since each mode holds the enable constant.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
