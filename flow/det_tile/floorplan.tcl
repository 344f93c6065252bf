# ==============================================================================
# floorplan.tcl  det_tile die, rows, tracks and tap cells
# ==============================================================================

source flow/common/stage.tcl

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_timing_views
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]

# Cell area, and what the swap to scan flops will add
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        set twin_area   [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
        set scan_area   [expr {$scan_area + $twin_area - $area}]
    }
}
set core_area [expr {($cell_area + $scan_area) * (1 + $repair_margin) / $core_utilization}]

# Width on a common multiple of the site (0.054) and the M5 pitch (0.048)
foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
set row_h      [expr {double([$site getHeight]) / $dbu}]
set width_step 0.432
set core_w     [expr {$width_step * ceil(sqrt($core_area / $core_aspect) / $width_step)}]
set rows       [expr {int(ceil($core_area / $core_w / $row_h))}]
set core_h     [expr {$rows * $row_h}]

# Rows start on the site grid. The die height is an odd multiple of half the
# M4 pitch, so that a copy placed MX keeps its edge pins on the top's M4 tracks.
set bottom_y   [expr {$row_h * ceil($core_margin_y / $row_h)}]
set top_nm     [expr {round(($bottom_y + $core_h + $core_margin_y) * 1000)}]
set top_nm     [expr {$top_nm + (24 - $top_nm) % 48}]
set die_w      [expr {$core_w + 2 * $core_margin_x}]
set die_h      [expr {$top_nm / 1000.0}]

# A speed grade keeps the released outline, and its core takes every row
# that fits inside it
if {[info exists released_outline]} {
    lassign $released_outline die_w die_h
    set core_w [expr {$die_w - 2 * $core_margin_x}]
    set rows   [expr {int(floor(($die_h - $bottom_y - $core_margin_y) / $row_h + 1e-9))}]
    set core_h [expr {$rows * $row_h}]
}

puts [format "Floorplan: cells %.1f um2, scan %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
    $cell_area $scan_area $core_w $core_h $rows $die_w $die_h]

# ------------------------------------------------------------------------------
# Die, rows and tracks
# ------------------------------------------------------------------------------

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin_x $bottom_y [expr {$core_margin_x + $core_w}] [expr {$bottom_y + $core_h}]] \
    -site      $site_name
source $track_script

# ------------------------------------------------------------------------------
# Tap cells
# ------------------------------------------------------------------------------

tapcell \
    -distance        $tap_distance \
    -tapcell_master  $tap_cell \
    -endcap_master   $tap_cell

save_stage 2_1_floorplan
