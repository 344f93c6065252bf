# ==============================================================================
# views_abstract.tcl  abstract of the routed level
# ==============================================================================

source flow/common/stage.tcl
source flow/common/abstract.tcl
open_stage $::env(VIEW_STAGE)

file mkdir $build_dir/final
write_block_abstract $build_dir/final/$design.lef $abstract_layers $abstract_supply_layers $abstract_strap_layers
