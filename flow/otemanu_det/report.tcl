# ==============================================================================
# report.tcl  otemanu_det utilization and timing after placement
# ==============================================================================

source flow/common/stage.tcl
open_stage 3_2_place_detail

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

proc um {value} { expr {double($value) / $::dbu} }

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set logic_area 0.0
set tap_area   0.0
set sram_area  0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $sram_master} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[$master isBlock]} {
        continue
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set logic_area [expr {$logic_area + $area}]
        incr cell_count
        if {[string match $slvt_pattern [$master getName]]} { incr slvt_count }
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set region_area [[odb::dbDoubleProperty_find $block top_region_um2] getValue]

set report [open $report_dir/utilization.txt w]
foreach {label value} [list \
    "standard cells"                     $cell_count \
    "SLVT cells, %"                      [format %.1f [expr {100.0 * $slvt_count / max(1, $cell_count)}]] \
    "standard cell area, um2"            [format %.1f $logic_area] \
    "tap and end cap area, um2"          [format %.1f $tap_area] \
    "SRAM area, um2"                     [format %.1f $sram_area] \
    "region (spine and bay), um2"        [format %.1f $region_area] \
    "rows, um2"                          [format %.1f $row_area] \
    "utilization of the region, %"       [format %.1f [expr {100 * ($logic_area + $sram_area) / $region_area}]] \
    "with taps, %"                       [format %.1f [expr {100 * ($logic_area + $tap_area + $sram_area) / $region_area}]] \
    "cells over rows, %"                 [format %.1f [expr {100 * ($logic_area + $tap_area) / $row_area}]]] {
    puts $report [format "%-36s %s" $label $value]
}
close $report

# ------------------------------------------------------------------------------
# Spans of the top's units
# ------------------------------------------------------------------------------

# Registers keep their hierarchical names, generate indices folded
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set path [split [$inst getName] .]
    if {[llength $path] < 2} continue
    set unit [regsub -all {\\?\[\d+\\?\]} [join [lrange $path 0 end-1] .] {[*]}]
    set box [$inst getBBox]
    if {[dict exists $spans $unit]} {
        lassign [dict get $spans $unit] count x0 y0 x1 y1
        dict set spans $unit [list [incr count] [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set spans $unit [list 1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set report [open $report_dir/unit_spans.txt w]
puts $report [format "%-22s %7s %9s %9s %9s %9s" unit cells x_from x_to y_from y_to]
dict for {unit span} $spans {
    lassign $span count x0 y0 x1 y1
    puts $report [format "%-22s %7d %9.1f %9.1f %9.1f %9.1f" $unit $count [um $x0] [um $x1] [um $y0] [um $y1]]
}
close $report

# ------------------------------------------------------------------------------
# Timing at SS, placement parasitics
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set report_file $report_dir/timing_place.txt
report_tns                                           > $report_file
report_wns                                          >> $report_file
report_worst_slack -max                             >> $report_file
report_worst_slack -min                             >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5  -digits 1 >> $report_file
check_setup -verbose                                >> $report_file 2>&1

# Worst path of each interface
set tile_cells [get_cells -filter "ref_name == $tile_master"]
set sram_cells [get_cells -filter "ref_name == $sram_master"]
set interfaces [list \
    "equalizer inputs"     [list -from [get_ports eq_*]] \
    "decision outputs"     [list -to [get_ports dec_*]] \
    "tile outputs"         [list -from $tile_cells] \
    "tile inputs"          [list -to $tile_cells] \
    "SRAM read data"       [list -from $sram_cells] \
    "SRAM inputs"          [list -to $sram_cells]]
set summary [open $report_dir/timing_interfaces.txt w]
foreach {label arguments} $interfaces {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1]
        foreach path $paths {
            puts $summary [format "%-18s %-3s %8.1f ps  %s -> %s" $label $delay [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $summary

puts [exec cat $report_dir/utilization.txt]
puts [exec head -8 $report_file]
puts [exec cat $report_dir/timing_interfaces.txt]
