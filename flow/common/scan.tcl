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
# Stitch
# ------------------------------------------------------------------------------

# Flops are shared out in bands by height, as many bands as chains, so the
# chains differ in length by one flop at most. Each band is walked west to
# east in columns, up and down in turn. Chain k runs from scan_in[k] to
# scan_out[k], both ports at the height of the band.
proc stitch_scan_chains {chain_count column_width buffer_cell order_file} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set core_x [[$block getCoreArea] xMin]

    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]

    set channel [open $order_file w]
    puts $channel "# Scan chains from scan_in\[k\] to scan_out\[k\], first flop first"
    puts $channel "# Every scan flop drives the next scan input from QN, so each flop inverts"
    puts $channel "# chain position instance x_um y_um"
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last  [expr {($chain + 1) * $total / $chain_count - 1}]

        # Columns west to east, serpentine in height
        set band {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y
            set column [expr {int(($x - $core_x) / ($column_width * $dbu))}]
            set height [expr {$column % 2 ? -$y : $y}]
            lappend band [list $inst $column $height $x $y]
        }
        set band [lsort -integer -index 2 $band]
        set band [lsort -integer -index 1 $band]

        # Scan input, flops, then a buffer onto the scan output port
        set previous [port_net $block "scan_in\[$chain\]"]
        set position 0
        foreach flop $band {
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
        puts "Scan chain $chain: $position flops"
    }
    close $channel
    global_connect
}
