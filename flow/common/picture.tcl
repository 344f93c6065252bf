# ==============================================================================
# picture.tcl  layout picture of a saved stage
# ==============================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set stage     $::env(PICTURE_STAGE)

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_dir/$stage.def

save_image -width 600 $build_dir/$design.png
