# ==============================================================================
# otemanu_det.shift_model.sdc  Top scan shift models, scan enable timed
# ==============================================================================

source constraints/otemanu_det.shift.sdc

# The shift models time scan_en as data at the shift clock, into every scan
# enable and clock gate test enable, so that the SoC can time the net that
# drives it. Held at 1 as in sign-off, it would have no arc in the models.
# The path from scan_en through the gate of each scan output stays timed,
# because scan_out follows the chain only once scan_en has risen, and the
# next block's scan input takes it at the first shift edge.
unset_case_analysis [get_ports scan_en]
