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

# Shift mode holds scan_en high, so every chain shifts and every clock gate
# is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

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
