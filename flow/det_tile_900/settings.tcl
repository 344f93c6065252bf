# ==============================================================================
# settings.tcl  det_tile_900 settings, the 900 MHz grade of the tile
# ==============================================================================

source flow/det_tile/settings.tcl

# The grade builds the module det_tile, and its views keep that name
set design det_tile

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Drop-in for the 800 MHz tile: the die of release 1.4, in um
set released_outline        {26.352 71.784}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# At 1.111 ns the tile of the 5.4 um strap pitch dropped 0.268% on VSS, over
# the grade's 0.25% share, at a row where a clock gate sits between two leaf
# clock buffers 1.4 um from the nearest strap. Half the pitch halves the
# longest run of M1 and M2 rail from a cell to a strap.
set strap_pitch             2.7
