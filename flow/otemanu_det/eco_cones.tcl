# ==============================================================================
# eco_cones.tcl  fan-in cones of the changed registers, patched netlist
# ==============================================================================

source flow/common/stage.tcl
source flow/otemanu_det/eco_settings.tcl
source flow/otemanu_det/eco_query.tcl

read_timing_views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $design

set block [ord::get_db_block]

# Registers keep their RTL name with a suffix for the cell kind
proc register_inst {block register} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "${register}\$*" [$inst getName]] || [$inst getName] eq $register} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO cones: register $register matches [llength $found] instances"
    }
    return [lindex $found 0]
}

set channel [open $build_dir/eco_cones.tcl w]
puts $channel "# Leaves of the changed registers' fan-in cones in $::env(ECO_NETLIST),"
puts $channel "# written by flow/otemanu_det/eco_cones.tcl"
foreach register $eco_registers {
    set inst [register_inst $block $register]
    lassign [cone_leaves [[$inst findITerm D] getNet]] leaves gates
    puts $channel [list set eco_leaves($register) $leaves]
    puts [format "ECO cones: %-28s %3d gates, %3d leaves" $register $gates [llength $leaves]]
}
close $channel
