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

# The picture of the placement unless a file is named
if {[info exists ::env(PICTURE_FILE)]} {
    set picture_file $::env(PICTURE_FILE)
} else {
    set picture_file $build_dir/$design.png
}
save_image -width 600 $picture_file
