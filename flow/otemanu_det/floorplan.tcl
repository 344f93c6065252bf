# ==============================================================================
# floorplan.tcl  otemanu_det die, tiles, SRAM bay and rows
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
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc snap_up {value step} { expr {$step * ceil($value / $step - 1e-9)} }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# Macros by master, tiles in index order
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

# The traceback is the hierarchy that holds every SRAM wrapper
set sram_paths [lmap inst $srams { split [$inst getName] {./} }]
set traceback_path {}
foreach part [lindex $sram_paths 0] {
    set candidate [concat $traceback_path [list $part]]
    set shared 1
    foreach path $sram_paths {
        if {[lrange $path 0 [expr {[llength $candidate] - 1}]] ne $candidate} { set shared 0 }
    }
    if {!$shared} break
    set traceback_path $candidate
}

set cell_area      0.0
set traceback_area 0.0
set sram_area      0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] eq $sram_master} { set sram_area [expr {$sram_area + [master_area $master]}] }
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set path [split [$inst getName] {./}]
    if {[llength $traceback_path] && [lrange $path 0 [expr {[llength $traceback_path] - 1}]] eq $traceback_path} {
        set traceback_area [expr {$traceback_area + [master_area $master]}]
    }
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

# Columns of tiles between the two routing strips
set column_pitch [snap_up [expr {$tile_w + $channel_width}] $site_w]
set tiles_x0     [snap_up $strip_width $site_w]
set tiles_x1     [expr {$tiles_x0 + ($column_count - 1) * $column_pitch + $tile_w}]
set bay_x0       [snap_up [expr {$tiles_x1 + $strip_width}] $site_w]

# Bay wings above and below the spine, each one SRAM tall
set wing_h       [snap_up [expr {$bay_spine_gap + $sram_h + $bay_back_halo}] $row_h]
set logic_w      [snap_up [expr {max($bay_logic_min, $traceback_area / $top_utilization / (2 * $wing_h))}] $site_w]
set west_sram_x  [snap_up [expr {$bay_x0 + $bay_back_halo}] $site_w]
set logic_x0     [snap_up [expr {$west_sram_x + $sram_w + $bay_pin_halo}] $site_w]
set logic_x1     [expr {$logic_x0 + $logic_w}]
set east_sram_x  [snap_up [expr {$logic_x1 + $bay_pin_halo}] $site_w]
set die_w        [snap_up [expr {$east_sram_x + $sram_w + $bay_back_halo}] $site_w]
set bay_w        [expr {$die_w - $bay_x0}]

# The spine takes what the region needs beyond the two wings
set region_area  [expr {($cell_area + $sram_area) / $top_utilization}]
set wings_area   [expr {2 * $wing_h * $bay_w}]
set spine_rows   [expr {int(ceil(($region_area - $wings_area) / $die_w / $row_h))}]
set spine_h      [expr {$spine_rows * $row_h}]

# 0.4 um leaves room for the north tiles' move onto the track grid
set die_h        [snap_up [expr {[snap_up [expr {$tile_h + $tile_spine_gap}] $row_h] + $spine_h + $tile_spine_gap + $tile_h + 0.4}] $row_h]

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

# place_macro moves a macro onto the track grid. A north tile that lands
# inside the spine is asked again one M4 pitch higher.
proc place_at_or_above {inst x y_min orientation} {
    set y $y_min
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        if {[um [[$inst getBBox] yMin]] >= $y_min - 1e-6} return
        set y [expr {$y + 0.048}]
    }
    error "[$inst getName] stays below $y_min"
}

proc box_um {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# South row mirrored, north row upright, so that every spine-facing edge
# faces the spine and every west edge faces west. The gap to the spine lets
# the M5 straps reach the outer rails beside the tiles' M5 pins.
set south_top 0.0
for {set column 0} {$column < $column_count} {incr column} {
    set inst [lindex $tiles [expr {$column_count + $column}]]
    place_macro -macro_name [$inst getName] -location [list [expr {$tiles_x0 + $column * $column_pitch}] 0] -orientation MX
    set south_top [expr {max($south_top, [lindex [box_um $inst] 3])}]
}
set spine_y0 [snap_up [expr {$south_top + $tile_spine_gap}] $row_h]
set spine_y1 [expr {$spine_y0 + $spine_h}]
for {set column 0} {$column < $column_count} {incr column} {
    set inst [lindex $tiles $column]
    place_at_or_above $inst [expr {$tiles_x0 + $column * $column_pitch}] [expr {$spine_y1 + $tile_spine_gap}] R0
}

# ------------------------------------------------------------------------------
# SRAM bay
# ------------------------------------------------------------------------------

# Every pin edge faces the traceback logic between the columns, and the
# south SRAMs are mirrored so that their read data pins sit beside the spine.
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
}

# Logic rows between the SRAM columns as placed
set logic_x0 [snap_up [expr {max([lindex [box_um [lindex $srams 0]] 2], [lindex [box_um [lindex $srams 1]] 2]) + $bay_pin_halo}] $site_w]
set logic_x1 [expr {min([lindex [box_um [lindex $srams 2]] 0], [lindex [box_um [lindex $srams 3]] 0]) - $bay_pin_halo}]
set logic_x1 [expr {$logic_x0 + $site_w * floor(($logic_x1 - $logic_x0) / $site_w + 1e-9)}]
set logic_w  [expr {$logic_x1 - $logic_x0}]
foreach inst [concat $tiles $srams] {
    lassign [box_um $inst] x0 y0 x1 y1
    if {$x1 > $die_w + 1e-6 || $y1 > $die_h + 1e-6} { error "[$inst getName] lies outside the die" }
}

# Rows stay in the spine, and in the wings only between the SRAM columns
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
    odb::dbRow_create $block $name $site \
        [expr {round($logic_x0 * $dbu)}] [expr {round($y * $dbu)}] \
        $orient HORIZONTAL $wing_sites [$site getWidth]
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
file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan.txt w]
foreach {label value} [list \
    "tile LEF"                       $tile_lef \
    "tile size, um"                  [format "%.3f x %.3f" $tile_w $tile_h] \
    "SRAM size, um"                  [format "%.3f x %.3f" $sram_w $sram_h] \
    "standard cell area, um2"        [format %.1f $cell_area] \
    "traceback hierarchy"            [join $traceback_path .] \
    "traceback cell area, um2"       [format %.1f $traceback_area] \
    "SRAM area, um2"                 [format %.1f $sram_area] \
    "region needed at utilization"   [format "%.1f um2 at %.2f" $region_area $top_utilization] \
    "column pitch, um"               [format %.3f $column_pitch] \
    "tiles, x from to"               [format "%.3f %.3f" $tiles_x0 $tiles_x1] \
    "bay, x from to"                 [format "%.3f %.3f" $bay_x0 $die_w] \
    "bay logic, x from to"           [format "%.3f %.3f" $logic_x0 $logic_x1] \
    "bay wing height, um"            [format %.3f $wing_h] \
    "bay wings area, um2"            [format %.1f $wings_area] \
    "spine, y from to"               [format "%.3f %.3f" $spine_y0 $spine_y1] \
    "spine rows"                     $spine_rows \
    "spine height, um"               [format %.3f $spine_h] \
    "region built, um2"              [format %.1f $region_built] \
    "utilization built"              [format %.3f [expr {($cell_area + $sram_area) / $region_built}]] \
    "row area after cuts, um2"       [format %.1f $row_area] \
    "die, um"                        [format "%.3f x %.3f" $die_w $die_h]] {
    puts $report [format "%-32s %s" $label $value]
}
close $report
puts [exec cat $build_dir/reports/floorplan.txt]

# Kept with the layout for the placement reports
odb::dbDoubleProperty_create $block top_region_um2 $region_built
odb::dbDoubleProperty_create $block spine_y0_um $spine_y0
odb::dbDoubleProperty_create $block spine_y1_um $spine_y1

save_stage 2_1_floorplan
