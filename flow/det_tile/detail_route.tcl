# ==============================================================================
# detail_route.tcl  det_tile detailed routing on M2 to M5
# ==============================================================================

source flow/common/stage.tcl

set ::clock_tree_built 1
open_stage_corners 5_1_global_route
set_propagated_clock [all_clocks]

set report_dir $build_dir/reports/5_route
file mkdir $report_dir

# Route
detailed_route \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] \
    -top_routing_layer    [lindex [split $routing_layers -] 1] \
    -or_seed              $route_seed \
    -output_drc           $report_dir/route_drc.rpt \
    -verbose              1

save_stage 5_2_detail_route
