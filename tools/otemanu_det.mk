# ==============================================================================
# otemanu_det.mk  tool commands of the top level
# ==============================================================================

# The top's stages run on eight cores of their own. The tile's cores are
# among them, since the top starts only once the tile's views are built.
otemanu_det_CPUS    ?= 0-3,8-11
otemanu_det_THREADS ?= 8

# One whole sign-off runs on the machine at a time
SIGNOFF_LOCK    = build/signoff.lock
SIGNOFF_FULL    = flock $(SIGNOFF_LOCK) signoff

# The router's repair buffers nets into and over hardened blocks against
# crosstalk, which no limit of the sign-off asks for. At the top that took
# 13,000 buffers on global routes, left 930 ps of setup to win back and
# crowded the spine, so it is turned off from global routing on. The
# setting is kept in the database.
otemanu_det_ROUTE_SETTINGS = set_signoff_parts -noise_cures 0
