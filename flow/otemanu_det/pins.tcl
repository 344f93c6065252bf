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

# ------------------------------------------------------------------------------
# Spine band
# ------------------------------------------------------------------------------

# The spine is the band of full-width rows between the tile rows
set die_x0 [um [$die xMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set spine_y0 $die_y1
set spine_y1 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
        set spine_y0 [expr {min($spine_y0, [um [$box yMin]])}]
        set spine_y1 [expr {max($spine_y1, [um [$box yMax]])}]
    }
}
set spine_tracks [tracks_between $side_pin_layer [expr {$spine_y0 + 0.1}] [expr {$spine_y1 - 0.1}]]

# ------------------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------------------

# Samples, reset and scan beside the input registers, and the port's own
# status outputs beside its checker
spread_pins [ports_matching [concat $west_inputs $west_outputs]] $side_pin_layer $spine_tracks $die_x0

# ------------------------------------------------------------------------------
# East edge
# ------------------------------------------------------------------------------

# Decisions beside the output registers, and the scan outputs where the
# row chains end
spread_pins [ports_matching $east_outputs] $side_pin_layer $spine_tracks $die_x1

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
