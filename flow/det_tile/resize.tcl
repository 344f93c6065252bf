# ==============================================================================
# resize.tcl  det_tile repair at global placement
# ==============================================================================

source flow/common/stage.tcl
open_stage 3_2_scan_stitch

estimate_parasitics -placement

# A buffer at every port, so that the top drives and loads a known cell
buffer_ports -buffer_cell $port_buffer_cell

# Slew, capacitance and fanout, which also builds the scan enable's tree
set_max_fanout $max_fanout [current_design]
repair_design

# Setup with placement parasitics
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max

save_stage 3_3_resize
