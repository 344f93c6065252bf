# ==============================================================================
# otemanu_det_900.flow.sdc  Top layout constraints, scan enable free
# ==============================================================================

source constraints/otemanu_det_900.func.sdc

# Layout leaves scan_en free from the clock tree on, so that repair also
# times the shift paths and their hold at the functional period. Sign-off
# holds scan_en at 0 in func and times it as data in shift.
unset_case_analysis [get_ports scan_en]

# The gates of the scan outputs put the free enable on a path from port to
# port. Layout repair leaves this feedthrough alone. Sign-off times it in
# the shift mode.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
