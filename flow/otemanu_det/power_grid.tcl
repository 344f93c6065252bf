# ==============================================================================
# power_grid.tcl  otemanu_det supply mesh on M8 and M9
# ==============================================================================

source flow/common/stage.tcl
open_stage 2_2_pins

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------

# Rails on M1 and M2, M5 straps over the rows, and the mesh on M8 and M9,
# whose M9 straps are the block's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins $mesh_v_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $spine_strap_width -spacing 0.072 \
    -pitch $spine_strap_pitch -offset $spine_strap_offset
add_pdn_stripe -grid top -layer $mesh_h_layer -width $mesh_h_width \
    -spacing [expr {$mesh_h_pitch / 2 - $mesh_h_width}] -pitch $mesh_h_pitch \
    -offset [expr {$mesh_h_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid top -layer $mesh_v_layer -width $mesh_v_width \
    -spacing [expr {$mesh_v_pitch / 2 - $mesh_v_width}] -pitch $mesh_v_pitch \
    -offset [expr {$mesh_v_pitch / 4}] -extend_to_boundary

# Cut pitches above M5 keep the via arrays within the V6, V7 and V8 spacing
# rules, which the default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers [list M5 $mesh_h_layer] -cut_pitch $stack_cut_pitch \
    -max_rows $spine_cut_rows
add_pdn_connect -grid top -layers [list $mesh_h_layer $mesh_v_layer] -cut_pitch $mesh_cut_pitch

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

# The tile's M5 straps are its supply pins, and the M8 mesh drops onto them.
# The halo keeps the top's M5 straps off the tile's spine-facing M5 pins.
define_pdn_grid -macro -name tile_grid -cells $tile_master -voltage_domains CORE -halo {0.5 0 0.5 0}
add_pdn_connect -grid tile_grid -layers [list M5 $mesh_h_layer] -cut_pitch $stack_cut_pitch \
    -max_rows $stack_cut_rows

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The register file's supply pins are M4 bars across its width, crossed here
# by M5 straps of its own that reach up to the M8 mesh.
define_pdn_grid -macro -name sram_grid -cells $sram_master -voltage_domains CORE -halo {0.3 0.3}
add_pdn_stripe -grid sram_grid -layer M5 -width $sram_strap_width -spacing 0.072 \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers [list M5 $mesh_h_layer] -cut_pitch $stack_cut_pitch \
    -max_rows $stack_cut_rows

pdngen

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

foreach {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_power_grid
