# ==============================================================================
# clock_tree.tcl  det_tile clock tree from the spine-facing pin
# ==============================================================================

source flow/common/stage.tcl
source flow/common/clock.tcl
open_stage_corners 3_5_spares

set report_dir $build_dir/reports/4_cts
file mkdir $report_dir

# Clock gates
size_clock_gates $clock_gate_pattern $clock_gate_fanout $clock_gate_strong_cell $clock_gate_small_cell
detailed_placement

# Tree
clock_tree_synthesis \
    -root_buf             $clock_root_cell \
    -buf_list             $clock_buffer_cells \
    -max_slew             $clock_max_slew \
    -max_skew             $clock_max_skew \
    -sink_clustering_size $clock_cluster_size
set_propagated_clock [all_clocks]

# Root delay, where the settings name a cell for it
if {$clock_root_delay_cell ne ""} {
    insert_buffer \
        -buffer_cell $clock_root_delay_cell \
        -net         $spine_clock_port \
        -buffer_name clock_root_delay \
        -net_name    clock_root
}
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_tree $report_dir {slow fast}
report_cts -out_file $report_dir/tree.txt

save_stage 4_1_clock_tree
