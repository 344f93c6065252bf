# ==============================================================================
# model.tcl  timing models of a placed or routed block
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
    set kept [model_constraint_lines $sdc_file]
    set channel [open $trimmed w]
    puts $channel [join $kept \n]
    close $channel
}

# Lines of a constraints file without set_driving_cell. The project's own
# files that it sources are read in their place, so that theirs go too.
proc model_constraint_lines {sdc_file} {
    set channel [open $sdc_file]
    set lines   [split [read $channel] \n]
    close $channel
    set kept {}
    foreach line $lines {
        set command [string trim $line]
        if {[regexp {^source\s+(constraints/\S+)$} $command -> sourced]} {
            lappend kept {*}[model_constraint_lines $sourced]
        } elseif {![string match "set_driving_cell*" $command]} {
            lappend kept $line
        }
    }
    return $kept
}

# Timing model of a routed block at the one corner of the session, on its
# extracted parasitics. The clock tree stands, so port budgets count from
# the mean clock arrival.
proc write_routed_block_model {sdc_file spef_file model_file} {
    read_spef $spef_file

    # The trimmed constraints stay out of the hand-off folder, since they
    # source the sign-off's script and do not stand alone
    file mkdir $::build_dir/model_constraints
    set trimmed $::build_dir/model_constraints/[file tail $model_file].sdc
    model_constraints $sdc_file $trimmed
    set ::clock_tree_built 1
    read_sdc $trimmed
    set_propagated_clock [all_clocks]
    write_timing_model $model_file.tmp
    file rename -force $model_file.tmp $model_file
}

# Macro views of one corner and mode. The settings name a hardened block's
# functional models with CORNER, and its models of another mode carry the
# mode's name before the corner's.
proc macro_views {corner mode} {
    set name [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    string map [list CORNER $name] $::view_macro_libs
}
