# ==============================================================================
# model_match.tcl  timing model of a level against its own timing
# ==============================================================================

source scripts/check_common.tcl

set level  [require_env LEVEL]
set corner [require_env CORNER]
set view   [require_env VIEW]
set labels [dict create det_tile tile otemanu_det block]
if {![dict exists $labels $level]} {
    puts "check-liberty: FAIL: level $level is neither det_tile nor otemanu_det"
    exit 1
}
check_begin check-[dict get $labels $level]-liberty-[string tolower $corner]-$view
require_env FLOW_HOME
source scripts/flat_design.tcl
set_thread_count [require_env THREADS]

set tolerance 10.0

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_corner $corner

# A module with the level's ports around one instance of the model
proc write_model_wrapper {level netlist file_name} {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set declarations {}
    foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    if {[llength $declarations] == 0} {
        puts "$::check_name: FAIL: no port declarations in $netlist"
        exit 1
    }
    set names [lmap connection $connections { regsub {^\.(\w+)\(.*$} $connection {\1} }]
    set channel [open $file_name w]
    puts $channel "module ${level}_model ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $level u_model ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
}

# The block's own timing is flat, with each tile's netlist and parasitics
if {$view eq "netlist" && $level eq "otemanu_det"} {
    read_flat_design \
        [require_file [require_env TOP_NETLIST]] [require_file [require_env TOP_SPEF]] \
        [require_file [require_env TILE_NETLIST]] [require_file [require_env TILE_SPEF]]
    figure "block" "$::env(TOP_NETLIST), $::env(TOP_SPEF)"
    figure "tiles" "$::env(TILE_NETLIST), $::env(TILE_SPEF) in each"
} elseif {$view eq "netlist"} {
    if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
        read_db [require_file $::env(DATABASE)]
        source $rc_script
        estimate_parasitics -placement
        figure $level "$::env(DATABASE), parasitics estimated from placement"
    } else {
        read_verilog [require_file [require_env NETLIST]]
        link_design $level
        read_spef [require_file [require_env SPEF]]
        figure $level "$::env(NETLIST), $::env(SPEF)"
    }
} elseif {$view eq "model"} {
    read_liberty [require_file [require_env MODEL]]
    set wrapper [require_env WRAPPER]
    file mkdir [file dirname $wrapper]
    write_model_wrapper $level [require_file [require_env PORTS_FROM]] $wrapper
    read_verilog $wrapper
    link_design ${level}_model
    figure "model" $::env(MODEL)
} else {
    puts "$::check_name: FAIL: view $view is neither netlist nor model"
    exit 1
}

# Both views under the same constraints, with port delays from the clock edge
read_sdc [require_file [require_env SDC]]
if {[require_env CLOCK] eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------------------

# Worst slack of the paths from an input or to an output, or none
proc port_slack {port delay} {
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} { return none }
    format %.2f [get_property [lindex $paths 0] slack]
}

set slacks [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ni {input output} || $name eq "clk"} continue
    foreach delay {max min} {
        dict set slacks "$name $delay" [port_slack $port $delay]
    }
}
figure "port paths" [dict size $slacks]

# The netlist's figures are the reference that the model is held to
set table [require_env TABLE]
if {$view eq "netlist"} {
    file mkdir [file dirname $table]
    set channel [open $table w]
    dict for {key slack} $slacks {
        puts $channel "$key $slack"
    }
    close $channel
    figure "reference written" $table
    check_end
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set channel [open [require_file $table]]
set reference [dict create]
foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 3} {
        puts "$::check_name: FAIL: unparsed line in $table: $line"
        exit 1
    }
    lassign $line name delay slack
    dict set reference "$name $delay" $slack
}
close $channel

set worst_gap   0.0
set worst_path  ""
set compared    0
foreach key [lsort -dictionary [dict keys $reference]] {
    set expected [dict get $reference $key]
    if {![dict exists $slacks $key]} {
        fault "the model has no port for [lindex $key 0]"
        continue
    }
    set found [dict get $slacks $key]
    lassign $key name delay
    set kind [expr {$delay eq "max" ? "setup or clock to output" : "hold or clock to output, early"}]
    if {$expected eq "none" || $found eq "none"} {
        if {$expected ne $found} {
            fault "$name $kind: netlist $expected, model $found"
        }
        continue
    }
    incr compared
    set gap [expr {$found - $expected}]
    if {abs($gap) > abs($worst_gap)} {
        set worst_gap  $gap
        set worst_path "$name $delay"
    }
    if {abs($gap) > $tolerance} {
        fault [format "%s %s: model slack %.1f ps, netlist %.1f ps, %+.1f" $name $kind $found $expected $gap]
    }
}
figure "port paths compared"        $compared
figure "largest difference, ps"     [format "%+.1f at %s (limit %.0f)" $worst_gap $worst_path $tolerance]

check_end
