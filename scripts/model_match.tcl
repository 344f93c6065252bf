# ==============================================================================
# model_match.tcl  timing model of a level against its own timing
# ==============================================================================

source scripts/check_common.tcl

set level  [require_env LEVEL]
set mode   [require_env MODE]
set corner [require_env CORNER]
set view   [require_env VIEW]
set labels [dict create det_tile tile otemanu_det block]
if {![dict exists $labels $level]} {
    puts "check-liberty: FAIL: level $level is neither det_tile nor otemanu_det"
    exit 1
}
check_begin check-[dict get $labels $level]-liberty-$mode-[string tolower $corner]-$view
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

# A port path is keyed {port delay partner}. The partner is "clock" for the
# paths between the port and the level's registers, which the model holds as
# arcs of the clock, and an input port's name for a path from that input to
# an output.
set port_names [dict create]
foreach port [get_ports *] {
    dict set port_names [get_full_name $port] 1
}
set output_count [llength [all_outputs]]
set path_limit   200

proc slack_of {path} {
    format %.2f [get_property $path slack]
}

proc lesser_slack {slacks key slack} {
    if {[dict exists $slacks $key] && [dict get $slacks $key] ne "none" && [dict get $slacks $key] <= $slack} {
        return $slacks
    }
    dict set slacks $key $slack
}

# From an input: the worst path to a register. Each endpoint gives one path
# and at most one endpoint for each output is a port, so the worst paths of
# one more endpoint than there are outputs hold a register's, where it has one.
proc input_slacks {slacks port name delay} {
    dict set slacks [list $name $delay clock] none
    set paths [find_timing_paths -from $port -path_delay $delay \
        -group_path_count [expr {$::output_count + 1}] -endpoint_path_count 1]
    foreach path $paths {
        if {![dict exists $::port_names [get_full_name [get_property $path endpoint]]]} {
            set slacks [lesser_slack $slacks [list $name $delay clock] [slack_of $path]]
        }
    }
    return $slacks
}

# To an output: the worst path from each input, out of a list of every path
# from the inputs, and the worst path from a register, which is among the
# worst paths of one more than that list holds
proc output_slacks {slacks port name delay} {
    dict set slacks [list $name $delay clock] none
    set paths [find_timing_paths -from [all_inputs -no_clocks] -to $port -path_delay $delay \
        -group_path_count $::path_limit -endpoint_path_count $::path_limit -unique_paths_to_endpoint]
    if {[llength $paths] >= $::path_limit} {
        fault "$name has $::path_limit paths or more from inputs, more than the check lists"
    }
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set slacks [lesser_slack $slacks [list $name $delay $start] [slack_of $path]]
    }
    set count [expr {[llength $paths] + 1}]
    set paths [find_timing_paths -to $port -path_delay $delay \
        -group_path_count $count -endpoint_path_count $count -unique_paths_to_endpoint]
    foreach path $paths {
        if {![dict exists $::port_names [get_full_name [get_property $path startpoint]]]} {
            set slacks [lesser_slack $slacks [list $name $delay clock] [slack_of $path]]
        }
    }
    return $slacks
}

set slacks [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name eq "clk"} continue
    foreach delay {max min} {
        set slacks [${direction}_slacks $slacks $port $name $delay]
    }
}
figure "port paths" [dict size $slacks]
figure "port paths from input to output" [llength [lsearch -all -inline -not -index 2 [dict keys $slacks] clock]]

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
    if {[llength $line] != 4} {
        puts "$::check_name: FAIL: unparsed line in $table: $line"
        exit 1
    }
    lassign $line name delay partner slack
    dict set reference [list $name $delay $partner] $slack
}
close $channel

# A path that the model has and the netlist lacks is a fault as well
foreach key [dict keys $slacks] {
    if {![dict exists $reference $key]} {
        lassign $key name delay partner
        fault "$name from $partner, $delay: model [dict get $slacks $key], netlist none"
    }
}

set worst_gap   0.0
set worst_path  ""
set compared    0
foreach key [lsort -dictionary [dict keys $reference]] {
    set expected [dict get $reference $key]
    lassign $key name delay partner
    if {![dict exists $port_names $name]} {
        fault "the model has no port for $name"
        continue
    }
    if {$partner eq "clock"} {
        set kind [expr {$delay eq "max" ? "setup or clock to output" : "hold or clock to output, early"}]
    } else {
        set kind "from $partner, $delay"
    }
    set found [expr {[dict exists $slacks $key] ? [dict get $slacks $key] : "none"}]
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
        set worst_path [join $key " "]
    }
    if {abs($gap) > $tolerance} {
        fault [format "%s %s: model slack %.1f ps, netlist %.1f ps, %+.1f" $name $kind $found $expected $gap]
    }
}
figure "port paths compared"        $compared
figure "largest difference, ps"     [format "%+.1f at %s (limit %.0f)" $worst_gap $worst_path $tolerance]

check_end
