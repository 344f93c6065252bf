# ==============================================================================
# synthesize.tcl  gatesyn script for every hardened level
# ==============================================================================

set design      $::env(DESIGN)
set result_dir  $::env(RESULT_DIR)
set report_dir  $::env(REPORT_DIR)

source flow/common/platform.tcl
source flow/$design/settings.tcl

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

foreach lib $slow_libs {
    read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library $cell_lefs
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high_cell -low $tie_low_cell

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

foreach {name value} $synth_parameters {
    read_rtl -parameter $name=$value
}
read_rtl -top $design {*}$::env(RTL_FILES)

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Every register of the RTL keeps its own flop under its own name, so that
# the sign-off's RTL check pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set mode func
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -effort $synth_effort -stages $result_dir/stages

report_results                 > $report_dir/synth_results.txt
report_cell_usage              > $report_dir/synth_cells.txt
report_estimate -path_count 10 > $report_dir/synth_estimate.txt
report_checks -path_count 5    > $report_dir/synth_paths.txt
write_netlist -noattr $result_dir/1_synth.v
