# ==============================================================================
# scan.tcl  scan flop swap and chain stitching by location
# ==============================================================================

# The port's net, made if the netlist left the port unconnected
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "No port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Each plain flop becomes its scan twin under the same name, with the same
# data, clock and output nets and its scan enable on the enable port.
# Scan inputs stay open until the chains are stitched.
proc swap_scan_flops {enable_port} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [port_net $block $enable_port]
    set count  0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        $inst rename "$name.plain"
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
        [$scan findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        incr count
    }
    global_connect
    puts "Scan swap: $count flops"
    return $count
}

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] findMTerm SI] ne "NULL"}
}

# Logic value of a pin of an instance under the case analysis in force
proc pin_constant {inst pin} {
    set found [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
    if {[llength $found] != 1} { error "No pin $pin on [$inst getName]" }
    return [sta::pin_sim_logic_value $found]
}

# Port or flop that drives a net through cells of one input, or an empty
# list for a net that logic of several inputs drives
proc single_input_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return {} }
        if {[is_scan_flop $driver]} { return [list flop $driver] }
        set inputs [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} { return {} }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# Output pin of a flop
proc flop_output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [[$iterm getMTerm] getName]
            if {$pin ni {Q QN}} { error "Flop [$inst getName] drives from $pin" }
            return $pin
        }
    }
    error "Flop [$inst getName] has no output"
}

# Scan flops whose data input is a constant under the case analysis in force
proc constant_data_flops {flops} {
    sta::find_logic_constants
    set found [dict create]
    foreach inst $flops {
        set value [pin_constant $inst D]
        if {$value in {0 1}} { dict set found $inst $value }
    }
    return $found
}

# Flops that a reset clears. The reset port is held at its active value and
# followed through the given number of register stages that pass it on
# unchanged (the reset tree). At each stage the flops whose data input that
# stage alone forces to a constant are cleared, so a pulse of one cycle
# clears them all. The search stops at the last stage, since a flop that a
# cleared flop forces in turn may take an unknown value back on the next
# edge. Constants without any reset are left out. Returns a dictionary of
# the cleared flops and their reset values.
proc reset_cleared_flops {reset_port active stages} {
    set block [ord::get_db_block]
    set flops [lmap inst [$block getInsts] { expr {[is_scan_flop $inst] ? $inst : [continue]} }]
    set tied  [constant_data_flops $flops]

    set sources   [list [list port $reset_port]]
    set held      [list [get_ports $reset_port] $active]
    set registers {}
    set cleared   [dict create]
    for {set stage 0} {$stage <= $stages} {incr stage} {
        foreach {object value} $held { set_case_analysis $value $object }
        set forced [constant_data_flops $flops]
        foreach {object value} $held { unset_case_analysis $object }
        set held {}

        # Registers of the next stage take this stage's output through
        # buffers and inverters only
        set stage_registers {}
        foreach {inst value} $forced {
            if {[dict exists $tied $inst]} continue
            dict set cleared $inst $value
            if {$stage == $stages || $inst in $registers} continue
            if {[single_input_source [[$inst findITerm D] getNet]] ni $sources} continue
            set pin [flop_output_pin $inst]
            lappend held [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"] \
                [expr {$pin eq "QN" ? !$value : $value}]
            lappend stage_registers $inst
        }
        if {$stage < $stages && [llength $stage_registers] == 0} {
            error "No reset register in stage [expr {$stage + 1}] after $reset_port"
        }
        lappend registers {*}$stage_registers
        set sources [lmap inst $stage_registers { list flop $inst }]
    }
    puts "Reset: [llength $registers] registers, [dict size $cleared] flops cleared of [llength $flops]"
    return $cleared
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# First pin of a port, in database units
proc port_location {block name} {
    lassign [[$block findBTerm $name] getFirstPinLocation] found x y
    if {!$found} { error "Port $name has no pin" }
    return [list $x $y]
}

# Manhattan length from the start, through the walk, to the end. A walk
# element is {inst column height x y}.
proc walk_length {walk start end} {
    lassign $start last_x last_y
    set length 0
    foreach step [concat $walk [list [list {} 0 0 {*}$end]]] {
        lassign $step inst column height x y
        incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
    }
    return $length
}

# The walk's flop that reset clears whose move to the end adds the least
# wire goes last, the others keep their order. Ties go to the one further
# along the walk.
proc end_on_cleared_flop {walk cleared start end} {
    set base [walk_length $walk $start $end]
    set best ""
    for {set index 0} {$index < [llength $walk]} {incr index} {
        if {![dict exists $cleared [lindex $walk $index 0]]} continue
        set trial  [concat [lreplace $walk $index $index] [list [lindex $walk $index]]]
        set growth [expr {[walk_length $trial $start $end] - $base}]
        if {$best eq "" || $growth <= $best} {
            set best  $growth
            set order $trial
        }
    }
    if {$best eq ""} { error "No flop that reset clears among [llength $walk] flops of a chain" }
    return $order
}

# Scan flops and their locations, lowest first
proc scan_flops_by_height {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    return [lsort -integer -index 2 $flops]
}

# Band k of the flops shared out into bands that differ by one flop at most
proc scan_band {flops band band_count} {
    set total [llength $flops]
    set first [expr {$band * $total / $band_count}]
    set last  [expr {($band + 1) * $total / $band_count - 1}]
    return [lrange $flops $first $last]
}

# Flops of a band walked west to east in columns of the given width, up
# and down in turn
proc scan_band_walk {flops column_width} {
    set block  [ord::get_db_block]
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set core_x [[$block getCoreArea] xMin]
    set walk {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {int(($x - $core_x) / ($column_width * $dbu))}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend walk [list $inst $column $height $x $y]
    }
    set walk [lsort -integer -index 2 $walk]
    return [lsort -integer -index 1 $walk]
}

# Flops of a walk joined in turn from the given net, each on a line of the
# order file. Returns the net of the last flop's output.
proc connect_scan_walk {walk previous channel chain} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set position 0
    foreach flop $walk {
        lassign $flop inst column height x y
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName].scan"]
        }
        set previous [$output getNet]
        set name [string map {\\[ [ \\] ]} [$inst getName]]
        puts $channel [format "%d %d %s %.3f %.3f" $chain $position $name \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr position
    }
    return $previous
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Flops are shared out in bands by height, as many bands as chains, so the
# chains differ in length by one flop at most. Each band is walked west to
# east in columns, up and down in turn. Chain k runs from scan_in[k] to
# scan_out[k], both ports at the height of the band.
#
# With -reset {port active stages}, each chain ends on a flop that the
# port's reset clears after the given number of register stages
# (reset_cleared_flops, end_on_cleared_flop), so that scan_out is known
# after a reset in functional mode. Without it the walk stands as it is.
proc stitch_scan_chains {chain_count column_width buffer_cell order_file args} {
    set reset {}
    foreach {option value} $args {
        switch -- $option {
            -reset  { set reset $value }
            default { error "stitch_scan_chains: unknown option $option" }
        }
    }

    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]

    set flops [scan_flops_by_height]

    if {[llength $reset] > 0} {
        if {[llength $reset] != 3} { error "stitch_scan_chains: -reset takes {port active stages}" }
        set cleared [reset_cleared_flops {*}$reset]
    }

    set channel [open $order_file w]
    puts $channel "# Scan chains from scan_in\[k\] to scan_out\[k\], first flop first"
    puts $channel "# Every scan flop drives the next scan input from QN, so each flop inverts"
    if {[llength $reset] > 0} {
        puts $channel "# The last flop of each chain is one that [lindex $reset 0] clears"
    }
    puts $channel "# chain position instance x_um y_um"
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        # Columns west to east, serpentine in height
        set band [scan_band_walk [scan_band $flops $chain $chain_count] $column_width]

        # A flop that reset clears moves to the end
        set start [port_location $block "scan_in\[$chain\]"]
        set end   [port_location $block "scan_out\[$chain\]"]
        set walked [walk_length $band $start $end]
        if {[llength $reset] > 0} {
            set band [end_on_cleared_flop $band $cleared $start $end]
        }

        # Scan input, flops, then a buffer onto the scan output port
        set previous [connect_scan_walk $band [port_net $block "scan_in\[$chain\]"] $channel $chain]
        set position [llength $band]

        # The port leaves the RTL's tie cell, which goes if it drives nothing else
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        set loads [lmap iterm [$tied getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] == 0} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        } else {
            $tied rename "[$tied getName].tied"
        }
        set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $port connect $out_net
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lassign [$port getFirstPinLocation] found pin_x pin_y
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        puts [format "Scan chain %d: %d flops, %.1f um, walk %.1f um, last %s" $chain $position \
            [expr {double([walk_length $band $start $end]) / $dbu}] [expr {double($walked) / $dbu}] \
            [string map {\\[ [ \\] ]} [[lindex $band end 0] getName]]]
    }
    close $channel
    global_connect
}
