# ==============================================================================
# eco_cones.tcl  fan-in cones of the ECO's registers in the new netlist
# ==============================================================================

source flow/common/stage.tcl
source flow/otemanu_det/eco_registers.tcl

read_timing_views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $design

set block [ord::get_db_block]

# A register or a macro ends a cone
proc cone_leaf {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master isBlock]}
}

proc register_inst {block register} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "${register}\$*" [$inst getName]] || [$inst getName] eq $register} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $register matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Backward walk from each register's D pin
set roots {}
set queue {}
foreach register $eco_registers {
    set inst [register_inst $block $register]
    set net  [[$inst findITerm D] getNet]
    lappend roots [list [$inst getName] [$net getName]]
    lappend queue $net
}

set cells       {}
set nets        {}
set connections {}
array set seen_net  {}
array set seen_inst {}
while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name  [$net getName]
    if {[info exists seen_net($name)]} {
        continue
    }
    set seen_net($name) 1

    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq {}} {
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1 || [[lindex $bterms 0] getIoType] ne "INPUT"} {
            error "net $name has no driver"
        }
        lappend nets [list $name port [[lindex $bterms 0] getName]]
        continue
    }

    set inst [$driver getInst]
    set pin  [[$driver getMTerm] getName]
    if {[cone_leaf $inst]} {
        lappend nets [list $name pin [$inst getName] $pin]
        continue
    }
    lappend nets [list $name cone]
    lappend connections [list [$inst getName] $pin $name]
    if {[info exists seen_inst([$inst getName])]} {
        continue
    }
    set seen_inst([$inst getName]) 1
    lappend cells [list [$inst getName] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} {
            continue
        }
        set input_net [$iterm getNet]
        if {$input_net eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        lappend connections [list [$inst getName] [[$iterm getMTerm] getName] [$input_net getName]]
        lappend queue $input_net
    }
}

# Cones as Tcl lists for the ECO stage
set channel [open $build_dir/eco_cones.tcl w]
puts $channel "# Fan-in cones of the ECO's registers, written by flow/otemanu_det/eco_cones.tcl"
puts $channel "# from $::env(ECO_NETLIST)"
puts $channel [list set eco_roots $roots]
puts $channel [list set eco_cells $cells]
puts $channel [list set eco_nets $nets]
puts $channel [list set eco_connections $connections]
close $channel

puts [format "ECO cones: %d registers, %d cells, %d nets, %d leaves" \
    [llength $roots] [llength $cells] [llength $nets] \
    [llength [lsearch -all -not -index 1 $nets cone]]]
