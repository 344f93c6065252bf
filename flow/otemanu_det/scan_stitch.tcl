# ==============================================================================
# scan_stitch.tcl  otemanu_det row chains and the top's own chains
# ==============================================================================

source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage 3_1_global_place

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc bit_name {bus bit} { return "$bus\[$bit\]" }

# The port leaves the RTL's constant, whose tie cell goes if it drives
# nothing else, and takes the chain's end through a gate with the scan
# enable and a buffer beside the port. In functional mode the port then
# reads 0, as the RTL ties it. The buffer stands here because the port
# buffering of the repair stage passes over outputs that the case analysis
# holds constant.
proc gate_scan_output {name chain_net} {
    set port [$::block findBTerm $name]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} {
        set loads [lmap iterm [$tied getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] == 0 && [llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        } else {
            $tied rename "[$tied getName].tied"
        }
    }
    set net    [odb::dbNet_create $::block $name]
    $port connect $net
    set chain  [regsub -all {\D} $name {}]
    set gated  [odb::dbNet_create $::block "scan_out_gated_$chain"]
    set gate   [odb::dbInst_create $::block [$::db findMaster $::scan_out_gate_cell] "scan_out_gate_$chain"]
    set buffer [odb::dbInst_create $::block [$::db findMaster $::port_buffer_cell] "scan_out_buffer_$chain"]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect [port_net $::block scan_en]
    [$gate findITerm Y] connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    lassign [$port getFirstPinLocation] found pin_x pin_y
    set x $pin_x
    foreach inst [list $buffer $gate] {
        set x [expr {$x - [[$inst getMaster] getWidth]}]
        $inst setLocation $x $pin_y
        $inst setPlacementStatus PLACED
    }
}

set order_file $build_dir/scan_chains.txt
set channel [open $order_file w]
puts $channel "# Scan chains from scan_in\[k\] to scan_out\[k\], first element first"
puts $channel "# Row chains pass through chain k mod 8 of each tile, west to east"
puts $channel "# chain position element x_um y_um"

# ------------------------------------------------------------------------------
# Row chains
# ------------------------------------------------------------------------------

# The RTL joins the tiles of a row from scan_in to scan_out and feeds column
# 0 from the top's scan inputs. It leaves column 7's scan outputs open and
# ties the top's scan outputs low, so those ends are joined here.
set rows [list \
    0 [lmap column {0 1 2 3 4 5 6 7} { format u_tile_%d $column }] \
    8 [lmap column {0 1 2 3 4 5 6 7} { format u_tile_%d [expr {8 + $column}] }]]
foreach {first_chain tiles} $rows {
    for {set bit 0} {$bit < $row_chain_width} {incr bit} {
        set chain    [expr {$first_chain + $bit}]
        set previous [port_net $block [bit_name scan_in $chain]]
        set position 0
        foreach name $tiles {
            set inst  [$block findInst $name]
            set input [$inst findITerm [bit_name scan_in $bit]]
            if {[$input getNet] ne $previous} {
                error "Chain $chain: [bit_name $name/scan_in $bit] is not on [$previous getName]"
            }
            lassign [$inst getLocation] x y
            puts $channel [format "%d %d %s %.3f %.3f" $chain $position $name/scan_in\[$bit\] [um $x] [um $y]]
            incr position
            set output [$inst findITerm [bit_name scan_out $bit]]
            set previous [$output getNet]
        }
        if {$previous ne "NULL"} {
            if {[llength [$previous getITerms]] > 1 || [llength [$previous getBTerms]] > 0} {
                error "Chain $chain: [lindex $tiles end] scan_out\[$bit\] already drives [$previous getName]"
            }
            $output disconnect
            odb::dbNet_destroy $previous
        }
        set chain_end [odb::dbNet_create $block "[lindex $tiles end].scan_out_$bit"]
        $output connect $chain_end
        gate_scan_output [bit_name scan_out $chain] $chain_end
        puts "Scan chain $chain: [llength $tiles] tiles"
    }
}

# ------------------------------------------------------------------------------
# The top's own chains
# ------------------------------------------------------------------------------

# Flops are shared out in bands by height, one band a chain, and each band
# is walked west to east in columns, up and down in turn. Each chain ends on
# a flop that reset clears, so that its scan output is known after a reset
# in functional mode.
set cleared [reset_cleared_flops {*}$scan_reset]
set flops [scan_flops_by_height]

for {set band 0} {$band < $scan_chain_count} {incr band} {
    set chain [expr {$scan_first_chain + $band}]

    set walk [scan_band_walk [scan_band $flops $band $scan_chain_count] $scan_column_width]
    set walk [end_on_cleared_flop $walk $cleared \
        [port_location $block [bit_name scan_in $chain]] [port_location $block [bit_name scan_out $chain]]]

    set previous [connect_scan_walk $walk [port_net $block [bit_name scan_in $chain]] $channel $chain]

    # Last flop onto the scan output through the gate beside the port
    gate_scan_output [bit_name scan_out $chain] $previous
    puts "Scan chain $chain: [llength $walk] flops"
}
close $channel
global_connect

save_stage 3_2_scan_stitch
write_verilog $build_dir/3_2_scan_stitch.v
