# ==============================================================================
# spares.tcl  spare cell clusters beside the units
# ==============================================================================

source flow/common/stage.tcl
open_stage 3_4_detail_place

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports/3_place
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Cluster points
# ------------------------------------------------------------------------------

# Registers of a unit, in order of x
proc unit_registers {patterns} {
    set registers {}
    foreach inst [$::block getInsts] {
        if {![string match $::spare_register_pattern [[$inst getMaster] getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] x y
                lappend registers [list $x $y $inst]
                break
            }
        }
    }
    return [lsort -integer -index 0 $registers]
}

proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# West, middle and east take one third of the unit's registers by x, so
# that a long unit gets one cluster at each end and one in the middle.
# South and north take half of them by y, for a tall unit.
proc cluster_registers {patterns part} {
    set registers [unit_registers $patterns]
    set count [llength $registers]
    if {$count == 0} {
        error "no register matches $patterns"
    }
    set third [expr {$count / 3}]
    set half  [expr {$count / 2}]
    set by_y  [lsort -integer -index 1 $registers]
    switch $part {
        all     { return $registers }
        west    { return [lrange $registers 0 [expr {$third - 1}]] }
        middle  { return [lrange $registers $third [expr {$count - $third - 1}]] }
        east    { return [lrange $registers [expr {$count - $third}] end] }
        south   { return [lrange $by_y 0 [expr {$half - 1}]] }
        north   { return [lrange $by_y $half end] }
        default { error "unknown part $part" }
    }
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set clock_net [[$block findBTerm $spare_clock_port] getNet]
set tie_master [$db findMaster [lindex $tie_low_cell 0]]
set tie_pin    [lindex $tie_low_cell 1]

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set report [open $report_dir/spares.txt w]
puts $report [format "%-12s %-9s %5s %9s %9s %6s %9s" cluster part registers x_um y_um cells area_um2]

foreach {cluster patterns part flops} $spare_clusters {
    set registers [cluster_registers $patterns $part]
    set x [median [lmap register $registers { lindex $register 0 }]]
    set y [median [lmap register $registers { lindex $register 1 }]]

    # The cluster's grid below stays inside the registers' box, with a
    # micron and a row to spare for legalization, so that a cluster beside
    # the die's edge keeps inside its unit
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [$row_height dy]
    set planned [expr {$flops + [tcl::mathop::+ {*}[dict values $spare_gates]]}]
    set columns [expr {int(ceil(sqrt($planned + $flops)))}]
    set rows    [expr {($planned + $columns - 1) / $columns}]
    set west    [expr {($columns / 2 + 1) * $dbu}]
    set east    [expr {($columns - $columns / 2 + 1) * $dbu}]
    set south   [expr {(2 * ($columns / 2) + 1) * $row_height}]
    set north   [expr {(2 * ($rows - 1 - $columns / 2) + 2) * $row_height}]
    set xs [lmap register $registers { lindex $register 0 }]
    set ys [lmap register $registers { lindex $register 1 }]
    set x [expr {min(max($x, [tcl::mathfunc::min {*}$xs] + $west), [tcl::mathfunc::max {*}$xs] - $east)}]
    set y [expr {min(max($y, [tcl::mathfunc::min {*}$ys] + $south), [tcl::mathfunc::max {*}$ys] - $north)}]

    set kinds [concat [list $spare_flop_cell $flops] $spare_gates]
    set cells {}
    foreach {kind count} $kinds {
        set master [$db findMaster ${kind}$spare_suffix]
        if {$master eq "NULL"} {
            error "no cell ${kind}$spare_suffix"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend cells $inst
        }
    }

    # The cells start on a grid around the point, one column a micron and
    # one row in two, which leaves the legalizer room beside each of them
    set index 0
    foreach inst $cells {
        set column [expr {$index % $columns - $columns / 2}]
        set row    [expr {$index / $columns - $columns / 2}]
        $inst setLocation [expr {$x + $column * $dbu}] [expr {$y + 2 * $row * $row_height}]
        incr index
    }

    # Every input tied low, at most spare_tie_fanout pins for each tie
    # cell. A flop's clock pin joins the clock net, so that the tree
    # reaches it. Outputs stay open.
    set ties 0
    set tie_net ""
    set loads $spare_tie_fanout
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq $spare_clock_pin} {
                $iterm connect $clock_net
                continue
            }
            if {$loads == $spare_tie_fanout} {
                set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$ties]
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                set tie_net [odb::dbNet_create $block spare_${cluster}_tie_net_$ties]
                [$tie findITerm $tie_pin] connect $tie_net
                lappend cells $tie
                incr ties
                set loads 0
            }
            $iterm connect $tie_net
            incr loads
        }
    }

    # Repair leaves the gates and ties alone. A flop stays free, since the
    # tree builder stops at a dont_touch sink.
    foreach inst $cells {
        if {![string match $spare_register_pattern [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }

    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    puts $report [format "%-12s %-9s %5d %9.2f %9.2f %6d %9.2f" $cluster $part [llength $registers] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $cells] $area]
}
close $report
global_connect

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------

# Only the spares move: every other cell keeps the place that detailed
# placement gave it
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

save_stage 3_5_spares
write_verilog $build_dir/3_5_spares.v
