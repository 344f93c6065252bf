# ==============================================================================
# check.tcl  constraint, macro and supply checks for CI
# ==============================================================================

source flow/common/stage.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# An object query in the constraints that finds nothing stops the run
proc strict_queries {} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::loose_COMMAND {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "COMMAND $args matches nothing"
            }
            return $found
        }]
    }
}

proc loose_queries {} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command {}
        rename ::loose_$command ::$command
    }
}

# Every endpoint is constrained, with no loop, no unclocked register and no
# missing port delay. The timer's notes on the timing models of hardened
# blocks (STA-3792, STA-3793) say what a model cannot show and are no
# constraint faults, so they stay in the report and are not counted.
proc check_constrained {report_file} {
    check_setup -verbose > $report_file
    set channel [open $report_file]
    set findings [lmap line [split [read $channel] \n] {
        expr {[regexp {^\[WARNING STA-379[23]\]} $line] || [string trim $line] eq "" ? [continue] : $line}
    }]
    close $channel
    if {[llength $findings] > 0} {
        error "Timing setup is not clean, see $report_file"
    }
}

# Macros placed, inside the core and clear of each other
proc check_macros {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    foreach macro $macros {
        set box [$macro getBBox]
        if {![$macro isPlaced]} { error "Macro [$macro getName] is not placed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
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
}

# Every supply pin on a supply net. The grid itself is checked where it is
# built, since cells off their rows read as cut off before legalization.
proc check_supplies {} {
    set block [ord::get_db_block]
    set open  0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "Open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open > 0} { error "$open supply pins are open" }
    puts "Supplies: every pin connected"
}

# ------------------------------------------------------------------------------
# After global placement
# ------------------------------------------------------------------------------

set report_dir $build_dir/reports/3_place
file mkdir $report_dir

read_timing_views
read_db $build_dir/3_2_scan_stitch.odb
strict_queries
read_sdc $::env(SDC_FILE)
loose_queries

check_constrained $report_dir/check_setup.txt
check_macros
check_supplies
