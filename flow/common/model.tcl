# ==============================================================================
# model.tcl  slow-corner timing model of a placed block
# ==============================================================================

# The model is written from the constraints without set_driving_cell,
# because the port's driving cell would be counted into every arc of the
# model and again by the level above.
proc write_block_model {sdc_file model_file} {
    set channel [open $sdc_file]
    set lines   [split [read $channel] \n]
    close $channel
    set kept [lmap line $lines { expr {[string match "set_driving_cell*" [string trim $line]] ? [continue] : $line} }]

    set trimmed $model_file.sdc
    set channel [open $trimmed w]
    puts $channel [join $kept \n]
    close $channel

    read_sdc $trimmed
    estimate_parasitics -placement
    write_timing_model $model_file.tmp
    file rename -force $model_file.tmp $model_file
}
