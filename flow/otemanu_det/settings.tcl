# ==============================================================================
# settings.tcl  otemanu_det implementation settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Views of the macros
# ------------------------------------------------------------------------------

set tile_master          det_tile
set sram_master          fakeregfile_64x64
set tile_lef             $::env(TILE_LEF)
set sram_lef             $platform_dir/lef/fakeregfile_64x64.lef
set macro_lefs           [list $tile_lef $sram_lef]

# The register file has a typical view only, derated in the constraints
lappend slow_libs $lib_dir/fakeregfile_64x64.lib
if {$::env(TILE_LIB) ne ""} {
    lappend slow_libs $::env(TILE_LIB)
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set synth_parameters     {}
set synth_effort         medium

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Utilization of the top counts its cells and SRAMs over its own region,
# the spine and the SRAM bay.
set top_utilization      0.53
set column_count         8
set channel_width        2.0
set strip_width          5.0
set tile_spine_gap       0.2

# The SRAM bay lies east of column 7. A column of two SRAMs stands on each
# side of the traceback logic, and the spine runs on between the two SRAMs
# of a column.
set bay_logic_min        12.0
set bay_pin_halo         1.0
set bay_back_halo        1.0
set bay_spine_gap        1.08
set bay_buffer_strip     2.0
set bay_buffer_density   50

set tap_distance         25

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set side_pin_layer       M4
set clock_pin_layer      M7
set west_inputs          {eq_valid eq_cfg eq_sof eq_eof eq_data* rst_n scan_en scan_in*}
set west_outputs         {cfg_busy err_protocol}
set east_outputs         {dec_valid dec_main* dec_adj* dec_sof dec_eof scan_out*}
set clock_port           clk
set clock_corner_offset  2.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width           0.018
set spine_strap_width    0.12
set spine_strap_pitch    2.16
set spine_strap_offset   0.6
set mesh_h_layer         M8
set mesh_h_width         0.96
set mesh_h_pitch         6.48
set mesh_v_layer         M9
set mesh_v_width         1.6
set mesh_v_pitch         21.6
set sram_strap_width     0.12
set sram_strap_pitch     1.08
set stack_cut_pitch      0.078
set mesh_cut_pitch       0.114
set mesh_resistance      {M8 8.4e-3 M9 8.9e-3}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density        0.60
set signal_layers        M2-M7
set clock_layers         M4-M7

# ------------------------------------------------------------------------------
# Drop estimate
# ------------------------------------------------------------------------------

set tile_planned_cells   23000
set sram_power           0.001
