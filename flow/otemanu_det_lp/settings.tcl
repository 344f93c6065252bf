# ==============================================================================
# settings.tcl  otemanu_det_lp settings, the low-power build of the block
# ==============================================================================

source flow/otemanu_det/settings.tcl

# The build makes the module otemanu_det, and its views keep that name
set design otemanu_det

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Drop-in for the 800 MHz block: the die of release 1.4, in um
set released_outline     {245.43 164.70}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Strong gates of the small ICGx4 size and tree buffers of small input
# load, as in the low-power tile. The SRAMs' clock buffers keep their size,
# since their early clock gives the register file its hold.
set clock_gate_strong_cell  ICGx4_ASAP7_75t_SL
set clock_buffer_cells      {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
