# ==============================================================================
# det_tile.shift.sdc  det_tile scan shift mode, 100 MHz
# ==============================================================================

# Times in ps, capacitances in fF

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation, 5% on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is high for the whole shift, which selects every chain and opens
# every clock gate through its test enable. It is left free here, because a
# test enable held at 1 stops the rising clock edge at the gate in OpenSTA,
# and the registers behind the block's clock gates would go untimed. Free,
# scan_en is timed as data at the shift clock into every scan enable and
# test enable, and the functional paths are timed at 10 ns as well.

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

# A register of the neighbour or the top through a small buffer
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# A neighbour's input pin or the top's first buffer
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port: 40% of the shift period outside, as the top's shift budget
set tile_inputs  [all_inputs -no_clocks]
set tile_outputs [all_outputs]
set_input_delay  {*}$outside -max 4000 $tile_inputs
set_input_delay  {*}$outside -min 0    $tile_inputs
set_output_delay {*}$outside -max 4000 $tile_outputs
set_output_delay {*}$outside -min 0    $tile_outputs
