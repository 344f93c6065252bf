# ==============================================================================
# floorplan_det_tile.tcl  tile floorplan, pins, layers and scan chains
# ==============================================================================

source scripts/check_common.tcl
check_begin check-floorplan-det_tile

set database [require_file [require_env DATABASE]]
set settings [require_file [require_env SETTINGS]]
require_env FLOW_HOME
source flow/common/platform.tcl
source $settings
read_db $database

set block [ord::get_db_block]
figure "database" $database

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set target_utilization  0.60
set chain_count         8
set edge_layer          M4
set spine_layer         M5
set top_layer           M5

if {[require_setting core_utilization] != $target_utilization} {
    fault "settings size the core for [set core_utilization], not $target_utilization"
}
if {[require_setting scan_chain_count] != $chain_count} {
    fault "settings ask for $scan_chain_count scan chains, not $chain_count"
}
if {[require_setting edge_pin_layer] ne $edge_layer} {
    fault "settings put the edge pins on $edge_pin_layer, not $edge_layer"
}
if {[require_setting spine_pin_layer] ne $spine_layer} {
    fault "settings put the spine pins on $spine_pin_layer, not $spine_layer"
}
set settings_top [top_of_range [require_setting routing_layers]]
figure "settings: routing layers" $routing_layers
if {$settings_top ne $top_layer} {
    fault "settings route up to $settings_top, not $top_layer"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# The floorplan sizes the core for 60% with 8% of the cell area kept for
# repair buffers, and rounds it up to whole rows and 0.432 um steps. Three
# points either way cover a repair that uses none or twice that reserve.
set tolerance 3.0

set core       [$block getCoreArea]
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area  0.0
set spare_area 0.0
set outside    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} continue
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[is_spare $inst]} {
        set spare_area [expr {$spare_area + [master_area $master]}]
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
# The target holds for the cells as placed, spare cells included
set utilization    [expr {100.0 * $cell_area / $core_area}]
set no_spares      [expr {100.0 * ($cell_area - $spare_area) / $core_area}]
figure "core, um"                       [format "%.3f x %.3f" [um [$core dx]] [um [$core dy]]]
figure "cell area with spares, um2"     [format %.1f $cell_area]
figure "spare cell area, um2"           [format %.1f $spare_area]
figure "utilization with spares, %"     [format "%.1f (target %.0f +- %.0f)" $utilization [expr {100 * $target_utilization}] $tolerance]
figure "utilization without spares, %"  [format %.1f $no_spares]
figure "cells outside the core"         $outside
if {abs($utilization - 100 * $target_utilization) > $tolerance} {
    fault [format "utilization %.1f%% with spares is off the %.0f%% target by more than %.0f points" \
        $utilization [expr {100 * $target_utilization}] $tolerance]
}

# The margin between core and die edge is kept free for the pins
if {$outside > 0} {
    fault "$outside cells lie outside the core"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The spine-facing edge is the bottom edge in R0
check_port_rules [list \
    [list west  $edge_layer  {smp_in_* cfg_in_* scan_in*}] \
    [list east  $edge_layer  {smp_out_* cfg_out_* scan_out*}] \
    [list south $spine_layer {bm_* clk rst_n scan_en tile_index*}]]

set die   [$block getDieArea]
set clock [$block findBTerm clk]
if {$clock ne "NULL"} {
    set clock_x [um [lindex [$clock getFirstPinLocation] 1]]
    figure "clk pin from the west edge, um" [format "%.3f of %.3f" $clock_x [um [$die dx]]]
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
foreach {kind level} [list signal $signal supply $supply pin $pins] {
    if {$level > $limit} {
        fault "$kind shapes reach M$level, above $top_layer"
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Spare flops stand outside the chains and are counted apart
set scan_flops  0
set spare_flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[is_spare $inst]} {
        lappend spare_flops [$inst getName]
    } else {
        incr scan_flops
    }
}
set chained [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_chain "scan_in\[$chain\]"] end elements
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        fault "chain from scan_in\[$chain\] ends at $end"
    }
    foreach element $elements {
        lassign $element kind inst
        if {$kind ne "flop"} {
            fault "chain $chain passes through block [$inst getName]"
            continue
        }
        if {[is_spare $inst]} {
            fault "spare flop [$inst getName] is in chain $chain"
            continue
        }
        dict incr chained [$inst getName]
    }
    lappend lengths [llength $elements]
}
set twice [llength [lmap {name count} $chained { expr {$count > 1 ? $name : [continue]} }]]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
figure "scan flops"                    $scan_flops
figure "scan flops in a chain"         [dict size $chained]
figure "spare flops"                   [llength $spare_flops]
figure "chain lengths"                 [join $lengths " "]
if {[dict size $chained] != $scan_flops} {
    fault "[expr {$scan_flops - [dict size $chained]}] scan flops are in no chain"
}
if {$twice > 0} {
    fault "$twice scan flops are in more than one chain"
}
if {$longest - $shortest > 1} {
    fault "chain lengths differ by [expr {$longest - $shortest}], more than one flop"
}

check_end
