# ==============================================================================
# floorplan.tcl  otemanu_det die, tiles, SRAM column and spine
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

# SRAMs stand in two stacks, one beside each end of the spine: two in each
# stack by default, one in each where the register file holds two banks
if {![info exists sram_stack]} { set sram_stack 2 }
if {[llength $srams] != 2 * $sram_stack} { error "Found [llength $srams] SRAMs of $sram_master" }

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

# Standard cell area, with the area that the scan swap adds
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

# SRAM column east of the east strip, one SRAM wide, its pin edge facing
# the strip
set sram_x       [snap_up [expr {$bay_x0 + $bay_pin_halo}] $site_w]
set die_w        [snap_up [expr {$sram_x + $sram_w + $bay_back_halo}] $site_w]

# The top's area is all of the die outside the tiles, the channels and the
# two strips. The die height follows from the area that the top's cells and
# SRAMs need at the target utilization.
set region_area  [expr {($cell_area * (1 + $repair_margin) + $sram_area) / $top_utilization}]
set plain_area   [expr {2 * $bay_x0 * $tile_h}]
set die_h_needed [expr {($region_area + $plain_area) / $die_w}]
set spine_rows   [expr {int(ceil(($die_h_needed - 2 * $tile_h - 2 * $tile_spine_gap) / $row_h))}]
set rule_rows    $spine_rows

# A derivative's outline may cap the spine below the rule's rows
if {[info exists spine_rows_max] && $spine_rows > $spine_rows_max} { set spine_rows $spine_rows_max }
set spine_h      [expr {$spine_rows * $row_h}]

# South tiles from the die's bottom edge, the spine on the row grid above
# them, the north tiles on the track grid above the spine, and the die's top
# edge on the row grid, since the core is the whole die
set south_y      0.0
set spine_y0     [snap_up [expr {$south_y + $tile_h + $tile_spine_gap}] $row_h]
set spine_y1     [expr {$spine_y0 + $spine_h}]
set north_y      [snap_up [expr {$spine_y1 + $tile_spine_gap}] $track_step]
set die_h        [snap_up [expr {$north_y + $tile_h}] $row_h]

# A speed grade keeps the released outline: the spine takes the most rows
# whose die still fits it, and the die must then be that outline exactly
if {[info exists released_outline]} {
    lassign $released_outline outline_w outline_h
    set spine_rows [expr {int(floor(($outline_h - 2 * $tile_h) / $row_h))}]
    while {$spine_rows > 0} {
        set spine_h  [expr {$spine_rows * $row_h}]
        set spine_y1 [expr {$spine_y0 + $spine_h}]
        set north_y  [snap_up [expr {$spine_y1 + $tile_spine_gap}] $track_step]
        set die_h    [snap_up [expr {$north_y + $tile_h}] $row_h]
        if {$die_h <= $outline_h + 1e-6} { break }
        incr spine_rows -1
    }
    if {abs($die_h - $outline_h) > 1e-6 || abs($die_w - $outline_w) > 1e-6} {
        error "no spine fits the released outline $outline_w x $outline_h um, die $die_w x $die_h um"
    }
}

# A stack of SRAMs beside each end of the spine, and rows between the outer
# SRAM and the die's edge
set stack_h      [expr {$sram_stack * $sram_h + ($sram_stack - 1) * $sram_stack_gap}]
set north_sram_y [expr {$spine_y1 + $bay_spine_gap}]
set south_sram_y [expr {$spine_y0 - $bay_spine_gap - $sram_stack * $sram_h - ($sram_stack - 1) * $sram_stack_gap}]
set north_rows_y0 [snap_up [expr {$north_sram_y + $sram_stack * $sram_h + ($sram_stack - 1) * $sram_stack_gap + $bay_back_halo}] $row_h]
set south_rows_y1 [expr {$row_h * floor(($south_sram_y - $bay_back_halo) / $row_h + 1e-9)}]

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
# SRAM column
# ------------------------------------------------------------------------------

# Upright only, since the FinFET gates must keep their direction. Every pin
# edge faces west, and each SRAM's data pins, at the bottom of its R0 view,
# face the spine: the north stack stands R0, the south stack MX. The first
# SRAM of each stack is the one beside the spine.
set sram_places {}
for {set index 0} {$index < $sram_stack} {incr index} {
    lappend sram_places [list $sram_x [expr {$north_sram_y + $index * $sram_h + $index * $sram_stack_gap}] R0]
}
for {set index 0} {$index < $sram_stack} {incr index} {
    set below [expr {$sram_stack - 1 - $index}]
    lappend sram_places [list $sram_x [expr {$south_sram_y + $below * $sram_h + $below * $sram_stack_gap}] MX]
}
foreach inst $srams place $sram_places {
    lassign $place x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

foreach inst [concat $tiles $srams] {
    $inst setPlacementStatus FIRM
    lassign [box_um $inst] x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $die_w + 1e-6 || $y1 > $die_h + 1e-6} { error "[$inst getName] lies outside the die" }
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Rows stay in the spine, and in the column between the outer SRAMs and the
# die's edges. Channels, strips and the space over the tiles have none.
# The column keeps no row on the die's edge, whose rails and cells would
# reach 9 nm past the outline.
set column_rows {}
foreach row [$block getRows] {
    set y [um [lindex [$row getOrigin] 1]]
    if {$y >= $spine_y0 - 1e-6 && $y + $row_h <= $spine_y1 + 1e-6} continue
    set edge_row [expr {$y < 1e-6 || $y + $row_h > $die_h - 1e-6}]
    if {!$edge_row && ($y + $row_h <= $south_rows_y1 + 1e-6 || $y >= $north_rows_y0 - 1e-6)} {
        lappend column_rows [list [$row getName] $y [$row getOrient]]
    }
    odb::dbRow_destroy $row
}
set column_sites [expr {int(round(($die_w - $bay_x0) / $site_w))}]
foreach column_row $column_rows {
    lassign $column_row name y orient
    odb::dbRow_create $block $name $site [dbu $bay_x0] [dbu $y] $orient HORIZONTAL $column_sites [$site getWidth]
}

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
# Derivation
# ------------------------------------------------------------------------------

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set die_area    [expr {$die_w * $die_h}]
set region_built [expr {$die_area - $plain_area}]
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
    "top area needed, um2"            [format "%.1f at %.2f" $region_area $top_utilization] \
    "west strip, um"                  [format "0 to %.3f" $tiles_x0] \
    "column pitch, um"                [format "%.3f (channel %.3f)" $column_pitch [expr {$column_pitch - $tile_w}]] \
    "tile columns, x um"              [format "%.3f to %.3f" $tiles_x0 $tiles_x1] \
    "east strip, um"                  [format "%.3f to %.3f" $tiles_x1 $bay_x0] \
    "tiles, channels, strips, um2"    [format %.1f $plain_area] \
    "SRAM column, x um"               [format "%.3f to %.3f (SRAMs at %.3f)" $bay_x0 $die_w $sram_x] \
    "south SRAMs, y um"               [format "%.3f to %.3f" $south_sram_y [expr {$south_sram_y + $stack_h}]] \
    "north SRAMs, y um"               [format "%.3f to %.3f" $north_sram_y [expr {$north_sram_y + $stack_h}]] \
    "column rows, y um"               [format "%.3f to %.3f and %.3f to %.3f" $row_h $south_rows_y1 $north_rows_y0 [expr {$die_h - $row_h}]] \
    "south tiles, y um"               [format "%.3f to %.3f" $south_y [expr {$south_y + $tile_h}]] \
    "spine, y um"                     [format "%.3f to %.3f" $spine_y0 $spine_y1] \
    "spine rows"                      [format "%d (%d by the area rule)" $spine_rows $rule_rows] \
    "spine height, um"                [format %.3f $spine_h] \
    "north tiles, y um"               [format "%.3f to %.3f" $north_y $die_h] \
    "top area built, um2"             [format %.1f $region_built] \
    "utilization built"               [format %.3f [expr {($cell_area * (1 + $repair_margin) + $sram_area) / $region_built}]] \
    "rows after cuts, um2"            [format %.1f $row_area] \
    "die, um"                         [format "%.3f x %.3f" $die_w $die_h] \
    "die area, um2"                   [format %.1f $die_area]] {
    puts $report [format "%-34s %s" $label $value]
}
close $report
puts [exec cat $build_dir/reports/2_floorplan/floorplan.txt]

# Kept with the layout for the placement reports
odb::dbDoubleProperty_create $block top_region_um2 $region_built
odb::dbDoubleProperty_create $block spine_y0_um $spine_y0
odb::dbDoubleProperty_create $block spine_y1_um $spine_y1

save_stage 2_1_floorplan
