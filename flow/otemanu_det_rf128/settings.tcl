# ==============================================================================
# settings.tcl  otemanu_det_rf128 settings, the derivative on two 128-word
#               register files
# ==============================================================================

# The low-power block's settings, its clock tree's included
source flow/otemanu_det_lp/settings.tcl

# ------------------------------------------------------------------------------
# Macro views
# ------------------------------------------------------------------------------

# The 128-word register file in place of the 64-word one, in every list of
# views that the block's settings made
set sram_master          fakeregfile_128x64
set sram_lef             $platform_dir/lef/fakeregfile_128x64.lef
set macro_lefs           [list $tile_lef $sram_lef]
set released_sram_lib    $sram_lib
set sram_lib             $lib_dir/fakeregfile_128x64.lib
set slow_libs            [lmap lib $slow_libs { expr {$lib eq $released_sram_lib ? $sram_lib : $lib} }]
if {[info exists fast_libs]} {
    set fast_libs        [lmap lib $fast_libs { expr {$lib eq $released_sram_lib ? $sram_lib : $lib} }]
}
set view_macro_libs      [lmap lib $view_macro_libs { expr {$lib eq $released_sram_lib ? $sram_lib : $lib} }]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# A shorter outline of the same width, with one register file beside each
# end of the spine. The flow's area rule gave 64 spine rows, within the cap
# of 66, and the global-route trials kept that outline, which is now held
# as the block's: the floorplan stops if the die differs, and reports the
# rule's rows beside it (Otemanu-DET Block Specification, section 20.6).
set released_outline     {245.43 161.46}
set sram_stack           1
set spine_rows_max       66

# The north tile row stands one track higher than the 0.2 um gap gives. At
# 0.2 um the M8 strap just above the spine's top row pulled the grid's M5
# stacks to within 0.096 um of the north tiles' M5 pins, and 34 router
# violations stayed there. The die's height is the same.
set tile_spine_gap       0.25
