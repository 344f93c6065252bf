# ==============================================================================
# resize.tcl  otemanu_det repair at global placement
# ==============================================================================

source flow/common/stage.tcl
open_stage 3_2_scan_stitch

estimate_parasitics -placement

# A buffer at every port, so that the outside drives and loads a known cell
buffer_ports -buffer_cell $port_buffer_cell

# The scan enable is held by case analysis in this mode, so it is released
# while repair builds its buffer tree.
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup with placement parasitics
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max
report_tns

save_stage 3_3_resize
