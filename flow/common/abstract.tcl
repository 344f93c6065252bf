# ==============================================================================
# abstract.tcl  block abstract for the level above
# ==============================================================================

# Every routing layer up to the top one is blocked over the whole die, so
# the top reaches the block only at its pins and supply straps. With a list
# of layers, obstructions on any other layer (the threshold implants) are
# left out.
proc write_block_abstract {file_name {obstruction_layers {}}} {
    write_abstract_lef -bloat_occupied_layers $file_name.tmp
    if {[llength $obstruction_layers] > 0} {
        keep_obstruction_layers $file_name.tmp $obstruction_layers
    }
    file rename -force $file_name.tmp $file_name
}

# Drops the OBS entries of layers outside the list
proc keep_obstruction_layers {file_name layers} {
    set channel [open $file_name]
    set lines   [split [read $channel] \n]
    close $channel

    set kept     {}
    set in_obs   0
    set dropping 0
    foreach line $lines {
        set words [string trim $line]
        if {$words eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $words eq "END"} {
            set in_obs   0
            set dropping 0
        } elseif {$in_obs && [regexp {^LAYER\s+(\S+)} $words -> layer]} {
            set dropping [expr {$layer ni $layers}]
        }
        if {!$dropping} {
            lappend kept $line
        }
    }

    set channel [open $file_name w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}
