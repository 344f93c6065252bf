# ==============================================================================
# global_route.tcl  global routing and repair on its wires
# ==============================================================================

source flow/common/stage.tcl

open_clocked_stage 4_2_clock_repair
set_routing_layers -signal $routing_layers -clock $clock_layers

set report_dir $build_dir/reports/5_route
file mkdir $report_dir

# Router settings of the make include
eval $::env(ROUTE_SETTINGS)

# Routes
set_global_routing_layer_adjustment $routing_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route \
    -congestion_iterations  50 \
    -congestion_report_file $report_dir/congestion.rpt \
    -verbose

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# Antennas
if {$route_antenna_jumpers} {
    repair_antennas -jumper_only
    check_antennas -report_file $report_dir/antenna.txt
}

# Reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/global_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1                            > $report_dir/global_hold_paths.txt
report_tns
report_worst_slack -max
report_worst_slack -min

save_stage 5_1_global_route
