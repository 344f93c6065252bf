# ==============================================================================
# spare_check.tcl  spare cell clusters against their plan
# ==============================================================================

source scripts/check_common.tcl

set level [require_env LEVEL]
check_begin check-spares-$level
set database [require_file [require_env DATABASE]]
read_db $database

set block [ord::get_db_block]
set core  [$block getCoreArea]
if {[$block getName] ne $level} {
    puts "$::check_name: FAIL: $database holds [$block getName], not $level"
    exit 1
}
figure "database" $database

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

# The plan is written out here rather than read from the flow settings, so
# that a wrong setting shows as a difference
set suffix            _ASAP7_75t_R
set flop_kind         SDFHx1
set tie_kind          TIELOx1
set tie_fanout        16
set register_pattern  SDFH*
set clock_port        clk
set clock_pin         CLK

# Unit of each cluster: register patterns, part of its registers by x, and
# the cluster's spare flops
switch $level {
    det_tile {
        set clusters {
            branch_south    {g_branch*}                         south    2
            branch_north    {g_branch*}                         north    2
            configuration   {u_configuration.*}                 all      2
        }
        set gates {
            INVx1 3  BUFx2 2  NAND2x1 3  NOR2x1 3  AND2x2 1  OR2x2 1
            AO21x1 2  OAI21x1 1  AO32x1 2  XOR2x2 1  XNOR2x2 1
        }
    }
    otemanu_det {
        set clusters {
            port            {u_sample_port.* u_config_ring.*}   all      4
            traceback       {u_traceback.*}                     all      2
            reorder         {u_reversal_buffer.*}               all      2
            best_state      {u_best_state_search.*}             all      2
            acs_west        {u_acs_array.*}                     west     2
            acs_middle      {u_acs_array.*}                     middle   2
            acs_east        {u_acs_array.*}                     east     2
        }
        set gates {
            INVx1 4  BUFx2 2  NAND2x1 3  NOR2x1 3  AND2x2 2  OR2x2 2
            AO21x1 2  OAI21x1 2  AO32x1 2  XOR2x2 1  XNOR2x2 1
        }
    }
    default {
        puts "$::check_name: FAIL: no spare plan for level $level"
        exit 1
    }
}

# Spares that a metal-only change made logic (CHANGE=NAME): each must have
# every input freed from its tie and every output loaded, and every other
# spare stays as planned
set used_spares [used_spares]
if {[llength $used_spares] > 0} {
    figure "change" "$::env(CHANGE), [llength $used_spares] spares used"
}

# Inputs that a tie cell holds: every signal input but a flop's clock
proc tied_inputs {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq $::clock_pin && [string match $::register_pattern [$master getName]]} continue
        lappend pins [$mterm getName]
    }
    return $pins
}

set db [ord::get_db]
set planned [dict create]
foreach {cluster patterns part flops} $clusters {
    set kinds [concat [list $flop_kind $flops] $gates]
    set tied 0
    foreach {kind count} $kinds {
        set master [$db findMaster $kind$suffix]
        if {$master eq "NULL"} {
            puts "$::check_name: FAIL: the database has no cell $kind$suffix"
            exit 1
        }
        incr tied [expr {$count * [llength [tied_inputs $master]]}]
    }
    set ties [expr {($tied + $tie_fanout - 1) / $tie_fanout}]
    dict set planned $cluster [dict create {*}$kinds tie $ties]
    dict set planned_pins $cluster $tied
}

# ------------------------------------------------------------------------------
# Unit areas
# ------------------------------------------------------------------------------

# West, middle and east are one third of the unit's registers in order of
# x, west and east a third rounded down and the middle the rest. South and
# north are the halves in order of y.
proc unit_registers {patterns part} {
    set registers {}
    foreach inst [$::block getInsts] {
        if {[is_spare $inst] || ![string match $::register_pattern [[$inst getMaster] getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] x y
                lappend registers [list $x $y [$inst getName] $inst]
                break
            }
        }
    }
    set registers [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $registers]]]
    set count [llength $registers]
    set third [expr {$count / 3}]
    set half  [expr {$count / 2}]
    set by_y  [lsort -integer -index 1 [lsort -integer -index 0 [lsort -index 2 $registers]]]
    switch $part {
        all    { set chosen $registers }
        west   { set chosen [lrange $registers 0 [expr {$third - 1}]] }
        middle { set chosen [lrange $registers $third [expr {$count - $third - 1}]] }
        east   { set chosen [lrange $registers [expr {$count - $third}] end] }
        south  { set chosen [lrange $by_y 0 [expr {$half - 1}]] }
        north  { set chosen [lrange $by_y $half end] }
    }
    lmap register $chosen { lindex $register 3 }
}

proc median {values} {
    set values [lsort -integer $values]
    lindex $values [expr {[llength $values] / 2}]
}

proc bounding_box {insts} {
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    list $x0 $y0 $x1 $y1
}

proc inside {inst box} {
    lassign $box x0 y0 x1 y1
    set cell [$inst getBBox]
    expr {[$cell xMin] >= $x0 && [$cell yMin] >= $y0 && [$cell xMax] <= $x1 && [$cell yMax] <= $y1}
}

proc box_text {box} {
    format "%.3f %.3f %.3f %.3f" {*}[lmap value $box { um $value }]
}

set unit_box [dict create]
set lost 0
foreach {cluster patterns part flops} $clusters {
    set registers [unit_registers $patterns $part]
    if {[llength $registers] == 0} {
        puts "$::check_name: FAIL: no register of cluster $cluster matches [join $patterns { }] ($part)"
        incr lost
        continue
    }
    dict set unit_box $cluster [bounding_box $registers]
    dict set unit_count $cluster [llength $registers]
    dict set unit_point $cluster [list \
        [median [lmap inst $registers { lindex [$inst getLocation] 0 }]] \
        [median [lmap inst $registers { lindex [$inst getLocation] 1 }]]]
}
if {$lost > 0} {
    exit 1
}

# ------------------------------------------------------------------------------
# Cells and kinds
# ------------------------------------------------------------------------------

# Longest cluster name first, so that no cluster takes another's cells
set cluster_names [lsort -decreasing -command {apply {{a b} { expr {[string length $a] - [string length $b]} }}} \
    [dict keys $planned]]

set members [dict create]
set kind_of [dict create]
foreach cluster [dict keys $planned] { dict set members $cluster {} }
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    set name [$inst getName]
    set found ""
    foreach cluster $cluster_names {
        if {[string match "spare_${cluster}_*" $name]} { set found $cluster; break }
    }
    set rest [string range $name [string length "spare_${found}_"] end]
    if {$found eq "" || ![regexp {^(\w+)_(0|[1-9]\d*)$} $rest -> kind index]
        || ![dict exists $planned $found $kind] || $index >= [dict get $planned $found $kind]} {
        fault "$name is no cell of the spare plan"
        continue
    }
    set expected [expr {$kind eq "tie" ? "$tie_kind$suffix" : "$kind$suffix"}]
    if {[[$inst getMaster] getName] ne $expected} {
        fault "$name is [[$inst getMaster] getName], not $expected"
    }
    dict lappend members $found $inst
    dict set kind_of $name [list $found $kind]
}

dict for {cluster kinds} $planned {
    set cells [dict get $members $cluster]
    if {[llength $cells] == 0} {
        fault "cluster $cluster has no spare cells"
        continue
    }
    dict for {kind count} $kinds {
        set present [lmap inst $cells { expr {[lindex [dict get $kind_of [$inst getName]] 1] eq $kind ? $inst : [continue]} }]
        if {[llength $present] == $count} continue
        set names [lmap inst $present { $inst getName }]
        set missing {}
        for {set index 0} {$index < $count} {incr index} {
            if {"spare_${cluster}_${kind}_$index" ni $names} { lappend missing "spare_${cluster}_${kind}_$index" }
        }
        fault "cluster $cluster holds [llength $present] $kind, not $count, missing [join $missing { }]"
    }
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Drivers of a net: output pins of cells and input ports
proc net_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers "port [$bterm getName]" }
    }
    return $drivers
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# True when a net is the clock port's, or comes from it through clock
# buffers, inverters and clock gates
proc on_clock {net {depth 0}} {
    if {$net eq "NULL" || $depth > 32} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $::clock_port && [$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} { return 0 }
    set inst [driver_inst $net]
    if {$inst eq "NULL" || ![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} { return 0 }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set clocks [lmap iterm $inputs { expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]} }]
    if {[llength $clocks] == 0 && [llength $inputs] == 1} { set clocks $inputs }
    if {[llength $clocks] != 1} { return 0 }
    on_clock [[lindex $clocks 0] getNet] [expr {$depth + 1}]
}

# A used spare: the clock as before, every other input on a net that no
# tie cell drives, every output loaded
proc check_used {inst tied} {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin   "$name/[$mterm getName]"
        set net   [$iterm getNet]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$net eq "NULL"} {
            fault "$pin of a used spare is open"
            continue
        }
        if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ni $tied} {
            if {![on_clock $net]} {
                fault "$pin is on net [$net getName], driven by [join [net_drivers $net] {, }], not by the clock"
            }
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            set driver [driver_inst $net]
            if {$driver eq "NULL" || [string match TIE* [[$driver getMaster] getName]]} {
                fault "$pin of a used spare is on net [$net getName], driven by [join [concat [net_drivers $net] none] {, }], not by logic"
            }
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            fault "$pin of a used spare drives nothing"
        }
    }
    incr ::used_checked
}

set used_checked 0
set tied_pins [dict create]
set clock_nets [dict create]
dict for {cluster cells} $members {
    dict set tied_pins $cluster 0
    foreach inst $cells {
        set name   [$inst getName]
        set master [$inst getMaster]
        set kind   [lindex [dict get $kind_of $name] 1]
        if {$kind eq "tie"} continue
        set tied [tied_inputs $master]
        if {$name in $used_spares} {
            check_used $inst $tied
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin   "$name/[$mterm getName]"
            set net   [$iterm getNet]
            if {[$mterm getSigType] in {POWER GROUND}} continue

            # Flop clock
            if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ni $tied} {
                if {$net eq "NULL"} {
                    fault "$pin is open, not on the clock"
                } elseif {![on_clock $net]} {
                    fault "$pin is on net [$net getName], driven by [join [net_drivers $net] {, }], not by the clock"
                } else {
                    dict incr clock_nets [$net getName]
                }
                continue
            }

            # Tied inputs
            if {[$mterm getIoType] eq "INPUT"} {
                if {$net eq "NULL"} {
                    fault "$pin is open, not tied low"
                    continue
                }
                set drivers [net_drivers $net]
                set tie [driver_inst $net]
                if {[llength $drivers] != 1 || $tie eq "NULL"} {
                    fault "$pin is on net [$net getName], driven by [join [concat $drivers none] {, }], not by a tie cell"
                } elseif {![string match TIELO* [[$tie getMaster] getName]]} {
                    fault "$pin is on net [$net getName], driven by [$tie getName] ([[$tie getMaster] getName]), not by a tie-low cell"
                } elseif {![string match "spare_${cluster}_tie_*" [$tie getName]]} {
                    fault "$pin is tied by [$tie getName], not by a tie cell of cluster $cluster"
                } else {
                    dict incr tied_pins $cluster
                }
                continue
            }

            # Open outputs
            if {$net eq "NULL"} continue
            set others {}
            foreach other [$net getITerms] {
                if {$other ne $iterm} { lappend others "[[$other getInst] getName]/[[$other getMTerm] getName]" }
            }
            foreach bterm [$net getBTerms] {
                lappend others "port [$bterm getName]"
            }
            if {[llength $others] > 0} {
                fault "$pin drives net [$net getName] with [llength $others] other pins, first [lindex $others 0]"
            }
        }
    }
}

# Tie cells: own cluster's spare inputs alone, at most the fanout limit
dict for {cluster cells} $members {
    foreach inst $cells {
        set name [$inst getName]
        if {[lindex [dict get $kind_of $name] 1] ne "tie"} continue
        set index  [lindex [split $name _] end]
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} {
            fault "$name drives no net"
            continue
        }
        set net [$output getNet]
        if {[$net getName] ne "spare_${cluster}_tie_net_$index"} {
            fault "$name drives net [$net getName], not spare_${cluster}_tie_net_$index"
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            set load  [$iterm getInst]
            set pin   "[$load getName]/[[$iterm getMTerm] getName]"
            set owner [expr {[dict exists $kind_of [$load getName]] ? [dict get $kind_of [$load getName]] : {}}]
            incr loads
            if {[lindex $owner 0] ne $cluster || [lindex $owner 1] eq "tie"} {
                fault "$name drives $pin, which is no spare cell of cluster $cluster"
            } elseif {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ni [tied_inputs [$load getMaster]]} {
                fault "$name drives $pin, which is no tied input"
            }
        }
        foreach bterm [$net getBTerms] {
            fault "$name drives port [$bterm getName]"
        }
        if {$loads > $tie_fanout} {
            fault "$name drives $loads pins, more than $tie_fanout"
        }
        if {$loads == 0} {
            fault "$name drives nothing"
        }
    }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Every cell of a cluster lies within reach of the cluster's point, the
# median of its registers, in x and in y. The unit's box alone would pass a
# cluster at the far end of a long unit. The reach allows for a cluster that
# the stage moved off the median to keep inside its unit's box.
set reach_um 8.0
set reach    [expr {round($reach_um * [$block getDbUnitsPerMicron])}]

set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
dict for {cluster cells} $members {
    set box [dict get $unit_box $cluster]
    lassign [dict get $unit_point $cluster] point_x point_y
    set reach_box [list [expr {$point_x - $reach}] [expr {$point_y - $reach}] \
        [expr {$point_x + $reach}] [expr {$point_y + $reach}]]
    set unplaced     {}
    set outside_core {}
    set outside_unit {}
    set out_of_reach {}
    foreach inst $cells {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend unplaced [$inst getName]
            continue
        }
        if {![inside $inst $core_box]}  { lappend outside_core [$inst getName] }
        if {![inside $inst $box]}       { lappend outside_unit [$inst getName] }
        if {![inside $inst $reach_box]} { lappend out_of_reach [$inst getName] }
    }
    if {[llength $out_of_reach] > 0} {
        fault "[llength $out_of_reach] cells of cluster $cluster lie more than $reach_um um from its point [format "%.3f %.3f" [um $point_x] [um $point_y]] um, first [lindex $out_of_reach 0]"
    }
    if {[llength $unplaced] > 0} {
        fault "[llength $unplaced] cells of cluster $cluster are not placed, first [lindex $unplaced 0]"
    }
    if {[llength $outside_core] > 0} {
        fault "[llength $outside_core] cells of cluster $cluster lie outside the core, first [lindex $outside_core 0]"
    }
    if {[llength $outside_unit] > 0} {
        fault "[llength $outside_unit] cells of cluster $cluster lie outside the unit area [box_text $box] um, first [lindex $outside_unit 0]"
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set spare_count 0
set spare_area  0.0
dict for {cluster cells} $members {
    figure "$cluster: unit registers, box um" \
        "[dict get $unit_count $cluster], [box_text [dict get $unit_box $cluster]]"
    if {[llength $cells] == 0} continue
    set area 0.0
    foreach inst $cells {
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    incr spare_count [llength $cells]
    set spare_area [expr {$spare_area + $area}]
    set planned_cells [tcl::mathop::+ {*}[dict values [dict get $planned $cluster]]]
    figure "$cluster: cells, area um2" [format "%d of %d, %.2f" [llength $cells] $planned_cells $area]
    figure "$cluster: tied inputs, ties" [format "%d of %d, %d" [dict get $tied_pins $cluster] \
        [dict get $planned_pins $cluster] [dict get $planned $cluster tie]]
    figure "$cluster: spare box, um" [box_text [bounding_box $cells]]
    figure "$cluster: point, um" [format "%.3f %.3f" {*}[lmap value [dict get $unit_point $cluster] { um $value }]]
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master]} continue
    set cell_area [expr {$cell_area + [master_area $master]}]
}
figure "spare cells"                    $spare_count
figure "spare area, um2"                [format %.2f $spare_area]
figure "standard cell area, um2"        [format %.1f $cell_area]
figure "spare share of cell area, %"    [format %.2f [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]]
figure "clock nets of spare flops"      [join [lsort [dict keys $clock_nets]] " "]
foreach name $used_spares {
    if {[$block findInst $name] eq "NULL"} {
        fault "used spare $name is not in the design"
    }
}
if {[llength $used_spares] > 0} {
    figure "used spares checked"        "$used_checked of [llength $used_spares]"
}

check_end
