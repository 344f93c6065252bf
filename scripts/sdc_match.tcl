# ==============================================================================
# sdc_match.tcl  hand-off constraints against the level's own
# ==============================================================================

source scripts/check_common.tcl

set level  [require_env LEVEL]
set mode   [require_env MODE]
set view   [require_env VIEW]
set corner [require_env CORNER]
check_begin check-sdc-$level-$mode-[string tolower $corner]-$view
require_env FLOW_HOME
source scripts/flat_design.tcl
set_thread_count [require_env THREADS]

# In ps, for delays, required times and slack alike
set tolerance 1.0

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_corner $corner
if {[info exists ::env(MACRO_LIBS)]} {
    foreach library $::env(MACRO_LIBS) {
        read_liberty [require_file $library]
    }
}
read_db [require_file [require_env DATABASE]]
read_spef [require_file [require_env SPEF]]
set sdc [require_file [require_env SDC]]
figure "design" "$::env(DATABASE), $::env(SPEF)"
figure "constraints" $sdc

if {$view eq "original"} {
    # Port budgets count from the mean clock arrival once the tree stands
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} elseif {$view eq "handoff"} {
    # Read as the SoC reads it, alone and with nothing set beforehand
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    foreach pattern {{^\s*source\s} {-reference_pin}} {
        foreach line [regexp -all -inline -line "^.*$pattern.*\$" $text] {
            fault "not stand-alone: $line"
        }
    }
    with_output_to_variable messages {
        set failed [catch {read_sdc $sdc} error]
    }
    if {$failed} {
        fault "read_sdc stopped: $error"
    }
    set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]
    foreach line $warnings {
        fault "while reading: [string trim $line]"
    }
    figure "warnings and errors while reading" [llength $warnings]
} else {
    puts "$::check_name: FAIL: view $view is neither original nor handoff"
    exit 1
}

# ------------------------------------------------------------------------------
# Port delays and slack
# ------------------------------------------------------------------------------

# Port delays as the timer holds them, from its own listing
proc port_delays {} {
    set listing [file tempfile name .sdc]
    close $listing
    write_sdc $name
    set channel [open $name]
    set lines [split [read $channel] \n]
    close $channel
    file delete $name
    set delays {}
    foreach line $lines {
        if {![regexp {^(set_(?:input|output)_delay) } $line -> command]} continue
        if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port] || ![regexp { -(max|min) } $line -> side]} {
            puts "$::check_name: FAIL: unparsed port delay: $line"
            exit 1
        }
        lappend delays [list $command $port $side]
    }
    lsort -unique $delays
}

proc lesser {first second} {
    if {$first eq "none"} { return $second }
    if {$second eq "none"} { return $first }
    expr {min($first, $second)}
}

proc number {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    format %.2f $value
}

# Time at the port: the input's arrival, or the output's required time on
# its worst path
proc port_time {port direction delay} {
    if {$direction eq "input"} {
        set rise [number [get_property $port arrival_${delay}_rise]]
        set fall [number [get_property $port arrival_${delay}_fall]]
        if {$rise eq "none" || $fall eq "none"} { return [expr {$rise eq "none" ? $fall : $rise}] }
        return [expr {$delay eq "max" ? max($rise, $fall) : min($rise, $fall)}]
    }
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} { return none }
    number [get_property [lindex $paths 0] required]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
# Other end of a port's worst path: its endpoint for an input, its
# startpoint for an output
proc worst_end {port direction delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} { return none }
    set end [get_property [lindex $paths 0] [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
    get_full_name $end
}

# Slack of the worst path between a port and a given other end
proc end_slack {port direction delay end} {
    if {$end eq "none"} { return none }
    set object [get_ports -quiet $end]
    if {[llength $object] == 0} {
        set object [get_pins -quiet $end]
    }
    if {[llength $object] == 0} { return missing }
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -to $object -path_delay $delay -group_path_count 1]
    } else {
        set paths [find_timing_paths -from $object -to $port -path_delay $delay -group_path_count 1]
    }
    if {[llength $paths] == 0} { return none }
    number [get_property [lindex $paths 0] slack]
}

set table [dict create]
foreach port [get_ports *] {
    set name      [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name in $clock_ports} continue
    dict set table $name [list $direction \
        [port_time $port $direction max] [port_time $port $direction min] \
        [number [get_property $port slack_max]] [number [get_property $port slack_min]] \
        [worst_end $port $direction max] [worst_end $port $direction min]]
}
set delays [port_delays]
figure "ports" [dict size $table]
figure "port delays" [llength $delays]

# The original constraints give the reference
set reference_file [require_env TABLE]
if {$view eq "original"} {
    file mkdir [file dirname $reference_file]
    set channel [open $reference_file w]
    foreach delay $delays {
        puts $channel [list delay {*}$delay]
    }
    dict for {name values} $table {
        puts $channel [list port $name {*}$values]
    }
    close $channel
    figure "reference written" $reference_file
    check_end
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set channel [open [require_file $reference_file]]
set reference_delays {}
set reference [dict create]
foreach line [split [string trim [read $channel]] \n] {
    if {[lindex $line 0] eq "delay" && [llength $line] == 4} {
        lappend reference_delays [lrange $line 1 end]
    } elseif {[lindex $line 0] eq "port" && [llength $line] == 9} {
        dict set reference [lindex $line 1] [lrange $line 2 end]
    } else {
        puts "$::check_name: FAIL: unparsed line in $reference_file: $line"
        exit 1
    }
}
close $channel

foreach delay $reference_delays {
    if {$delay ni $delays} { fault "no [join $delay { }] in the hand-off constraints" }
}
foreach delay $delays {
    if {$delay ni $reference_delays} { fault "[join $delay { }] only in the hand-off constraints" }
}

# Each port's times must agree. Each number of the hand-off carries the
# reconvergence credit of the port's worst path, so that path keeps its
# slack, and the port's worst slack may not rise. Where the port has paths
# of a different credit, such as a port-to-port path beside a register
# path, another path can end below it; that pessimism is listed.
set labels     {direction "max time" "min time" "setup slack" "hold slack"}
set largest    0.0
set compared   0
set pessimism  {}
set groups     [dict create]
proc compare {name label was is} {
    if {$was eq "none" || $is eq "none"} {
        if {$was ne $is} { fault "$name $label: original $was, hand-off $is" }
        return
    }
    incr ::compared
    set ::largest [expr {max($::largest, abs($is - $was))}]
    if {abs($is - $was) > $::tolerance} {
        fault [format "%s %s: original %.2f, hand-off %.2f" $name $label $was $is]
    }
}
dict for {name expected} $reference {
    if {![dict exists $table $name]} {
        fault "no port $name"
        continue
    }
    set found [dict get $table $name]
    set direction [lindex $expected 0]
    foreach index {1 2} {
        compare $name [lindex $labels $index] [lindex $expected $index] [lindex $found $index]
    }
    foreach index {3 4} delay {max min} end [lrange $expected 5 6] {
        set was [lindex $expected $index]
        set is  [lindex $found $index]
        set kind [lindex $labels $index]
        compare $name "$kind of the path with $end" $was [end_slack [get_ports $name] $direction $delay $end]
        if {$was eq "none" || $is eq "none"} {
            if {$was ne $is} { fault "$name $kind: original $was, hand-off $is" }
            continue
        }
        if {$is > $was + $tolerance} {
            fault [format "%s %s: hand-off %.2f above the original %.2f" $name $kind $is $was]
        } elseif {$is < $was - $tolerance} {
            lappend pessimism [format "%s %s %.2f (original %.2f, through %s)" $name $kind $is $was [lindex $found [expr {$index + 2}]]]
        }
    }
    set group [regsub {\[\d+\]$} $name {}]
    if {![dict exists $groups $group]} {
        dict set groups $group {none none none none}
    }
    set worst [lmap value [list [lindex $expected 3] [lindex $found 3] [lindex $expected 4] [lindex $found 4]] \
        previous [dict get $groups $group] { lesser $value $previous }]
    dict set groups $group $worst
}

puts [format "%s: %-16s %21s  %21s" $::check_name "worst slack, ps" "setup, original, copy" "hold, original, copy"]
dict for {group worst} [lsort -stride 2 -dictionary $groups] {
    puts [format "%s: %-16s %10s %10s  %10s %10s" $::check_name $group {*}$worst]
    foreach {was is} $worst kind {setup hold} {
        if {($was eq "none") != ($is eq "none") || ($was ne "none" && $is > $was + $tolerance)} {
            fault "port group $group: worst $kind slack $was in the original, $is in the hand-off"
        }
    }
}
figure "values compared" $compared
figure "largest difference, ps" [format "%.2f (limit %.1f)" $largest $tolerance]
figure "ports with a lower worst slack in the hand-off" [llength $pessimism]
foreach line $pessimism {
    figure "  lower worst slack" $line
}

check_end
