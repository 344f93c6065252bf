# ==============================================================================
# stage.tcl  opening and saving a layout stage
# ==============================================================================

set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)

source flow/common/platform.tcl
source flow/$design/settings.tcl
set_thread_count $::env(THREADS)

# Slow-corner Liberty, read before a netlist or database
proc read_timing_views {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# Constraints, wire values and barred cells
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::rc_script
    set_dont_use $::dont_use_cells
}

# Liberty of the slow and fast corners, for repair at both
proc read_corner_views {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

# The stage before, as saved in this build folder
proc open_stage {previous} {
    read_timing_views
    read_db $::build_dir/$previous.odb
    read_constraints
    set_routing_layers -signal $::routing_layers -clock $::routing_layers
}

# The database last, so that a stage that fails leaves no new one
proc save_stage {name} {
    write_db  $::build_dir/$name.odb.tmp
    write_def $::build_dir/$name.def
    file rename -force $::build_dir/$name.odb.tmp $::build_dir/$name.odb
}

# The stage before, timed at the slow and fast corners
proc open_stage_corners {previous} {
    read_corner_views
    read_db $::build_dir/$previous.odb
    read_constraints
    set_routing_layers -signal $::routing_layers -clock $::routing_layers
}

# A stage after the clock tree, timed at both corners on the propagated
# clock. Port budgets count from the mean clock arrival once the tree
# stands, so the constraints are read with the tree built.
proc open_clocked_stage {previous} {
    set ::clock_tree_built 1
    open_stage_corners $previous
    set_propagated_clock [all_clocks]
}
