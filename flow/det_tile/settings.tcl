# ==============================================================================
# settings.tcl  det_tile implementation settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set synth_parameters        {}
set synth_effort            medium

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core sized from the synthesized area, the scan flops' extra area and room
# for repair buffers, at the specification's utilization
set core_utilization        0.60
set repair_margin           0.08
set core_aspect             2.9
set core_margin_x           0.864
set core_margin_y           1.000
set tap_distance            25

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set edge_pin_layer          M4
set spine_pin_layer         M5
set west_pin_patterns       {smp_in_* cfg_in_*}
set scan_pin_pattern        scan_in*
set spine_control_patterns  {rst_n scan_en tile_index*}
set spine_clock_port        clk
set spine_output_patterns   {bm_metric* bm_adj*}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width              0.018
set strap_layer             M5
set strap_width             0.12
set strap_spacing           0.072
set strap_pitch             5.4
set strap_offset            1.5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set routing_layers          M2-M5
set clock_layers            M2-M5
set place_density           0.68
set place_padding           1
set max_fanout              32
set setup_margin            0
set port_buffer_cell        BUFx2_ASAP7_75t_R

# Scan chains. Each ends on a flop that rst_n clears through the tile's one
# reset register, so that scan_out is known after reset in functional mode.
set scan_chain_count        8
set scan_column_width       2.0
set scan_buffer_cell        BUFx2_ASAP7_75t_R
set scan_reset              {rst_n 0 1}

# Spare cells (Otemanu-DET Block Specification, spare cells). Each cluster
# stands at the median of the registers that its patterns name, or of the
# south or north half of them, and carries the flops given with it and the
# gates below, all tied low.
set spare_clusters {
    branch_south    {g_branch*}             south   2
    branch_north    {g_branch*}             north   2
    configuration   {u_configuration.*}     all     2
}
set spare_gates {
    INVx1 3  BUFx2 2  NAND2x1 3  NOR2x1 3  AND2x2 1  OR2x2 1
    AO21x1 2  OAI21x1 1  AO32x1 2  XOR2x2 1  XNOR2x2 1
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

# Clock gates with a large fanout drive their leaf buffers from a strong size,
# which saves a level of the tree behind them. The others take a faster
# size too, so that the gated branches balance against the free ones.
set clock_gate_fanout       16
set clock_gate_strong_cell  ICGx8DC_ASAP7_75t_SL
set clock_gate_small_cell   ICGx2_ASAP7_75t_SL
set clock_root_cell         BUFx24_ASAP7_75t_SL
set clock_buffer_cells      {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_slew          60
set clock_max_skew          15
set clock_cluster_size      64

# One buffer between the clock pin and the root brings the insertion up to
# the middle of the window that the top's tree is built for
set clock_root_delay_cell   BUFx12f_ASAP7_75t_SL

# Insertion window from the clock pin to the registers at the slow corner
set clock_latency_min       110
set clock_latency_max       180

# ------------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------------

# Flat timing at the top reads hold inside the tile a few ps worse
set hold_margin             10
set cts_setup_margin        10

# Clock wires keep the platform's values
set clock_wire_layer        {}
set repair_reports          {}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_adjustment        0.20
set route_layer_adjustments {}
set route_setup_margin      0
set route_seed              0
set route_antenna_jumpers   1
set filler_cells            {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Extraction read once for every corner, and the reports on it
set spef_corners            {}
set routed_reports          {port_paths cells}

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Hold below this on the extracted routes is repaired on the routed database
set eco_hold_floor          5

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set abstract_layers         {M1 M2 M3 M4 M5}
set abstract_supply_layers  {M5}
set abstract_strap_layers   {}
set view_macro_libs         {}
