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
