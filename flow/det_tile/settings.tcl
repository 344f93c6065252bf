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
set place_density           0.68
set place_padding           1
set max_fanout              32
set setup_margin            0
set port_buffer_cell        BUFx2_ASAP7_75t_R

# Scan chains
set scan_chain_count        8
set scan_column_width       2.0
set scan_buffer_cell        BUFx2_ASAP7_75t_R
