# ==============================================================================
# settings.tcl  otemanu_det_900 settings, the 900 MHz grade of the block
# ==============================================================================

source flow/otemanu_det/settings.tcl

# The grade builds the module otemanu_det, and its views keep that name
set design otemanu_det

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Drop-in for the 800 MHz block: the die of release 1.4, in um
set released_outline     {245.43 164.70}
