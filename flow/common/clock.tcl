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

# Earliest and latest arrival over a list of clock pins, and their count
proc arrival_span {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    format "%8.1f %8.1f %6d" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $pins]
}

# Clock arrival at each kind of sink of the top, at the slow corner. A
# tile's registers add the tile's own insertion to its pin's arrival.
proc report_clock_sinks {report_file} {
    set sram_pins  [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master"] -filter "name =~ *clk"]
    set gate_pins  [get_pins -of_objects [get_cells -filter "ref_name =~ $::clock_gate_pattern"] -filter "name == CLK"]
    set flop_pins  [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"]
    set channel [open $report_file w]
    puts $channel [format "%-22s %8s %8s %6s" sinks min_ps max_ps count]
    puts $channel [format "%-22s %s" "tile clock pins" [arrival_span [get_pins $::tile_clock_pins]]]
    puts $channel [format "%-22s %s" "SRAM clock pins" [arrival_span $sram_pins]]
    puts $channel [format "%-22s %s" "clock gates"     [arrival_span $gate_pins]]
    puts $channel [format "%-22s %s" "top registers"   [arrival_span $flop_pins]]
    close $channel
}
