# ==============================================================================
# clock_repair.tcl  otemanu_det setup and hold repair after the tree
# ==============================================================================

source flow/common/stage.tcl
source flow/common/clock.tcl

# Port budgets count from the mean clock arrival once the tree stands, so
# the constraints are read again with the tree built
set ::clock_tree_built 1
open_stage_corners 4_1_clock_tree
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

set report_dir $build_dir/reports/4_cts
file mkdir $report_dir

# Setup, then hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1                            > $report_dir/hold_paths.txt
report_clock_tree $report_dir {slow fast}

# Latest clock arrival at each kind of sink, at the slow corner. A tile's
# registers add the tile's own insertion to its pin's arrival.
proc arrival_span {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    format "%8.1f %8.1f %6d" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $pins]
}
set channel [open $report_dir/clock_sinks.txt w]
puts $channel [format "%-22s %8s %8s %6s" sinks min_ps max_ps count]
puts $channel [format "%-22s %s" "tile clock pins"  [arrival_span [get_pins u_tile_*/clk]]]
puts $channel [format "%-22s %s" "SRAM clock pins"  [arrival_span [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name =~ *clk"]]]
puts $channel [format "%-22s %s" "clock gates"      [arrival_span [get_pins -of_objects [get_cells -filter "ref_name =~ $clock_gate_pattern"] -filter "name == CLK"]]]
puts $channel [format "%-22s %s" "top registers"    [arrival_span [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"]]]
close $channel
report_tns
report_worst_slack -max
report_worst_slack -min

save_stage 4_2_clock_repair
