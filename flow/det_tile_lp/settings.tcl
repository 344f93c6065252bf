# ==============================================================================
# settings.tcl  det_tile_lp settings, the low-power build of the tile
# ==============================================================================

source flow/det_tile/settings.tcl

# The build makes the module det_tile, and its views keep that name
set design det_tile

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Drop-in for the 800 MHz tile: the die of release 1.4, in um
set released_outline        {26.352 71.784}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Strong gates of the small ICGx4 size and tree buffers of small input
# load. The released ICGx8DC has a 6.4 fF clock pin and BUFx12f to BUFx24
# have 2.5 fF inputs, all on the free-running tree, against 2.4 fF and 0.9
# to 1.3 fF here. A looser skew target spends fewer buffers on balancing.
set clock_gate_strong_cell  ICGx4_ASAP7_75t_SL
set clock_buffer_cells      {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew          25
