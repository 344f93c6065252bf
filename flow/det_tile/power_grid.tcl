# ==============================================================================
# power_grid.tcl  det_tile rails and M5 supply straps
# ==============================================================================

source flow/common/stage.tcl
source flow/common/abstract.tcl
open_stage 2_2_pins

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# The M5 straps are the tile's supply pins. The top drops its vias onto them
# from above, so the tile has no ring.
define_pdn_grid -name tile -voltage_domains CORE -pins $strap_layer

add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer $strap_layer \
    -width   $strap_width \
    -spacing $strap_spacing \
    -pitch   $strap_pitch \
    -offset  $strap_offset

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $strap_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_power_grid
write_block_abstract $build_dir/$design.lef
