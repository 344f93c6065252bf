# ==============================================================================
# flat_power.tcl  power of the flat block on the workload, by tile instance
# ==============================================================================
#
# Both levels' routed netlists in one session, each with its typical
# parasitics, and the activity of every net from a simulation of the whole
# routed block on the workload (a VCD of the testbench's dut). Each tile is
# summed apart, so that its power on its own activity, with the top's wires
# on its outputs, stands beside the composed figure of make
# det_tile-power-columns. It is a report of the project, not the sign-off's
# power check, whose figures stay the ones that count.
#
# The register files' Liberty is read without its power tables, as the
# sign-off's configuration does, and the specification's 1.0 mW for each
# is added to the total (Otemanu-DET Block Specification, section 19).

source scripts/check_common.tcl
check_begin check-flat-power
require_env FLOW_HOME
source scripts/flat_design.tcl
set_thread_count [require_env THREADS]

set memory_mw   1.0
set tile_count  16

# Typical Liberty: the kit's cells and the register file's copy without
# power tables
foreach slow $::slow_libs {
    read_liberty [require_file [string map {_SS_ _TT_} $slow]]
}
read_liberty [require_file [require_env MEMORY_LIB]]

set tiles [read_flat_design \
    [require_file [require_env TOP_NETLIST]] [require_file [require_env TOP_SPEF]] \
    [require_file [require_env TILE_NETLIST]] [require_file [require_env TILE_SPEF]]]

set ::clock_tree_built 1
read_sdc [require_file [require_env SDC]]
set_propagated_clock [all_clocks]

set vcd   [require_file [require_env VCD]]
set scope [require_env SCOPE]
read_vcd -scope $scope $vcd

figure "netlists"    "$::env(TOP_NETLIST), $::env(TILE_NETLIST)"
figure "parasitics"  "$::env(TOP_SPEF), $::env(TILE_SPEF) in each tile"
figure "constraints" $::env(SDC)
figure "activity"    "$vcd, scope $scope"

# ------------------------------------------------------------------------------
# Activity read
# ------------------------------------------------------------------------------

# Every output pin of a cell with a Liberty view must take its activity
# from the VCD, or from the clock's definition on the ungated tree; one that
# falls back to a default would be a guess. Spare cells drive no net and
# are left out.
set outputs 0
set from_default {}
set origins [dict create]
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    if {[string match "*spare_*" [get_full_name $inst]]} continue
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[get_nets -quiet -of_objects $pin] eq ""} continue
        incr outputs
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        # The clock's own activity is exact on the ungated tree, and a
        # guess behind a clock gate
        if {$origin eq "clock" && ![string match ICG* [get_property $inst ref_name]]} {
            continue
        }
        if {$origin ne "user" && $origin ne "vcd"} {
            lappend from_default "[get_full_name $pin] ($origin)"
        }
    }
}
figure "driving output pins" $outputs
dict for {origin count} $origins {
    figure "  activity from $origin" $count
}
figure "pins without activity from the VCD or the clock" [llength $from_default]
foreach pin [lrange $from_default 0 9] {
    figure "  without activity" $pin
}
if {$outputs == 0} {
    fault "no output pin was read"
} elseif {[llength $from_default] > 0.001 * $outputs} {
    fault "[llength $from_default] of $outputs output pins have no activity from the VCD or the clock"
}

# ------------------------------------------------------------------------------
# Power by part
# ------------------------------------------------------------------------------

# Sum of internal, switching and leakage power, in W, by part
proc add_power {part values} {
    foreach index {0 1 2} {
        dict set ::parts $part $index [expr {[dict get $::parts $part $index] + [lindex $values $index]}]
    }
}

set ::parts [dict create]
foreach part [concat [lmap tile $tiles { get_full_name $tile }] top memories] {
    dict set ::parts $part [dict create 0 0.0 1 0.0 2 0.0]
}

foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    set name [get_full_name $inst]
    set values [sta::instance_power $inst [sta::cmd_scene]]
    if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
        add_power $tile $values
    } elseif {[string match fakeregfile_* [get_property $inst ref_name]]} {
        add_power memories $values
    } else {
        add_power top $values
    }
}

proc total_mw {part} {
    expr {1e3 * ([dict get $::parts $part 0] + [dict get $::parts $part 1] + [dict get $::parts $part 2])}
}

set report [require_env REPORT]
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "part\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set tiles_mw 0.0
dict for {part values} $::parts {
    set row [list $part]
    foreach index {0 1 2} {
        lappend row [format "%.4f" [expr {1e3 * [dict get $values $index]}]]
    }
    lappend row [format "%.4f" [total_mw $part]]
    puts $channel [join $row \t]
    if {[string match u_tile_* $part]} {
        set tiles_mw [expr {$tiles_mw + [total_mw $part]}]
        figure "$part, mW" [format "%.3f" [total_mw $part]]
    }
}
close $channel

set memories_mw [expr {[total_mw memories] + 4 * $memory_mw}]
set block_mw    [expr {$tiles_mw + [total_mw top] + $memories_mw}]
figure "16 tiles, mW"                 [format "%.2f" $tiles_mw]
figure "top logic, mW"                [format "%.2f" [total_mw top]]
figure "register files, mW"           [format "%.2f (%.3f read and wires, 4 x %.1f specified)" \
                                          $memories_mw [total_mw memories] $memory_mw]
figure "block, mW"                    [format "%.2f" $block_mw]
figure "report"                       $report

if {[llength $tiles] != $tile_count} {
    fault "[llength $tiles] tiles summed, not $tile_count"
}
foreach tile $tiles {
    if {[total_mw [get_full_name $tile]] <= 0.0} {
        fault "[get_full_name $tile] draws no power"
    }
}

check_end
