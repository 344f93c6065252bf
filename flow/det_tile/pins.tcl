# ==============================================================================
# pins.tcl  det_tile pins from the data flow
# ==============================================================================

source flow/common/stage.tcl
open_stage 2_1_floorplan

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]

# Port names that match any of the patterns, buses in bit order
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend group [$bterm getName] }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Track coordinates of a layer across its preferred direction, in um
proc track_positions {layer_name} {
    set layer [$::tech findLayer $layer_name]
    set grid  [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    return [lmap position $positions { expr {double($position) / $::dbu} }]
}

# ------------------------------------------------------------------------------
# West and east edges
# ------------------------------------------------------------------------------

# The scan inputs are spread among the hop pins, so that each chain starts
# and ends beside its own band of flops.
set hop_inputs  [ports_matching $west_pin_patterns]
set scan_inputs [ports_matching $scan_pin_pattern]
set stride      [expr {double([llength $hop_inputs]) / [llength $scan_inputs]}]
set west_pins   {}
set next_hop    0
for {set chain 0} {$chain < [llength $scan_inputs]} {incr chain} {
    set scan_input [lindex $scan_inputs $chain]
    set upto [expr {int(round(($chain + 0.5) * $stride))}]
    lappend west_pins {*}[lrange $hop_inputs $next_hop [expr {$upto - 1}]] $scan_input
    set next_hop $upto
}
lappend west_pins {*}[lrange $hop_inputs $next_hop end]

# Each east pin is the mirror of a west pin, on the same track
set east_pins [lmap name $west_pins { regsub {_in(_|\[)} $name {_out\1} }]
set edge_ports [concat $west_pins $east_pins]
foreach name [ports_matching {*_in_* *_out_* scan_in* scan_out*}] {
    if {$name ni $edge_ports} { error "Edge port $name has no mirror" }
}

# Evenly spread over the core height, from the spine-facing edge up
set die_x0    [expr {double([$die xMin]) / $dbu}]
set die_x1    [expr {double([$die xMax]) / $dbu}]
set core_y0   [expr {double([$core yMin]) / $dbu}]
set core_y1   [expr {double([$core yMax]) / $dbu}]
set tracks    [lmap y [track_positions $edge_pin_layer] { expr {$y >= $core_y0 && $y <= $core_y1 ? $y : [continue]} }]
set step      [expr {[llength $tracks] / [llength $west_pins]}]
set first     [expr {([llength $tracks] - $step * ([llength $west_pins] - 1)) / 2}]
for {set index 0} {$index < [llength $west_pins]} {incr index} {
    set west [lindex $west_pins $index]
    set east [lindex $east_pins $index]
    set y [lindex $tracks [expr {$first + $step * $index}]]
    place_pin -pin_name $west -layer $edge_pin_layer -location [list $die_x0 $y] -force_to_die_boundary
    place_pin -pin_name $east -layer $edge_pin_layer -location [list $die_x1 $y] -force_to_die_boundary
}

# ------------------------------------------------------------------------------
# Spine-facing edge
# ------------------------------------------------------------------------------

# Clock in the middle, the other controls beside it, branch metrics and
# adjacent bits on both sides
set outputs   [ports_matching $spine_output_patterns]
set controls  [ports_matching $spine_control_patterns]
set half_out  [expr {[llength $outputs] / 2}]
set half_ctl  [expr {[llength $controls] / 2}]
set spine_pins [concat \
    [lrange $outputs 0 [expr {$half_out - 1}]] \
    [lrange $controls 0 [expr {$half_ctl - 1}]] \
    $spine_clock_port \
    [lrange $controls $half_ctl end] \
    [lrange $outputs $half_out end]]

set die_y0   [expr {double([$die yMin]) / $dbu}]
set centre_x [expr {($die_x0 + $die_x1) / 2}]
set tracks   [track_positions $spine_pin_layer]
set tracks   [lmap x $tracks { expr {$x >= $die_x0 + $core_margin_x && $x <= $die_x1 - $core_margin_x ? $x : [continue]} }]
set middle   0
foreach x $tracks {
    if {abs($x - $centre_x) < abs([lindex $tracks $middle] - $centre_x)} { set middle [lsearch -exact $tracks $x] }
}
set clock_at [lsearch -exact $spine_pins $spine_clock_port]
set step     [expr {min($middle / $clock_at, ([llength $tracks] - 1 - $middle) / ([llength $spine_pins] - 1 - $clock_at))}]
for {set index 0} {$index < [llength $spine_pins]} {incr index} {
    set name [lindex $spine_pins $index]
    set x [lindex $tracks [expr {$middle + $step * ($index - $clock_at)}]]
    place_pin -pin_name $name -layer $spine_pin_layer -location [list $x $die_y0] -force_to_die_boundary
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] eq "SIGNAL"} {
        error "Port [$bterm getName] has no place"
    }
}

save_stage 2_2_pins
