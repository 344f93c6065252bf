# ==============================================================================
# otemanu_det_rf128.shift.sdc  Top of the derivative on two 128-word register files, scan shift mode
# ==============================================================================

# Times in ps, loads in fF

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so it is derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Equalizer interface
# ------------------------------------------------------------------------------

set equalizer_inputs [get_ports {eq_valid eq_cfg eq_sof eq_eof eq_data[*]}]
set_input_delay {*}$outside -max 4000 $equalizer_inputs
set_input_delay {*}$outside -min 0   $equalizer_inputs

# ------------------------------------------------------------------------------
# Soft-output interface
# ------------------------------------------------------------------------------

set decision_outputs [get_ports {dec_valid dec_main[*] dec_adj[*] dec_sof dec_eof}]
set_output_delay {*}$outside -max 4000 $decision_outputs
set_output_delay {*}$outside -min 0   $decision_outputs

# ------------------------------------------------------------------------------
# Control, status and scan
# ------------------------------------------------------------------------------

set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $control_inputs
set_input_delay {*}$outside -min 0   $control_inputs

set status_outputs [get_ports {cfg_busy err_protocol scan_out[*]}]
set_output_delay {*}$outside -max 4000 $status_outputs
set_output_delay {*}$outside -min 0   $status_outputs
