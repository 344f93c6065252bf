# ==============================================================================
# clock.tcl  clock tree checks and reports
# ==============================================================================

# Clock gates whose output drives more than the given number of pins take the
# strong cell, so that they drive leaf buffers straight, and the others the
# small cell
proc size_clock_gates {pattern fanout strong_cell small_cell} {
    set strong 0
    set small  0
    foreach inst [get_cells -filter "ref_name =~ $pattern"] {
        set output [get_pins -of_objects $inst -filter "direction == output"]
        set loads  [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        if {[llength $loads] > $fanout} {
            replace_cell $inst $strong_cell
            incr strong
        } else {
            replace_cell $inst $small_cell
            incr small
        }
    }
    puts "Clock gates: $strong sized to $strong_cell, $small to $small_cell"
}

# Latency and skew of each corner
proc report_clock_tree {report_dir corners} {
    foreach corner $corners {
        report_clock_latency -scenes $corner -digits 1 >  $report_dir/clock_$corner.txt
        report_clock_skew    -scenes $corner -digits 1 >> $report_dir/clock_$corner.txt
    }
}

# Largest slew at a register clock pin, in ps, also into a file
proc report_clock_pin_slew {report_file} {
    set worst 0.0
    set where ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    set channel [open $report_file w]
    puts $channel [format "clock_pin_slew_max_ps %.1f %s" $worst $where]
    close $channel
    puts [format "Clock pin slew: %.1f ps at %s" $worst $where]
}
