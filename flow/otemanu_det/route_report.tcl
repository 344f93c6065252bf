# ==============================================================================
# route_report.tcl  otemanu_det extraction and timing of a routed stage
# ==============================================================================

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/common/report.tcl

set stage $::env(REPORT_STAGE)

set ::clock_tree_built 1
open_stage_corners $stage
set_propagated_clock [all_clocks]

set report_dir $build_dir/reports/$stage
file mkdir $report_dir

# Parasitics, read for each corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$stage.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$stage.spef
}

# Timing at each corner, with the scan enable free
foreach corner {slow fast} {
    report_checks -scene $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $report_dir/setup_$corner.txt
    report_checks -scene $corner -path_delay min -group_path_count 5 -digits 1 \
        > $report_dir/hold_$corner.txt
}
report_corner_slack $report_dir/slack.txt {slow fast}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
report_clock_tree $report_dir {slow fast}

# Clock arrival at each kind of sink, at the slow corner. A tile's
# registers add the tile's own insertion to its pin's arrival.
proc arrival_span {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    format "%8.1f %8.1f %6d" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $pins]
}
set channel [open $report_dir/clock_sinks.txt w]
puts $channel [format "%-22s %8s %8s %6s" sinks min_ps max_ps count]
puts $channel [format "%-22s %s" "tile clock pins" [arrival_span [get_pins u_tile_*/clk]]]
puts $channel [format "%-22s %s" "SRAM clock pins" [arrival_span [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name =~ *clk"]]]
puts $channel [format "%-22s %s" "clock gates"     [arrival_span [get_pins -of_objects [get_cells -filter "ref_name =~ $clock_gate_pattern"] -filter "name == CLK"]]]
puts $channel [format "%-22s %s" "top registers"   [arrival_span [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"]]]
close $channel
puts [exec cat $report_dir/clock_sinks.txt]
