# ==============================================================================
# model.tcl  slow-corner timing model of a placed block
# ==============================================================================

# The model is written from the constraints without set_driving_cell,
# because the port's driving cell would be counted into every arc of the
# model and again by the level above.
proc write_block_model {sdc_file model_file} {
    model_constraints $sdc_file $model_file.sdc
    read_sdc $model_file.sdc
    estimate_parasitics -placement
    write_timing_model $model_file.tmp
    file rename -force $model_file.tmp $model_file
}

# The constraints without set_driving_cell, written beside the model
proc model_constraints {sdc_file trimmed} {
    set channel [open $sdc_file]
    set lines   [split [read $channel] \n]
    close $channel
    set kept [lmap line $lines { expr {[string match "set_driving_cell*" [string trim $line]] ? [continue] : $line} }]
    set channel [open $trimmed w]
    puts $channel [join $kept \n]
    close $channel
}

# Timing model of a routed block at the one corner of the session, on its
# extracted parasitics. The clock tree stands, so port budgets count from
# the mean clock arrival.
proc write_routed_block_model {sdc_file spef_file model_file} {
    read_spef $spef_file
    model_constraints $sdc_file $model_file.sdc
    set ::clock_tree_built 1
    read_sdc $model_file.sdc
    set_propagated_clock [all_clocks]
    write_timing_model $model_file.tmp
    file rename -force $model_file.tmp $model_file
}
