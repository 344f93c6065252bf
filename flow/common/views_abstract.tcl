# ==============================================================================
# views_abstract.tcl  abstract of the routed level
# ==============================================================================

source flow/common/stage.tcl
source flow/common/abstract.tcl
open_stage $::env(VIEW_STAGE)

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/final"}]
file mkdir $view_dir
write_block_abstract $view_dir/$design.lef $abstract_layers $abstract_supply_layers $abstract_strap_layers
