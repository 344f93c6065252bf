# ==============================================================================
# otemanu_det.mk  tool commands of the top level
# ==============================================================================

# One whole sign-off runs on the machine at a time
SIGNOFF_LOCK    = /var/cache/otemanu-det/signoff.lock
SIGNOFF_FULL    = flock $(SIGNOFF_LOCK) signoff

# GDS merge of the top with the cells and the tile
GDS_MERGE       = QT_QPA_PLATFORM=offscreen klayout -zz -r
