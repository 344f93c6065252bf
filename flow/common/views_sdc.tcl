# ==============================================================================
# views_sdc.tcl  stand-alone constraints of one mode and corner
# ==============================================================================

source flow/common/stage.tcl
source flow/common/model.tcl

set stage     $::env(VIEW_STAGE)
set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
# A change's views go to a folder of their own
set view_dir  [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/final"}]
file mkdir $view_dir

# One corner, with the macros' views of that corner and mode, as for the
# timing model
foreach lib [concat [corner_libs [string toupper $corner]] [macro_views $corner $mode]] {
    read_liberty $lib
}
read_db $build_dir/$stage.odb
read_spef $view_dir/${design}_$corner.spef

# Port budgets count from the mean clock arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set sdc_file $view_dir/${design}_${mode}_$corner.sdc
set written  $sdc_file.written
write_sdc -digits 3 $written

# ------------------------------------------------------------------------------
# Reference pins resolved
# ------------------------------------------------------------------------------

# A port delay that counts from the clock at a register pin becomes a number
# that counts from the clock edge at the port, at the corner of this session.
# The timer takes the pin's late arrival for an input's maximum delay and an
# output's minimum delay, and its early arrival for the others. It then
# credits the clock path that the reference shares with the register at the
# far end of the path (clock reconvergence pessimism), so the credit of the
# port's worst path goes into the number too. Without it the top's outputs
# came out up to 44 ps off.
proc resolve_reference {line rise_edges} {
    if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*\[get_ports \{([^\}]+)\}\])$} \
            $line -> command direction delay options pin_name ports port_name]} {
        error "unparsed reference in: $line"
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock_name] || [string match *-clock_fall* $options]} {
        error "no rising clock edge in: $line"
    }
    if {[string match "* -max *" " $options "]} {
        set path_delay max
    } elseif {[string match "* -min *" " $options "]} {
        set path_delay min
    } else {
        error "neither -max nor -min in: $line"
    }

    set late [expr {($direction eq "input") == ($path_delay eq "max")}]
    set arrival [get_property [get_pins $pin_name] [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        error "no clock arrival at $pin_name"
    }
    set latency [expr {$arrival - [dict get $rise_edges $clock_name]}]

    # Credit on the worst path, none where the port has no timed path
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable report {
        report_checks $side [get_ports $port_name] -path_delay $path_delay -format full_clock_expanded -digits 3
    }
    set credit 0.0
    if {[regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $report -> credit]} {
        set credit [expr {double($credit)}]
    } elseif {[regexp {Startpoint} $report]} {
        error "no clock reconvergence line on the path of $port_name"
    }

    set sign [expr {$direction eq "input" ? 1 : -1}]
    format "%s %.3f %s %s" $command [expr {$delay + $sign * $latency - $credit}] $options $ports
}

set channel [open $written]
set lines [split [string trimright [read $channel]] \n]
close $channel

# Rising edge of each clock, 0 unless a waveform is given
set rise_edges [dict create]
foreach line $lines {
    if {[regexp {^create_clock -name (\S+) -period \S+( -waveform \{(\S+) \S+\})?} $line -> name - first]} {
        dict set rise_edges $name [expr {$first eq "" ? 0.0 : $first}]
    }
}

# The units stand in the file, which the constraints of the flow leave to
# the Liberty
set resolved 0
set output {}
foreach line $lines {
    if {[string match "*-reference_pin*" $line]} {
        set line [resolve_reference $line $rise_edges]
        incr resolved
    }
    lappend output $line
    if {[string match "current_design *" $line]} {
        lappend output "# Times in ps, capacitances in fF. Port delays count from the clock edge"
        lappend output "# at the clock port. The clock latency of the reference register at"
        lappend output "# [string toupper $corner], with the clock reconvergence credit of each port's worst path,"
        lappend output "# is added into them."
        lappend output "set_units -time ps -capacitance fF"
    }
}
if {[lsearch -exact $output "set_units -time ps -capacitance fF"] < 0} {
    error "no current_design line in $written"
}
puts "Port delays resolved from reference pins: $resolved"

set channel [open $sdc_file.tmp w]
puts $channel [join $output \n]
close $channel
file rename -force $sdc_file.tmp $sdc_file
file delete $written
