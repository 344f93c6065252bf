# ==============================================================================
# image.tcl  otemanu_det picture of the placed layout
# ==============================================================================

source flow/common/platform.tcl
source flow/$::env(DESIGN)/settings.tcl
set build_dir $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/3_2_place_detail.def

# Cells and macros only; the supply mesh would cover them
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden Layers/$layer
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $build_dir/otemanu_det_placed.png

# SRAM bay and the east end of the spine, closer
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set x1    [expr {double([$die xMax]) / $dbu}]
set y_mid [expr {double([$die yMax]) / $dbu / 2}]
save_image -resolution 0.05 -area [list [expr {$x1 - 70}] [expr {$y_mid - 40}] $x1 [expr {$y_mid + 40}]] \
    {*}$options $build_dir/otemanu_det_bay.png
