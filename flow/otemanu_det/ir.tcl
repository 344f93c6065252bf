# ==============================================================================
# ir.tcl  otemanu_det static drop estimate after placement
# ==============================================================================

source flow/common/stage.tcl
open_stage 3_2_place_detail

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# The platform gives M8 and M9 no resistance, which stops the drop analysis
foreach {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------

# The top's own cells from Liberty at the default activity. Each tile is
# taken at the top's power per cell times the tile's planned cell count,
# until the tile's own run gives its power. Each SRAM counts 1.0 mW.
with_output_to_variable power_text { report_power -digits 6 }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage top_power]} {
    error "No total in the power report"
}
set top_cells 0
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tile_master} { lappend tiles [$inst getName]; continue }
    if {[$master getName] eq $sram_master} { lappend srams [$inst getName]; continue }
    if {![$master isBlock]} { incr top_cells }
}
set tile_power [expr {$top_power / $top_cells * $tile_planned_cells}]
foreach name $tiles {
    set_pdnsim_inst_power -inst $name -power $tile_power
}
foreach name $srams {
    set_pdnsim_inst_power -inst $name -power $sram_power
}

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

# Fed over the whole M9 mesh, which is the block's supply pin layer
set report [open $report_dir/ir_place.txt w]
puts $report [format "%-32s %.6f W" "top cells" $top_power]
puts $report [format "%-32s %.6f W each, %d tiles" "tiles, estimate" $tile_power [llength $tiles]]
puts $report [format "%-32s %.6f W each, %d SRAMs" "SRAMs" $sram_power [llength $srams]]
close $report
foreach net {VDD VSS} {
    with_output_to_variable drop_text { analyze_power_grid -net $net -source_type FULL }
    set report [open $report_dir/ir_place.txt a]
    puts $report "\n$net\n$drop_text"
    close $report
}
puts [exec cat $report_dir/ir_place.txt]
