# ==============================================================================
# eco_query.tcl  cone queries shared by the change's stages
# ==============================================================================

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# Leaves of a net's fan-in cone and the number of gates in it. A register,
# a macro or a port ends a cone, and a register is named as in the RTL.
proc cone_leaves {net} {
    set leaves {}
    set gates  0
    set queue  [list $net]
    array set seen {}
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[info exists seen([$net getName])]} {
            continue
        }
        set seen([$net getName]) 1
        set driver [driver_iterm $net]
        if {$driver eq {}} {
            foreach bterm [$net getBTerms] {
                lappend leaves port:[$bterm getName]
            }
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            lappend leaves [regsub {\$.*$} [$inst getName] {}]
            continue
        }
        incr gates
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && ![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    list [lsort -unique $leaves] $gates
}
