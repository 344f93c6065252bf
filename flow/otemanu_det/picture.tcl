# ==============================================================================
# picture.tcl  otemanu_det pictures of a saved stage
# ==============================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set stage     $::env(PICTURE_STAGE)

source flow/common/platform.tcl
source flow/$design/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/$stage.def

# Cells and macros only, since the supply mesh would cover them and the
# unit regions would shade them
set options [list -display_option {Misc/Regions false}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(PICTURE_FILE)]} {
    set picture_file $::env(PICTURE_FILE)
} else {
    set picture_file $build_dir/$design.png
}
save_image -width 1200 {*}$options $picture_file

# Spine from the ACS cluster to the SRAM column, closer
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set x1    [expr {double([$die xMax]) / $dbu}]
set y_mid [expr {double([$die yMax]) / $dbu / 2}]
save_image -width 1200 -area [list [expr {$x1 / 2 - 40}] [expr {$y_mid - 40}] $x1 [expr {$y_mid + 40}]] \
    {*}$options [file rootname $picture_file]_spine.png
