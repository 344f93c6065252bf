# ==============================================================================
# report.tcl  otemanu_det utilization, units and timing at placement
# ==============================================================================

source flow/common/stage.tcl
source flow/common/report.tcl
open_stage 3_5_spares

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir $build_dir/reports/3_place
file mkdir $report_dir

proc um {value} { expr {double($value) / $::dbu} }

# ------------------------------------------------------------------------------
# Cells and utilization
# ------------------------------------------------------------------------------

# The top's own cells, without the tiles, and the spares apart. Utilization
# counts cells, spares and SRAMs over the top's area, the die outside the
# tiles, channels and strips.
set cells      0
set slvt       0
set flops      0
set gates      0
set buffers    0
set taps       0
set cell_area  0.0
set tap_area   0.0
set sram_area  0.0
set spares     0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {$name eq $sram_master} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    if {[string match $spare_pattern [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match $slvt_pattern $name]} { incr slvt }
    if {[string match $clock_gate_pattern $name]} {
        incr gates
    } elseif {[$master isSequential]} {
        incr flops
    } elseif {[string match BUF* $name] || [string match *buffer* [$inst getName]]} {
        incr buffers
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set region_area [[odb::dbDoubleProperty_find $block top_region_um2] getValue]
set die [$block getDieArea]

set channel [open $report_dir/cells.txt w]
foreach {label value} [list \
    die_um                [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]] \
    region_um2            [format %.1f $region_area] \
    rows_um2              [format %.1f $row_area] \
    cells                 $cells \
    registers             $flops \
    clock_gates           $gates \
    buffers               $buffers \
    tap_cells             $taps \
    slvt_cells            $slvt \
    slvt_share_pct        [format %.1f [expr {100.0 * $slvt / $cells}]] \
    cell_area_um2         [format %.1f $cell_area] \
    spare_cells           $spares \
    spare_area_um2        [format %.1f $spare_area] \
    sram_area_um2         [format %.1f $sram_area] \
    utilization_pct       [format %.1f [expr {100 * ($cell_area + $spare_area + $sram_area) / $region_area}]] \
    without_spares_pct    [format %.1f [expr {100 * ($cell_area + $sram_area) / $region_area}]] \
    with_taps_pct         [format %.1f [expr {100 * ($cell_area + $tap_area + $sram_area) / $region_area}]] \
    cells_over_rows_pct   [format %.1f [expr {100 * ($cell_area + $tap_area) / $row_area}]]] {
    puts $channel [format "%-22s %s" $label $value]
}
close $channel

# ------------------------------------------------------------------------------
# Spans of the top's units
# ------------------------------------------------------------------------------

# Registers keep their hierarchical names, with generate indices folded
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
set channel [open $report_dir/unit_spans.txt w]
puts $channel [format "%-44s %6s %8s %8s %8s %8s" unit cells x_from x_to y_from y_to]
dict for {unit span} $spans {
    lassign $span count x0 y0 x1 y1
    puts $channel [format "%-44s %6d %8.1f %8.1f %8.1f %8.1f" $unit $count [um $x0] [um $x1] [um $y0] [um $y1]]
}
close $channel

# ------------------------------------------------------------------------------
# Timing at SS with placement parasitics
# ------------------------------------------------------------------------------

report_placed_timing $report_dir

# Worst path of each interface
set tile_cells [get_cells -filter "ref_name == $tile_master"]
set sram_cells [get_cells -filter "ref_name == $sram_master"]
set interfaces [list \
    "equalizer inputs"  [list -from [get_ports eq_*]] \
    "decision outputs"  [list -to [get_ports dec_*]] \
    "tile outputs"      [list -from $tile_cells] \
    "tile inputs"       [list -to $tile_cells] \
    "SRAM read data"    [list -from $sram_cells] \
    "SRAM inputs"       [list -to $sram_cells] \
    "path metrics"      [list -from [get_cells u_acs_array.g_metric*] -to [get_cells u_acs_array.g_metric*]]]
set channel [open $report_dir/interfaces.txt w]
foreach {label arguments} $interfaces {
    foreach delay {max min} {
        foreach path [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1] {
            puts $channel [format "%-18s %-3s %8.1f ps  %s -> %s" $label $delay \
                [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $channel

puts [exec cat $report_dir/cells.txt]
puts [exec cat $report_dir/interfaces.txt]
