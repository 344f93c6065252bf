# ==============================================================================
# det_tile.shift_model.sdc  det_tile scan shift models, scan enable timed
# ==============================================================================

source constraints/det_tile.shift.sdc

# The shift models time scan_en as data at the shift clock, into every scan
# enable and clock gate test enable, so that the SoC can time the net that
# drives it. Held at 1 as in sign-off, it would have no arc in the models.
unset_case_analysis [get_ports scan_en]
