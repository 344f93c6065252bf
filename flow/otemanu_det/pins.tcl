# ==============================================================================
# pins.tcl  otemanu_det ports on the spine ends and the clock corner
# ==============================================================================

source flow/common/stage.tcl
open_stage 2_1_floorplan

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set die    [$block getDieArea]

proc um {value} { expr {double($value) / $::dbu} }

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

# Tracks of a layer across its preferred direction, within a span, in um
proc tracks_between {layer_name low high} {
    set layer [$::tech findLayer $layer_name]
    set grid  [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    set found {}
    foreach position $positions {
        set position [um $position]
        if {$position >= $low && $position <= $high} { lappend found $position }
    }
    return $found
}

# Evenly spread over the tracks, centred
proc spread_pins {names layer tracks x} {
    set step  [expr {[llength $tracks] / [llength $names]}]
    if {$step < 1} { error "[llength $names] pins do not fit [llength $tracks] tracks of $layer" }
    set first [expr {([llength $tracks] - $step * ([llength $names] - 1)) / 2}]
    for {set index 0} {$index < [llength $names]} {incr index} {
        set y [lindex $tracks [expr {$first + $step * $index}]]
        place_pin -pin_name [lindex $names $index] -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}

# Each port level with the tile pin that it joins, so that its wire runs
# straight across the routing strip on one track
proc pins_level_with {ports instance pin_format layer x} {
    set inst [$::block findInst $instance]
    foreach port $ports {
        regexp {\[(\d+)\]$} $port -> bit
        set iterm [$inst findITerm [format $pin_format [expr {$bit % $::row_chain_width}]]]
        lassign [$iterm getAvgXY] found pin_x pin_y
        place_pin -pin_name $port -layer $layer -location [list $x [um $pin_y]] -force_to_die_boundary
    }
}

set die_x0 [um [$die xMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set spine_y0 [[odb::dbDoubleProperty_find $block spine_y0_um] getValue]
set spine_y1 [[odb::dbDoubleProperty_find $block spine_y1_um] getValue]
set spine_tracks [tracks_between $side_pin_layer [expr {$spine_y0 + 0.1}] [expr {$spine_y1 - 0.1}]]

# ------------------------------------------------------------------------------
# Row scan chains
# ------------------------------------------------------------------------------

# Chains 0 to 7 enter the north row at column 0 and leave it at column 7,
# chains 8 to 15 do the same in the south row. Their inputs stand level with
# the pins of column 0, so that each wire crosses the west strip on one
# track. The SRAM column stands beside column 7, so their outputs leave on
# the east edge of the spine.
set row_inputs  [lmap bit {0 1 2 3 4 5 6 7} { format "scan_in\[%d\]" $bit }]
pins_level_with $row_inputs  u_tile_0 "scan_in\[%d\]"  $side_pin_layer $die_x0
set row_inputs  [lmap bit {8 9 10 11 12 13 14 15} { format "scan_in\[%d\]" $bit }]
pins_level_with $row_inputs  u_tile_8  "scan_in\[%d\]"  $side_pin_layer $die_x0

# ------------------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------------------

# Samples, reset, scan enable and the top's own scan inputs beside the input
# registers, and the port's status outputs beside its checker
set west_names [lmap name [ports_matching [concat $west_inputs $west_outputs]] {
    expr {[regexp {^scan_in\[(\d+)\]$} $name -> bit] && $bit < $scan_first_chain ? [continue] : $name}
}]
spread_pins $west_names $side_pin_layer $spine_tracks $die_x0

# ------------------------------------------------------------------------------
# East edge
# ------------------------------------------------------------------------------

# Decisions beside the output registers, with the top's own scan outputs,
# between the south row's chain outputs below and the north row's above
set south_outputs [lmap bit {8 9 10 11 12 13 14 15} { format "scan_out\[%d\]" $bit }]
set north_outputs [lmap bit {0 1 2 3 4 5 6 7} { format "scan_out\[%d\]" $bit }]
set east_names [lmap name [ports_matching $east_outputs] {
    expr {[regexp {^scan_out\[(\d+)\]$} $name -> bit] && $bit < $scan_first_chain ? [continue] : $name}
}]
spread_pins [concat $south_outputs $east_names $north_outputs] $side_pin_layer $spine_tracks $die_x1

# ------------------------------------------------------------------------------
# Clock corner
# ------------------------------------------------------------------------------

set clock_x [lindex [tracks_between $clock_pin_layer 0 [expr {$die_x1 - $clock_corner_offset}]] end]
place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list $clock_x $die_y1] -force_to_die_boundary

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "Port [$bterm getName] has no place"
    }
}

save_stage 2_2_pins
