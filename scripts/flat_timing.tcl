# ==============================================================================
# flat_timing.tcl  setup and hold of the flat block at one corner
# ==============================================================================

source scripts/check_common.tcl

set corner [require_env CORNER]
set mode   [require_env MODE]
check_begin check-flat-timing-$mode-[string tolower $corner]
require_env FLOW_HOME
source scripts/flat_design.tcl
set_thread_count [require_env THREADS]

# Setup is judged at the slow corner only, hold at both
set checks [dict create SS {max min} FF {min}]
if {![dict exists $checks $corner]} {
    puts "$::check_name: FAIL: corner $corner is neither SS nor FF"
    exit 1
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_corner $corner
read_flat_design \
    [require_file [require_env TOP_NETLIST]] [require_file [require_env TOP_SPEF]] \
    [require_file [require_env TILE_NETLIST]] [require_file [require_env TILE_SPEF]]

# Port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc [require_file [require_env SDC]]
set_propagated_clock [all_clocks]

figure "netlists"    "$::env(TOP_NETLIST), $::env(TILE_NETLIST)"
figure "parasitics"  "$::env(TOP_SPEF), $::env(TILE_SPEF) in each tile"
figure "constraints" $::env(SDC)

# Nets without parasitics would be timed as ideal wires. A few, such as
# nets that join abutting pins, have no wire to extract. The spare cells'
# outputs are open, so they drive no net and are counted apart.
set unannotated_share 1.0

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "$::check_name: FAIL: unparsed annotation report: $annotation"
    exit 1
}
set drivers [regexp -all -inline {\n ([^\s]+)} [lindex [split [string map {"Found " \x01} $annotation] \x01] 1]]
set drivers [lmap {match pin} $drivers { set pin }]
if {[llength $drivers] != $listed} {
    puts "$::check_name: FAIL: $listed unannotated drivers reported, [llength $drivers] listed"
    exit 1
}
set spare_outputs [llength [lsearch -all -regexp $drivers {(^|/)spare_}]]
set unannotated [expr {$listed - $spare_outputs}]
set nets [llength [get_nets -hierarchical *]]
figure "nets, unannotated drivers, partly annotated" "$nets, $unannotated, $partial"
figure "open spare outputs" $spare_outputs
if {100.0 * ($unannotated + $partial) / $nets > $unannotated_share} {
    fault "[expr {$unannotated + $partial}] of $nets nets lack parasitics, more than $unannotated_share%"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set report [require_env REPORT]
file mkdir [file dirname $report]
set channel [open $report w]
close $channel

foreach delay [dict get $checks $corner] {
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    figure "$kind worst slack, ps" [format "%.1f" $worst]
    figure "$kind total negative slack, ps" [format "%.1f" $total]
    figure "$kind failing endpoints" [expr {[llength $paths] >= 1000 ? "1000 or more" : [llength $paths]}]

    foreach path [lrange $paths 0 4] {
        figure "  $kind path" [format "%.1f ps  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -path_delay $delay -group_path_count 20 -digits 1 -format end >> $report
    report_checks -path_delay $delay -group_path_count 5 -digits 1 -fields {slew cap} >> $report

    if {$worst < 0} {
        fault [format "%s fails by %.1f ps at %s in %s mode" $kind [expr {-$worst}] $corner $mode]
    }
}
figure "report" $report

check_end
