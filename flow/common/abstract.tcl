# ==============================================================================
# abstract.tcl  block abstract for the level above
# ==============================================================================

# Every routing layer up to the top one is blocked over the whole die, so
# the top reaches the block only at its pins and supply straps. With a list
# of layers, obstructions on any other layer (the threshold implants) are
# left out. With a list of supply layers, the supply pins keep only their
# shapes on those layers. Strap layers are left open but for the supply
# straps on them, which stand in the abstract as obstructions.
proc write_block_abstract {file_name {obstruction_layers {}} {supply_layers {}} {strap_layers {}}} {
    write_abstract_lef -bloat_occupied_layers $file_name.tmp
    if {[llength $obstruction_layers] > 0 || [llength $supply_layers] > 0} {
        trim_abstract $file_name.tmp $obstruction_layers $supply_layers [supply_straps $strap_layers]
    }
    file rename -force $file_name.tmp $file_name
}

# Supply strap shapes on the given layers, as {layer {x0 y0 x1 y1}} in um
proc supply_straps {layers} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} continue
                lappend straps [list $layer [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    expr {double($value) / $units}
                }]]
            }
        }
    }
    return $straps
}

# Drops the OBS entries of layers outside the obstruction list and the supply
# pin shapes of layers outside the supply list, and adds the straps to OBS.
# An empty list keeps every layer.
proc trim_abstract {file_name obstruction_layers supply_layers straps} {
    set channel [open $file_name]
    set lines   [split [read $channel] \n]
    close $channel

    set kept      {}
    set in_obs    0
    set in_pin    0
    set supply    0
    set in_port   0
    set dropping  0
    set port_kept 0
    foreach line $lines {
        set words [string trim $line]
        if {$words eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $words eq "END"} {
            foreach layer [lsort -unique [lmap strap $straps { lindex $strap 0 }]] {
                lappend kept "    LAYER $layer ;"
                foreach strap $straps {
                    if {[lindex $strap 0] ne $layer} continue
                    lappend kept "     RECT  [join [lmap value [lindex $strap 1] { format %.3f $value }]] ;"
                }
            }
            set in_obs   0
            set dropping 0
        } elseif {$in_obs && [regexp {^LAYER\s+(\S+)} $words -> layer]} {
            set dropping [expr {[llength $obstruction_layers] > 0 && $layer ni $obstruction_layers}]
        } elseif {[regexp {^PIN\s} $words]} {
            set in_pin 1
            set supply 0
        } elseif {$in_pin && [regexp {^USE\s+(POWER|GROUND)} $words]} {
            set supply 1
        } elseif {$in_pin && $words eq "PORT"} {
            set in_port   1
            set port_kept 0
        } elseif {$in_port && $words eq "END"} {
            if {$supply && !$port_kept} {
                error "abstract: a supply pin has no shape on [join $supply_layers {, }]"
            }
            set in_port  0
            set dropping 0
        } elseif {$in_port && [regexp {^LAYER\s+(\S+)} $words -> layer]} {
            set dropping [expr {$supply && [llength $supply_layers] > 0 && $layer ni $supply_layers}]
            if {!$dropping} { set port_kept 1 }
        } elseif {$in_pin && [regexp {^END\s} $words]} {
            set in_pin 0
        }
        if {!$dropping} {
            lappend kept $line
        }
    }

    set channel [open $file_name w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}
