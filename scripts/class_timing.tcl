# ==============================================================================
# class_timing.tcl  worst setup and hold of each path class
# ==============================================================================

source flow/common/stage.tcl
source flow/common/report.tcl

set stage  $::env(REPORT_STAGE)
set table  $::env(TABLE)

open_clocked_stage $stage
read_routed_spef $build_dir/$stage.spef

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# Hardened blocks and SRAMs are classes of their own
proc is_macro_class {cell} {
    set master [get_property $cell ref_name]
    expr {[get_property $cell is_macro] || ([info exists ::sram_master] && $master eq $::sram_master)}
}

# Registers by the first part of their name, with indices folded, so that
# every register belongs to one class and no class is left out
set groups [dict create]
foreach register [all_registers -edge_triggered] {
    if {[is_macro_class $register]} {
        continue
    }
    set name  [get_full_name $register]
    set first [lindex [split $name .] 0]
    if {$first eq $name} {
        set first [regsub {\[\d+\].*$} $name {}]
    }
    set first [regsub {^spare_.*} $first {spare_*}]
    dict lappend groups "registers [regsub -all {\[\d+\]} $first {[*]}]" $register
}

# Hardened blocks and SRAMs by their masters
set macro_classes [dict create]
foreach cell [get_cells *] {
    if {[is_macro_class $cell]} {
        dict lappend macro_classes [get_property $cell ref_name] $cell
    }
}

set gate_enables {}
foreach cell [get_cells *] {
    if {[string match $clock_gate_pattern [get_property $cell ref_name]]} {
        lappend gate_enables [get_pins [get_full_name $cell]/ENA]
    }
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

# Worst slack of paths that the arguments select, in ps, or a dash where no
# path is timed
proc worst_slack {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        return -
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set rows {}
dict for {class registers} $groups {
    lappend rows [list $class [llength $registers] [worst_slack max -to $registers] [worst_slack min -to $registers]]
}

# The ACS loop, from path-metric register to path-metric register
set metrics [get_cells -quiet u_acs_array.g_metric*metric_register*]
if {[llength $metrics] > 0} {
    lappend rows [list "ACS loop" [llength $metrics] [worst_slack max -from $metrics -to $metrics] \
        [worst_slack min -from $metrics -to $metrics]]
    report_checks -path_delay max -from $metrics -to $metrics -digits 1 > [file rootname $table]_loop.txt
}

dict for {master cells} $macro_classes {
    lappend rows [list "$master inputs" [llength $cells] [worst_slack max -to $cells] [worst_slack min -to $cells]]
    lappend rows [list "$master outputs" [llength $cells] [worst_slack max -from $cells] [worst_slack min -from $cells]]
}
if {[llength $gate_enables] > 0} {
    lappend rows [list "clock-gate enables" [llength $gate_enables] [worst_slack max -to $gate_enables] \
        [worst_slack min -to $gate_enables]]
}

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
lappend rows [list "input ports" [llength $inputs] [worst_slack max -from $inputs] [worst_slack min -from $inputs]]
lappend rows [list "output ports" [llength $outputs] [worst_slack max -to $outputs] [worst_slack min -to $outputs]]
foreach pattern {eq_* dec_*} {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] > 0} {
        set from_to [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
        lappend rows [list "ports $pattern" [llength $ports] [worst_slack max $from_to $ports] [worst_slack min $from_to $ports]]
    }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set channel [open $table w]
puts $channel [format "%-40s %9s %12s %12s" class members "setup ps" "hold ps"]
foreach row $rows {
    puts $channel [format "%-40s %9s %12s %12s" {*}$row]
}
close $channel
puts [exec cat $table]
