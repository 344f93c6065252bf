# ==============================================================================
# check_common.tcl  shared procedures of the layout checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Findings
# ------------------------------------------------------------------------------

set ::check_name   [file rootname [file tail [info script]]]
set ::check_faults {}

proc check_begin {name} {
    set ::check_name $name
}

proc figure {label value} {
    puts [format "%s: %-40s %s" $::check_name $label $value]
}

proc fault {message} {
    lappend ::check_faults $message
    puts "$::check_name: FAULT: $message"
}

# Every check ends here, so a script that stops early never reads as a pass
proc check_end {} {
    if {[llength $::check_faults] > 0} {
        puts "$::check_name: FAIL: [llength $::check_faults] faults"
        exit 1
    }
    puts "$::check_name: PASS"
    exit 0
}

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "$::check_name: FAIL: environment variable $name is not set"
        exit 1
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file readable $path]} {
        puts "$::check_name: FAIL: cannot read $path"
        exit 1
    }
    return $path
}

proc require_setting {name} {
    if {![info exists ::$name]} {
        puts "$::check_name: FAIL: the flow settings have no $name"
        exit 1
    }
    return [set ::$name]
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

proc um {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc master_area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Filler and decoupling cells, which take the space that is left
proc is_filler {master} {
    expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]}
}

proc is_physical_only {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
        || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]}
}

# Die edge that a port's shapes touch: west, east, south, north, or none
proc port_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} { lappend sides west }
            if {[$box xMax] == [$die xMax]} { lappend sides east }
            if {[$box yMin] == [$die yMin]} { lappend sides south }
            if {[$box yMax] == [$die yMax]} { lappend sides north }
        }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] == 0} { return none }
    return [join $sides +]
}

proc port_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    lsort -unique $layers
}

proc signal_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lappend ports $bterm
    }
    return $ports
}

# Each port on its side and layer. A rule is {side layers patterns}, and the
# first rule whose pattern matches the port name decides. A side or layers of
# * takes any edge or layer.
proc check_port_rules {rules} {
    set counts {}
    foreach bterm [signal_ports] {
        set name [$bterm getName]
        set rule {}
        foreach candidate $rules {
            foreach pattern [lindex $candidate 2] {
                if {[string match $pattern $name]} { set rule $candidate; break }
            }
            if {$rule ne ""} break
        }
        if {$rule eq ""} {
            fault "port $name is in no pin group of the floorplan"
            continue
        }
        lassign $rule side layers patterns
        set found_side  [port_side $bterm]
        set found_layer [port_layers $bterm]
        if {$found_side eq "none" || ($side ne "*" && $found_side ne $side)} {
            fault "port $name is on the $found_side edge, not $side"
        }
        if {$layers ne "*" && $found_layer ne $layers} {
            fault "port $name is on $found_layer, not $layers"
        }
        dict incr counts "$found_side [join $found_layer ,]"
    }
    dict for {where count} $counts {
        figure "ports on $where" $count
    }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

proc layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        puts "$::check_name: FAIL: no layer $name"
        exit 1
    }
    return [$layer getRoutingLevel]
}

# Highest layer of a range such as M2-M5
proc top_of_range {range} {
    if {![regexp {^(\w+)-(\w+)$} $range -> low high]} {
        puts "$::check_name: FAIL: layer range $range is not LOW-HIGH"
        exit 1
    }
    return $high
}

# Highest routing level in use by signal wires, supply wires and pins
proc highest_levels {} {
    set block  [ord::get_db_block]
    set signal 0
    set supply 0
    set pins   0
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
                set layer [$decoder getLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal} {
                    set signal [$layer getRoutingLevel]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set level [[$via getTopLayer] getRoutingLevel]
                } else {
                    set level [[$box getTechLayer] getRoutingLevel]
                }
                set supply [expr {max($supply, $level)}]
            }
        }
    }
    foreach bterm [signal_ports] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set pins [expr {max($pins, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    list $signal $supply $pins
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Spare cells for metal-only changes, which the spare stage names
proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# Spares that a metal-only change made logic, named by CHANGE
set ::change_spares {
    release_1_4 {spare_port_SDFHx1_1 spare_port_INVx1_3 spare_port_AO32x1_0 spare_port_OR2x2_0}
}

proc used_spares {} {
    if {![info exists ::env(CHANGE)] || $::env(CHANGE) eq ""} {
        return {}
    }
    if {![dict exists $::change_spares $::env(CHANGE)]} {
        puts "$::check_name: FAIL: no change $::env(CHANGE) in the spare plan"
        exit 1
    }
    dict get $::change_spares $::env(CHANGE)
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] findMTerm SI] ne "NULL"}
}

# Chain elements fed by a net, through buffers and inverters: scan inputs of
# flops and of hardened blocks, and scan output ports. Functional loads that
# share the net are passed over.
proc chain_loads {net {depth 0}} {
    set found {}
    if {$depth > 16} { return $found }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[string match scan_in* $pin]} { lappend found [list block $iterm] }
        } elseif {$pin eq "SI" && [is_scan_flop $inst]} {
            lappend found [list flop $iterm]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] || [is_scan_out_gate $inst $iterm]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# True when a net is driven from the scan_en port through buffers alone
proc driven_by_scan_enable {net {depth 0}} {
    if {$net eq "NULL" || $depth > 16} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_en"} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                return [driven_by_scan_enable [$input getNet] [expr {$depth + 1}]]
            }
        }
    }
    return 0
}

# The AND gate that holds a scan output low outside shift: its other input
# comes from scan_en
proc is_scan_out_gate {inst from_iterm} {
    if {![string match AND2* [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {$iterm eq $from_iterm || ![$iterm isInputSignal]} continue
        return [driven_by_scan_enable [$iterm getNet]]
    }
    return 0
}

# Net that a scan flop drives into the chain
proc scan_output_net {inst} {
    foreach name {QN Q SO} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Follows the chain from an input port. Returns {end elements}, where end is
# the output port reached or an empty string, and elements are the scan flops
# and the block pins {instance pin} in chain order.
proc trace_chain {input_port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $input_port]
    if {$bterm eq "NULL"} {
        fault "no port $input_port"
        return [list "" {}]
    }
    set net [$bterm getNet]
    set elements {}
    set seen [dict create]
    while {1} {
        if {$net eq "NULL"} {
            fault "chain from $input_port is open after [llength $elements] elements"
            return [list "" $elements]
        }
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            fault "chain from $input_port has [llength $loads] successors on net [$net getName] after [llength $elements] elements"
            return [list "" $elements]
        }
        lassign [lindex $loads 0] kind object
        switch $kind {
            port {
                return [list [$object getName] $elements]
            }
            flop {
                set inst [$object getInst]
                if {[dict exists $seen [$inst getName]]} {
                    fault "chain from $input_port loops at [$inst getName]"
                    return [list "" $elements]
                }
                dict set seen [$inst getName] 1
                lappend elements [list flop $inst]
                set net [scan_output_net $inst]
            }
            block {
                set inst [$object getInst]
                set pin  [[$object getMTerm] getName]
                if {![regexp {^scan_in(\[\d+\])$} $pin -> bit]} {
                    fault "chain from $input_port enters [$inst getName] at $pin"
                    return [list "" $elements]
                }
                lappend elements [list block $inst $pin]
                set output [$inst findITerm "scan_out$bit"]
                set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
            }
        }
    }
}
