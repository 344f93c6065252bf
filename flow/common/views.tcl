# ==============================================================================
# views.tcl  parasitics and timing model of one corner
# ==============================================================================

source flow/common/stage.tcl
source flow/common/model.tcl
source flow/common/clock.tcl

set stage     $::env(VIEW_STAGE)
set corner    $::env(VIEW_CORNER)
set view_dir  $build_dir/final
file mkdir $view_dir

# One corner alone, with the macros' views of that corner, so that no
# other corner's delays reach the model
foreach lib [concat [corner_libs [string toupper $corner]] [string map [list CORNER $corner] $view_macro_libs]] {
    read_liberty $lib
}
read_db $build_dir/$stage.odb

# Parasitics
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/${design}_$corner.spef

# Model
write_routed_block_model $::env(SDC_FILE) $view_dir/${design}_$corner.spef $view_dir/${design}_$corner.lib

# Clock at the register pins of this corner
report_clock_latency -digits 1 > $view_dir/${design}_$corner.clock.txt
report_clock_skew    -digits 1 >> $view_dir/${design}_$corner.clock.txt
report_clock_pin_slew $view_dir/${design}_$corner.slew.txt
