# ==============================================================================
# views.tcl  parasitics and timing model of one corner and mode
# ==============================================================================

source flow/common/stage.tcl
source flow/common/model.tcl
source flow/common/clock.tcl

set stage     $::env(VIEW_STAGE)
set corner    $::env(VIEW_CORNER)
set mode      $::env(VIEW_MODE)
# A change's views go to a folder of their own
set view_dir  [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/final"}]
set spef      $view_dir/${design}_$corner.spef
file mkdir $view_dir

# One corner alone, with the macros' views of that corner and mode, so that
# no other corner's delays reach the model
foreach lib [concat [corner_libs [string toupper $corner]] [macro_views $corner $mode]] {
    read_liberty $lib
}
read_db $build_dir/$stage.odb

# The functional session extracts the parasitics and reports the clock. The
# shift model reads the SPEF of its corner, so that both models rest on the
# parasitics handed off. The functional models keep the names that
# sign-off and the top's flow read.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef

    write_routed_block_model $::env(SDC_FILE) $spef $view_dir/${design}_$corner.lib

    report_clock_latency -digits 1 > $view_dir/${design}_$corner.clock.txt
    report_clock_skew    -digits 1 >> $view_dir/${design}_$corner.clock.txt

    # Mean arrival at the registers, which the port budgets count from
    set channel [open $view_dir/${design}_$corner.clock.txt a]
    puts $channel [format "Mean clock arrival at the registers, ps: %.1f" [mean_clock_arrival clk]]
    close $channel

    report_clock_pin_slew $view_dir/${design}_$corner.slew.txt
} else {
    write_routed_block_model $::env(SDC_FILE) $spef $view_dir/${design}_${mode}_$corner.lib
}
