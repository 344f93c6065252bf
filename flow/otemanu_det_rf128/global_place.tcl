# ==============================================================================
# global_place.tcl  otemanu_det_rf128 placement with the traceback column region
# ==============================================================================

source flow/common/stage.tcl
open_stage 2_4_scan_swap

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Column region
# ------------------------------------------------------------------------------

# The column's rows start east of the strips, the spine's at the die's west
# edge. One box spans the rows south of the spine, one those north of it.
set spine_y0 [expr {round([[odb::dbDoubleProperty_find $block spine_y0_um] getValue] * $dbu)}]
set boxes [dict create south {} north {}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == 0} continue
    set side [expr {[$box yMin] < $spine_y0 ? "south" : "north"}]
    set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict get $boxes $side] ne ""} {
        lassign [dict get $boxes $side] x0 y0 x1 y1
        set span [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                       [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $side $span
}
set region [odb::dbRegion_create $block traceback_column]
dict for {side span} $boxes {
    if {$span eq ""} { error "the SRAM column has no rows $side of the spine" }
    odb::dbBox_create $region {*}$span
}

# ------------------------------------------------------------------------------
# Region cells
# ------------------------------------------------------------------------------

# The named registers, and the gates of their input and output cones up to
# the next registers, ports or macros
set registers [get_cells $column_region_cells]
if {[llength $registers] == 0} { error "no cell matches $column_region_cells" }
set data_pins {}
foreach pin [get_pins -of_objects $registers -filter "direction == input"] {
    if {![get_property $pin is_clock]} { lappend data_pins $pin }
}
set cones [concat \
    [get_fanin -to $data_pins -flat -only_cells] \
    [get_fanout -from [get_pins -of_objects $registers -filter "direction == output"] -flat -only_cells]]

set members [dict create]
foreach cell $registers {
    dict set members [get_full_name $cell] 1
}
foreach cell $cones {
    set inst [$block findInst [get_full_name $cell]]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    dict set members [$inst getName] 1
}
set member_area 0.0
foreach name [dict keys $members] {
    set inst [$block findInst $name]
    $region addInst $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set region_area 0.0
foreach box [$region getBoundaries] {
    set region_area [expr {$region_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
file mkdir $build_dir/reports/3_place
set report [open $build_dir/reports/3_place/column_region.txt w]
puts $report [format "%-26s %d" "registers" [llength $registers]]
puts $report [format "%-26s %d" "cells with their cones" [dict size $members]]
puts $report [format "%-26s %.1f" "cell area, um2" $member_area]
puts $report [format "%-26s %.1f" "region area, um2" $region_area]
puts $report [format "%-26s %.3f" "region fill" [expr {$member_area / $region_area}]]
close $report
puts [exec cat $build_dir/reports/3_place/column_region.txt]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

global_placement \
    -timing_driven \
    -density     $place_density \
    -pad_left    $place_padding \
    -pad_right   $place_padding \
    -keep_resize_below_overflow 0 \
    -random_seed 1

save_stage 3_1_global_place
