# ==============================================================================
# eco.tcl  timing ECO on the routed database
# ==============================================================================

source flow/common/stage.tcl
source flow/common/report.tcl

open_clocked_stage 5_3_fill

set report_dir $build_dir/reports/6_eco
file mkdir $report_dir

# The extraction of the routed stage, read and not redone here, because an
# extraction in this session would drop the router's patches
read_routed_spef $build_dir/5_3_fill.spef
report_corner_slack $report_dir/slack_before.txt {slow fast}

# Repair only where an end misses setup or the hold floor
set setup_worst [lindex [corner_slack slow max] 0]
set hold_worst  [tcl::mathfunc::min [lindex [corner_slack slow min] 0] [lindex [corner_slack fast min] 0]]
if {$setup_worst < 0 || $hold_worst < $eco_hold_floor} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $route_setup_margin
    repair_timing -hold  -hold_margin  $hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer [lindex [split $routing_layers -] 0] \
        -top_routing_layer    [lindex [split $routing_layers -] 1] \
        -or_seed              $route_seed \
        -output_drc           $report_dir/route_drc.rpt
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
} else {
    puts [format "ECO: setup %.1f ps, hold %.1f ps, the routed database stands" $setup_worst $hold_worst]
}
detailed_route -check_only -output_drc $report_dir/eco_drc.rpt

save_stage 6_1_eco
write_verilog $build_dir/6_1_eco.v
