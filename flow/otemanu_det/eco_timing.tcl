# ==============================================================================
# eco_timing.tcl  extracted timing of the paths that the change made
# ==============================================================================

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/common/report.tcl

open_clocked_stage 7_1_metal_eco
read_routed_spef $build_dir/7_1_metal_eco.spef

set report_dir $build_dir/reports/7_metal_eco
file mkdir $report_dir

set channel [open $build_dir/7_1_metal_eco_pins.txt]
set pins [split [string trim [read $channel]] \n]
close $channel

# Worst setup at the slow corner and hold at both, into each pin; the flow's
# constraints leave scan_en free, so the scan input's paths are those of
# shift
set table [open $report_dir/changed_paths.txt w]
puts $table [format "%-44s %12s %12s %12s" Endpoint "setup SS ps" "hold SS ps" "hold FF ps"]
foreach name $pins {
    set pin [get_pins $name]
    set slacks {}
    foreach {corner delay} {slow max slow min fast min} {
        with_output_to_variable text {
            report_checks -scene $corner -path_delay $delay -to $pin -format full_clock_expanded -digits 1
        }
        puts $text
        if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
            error "ECO timing: no $delay path to $name at $corner"
        }
        lappend slacks $slack
    }
    puts $table [format "%-44s %12s %12s %12s" $name {*}$slacks]
}
close $table
puts [exec cat $report_dir/changed_paths.txt]
