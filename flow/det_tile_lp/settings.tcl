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
