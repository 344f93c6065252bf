# ==============================================================================
# metal_eco.tcl  metal-only change of release 1.4 on spare cells
# ==============================================================================

source flow/common/stage.tcl
source flow/otemanu_det/eco_settings.tcl
source flow/otemanu_det/eco_query.tcl
source $build_dir/eco_cones.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# The base is read from its DEF, because every wire that the change keeps
# is held below as a special wire, which the database of the stage would
# not take
read_def $build_dir/6_1_eco.def

set block [ord::get_db_block]
set report_dir $build_dir/reports/7_metal_eco
file mkdir $report_dir

proc base_register {register} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match "${register}\$*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: register $register matches [llength $found] cells of the base"
    }
    return [lindex $found 0]
}

# Driver of a net through buffers and inverters, with the number of
# inversions on the way (QN counts as one)
proc source_of {net} {
    set inversions 0
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq {}} {
            return [list {} $inversions]
        }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            if {[[$driver getMTerm] getName] eq "QN"} {
                incr inversions
            }
            return [list $inst $inversions]
        }
        if {[string match INV* [$master getName]]} {
            incr inversions
        } elseif {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
            return [list $inst $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

# The new netlist's cones may read nothing that the old cone does not,
# besides the new register
set err_reg     [base_register u_sample_port.err_protocol]
set refused_reg [base_register u_sample_port.refused]
set old_leaves  [lindex [cone_leaves [[$err_reg findITerm D] getNet]] 0]
set new_leaves  [lsearch -all -inline -not -exact $eco_leaves(u_sample_port.err_protocol) u_sample_port.refused_last]
if {$new_leaves ne $old_leaves} {
    error "ECO: err_protocol's new cone reads \{$new_leaves\}, the base's \{$old_leaves\}"
}
if {$eco_leaves(u_sample_port.refused_last) ne {u_sample_port.refused}} {
    error "ECO: refused_last reads \{$eco_leaves(u_sample_port.refused_last)\}, not the refused register alone"
}
puts "ECO: err_protocol's cone reads [llength $old_leaves] leaves in the base and the same plus refused_last when patched"

# Old next state: reset_n & (err_protocol | refused) & ~accept, from one gate
set old_next [[$err_reg findITerm D] getNet]
set old_gate [[driver_iterm $old_next] getInst]
if {![string match OA211x2* [[$old_gate getMaster] getName]] || [llength [$old_next getITerms]] != 2} {
    error "ECO: err_protocol's D is driven by [[$old_gate getMaster] getName] with [llength [$old_next getITerms]] pins, not by one OA211x2"
}

set refused_net {}
set reset_net   {}
set accept_net  {}
foreach pin {A1 A2 B C} {
    set net [[$old_gate findITerm $pin] getNet]
    lassign [source_of $net] source inversions
    set name [expr {$source eq {} ? {} : [$source getName]}]
    if {$pin in {A1 A2} && $source eq $refused_reg && $inversions % 2 == 0} {
        set refused_net $net
    } elseif {$pin in {B C} && [string match u_reset_tree.reset_n* $name] && $inversions % 2 == 0} {
        set reset_net $net
    } elseif {$pin in {B C} && [string match INV* [[[[driver_iterm $net] getInst] getMaster] getName]]} {
        set accept_net [[[[driver_iterm $net] getInst] findITerm A] getNet]
    }
}
foreach {variable role} {refused_net "the refused register" reset_net "the reset" accept_net "the accepted command"} {
    if {[set $variable] eq {}} {
        error "ECO: no input of [$old_gate getName] carries $role"
    }
}
puts "ECO: old next state [$old_gate getName], refused [$refused_net getName], reset [$reset_net getName], accept [$accept_net getName]"

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# The unused spare of a kind in the cluster nearest the refused register
set anchor [centre $refused_reg]
proc nearest_spare {kind} {
    set best {}
    set best_distance Inf
    foreach inst [$::block getInsts] {
        if {![string match "spare_${::eco_cluster}_${kind}_*" [$inst getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        lassign [centre $inst] x y
        set distance [expr {abs($x - [lindex $::anchor 0]) + abs($y - [lindex $::anchor 1])}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "ECO: cluster $::eco_cluster has no unused $kind"
    }
    return $best
}

set flop    [nearest_spare SDFHx1]
set inverter [nearest_spare INVx1]
set product [nearest_spare AO32x1]
set merge   [nearest_spare OR2x2]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

set changed {}

# A spare's inputs leave their tie net before they are connected
proc free_inputs {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        if {[$iterm getNet] ne "NULL"} {
            lappend ::changed [[$iterm getNet] getName]
            odb::dbITerm_disconnect $iterm
        }
    }
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::changed [[$iterm getNet] getName]
        odb::dbITerm_disconnect $iterm
    }
    odb::dbITerm_connect $iterm $net
    lappend ::changed [$net getName]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "ECO: net $name exists"
    }
    $net setSigType SIGNAL
    return $net
}

foreach inst [list $flop $inverter $product $merge] {
    free_inputs $inst
}

# refused_last, spliced into the chain after the refused register
set refused_n [[$refused_reg findITerm QN] getNet]
set successor {}
foreach iterm [$refused_n getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend successor [$iterm getInst]
    }
}
if {[llength $successor] != 1} {
    error "ECO: the refused register's QN reaches [llength $successor] scan inputs, not one"
}
set scan_enable [[$refused_reg findITerm SE] getNet]

set last_n [new_net eco_refused_last_n]
attach $flop D  $refused_net
attach $flop SI $refused_n
attach $flop SE $scan_enable
attach $flop QN $last_n
attach $successor SI $last_n

set last [new_net eco_refused_last]
attach $inverter A $last_n
attach $inverter Y $last

# reset_n & accept & refused_last | reset_n & refused, ORed onto the old
# next state
set kept [new_net eco_error_kept]
attach $product A1 $reset_net
attach $product A2 $accept_net
attach $product A3 $last
attach $product B1 $reset_net
attach $product B2 $refused_net
attach $product Y  $kept

set next [new_net eco_error_next]
attach $merge A $old_next
attach $merge B $kept
attach $merge Y $next
attach $err_reg D $next

# A tie net left without loads goes, and its cell's output stays open
foreach name [lsort -unique $changed] {
    set net [$block findNet $name]
    if {[string match spare_*_tie_net_* $name] && [llength [$net getITerms]] == 1} {
        odb::dbITerm_disconnect [lindex [$net getITerms] 0]
        odb::dbNet_destroy $net
    }
}
set changed [lsort -unique $changed]

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------

# Every routed net that the change leaves alone becomes special, with its
# shapes as special wires, so that the router sees them as fixed and
# moves none of them
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
set held   0
set rerouted {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getName] in $changed} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted [$net getName]
        continue
    }
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO: $held nets held, [llength $rerouted] nets to route"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set bottom_layer [lindex [split $eco_routing_layers -] 0]
set top_layer    [lindex [split $eco_routing_layers -] 1]
set_routing_layers -signal $eco_routing_layers -clock $eco_routing_layers
global_route
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -or_seed              $route_seed \
    -output_drc           $report_dir/route_drc.rpt

set channel [open $report_dir/route_drc.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
if {$violations > 0} {
    error "ECO: the router left $violations violations, $report_dir/route_drc.rpt"
}

write_def $build_dir/7_1_metal_eco_routed.def

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set channel [open $build_dir/7_1_metal_eco_nets.txt w]
puts $channel [join $rerouted \n]
close $channel

set channel [open $build_dir/7_1_metal_eco_spares.txt w]
puts $channel [join [lmap inst [list $flop $inverter $product $merge] { $inst getName }] \n]
close $channel

# Pins whose paths the change made, for the timing report
set channel [open $build_dir/7_1_metal_eco_pins.txt w]
puts $channel "[$err_reg getName]/D"
puts $channel "[$flop getName]/D"
puts $channel "[$flop getName]/SI"
puts $channel "[$successor getName]/SI"
close $channel

# The chain description with the new flop after the refused register
set chains_in  [open $build_dir/scan_chains.txt]
set chains_out [open $build_dir/7_1_metal_eco_chains.txt w]
set chain {}
set shift 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [centre $flop] flop_x flop_y
while {[gets $chains_in line] >= 0} {
    if {[string match #* $line]} {
        puts $chains_out $line
        continue
    }
    lassign $line chain_number position element x y
    if {$chain_number eq $chain && $shift} {
        incr position
    } else {
        set shift 0
    }
    puts $chains_out "$chain_number $position $element $x $y"
    if {$element eq [$refused_reg getName]} {
        set chain $chain_number
        set shift 1
        puts $chains_out [format "%d %d %s %.3f %.3f" $chain_number [expr {$position + 1}] [$flop getName] \
            [expr {double($flop_x) / $dbu}] [expr {double($flop_y) / $dbu}]]
    }
}
close $chains_in
close $chains_out
if {$chain eq {}} {
    error "ECO: the refused register is in no chain of $build_dir/scan_chains.txt"
}

set channel [open $report_dir/eco.txt w]
puts $channel "Spare cells used"
foreach {role inst} [list refused_last $flop polarity $inverter products $product merge $merge] {
    lassign [centre $inst] x y
    puts $channel [format "  %-14s %-26s %-22s (%7.3f, %7.3f) um" $role [$inst getName] \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $channel "Scan: chain $chain, [$flop getName] between [$refused_reg getName] and [$successor getName]"
puts $channel "Old next state gate: [$old_gate getName]"
puts $channel "Nets routed: [llength $rerouted]"
foreach name $rerouted {
    puts $channel "  $name"
}
puts $channel "Nets held: $held"
puts $channel "Router violations: $violations"
close $channel
puts [exec cat $report_dir/eco.txt]
