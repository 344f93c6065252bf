# ==============================================================================
# floorplan.tcl  otemanu_det die, tiles, SRAM bay, spine and regions
# ==============================================================================

source flow/common/stage.tcl

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_timing_views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap_up {value step} { expr {$step * ceil($value / $step - 1e-9)} }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $tile_master} { lappend tiles $inst }
    if {$master_name eq $sram_master} { lappend srams $inst }
}
set tiles [lsort -command {apply {{a b} {
    regexp {(\d+)$} [$a getName] -> index_a
    regexp {(\d+)$} [$b getName] -> index_b
    expr {$index_a - $index_b}
}}} $tiles]
set srams [lmap name [lsort -dictionary [lmap inst $srams { $inst getName }]] { $block findInst $name }]
if {[llength $tiles] != 2 * $column_count} { error "Found [llength $tiles] tiles of $tile_master" }
if {[llength $srams] != 4} { error "Found [llength $srams] SRAMs of $sram_master" }

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

# Standard cell area of each unit, with the area that the scan swap adds
proc unit_of {name units} {
    foreach unit $units {
        if {[string match "$unit.*" $name]} { return $unit }
    }
    return ""
}

set all_units [concat $cluster_units $search_units $traceback_units]
set unit_area [dict create]
foreach unit $all_units { dict set unit_area $unit 0.0 }
set cell_area 0.0
set scan_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] eq $sram_master} { set sram_area [expr {$sram_area + [master_area $master]}] }
        continue
    }
    set area [master_area $master]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set area [master_area [$db findMaster $twin]]
        set scan_area [expr {$scan_area + $area - [master_area $master]}]
    }
    set cell_area [expr {$cell_area + $area}]
    set unit [unit_of [$inst getName] $all_units]
    if {$unit ne ""} { dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}] }
}
proc units_area {units} {
    set sum 0.0
    foreach unit $units { set sum [expr {$sum + [dict get $::unit_area $unit]}] }
    expr {$sum * (1 + $::repair_margin)}
}

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
set site_w [um [$site getWidth]]
set row_h  [um [$site getHeight]]

set tile_w [um [[[lindex $tiles 0] getMaster] getWidth]]
set tile_h [um [[[lindex $tiles 0] getMaster] getHeight]]
set sram_w [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_h [um [[[lindex $srams 0] getMaster] getHeight]]

# Columns of tiles between the two routing strips, on the track grid
set column_pitch [snap_up [expr {$tile_w + $channel_width}] $track_step]
set tiles_x0     [snap_up $strip_width $track_step]
set tiles_x1     [expr {$tiles_x0 + ($column_count - 1) * $column_pitch + $tile_w}]
set bay_x0       [snap_up [expr {$tiles_x1 + $strip_width}] $site_w]

# Bay wings above and below the spine, each one SRAM tall
set wing_h       [snap_up [expr {$bay_spine_gap + $sram_h + $bay_back_halo}] $row_h]
set traceback_h  [expr {2 * $wing_h}]
set logic_w      [snap_up [expr {max($bay_logic_min, [units_area $traceback_units] / $top_utilization / $traceback_h)}] $site_w]
set west_sram_x  [snap_up [expr {$bay_x0 + $bay_back_halo}] $site_w]
set logic_x0     [snap_up [expr {$west_sram_x + $sram_w + $bay_pin_halo}] $site_w]
set logic_x1     [expr {$logic_x0 + $logic_w}]
set east_sram_x  [snap_up [expr {$logic_x1 + $bay_pin_halo}] $site_w]
set die_w        [snap_up [expr {$east_sram_x + $sram_w + $bay_back_halo}] $site_w]
set bay_w        [expr {$die_w - $bay_x0}]

# The spine takes what the region needs beyond the two wings
set region_area  [expr {(($cell_area) * (1 + $repair_margin) + $sram_area) / $top_utilization}]
set wings_area   [expr {2 * $wing_h * $bay_w}]
set spine_rows   [expr {int(ceil(($region_area - $wings_area) / $die_w / $row_h))}]
set spine_h      [expr {$spine_rows * $row_h}]

# South tiles from the die's bottom edge, the spine on the row grid above
# them, the north tiles on the track grid above the spine, and the die's top
# edge on the row grid, since the core is the whole die
set south_y      0.0
set spine_y0     [snap_up [expr {$south_y + $tile_h + $tile_spine_gap}] $row_h]
set spine_y1     [expr {$spine_y0 + $spine_h}]
set north_y      [snap_up [expr {$spine_y1 + $tile_spine_gap}] $track_step]
set die_h        [snap_up [expr {$north_y + $tile_h}] $row_h]

# ------------------------------------------------------------------------------
# Die and rows
# ------------------------------------------------------------------------------

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list 0 0 $die_w $die_h] \
    -site      $site_name
source $track_script

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

proc box_um {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# North row upright, south row mirrored, so that every spine-facing edge
# faces the spine and every west edge faces west
for {set column 0} {$column < $column_count} {incr column} {
    set x [expr {$tiles_x0 + $column * $column_pitch}]
    place_macro -macro_name [[lindex $tiles $column] getName] -location [list $x $north_y] -orientation R0
    place_macro -macro_name [[lindex $tiles [expr {$column_count + $column}]] getName] -location [list $x $south_y] -orientation MX
}

# A tile off the track grid would leave its pins between the top's tracks
set step_dbu [dbu $track_step]
foreach inst $tiles {
    lassign [$inst getLocation] x y
    if {$x % $step_dbu || $y % $step_dbu} { error "[$inst getName] at ($x, $y) is off the track grid" }
}

# ------------------------------------------------------------------------------
# SRAM bay
# ------------------------------------------------------------------------------

# Upright only, since the FinFET gates must keep their direction. The west
# column is mirrored so that both pin edges face the traceback rows, and the
# south SRAMs are flipped so that their read data pins sit beside the spine.
set north_sram_y [expr {$spine_y1 + $bay_spine_gap}]
set south_sram_y [expr {$spine_y0 - $bay_spine_gap - $sram_h}]
set sram_places [list \
    [list $west_sram_x $north_sram_y MY] \
    [list $west_sram_x $south_sram_y R180] \
    [list $east_sram_x $north_sram_y R0] \
    [list $east_sram_x $south_sram_y MX]]
foreach inst $srams place $sram_places {
    lassign $place x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

foreach inst [concat $tiles $srams] {
    $inst setPlacementStatus FIRM
    lassign [box_um $inst] x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $die_w + 1e-6 || $y1 > $die_h + 1e-6} { error "[$inst getName] lies outside the die" }
}

# Traceback rows between the SRAM columns as placed
set logic_x0 [snap_up [expr {max([lindex [box_um [lindex $srams 0]] 2], [lindex [box_um [lindex $srams 1]] 2]) + $bay_pin_halo}] $site_w]
set logic_x1 [expr {min([lindex [box_um [lindex $srams 2]] 0], [lindex [box_um [lindex $srams 3]] 0]) - $bay_pin_halo}]
set logic_x1 [expr {$logic_x0 + $site_w * floor(($logic_x1 - $logic_x0) / $site_w + 1e-9)}]
set logic_w  [expr {$logic_x1 - $logic_x0}]

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Rows stay in the spine, and in the wings only between the SRAM columns.
# Channels, strips and the space over the tiles have none.
set bay_y0 [expr {$spine_y0 - $wing_h}]
set bay_y1 [expr {$spine_y1 + $wing_h}]
set wing_rows {}
foreach row [$block getRows] {
    set y [um [lindex [$row getOrigin] 1]]
    if {$y >= $spine_y0 - 1e-6 && $y + $row_h <= $spine_y1 + 1e-6} continue
    if {$y >= $bay_y0 - 1e-6 && $y + $row_h <= $bay_y1 + 1e-6} {
        lappend wing_rows [list [$row getName] $y [$row getOrient]]
    }
    odb::dbRow_destroy $row
}
set wing_sites [expr {int(round($logic_w / $site_w))}]
foreach wing_row $wing_rows {
    lassign $wing_row name y orient
    odb::dbRow_create $block $name $site [dbu $logic_x0] [dbu $y] $orient HORIZONTAL $wing_sites [$site getWidth]
}

# ------------------------------------------------------------------------------
# Unit regions
# ------------------------------------------------------------------------------

# Each path metric feeds four of the sixteen ACS units and returns in one
# cycle, and the branch metrics come from every column. The ACS units, their
# path-metric registers and the spine registers therefore share one region in
# the middle of the tile columns, the full height of the spine. The
# best-state search reads all 192 metric bits, so it stands just east of the
# cluster, and the traceback fills the rows between the SRAM pin edges.
# The regions are inclusive, so that repair buffers on their nets may stay.
proc unit_region {name units x0 y0 x1 y1} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[unit_of [$inst getName] $units] ne ""} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "Region %-10s %6d cells  x %.3f to %.3f  y %.3f to %.3f" $name $members $x0 $x1 $y0 $y1]
    return [list $x0 $x1]
}

set tiles_mid   [expr {($tiles_x0 + $tiles_x1) / 2}]
set cluster_w   [snap_up [expr {[units_area $cluster_units] / $cluster_density / $spine_h}] $site_w]
set cluster_x0  [snap_up [expr {$tiles_mid - $cluster_w / 2}] $site_w]
set cluster_x1  [expr {$cluster_x0 + $cluster_w}]
set search_w    [snap_up [expr {max($search_min_width, [units_area $search_units] / $search_density / $spine_h)}] $site_w]
set search_x1   [expr {$cluster_x1 + $search_w}]

unit_region cluster   $cluster_units   $cluster_x0 $spine_y0 $cluster_x1 $spine_y1
unit_region search    $search_units    $cluster_x1 $spine_y0 $search_x1  $spine_y1
unit_region traceback $traceback_units $logic_x0   $bay_y0   $logic_x1   $bay_y1

# ------------------------------------------------------------------------------
# Tap cells
# ------------------------------------------------------------------------------

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   0 \
    -halo_width_y   0

# ------------------------------------------------------------------------------
# Buffer room
# ------------------------------------------------------------------------------

# Every SRAM input needs a few hold buffers beside its pin edge, so the
# placer keeps the strips along both pin edges half empty. They start past
# the end caps, which the legalizer must not find under a blockage.
set cap_w [um [[$db findMaster $tap_cell] getWidth]]
foreach {x0 x1} [list \
    [expr {$logic_x0 + $cap_w}] [expr {$logic_x0 + $bay_buffer_strip}] \
    [expr {$logic_x1 - $bay_buffer_strip}] [expr {$logic_x1 - $cap_w}]] {
    foreach {y0 y1} [list $bay_y0 $spine_y0 $spine_y1 $bay_y1] {
        create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $bay_buffer_density
    }
}

# ------------------------------------------------------------------------------
# Derivation
# ------------------------------------------------------------------------------

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set region_built [expr {$die_w * $spine_h + $wings_area}]
file mkdir $build_dir/reports/2_floorplan
set report [open $build_dir/reports/2_floorplan/floorplan.txt w]
foreach {label value} [list \
    "tile LEF"                        $tile_lef \
    "tile, um"                        [format "%.3f x %.3f" $tile_w $tile_h] \
    "SRAM, um"                        [format "%.3f x %.3f" $sram_w $sram_h] \
    "cell area with scan, um2"        [format %.1f $cell_area] \
    "of which scan swap, um2"         [format %.1f $scan_area] \
    "repair margin"                   [format %.2f $repair_margin] \
    "SRAM area, um2"                  [format %.1f $sram_area] \
    "region needed, um2"              [format "%.1f at %.2f" $region_area $top_utilization] \
    "west strip, um"                  [format "0 to %.3f" $tiles_x0] \
    "column pitch, um"                [format "%.3f (channel %.3f)" $column_pitch [expr {$column_pitch - $tile_w}]] \
    "tile columns, x um"              [format "%.3f to %.3f" $tiles_x0 $tiles_x1] \
    "east strip, um"                  [format "%.3f to %.3f" $tiles_x1 $bay_x0] \
    "SRAM bay, x um"                  [format "%.3f to %.3f" $bay_x0 $die_w] \
    "traceback rows, x um"            [format "%.3f to %.3f" $logic_x0 $logic_x1] \
    "bay wing height, um"             [format %.3f $wing_h] \
    "bay wings, um2"                  [format %.1f $wings_area] \
    "south tiles, y um"               [format "%.3f to %.3f" $south_y [expr {$south_y + $tile_h}]] \
    "spine, y um"                     [format "%.3f to %.3f" $spine_y0 $spine_y1] \
    "spine rows"                      $spine_rows \
    "spine height, um"                [format %.3f $spine_h] \
    "north tiles, y um"               [format "%.3f to %.3f" $north_y $die_h] \
    "ACS cluster cells, um2"          [format %.1f [units_area $cluster_units]] \
    "best-state search cells, um2"    [format %.1f [units_area $search_units]] \
    "traceback cells, um2"            [format %.1f [units_area $traceback_units]] \
    "ACS cluster, x um"               [format "%.3f to %.3f" $cluster_x0 $cluster_x1] \
    "best-state search, x um"         [format "%.3f to %.3f" $cluster_x1 $search_x1] \
    "region built, um2"               [format %.1f $region_built] \
    "utilization built"               [format %.3f [expr {($cell_area * (1 + $repair_margin) + $sram_area) / $region_built}]] \
    "rows after cuts, um2"            [format %.1f $row_area] \
    "die, um"                         [format "%.3f x %.3f" $die_w $die_h]] {
    puts $report [format "%-34s %s" $label $value]
}
close $report
puts [exec cat $build_dir/reports/2_floorplan/floorplan.txt]

# Kept with the layout for the placement reports
odb::dbDoubleProperty_create $block top_region_um2 $region_built
odb::dbDoubleProperty_create $block spine_y0_um $spine_y0
odb::dbDoubleProperty_create $block spine_y1_um $spine_y1

save_stage 2_1_floorplan
