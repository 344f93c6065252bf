# ==============================================================================
# clock_tree.tcl  otemanu_det clock tree from the northeast corner
# ==============================================================================

source flow/common/stage.tcl
source flow/common/clock.tcl
open_stage_corners 3_5_spares

set db     [ord::get_db]
set block  [ord::get_db_block]
set report_dir $build_dir/reports/4_cts
file mkdir $report_dir

set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on the tiles' macro tree. Their
# clock pins leave the clock net here and join the tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        lappend sram_pins $iterm
        $iterm disconnect
    }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

size_clock_gates $clock_gate_pattern $clock_gate_fanout $clock_gate_strong_cell $clock_gate_small_cell
detailed_placement

# The tiles' models carry their own insertion, against which the tree
# balances the top's registers, so those are clocked as late as the
# registers inside the tiles.
clock_tree_synthesis \
    -root_buf             $clock_root_cell \
    -buf_list             $clock_buffer_cells \
    -max_slew             $clock_max_slew \
    -max_skew             $clock_max_skew \
    -sink_clustering_size $clock_cluster_size
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------

# The register file needs 50 ps of hold at every input, more than the
# registers beside it give when both share a leaf. Each SRAM therefore
# takes its clock about sram_clock_lead ahead of the registers' mean,
# through a buffer of its own in the row nearest its clock pins, fed from an
# ungated buffer of the tree. Its write paths have the margin to spare and
# its read path gains as much.
estimate_parasitics -placement

set register_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"]
set arrivals        [lmap pin $register_clocks { get_property $pin arrival_max_rise }]
set register_mean   [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set sram_target     [expr {$register_mean - $sram_clock_lead}]

# Buffers of the free-running tree, from the clock port down to the first
# clock gate on each branch
set tree_buffers {}
set nets [list [[$block findBTerm $clock_port] getNet]]
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            lappend tree_buffers $inst
            lappend next $output
        }
    }
    set nets $next
}

# Nearest point of a row to a point, in database units, since the clock
# pins lie inside the SRAM's halo where no row runs
proc nearest_row_point {x y} {
    set best 1e30
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1000)}]
        set row_y [$box yMin]
        set distance [expr {abs($row_x - $x) + abs($row_y + [$box dy] / 2 - $y)}]
        if {$distance < $best} {
            set best  $distance
            set point [list $row_x $row_y]
        }
    }
    return $point
}

# Arrival at a clock pin once its tap buffer is fed from a source
proc tap_arrival {buffer source clock_pin} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$source findITerm Y] getNet]
    estimate_parasitics -placement
    return [get_property [get_pins [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]] arrival_max_rise]
}

# The tap's wires, up to 100 um from the tree and across the SRAM's halo,
# delay it more than its buffer does, so each source is judged by the arrival
# that it gives at the SRAM's clock pin with the tap in place. A tap later
# than the target costs hold buffers at the SRAM's inputs, an earlier one
# only write setup, which has hundreds of ps to spare. Of the sources within
# sram_clock_window before the target the nearest is taken, else the least
# early.
set sram_index 0
foreach {write_clock read_clock} $sram_pins {
    lassign [$write_clock getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_cell] sram_clock_buffer_$sram_index]
    set net    [odb::dbNet_create $block sram_clock_$sram_index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $write_clock connect $net
    $read_clock connect $net
    $buffer setLocation {*}[nearest_row_point $pin_x $pin_y]
    $buffer setPlacementStatus PLACED

    set source ""
    set best_early    1e30
    set best_distance 1e30
    foreach driver $tree_buffers {
        set driver_arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        if {$driver_arrival > $sram_target - $sram_buffer_delay} continue
        set arrival [tap_arrival $buffer $driver $write_clock]
        if {$arrival > $sram_target} continue
        set early [expr {max($sram_target - $sram_clock_window - $arrival, 0.0)}]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$early < $best_early || ($early == $best_early && $distance < $best_distance)} {
            set best_early    $early
            set best_distance $distance
            set source        $driver
        }
    }
    if {$source eq ""} {
        error [format "No tree buffer brings %s's clock before %.1f ps" [[$write_clock getInst] getName] $sram_target]
    }
    set arrival [tap_arrival $buffer $source $write_clock]
    puts [format "SRAM clock %s fed from %s, %.1f um away: %.1f ps at its pin, target %.1f to %.1f ps" \
        [[$write_clock getInst] getName] [$source getName] [expr {$best_distance / 1000.0}] $arrival \
        [expr {$sram_target - $sram_clock_window}] $sram_target]
    incr sram_index
}
global_connect

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_tree $report_dir {slow fast}
report_cts -out_file $report_dir/tree.txt

save_stage 4_1_clock_tree
