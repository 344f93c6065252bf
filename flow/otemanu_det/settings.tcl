# ==============================================================================
# settings.tcl  otemanu_det implementation settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Macro views
# ------------------------------------------------------------------------------

set tile_master          det_tile
set sram_master          fakeregfile_64x64
set tile_lef             $::env(TILE_LEF)
set sram_lef             $platform_dir/lef/fakeregfile_64x64.lef
set macro_lefs           [list $tile_lef $sram_lef]

# The register file has a typical view only, derated in the constraints
set sram_lib             $lib_dir/fakeregfile_64x64.lib
lappend slow_libs        $sram_lib $::env(TILE_LIB)
if {[info exists ::env(TILE_LIB_FAST)] && [info exists fast_libs]} {
    lappend fast_libs    $sram_lib $::env(TILE_LIB_FAST)
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set synth_parameters     {}
set synth_effort         medium

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Tile placement: every tile origin on the 0.048 um grid of the M4 and M5
# tracks, which keeps the tile's edge pins on the top's tracks in R0 and MX.
set column_count         8
set track_step           0.048
set channel_width        2.0
set strip_width          5.0
set tile_spine_gap       0.2

# Utilization of the top counts its cells and SRAMs over all of its area,
# the die outside the tiles, the channels and the two strips. The scan swap
# and the growth from repair, the clock tree and hold buffers are counted in
# before the die height is set; routed run 19 grew 16.5% over its synthesized
# cells with scan.
set top_utilization      0.53
set repair_margin        0.17

# SRAM column east of the east strip: two SRAMs stacked beside each end of
# the spine, pin edges facing west, rows between the outer SRAMs and the
# die's edges
set bay_pin_halo         1.0
set bay_back_halo        1.0
set bay_spine_gap        1.08
set sram_stack_gap       1.08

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

# The tiles' M5 straps are 0.12 um wide, so the M8 straps that feed them
# stand close: at 6.48 um the tiles' own straps lost 5 mV between the M8
# vias, a third of the top's drop limit.
set mesh_h_width         0.96
set mesh_h_pitch         3.24
set mesh_v_layer         M9
set mesh_v_width         1.6
set mesh_v_pitch         21.6
# The register file's own M5 straps start 1.5 um from its pin edge, which
# leaves M5 there to the wires that rise from the pins. Starting at 0.3 um,
# run 26 left one gcell edge over the south SRAMs' data pins.
set sram_strap_width     0.12
set sram_strap_pitch     1.08
set sram_strap_offset    1.5
set stack_cut_pitch      0.078

# A stack from M5 to M8 would take the M8 strap's width on its M6 pad,
# over M6's largest width of 0.64 um, so its arrays keep to seven rows
set stack_cut_rows       7

# Over the spine every M5 strap pair meets every M8 strap, and each stack's
# M6 pad closes M6 tracks in that gcell column. Three rows of cuts halve
# the pads there (run 24).
set spine_cut_rows       3
set mesh_cut_pitch       0.114
set mesh_resistance      {M8 8.4e-3 M9 8.9e-3}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set routing_layers       M2-M7
set clock_layers         M4-M7
set place_density        0.60
set place_padding        0
set max_fanout           32
set setup_margin         0
set port_buffer_cell     BUFx2_ASAP7_75t_R

# Scan chains of the top's own flops, after the sixteen row chains
set scan_first_chain     16
set scan_chain_count     2
set scan_column_width    4.0
set scan_out_gate_cell    AND2x2_ASAP7_75t_R
set row_chain_width      8

# The reset port, its active value and the register stages of the reset
# tree, after which the top's registers are cleared
set scan_reset           {rst_n 0 2}

# Spare cells (Otemanu-DET Block Specification, spare cells). Each cluster
# stands at the median of the registers that its patterns name, or of the
# west, middle or east third of them, and carries the flops given with it
# and the gates below, all tied low.
set spare_clusters {
    port            {u_sample_port.* u_config_ring.*}   all      4
    traceback       {u_traceback.*}                     all      2
    reorder         {u_reversal_buffer.*}               all      2
    best_state      {u_best_state_search.*}             all      2
    acs_west        {u_acs_array.*}                     west     2
    acs_middle      {u_acs_array.*}                     middle   2
    acs_east        {u_acs_array.*}                     east     2
}
set spare_gates {
    INVx1 4  BUFx2 2  NAND2x1 3  NOR2x1 3  AND2x2 2  OR2x2 2
    AO21x1 2  OAI21x1 2  AO32x1 2  XOR2x2 1  XNOR2x2 1
}
set spare_flop_cell         SDFHx1
set spare_suffix            _ASAP7_75t_R
set spare_register_pattern  SDFH*
set spare_clock_port        clk
set spare_clock_pin         CLK
set spare_tie_fanout        16

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree runs, since the platform's
# default value is far more resistive
set clock_wire_layer        M5
set clock_gate_fanout       16
set clock_gate_strong_cell  ICGx8DC_ASAP7_75t_SL
set clock_gate_small_cell   ICGx2_ASAP7_75t_SL
set clock_root_cell         BUFx24_ASAP7_75t_SL
set clock_buffer_cells      {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_slew          60
set clock_max_skew          30
set clock_cluster_size      32

# SRAM clock taps, times in ps
set sram_clock_pins         {wclk rclk}
set sram_clock_cell         BUFx12f_ASAP7_75t_SL
set sram_clock_lead         100
set sram_buffer_delay       30
set sram_clock_window       40

# Repair after the tree, at both corners
set cts_setup_margin        10
set hold_margin             10
set repair_reports          {clock_sinks}
set tile_clock_pins         u_tile_*/clk

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_adjustment        0.20

# The cells' pins lie on M1 and are reached through M2 and M3, so the
# detailed router needs little of M4 and M5 held back, and nothing of M6
# and M7, which carry no pins in the top's rows. At 0.2 on every layer,
# run 21 left 22 gcell edges of the spine one track over, all on M6 at 6%
# usage and each with free tracks.
set route_layer_adjustments {M4 0.10 M5 0.10 M6 0.0 M7 0.0}
set route_setup_margin      0
set route_seed              0
set route_antenna_jumpers   0
set filler_cells            {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Extraction read into each corner by name, and the reports on it
set spef_corners            {slow fast}
set routed_reports          {clock_sinks}

# ------------------------------------------------------------------------------
# ECO and views
# ------------------------------------------------------------------------------

set eco_hold_floor          0

# Abstract: the signal layers blocked over the die, the supply pins on the
# M9 straps that the SoC lands on, and the M8 mesh blocked only where its
# straps run
set abstract_layers         {M1 M2 M3 M4 M5 M6 M7}
set abstract_supply_layers  {M9}
set abstract_strap_layers   {M8}

# Macro views of each corner, CORNER standing for the corner's name. The
# register file has its typical view alone.
set view_macro_libs         [list $sram_lib [string map {_ss.lib _CORNER.lib} $::env(TILE_LIB)]]
