# ==============================================================================
# floorplan_otemanu_det.tcl  top floorplan, macros, pins and scan chains
# ==============================================================================

source scripts/check_common.tcl
check_begin check-floorplan-otemanu_det

set database [require_file [require_env DATABASE]]
set settings [require_file [require_env SETTINGS]]
require_env FLOW_HOME
source flow/common/platform.tcl
source $settings
read_db $database

set block [ord::get_db_block]
set die   [$block getDieArea]
figure "database" $database

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set target_utilization  0.53
set channel_limit       12.0
set top_layer           M7
set columns             8

if {[require_setting top_utilization] != $target_utilization} {
    fault "settings size the top for $top_utilization, not $target_utilization"
}
if {[require_setting channel_width] > $channel_limit} {
    fault "settings ask for $channel_width um channels, more than $channel_limit"
}
if {[require_setting column_count] != $columns} {
    fault "settings ask for $column_count columns, not $columns"
}
set settings_top [top_of_range [require_setting routing_layers]]
figure "settings: routing layers" $routing_layers
if {$settings_top ne $top_layer} {
    fault "settings route signals up to $settings_top, not $top_layer"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq [require_setting tile_master]} { lappend tiles $inst }
    if {$name eq [require_setting sram_master]} { lappend srams $inst }
}
figure "tiles"  [llength $tiles]
figure "SRAMs"  [llength $srams]
set sram_count [expr {2 * ([info exists ::sram_stack] ? $::sram_stack : 2)}]
if {[llength $tiles] != 2 * $columns || [llength $srams] != $sram_count} {
    puts "$::check_name: FAIL: expected [expr {2 * $columns}] tiles and $sram_count SRAMs"
    exit 1
}

# Rows of tiles by height, north first, each west to east
set heights [lsort -integer -decreasing -unique [lmap inst $tiles { [$inst getBBox] yMin }]]
if {[llength $heights] != 2} {
    fault "tiles stand at [llength $heights] heights, not in two rows"
    check_end
}
set rows {}
foreach height $heights {
    set row [lmap inst $tiles { expr {[[$inst getBBox] yMin] == $height ? $inst : [continue]} }]
    lappend rows [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $row]
}
lassign $rows north south

# Position input of a tile from its tie cells, or -1 where a bit is not tied
proc tile_index {inst} {
    set index 0
    foreach iterm [$inst getITerms] {
        if {![regexp {^tile_index\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        set net [$iterm getNet]
        set value -1
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set master [[$driver getInst] getMaster]
                if {[string match TIEHI* [$master getName]]} { set value 1 }
                if {[string match TIELO* [$master getName]]} { set value 0 }
            }
        }
        if {$value < 0} { return -1 }
        set index [expr {$index | ($value << $bit)}]
    }
    return $index
}

foreach row [list $north $south] side {north south} orientation {R0 MX} first {0 8} {
    if {[llength $row] != $columns} {
        fault "the $side row holds [llength $row] tiles, not $columns"
    }
    set gaps {}
    for {set column 0} {$column < [llength $row]} {incr column} {
        set inst [lindex $row $column]
        if {[$inst getOrient] ne $orientation} {
            fault "[$inst getName] in the $side row stands [$inst getOrient], not $orientation"
        }
        set index [tile_index $inst]
        if {$index != $first + $column} {
            fault "[$inst getName] at column $column of the $side row has position input $index, not [expr {$first + $column}]"
        }
        if {$column > 0} {
            lappend gaps [expr {[um [[$inst getBBox] xMin]] - [um [[[lindex $row $column-1] getBBox] xMax]]}]
        }
    }
    if {[llength $gaps] == 0} continue
    set widest    [tcl::mathfunc::max {*}$gaps]
    set narrowest [tcl::mathfunc::min {*}$gaps]
    figure "$side row: orientation, channels um" [format "%s, %.3f to %.3f" $orientation $narrowest $widest]
    if {$widest > $channel_limit} {
        fault [format "a channel of the %s row is %.3f um wide, more than %.0f" $side $widest $channel_limit]
    }
    if {$narrowest < 0} {
        fault "tiles of the $side row overlap"
    }
}

foreach inst $srams {
    figure "[$inst getName]" [$inst getOrient]
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        fault "[$inst getName] stands [$inst getOrient], across the fin direction"
    }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

# Rows and standard cells, as boxes in um
set occupied {}
foreach row [$block getRows] {
    lappend occupied [list "row [$row getName]" [box_um [$row getBBox]]]
}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lappend cells [list "cell [$inst getName]" [box_um [$inst getBBox]]]
}

# The routing strips west of column 0 and east of column 7, and the channels,
# over the height of each tile row
set strip [require_setting strip_width]
set keep_outs {}
foreach row [list $north $south] side {north south} {
    lassign [box_um [[lindex $row 0] getBBox]] x0 y0
    lassign [box_um [[lindex $row end] getBBox]] - - x1 y1
    lappend keep_outs [list "$side west strip" [list [um [$die xMin]] $y0 $x0 $y1]]
    lappend keep_outs [list "$side east strip" [list $x1 $y0 [expr {$x1 + $strip}] $y1]]
    for {set column 1} {$column < [llength $row]} {incr column} {
        set left  [box_um [[lindex $row $column-1] getBBox]]
        set right [box_um [[lindex $row $column] getBBox]]
        lappend keep_outs [list "$side channel $column" [list [lindex $left 2] $y0 [lindex $right 0] $y1]]
    }
    figure "$side west strip, um" [format %.3f [expr {$x0 - [um [$die xMin]]}]]
    if {$x0 - [um [$die xMin]] < $strip - 1e-6} {
        fault [format "the %s west strip is %.3f um, narrower than %.3f" $side [expr {$x0 - [um [$die xMin]]}] $strip]
    }
}

# Halos around the SRAMs
set halo [expr {min([require_setting bay_pin_halo], [require_setting bay_back_halo])}]
foreach inst $srams {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend keep_outs [list "halo of [$inst getName]" \
        [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
}
figure "SRAM halo, um" $halo

set intruders 0
foreach keep_out $keep_outs {
    lassign $keep_out label area
    set found [lmap object [concat $occupied $cells] {
        expr {[overlaps [lindex $object 1] $area] ? [lindex $object 0] : [continue]}
    }]
    if {[llength $found] > 0} {
        fault "[llength $found] objects in the $label, first [lindex $found 0]"
        incr intruders [llength $found]
    }
}
figure "keep-outs checked" [llength $keep_outs]
figure "rows and cells inside keep-outs" $intruders

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# The specification counts the top's cells and SRAMs over all of its area,
# the die outside the tiles, the channels between them and the two strips
# beside each tile row. Area that holds neither rows nor macros counts too.
set tolerance 3.0

set cell_area  0.0
set spare_area 0.0
set sram_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] eq $sram_master} { set sram_area [expr {$sram_area + [master_area $master]}] }
        continue
    }
    if {[is_filler $master]} continue
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[is_spare $inst]} {
        set spare_area [expr {$spare_area + [master_area $master]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}

# Tiles, channels and strips: from the die's west edge to the end of the
# east strip, over the height of each tile row
set die_area   [expr {[um [$die dx]] * [um [$die dy]]}]
set plain_area 0.0
foreach row [list $north $south] {
    lassign [box_um [[lindex $row 0] getBBox]] - y0
    lassign [box_um [[lindex $row end] getBBox]] - - x1 y1
    set plain_area [expr {$plain_area + ($x1 + $strip - [um [$die xMin]]) * ($y1 - $y0)}]
}
# The target holds for the cells as placed, spare cells included
set top_area    [expr {$die_area - $plain_area}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $top_area}]
set no_spares   [expr {100.0 * ($cell_area - $spare_area + $sram_area) / $top_area}]
figure "die area, um2"                     [format %.1f $die_area]
figure "tiles, channels and strips, um2"   [format %.1f $plain_area]
figure "top area, um2"                     [format %.1f $top_area]
figure "row area, um2"                     [format %.1f $row_area]
figure "top area without rows or SRAMs, um2" [format %.1f [expr {$top_area - $row_area - $sram_area}]]
figure "standard cell area with spares, um2" [format %.1f $cell_area]
figure "spare cell area, um2"              [format %.1f $spare_area]
figure "SRAM area, um2"                    [format %.1f $sram_area]
figure "cells over the rows alone, %"      [format %.1f [expr {100.0 * $cell_area / $row_area}]]
figure "utilization with spares, %"        [format "%.1f (target %.0f +- %.0f)" $utilization [expr {100 * $target_utilization}] $tolerance]
figure "utilization without spares, %"     [format %.1f $no_spares]
if {abs($utilization - 100 * $target_utilization) > $tolerance} {
    fault [format "utilization %.1f%% with spares is off the %.0f%% target by more than %.0f points" \
        $utilization [expr {100 * $target_utilization}] $tolerance]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

check_port_rules [list \
    [list west  *  {eq_*}] \
    [list east  *  {dec_*}] \
    [list *     *  {*}]]

# Clock at the northeast corner, on either edge
set corner_reach 5.0
set clock [$block findBTerm clk]
if {$clock eq "NULL"} {
    fault "no clk port"
} else {
    lassign [$clock getFirstPinLocation] - clock_x clock_y
    set distance [expr {[um [$die xMax]] - [um $clock_x] + [um [$die yMax]] - [um $clock_y]}]
    figure "clk pin" [format "%s edge, %.3f um from the northeast corner" [port_side $clock] $distance]
    if {[port_side $clock] ni {north east} || $distance > $corner_reach} {
        fault [format "clk stands %.3f um from the northeast corner, more than %.0f" $distance $corner_reach]
    }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set limit [layer_level $top_layer]
lassign [highest_levels] signal supply pins
set stored [$block getMaxRoutingLayer]
figure "layer limit of the database"    M$stored
figure "highest layer, signal wires"    [expr {$signal ? "M$signal" : "none routed"}]
figure "highest layer, supply wires"    M$supply
figure "highest layer, pins"            M$pins
if {$stored != $limit} {
    fault "the database routes up to M$stored, not $top_layer"
}
foreach {kind level} [list signal $signal pin $pins] {
    if {$level > $limit} {
        fault "$kind shapes reach M$level, above $top_layer"
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Sixteen chains run through the tile rows, eight a row, each through one
# chain of every tile of its row from west to east. Two run through the
# top's own flops. Spare flops stand outside the chains and are counted
# apart, except those that a metal-only change made registers.
set used_spares [used_spares]
set registers   0
set scan_flops  0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match $clock_gate_pattern [$master getName]]} continue
    if {[is_spare $inst] && [$inst getName] ni $used_spares} {
        incr spare_flops
        continue
    }
    incr registers
    if {[is_scan_flop $inst]} { incr scan_flops }
}
figure "registers, scan flops" "$registers, $scan_flops"
figure "spare flops"           $spare_flops
if {$scan_flops != $registers} {
    fault "[expr {$registers - $scan_flops}] registers of the top are no scan flops"
}

set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[regexp {^scan_in\[\d+\]$} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set chained    [dict create]
set row_chains [dict create]
set top_chains {}
foreach port $chain_ports {
    lassign [trace_chain $port] end elements
    set expected [string map {scan_in scan_out} $port]
    if {$end ne "" && $end ne $expected} {
        fault "chain from $port ends at $end"
    }
    set flops   [lmap element $elements { expr {[lindex $element 0] eq "flop" ? [lindex $element 1] : [continue]} }]
    set crossed [lmap element $elements { expr {[lindex $element 0] eq "block" ? [lrange $element 1 2] : [continue]} }]
    foreach inst $flops {
        if {[is_spare $inst] && [$inst getName] ni $used_spares} {
            fault "spare flop [$inst getName] is in the chain from $port"
            continue
        }
        dict incr chained [$inst getName]
    }

    if {[llength $crossed] == 0} {
        lappend top_chains [list $port [llength $flops]]
        continue
    }
    set bits  [lsort -unique [lmap pair $crossed { lindex $pair 1 }]]
    set row   [expr {[lindex $crossed 0 0] in $north ? "north" : "south"}]
    set order [expr {$row eq "north" ? $north : $south}]
    if {[lmap pair $crossed { lindex $pair 0 }] ne $order || [llength $bits] != 1} {
        fault "chain from $port crosses [join [lmap pair $crossed { string cat [[lindex $pair 0] getName]/[lindex $pair 1] }] { }]"
        continue
    }
    if {[dict exists $row_chains "$row $bits"]} {
        fault "chains $port and [dict get $row_chains "$row $bits"] both use $bits of the $row row"
    }
    dict set row_chains "$row $bits" $port
    if {[llength $flops] > 0} {
        figure "$port top flops beside the tiles" [llength $flops]
    }
}

figure "row chains"         [dict size $row_chains]
figure "top chains"         [join [lmap chain $top_chains { join $chain : }] " "]
figure "scan flops in a chain" [dict size $chained]
if {[dict size $row_chains] != 2 * $columns} {
    fault "[dict size $row_chains] chains run through the tile rows, not [expr {2 * $columns}]"
}
if {[llength $top_chains] != 2} {
    fault "[llength $top_chains] chains run through the top alone, not 2"
} else {
    set lengths [lmap chain $top_chains { lindex $chain 1 }]
    if {abs([lindex $lengths 0] - [lindex $lengths 1]) > 1} {
        fault "the top's chains hold [join $lengths { and }] flops, not balanced"
    }
}
if {[dict size $chained] != $scan_flops} {
    fault "[expr {$scan_flops - [dict size $chained]}] scan flops of the top are in no chain"
}
set twice [llength [lmap {name count} $chained { expr {$count > 1 ? $name : [continue]} }]]
if {$twice > 0} {
    fault "$twice scan flops are in more than one chain"
}

check_end
