# ==============================================================================
# det_tile_900.func.sdc  det_tile_900 functional mode, 900 MHz
# ==============================================================================

# Times in ps, capacitances in fF

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]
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

# Functional mode holds scan_en low. It is also the test enable of every
# clock gate, which then opens on its functional enable alone.
set_case_analysis 0 [get_ports scan_en]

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

# West edge: sample and configuration hops, scan inputs
# 750 ps outside: the previous tile's hop register and a 2 um channel
set tile_west_inputs [get_ports {smp_in_* cfg_in_* scan_in[*]}]
set_input_delay {*}$outside -max 750 $tile_west_inputs
set_input_delay {*}$outside -min 0   $tile_west_inputs

# Spine edge inputs: reset, scan enable and position
# 750 ps outside: the last register of the top's reset tree in the spine
set tile_spine_inputs [get_ports {rst_n scan_en tile_index[*]}]
set_input_delay {*}$outside -max 750 $tile_spine_inputs
set_input_delay {*}$outside -min 0   $tile_spine_inputs

# East edge: hops into the next tile or the east end of the spine
# 750 ps outside: the next tile's hop register across a 2 um channel
set tile_east_outputs [get_ports {smp_out_* cfg_out_* scan_out[*]}]
set_output_delay {*}$outside -max 750 $tile_east_outputs
set_output_delay {*}$outside -min 0   $tile_east_outputs

# Spine edge outputs: branch metrics and adjacent decisions
# 750 ps outside: the ACS input register in the spine, up to 200 um away
set tile_spine_outputs [get_ports {bm_metric[*] bm_adj[*]}]
set_output_delay {*}$outside -max 750 $tile_spine_outputs
set_output_delay {*}$outside -min 0   $tile_spine_outputs
