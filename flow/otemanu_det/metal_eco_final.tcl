# ==============================================================================
# metal_eco_final.tcl  routed nets of the change built into the base
# ==============================================================================

source flow/common/stage.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# The base's own database, so that every object keeps its order and
# settings, and the abstract is written as the base's was
read_db $build_dir/6_1_eco.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Nets of the change in the routed DEF
# ------------------------------------------------------------------------------

set channel [open $build_dir/7_1_metal_eco_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel

set channel [open $build_dir/7_1_metal_eco_routed.def]
set routed [read $channel]
close $channel
regexp {\nNETS \d+ ;\n(.*?)\nEND NETS} $routed -> routed_nets

array set entry {}
foreach text [regexp -all -inline {\n\s*- [^;]*;} "\n$routed_nets"] {
    regexp {^\s*- (\S+)} $text -> name
    if {$name in $changed} {
        set entry($name) $text
    }
}
foreach name $changed {
    if {![info exists entry($name)]} {
        error "ECO: net $name is not in the routed DEF"
    }
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no cell $name in the base"
    }
    return $inst
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Every pin that a net of the change holds in the routed DEF moves to it,
# and every pin that it holds in the base and not there leaves it. The
# spares keep their dont_touch mark, which is lifted for the edit alone.
set untouched {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend untouched $inst
    }
}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set pins {}
    foreach {- inst_name pin} [regexp -all -inline {\( (\S+) (\S+) \)} [lindex [split $entry($name) +] 0]] {
        lappend pins [[find_inst $inst_name] findITerm $pin]
    }
    foreach iterm [$net getITerms] {
        if {$iterm ni $pins} {
            odb::dbITerm_disconnect $iterm
        }
    }
    foreach iterm $pins {
        if {[$iterm getNet] ne $net} {
            if {[$iterm getNet] ne "NULL"} {
                odb::dbITerm_disconnect $iterm
            }
            odb::dbITerm_connect $iterm $net
        }
    }
}

# A tie net left with its tie cell alone is removed, as in the routed DEF
foreach net [$block getNets] {
    if {[string match spare_*_tie_net_* [$net getName]] && [llength [$net getITerms]] == 1} {
        if {![regexp "\n\\s*- [$net getName] " "\n$routed_nets"]} {
            odb::dbITerm_disconnect [lindex [$net getITerms] 0]
            odb::dbNet_destroy $net
        }
    }
}

foreach inst $untouched {
    $inst setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# Each ROUTED or NEW statement of the DEF is one path: a layer, then points,
# vias and rectangles relative to the last point
proc encode_wire {net text} {
    if {![regexp {\+ ROUTED (.*);} $text -> routing]} {
        error "ECO: net [$net getName] has no wiring in the routed DEF"
    }
    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach statement [split [regsub -all {\s+NEW\s+} $routing \x01] \x01] {
        set tokens [regexp -all -inline {\([^)]*\)|\S+} $statement]
        set layer  [$::tech findLayer [lindex $tokens 0]]
        if {$layer eq "NULL"} {
            error "ECO: [$net getName]: no layer [lindex $tokens 0]"
        }
        $encoder newPath $layer ROUTED
        set x {}
        set y {}
        for {set index 1} {$index < [llength $tokens]} {incr index} {
            set token [lindex $tokens $index]
            if {[string index $token 0] eq "("} {
                lassign [string trim $token "() "] new_x new_y
                if {$new_x ne "*"} { set x $new_x }
                if {$new_y ne "*"} { set y $new_y }
                $encoder addPoint $x $y
            } elseif {$token eq "RECT"} {
                incr index
                $encoder addRect {*}[string trim [lindex $tokens $index] "() "]
            } elseif {[set via [$::tech findVia $token]] ne "NULL"} {
                $encoder addTechVia $via
            } elseif {[set via [$::block findVia $token]] ne "NULL"} {
                $encoder addVia $via
            } else {
                error "ECO: [$net getName]: no via $token"
            }
        }
    }
    $encoder end
}

foreach name $changed {
    encode_wire [$block findNet $name] $entry($name)
}

check_placement -verbose

save_stage 7_1_metal_eco
write_verilog $build_dir/7_1_metal_eco.v
