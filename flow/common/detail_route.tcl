# ==============================================================================
# detail_route.tcl  detailed routing on the level's layers
# ==============================================================================

source flow/common/stage.tcl

open_clocked_stage 5_1_global_route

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
