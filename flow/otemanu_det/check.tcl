# ==============================================================================
# check.tcl  otemanu_det checks after global placement
# ==============================================================================

source flow/common/stage.tcl
source flow/common/check.tcl

set report_dir $build_dir/reports/3_place
file mkdir $report_dir

read_timing_views
read_db $build_dir/3_2_scan_stitch.odb
strict_queries
read_sdc $::env(SDC_FILE)
loose_queries

# The timer's notes on the tiles' timing models (STA-3792, STA-3793) are
# no constraint faults, so they are set apart before the check.
check_setup -verbose > $report_dir/check_setup_all.txt
set channel [open $report_dir/check_setup_all.txt]
set findings [lmap line [split [read $channel] \n] {
    expr {[regexp {^\[WARNING STA-379[23]\]} $line] || [string trim $line] eq "" ? [continue] : $line}
}]
close $channel
if {[llength $findings] > 0} {
    error "Timing setup is not clean, see $report_dir/check_setup_all.txt"
}
# Macros placed, inside the core and clear of each other
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced]} { error "Macro [$macro getName] is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "Macro [$macro getName] lies outside the core"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "Macros [$macro getName] and [$other getName] overlap"
        }
    }
}
puts "Macros: [llength $macros] legal"
check_supplies
