# ==============================================================================
# spare_damage.tcl  damaged spare cell copies for the check's failure runs
# ==============================================================================

source scripts/check_common.tcl

check_begin bad-input
set level    [require_env LEVEL]
set database [require_file [require_env DATABASE]]
set cluster  [require_env CLUSTER]
set move     [require_env MOVE]
set unit     [require_env UNIT]
set output   [require_env OUT]
require_env FLOW_HOME
source flow/common/platform.tcl
read_db $database

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $output

# The spare stage marks its gates and ties dont_touch, which bars the edits
# below. The check does not read the mark.
foreach inst [$block getInsts] {
    if {[is_spare $inst]} { $inst setDoNotTouch 0 }
}

proc spare {kind index} {
    set inst [$::block findInst spare_${::cluster}_${kind}_$index]
    if {$inst eq "NULL"} {
        puts "bad-input: FAIL: no spare_${::cluster}_${kind}_$index in $::database"
        exit 1
    }
    return $inst
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        puts "bad-input: FAIL: [$inst getName] has no pin $name"
        exit 1
    }
    return $iterm
}

# Each copy holds one damage, which is taken back before the next
proc save {damage message} {
    set path $::output/${::level}_spares_$damage.odb
    write_db $path
    puts "bad-input: $message in $path"
}

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

# One gate input off its tie
set input [pin [spare AO32x1 0] B2]
set tie_net [$input getNet]
$input disconnect
save open_input "spare_${cluster}_AO32x1_0/B2 open"
$input connect $tie_net

# One gate output onto the output net of the nearest functional cell
set gate [spare INVx1 0]
lassign [$gate getLocation] x y
set nearest ""
set distance Inf
foreach inst [$block getInsts] {
    if {[is_spare $inst] || [[$inst getMaster] isBlock] || [is_physical_only [$inst getMaster]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
        lassign [$inst getLocation] ix iy
        set length [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$length < $distance} {
            set distance $length
            set nearest [$iterm getNet]
        }
    }
}
if {$nearest eq ""} {
    puts "bad-input: FAIL: no functional net in $database"
    exit 1
}
set gate_output [pin $gate Y]
$gate_output connect $nearest
save functional_output "spare_${cluster}_INVx1_0/Y on net [$nearest getName]"
$gate_output disconnect

# One buffer driving another's input
set driver [pin [spare BUFx2 0] Y]
set load   [pin [spare BUFx2 1] A]
set tie_net [$load getNet]
set chain [odb::dbNet_create $block spare_${cluster}_damage_net]
$driver connect $chain
$load connect $chain
save spare_output "spare_${cluster}_BUFx2_0/Y driving spare_${cluster}_BUFx2_1/A"
$driver disconnect
$load connect $tie_net
odb::dbNet_destroy $chain

# One flop clock on a tie net
set clock [pin [spare SDFHx1 0] CLK]
set clock_net [$clock getNet]
$clock connect [[pin [spare tie 1] L] getNet]
save clock_tied "spare_${cluster}_SDFHx1_0/CLK tied"
$clock connect $clock_net

# One gate input on a tie-high cell of its own
lassign $tie_high_cell high_cell high_pin
set input [pin [spare NOR2x1 0] A]
set tie_net [$input getNet]
set high [odb::dbInst_create $block [$db findMaster $high_cell] damage_tie_high]
$high setLocation {*}[[spare NOR2x1 0] getLocation]
$high setPlacementStatus PLACED
set high_net [odb::dbNet_create $block damage_tie_high_net]
[pin $high $high_pin] connect $high_net
$input connect $high_net
save tie_high "spare_${cluster}_NOR2x1_0/A on [$high getName] ($high_cell)"
$input connect $tie_net
odb::dbInst_destroy $high
odb::dbNet_destroy $high_net

# One gate of the SLVT flavour
set gate [spare INVx1 1]
set regular [$gate getMaster]
set fast [$db findMaster [regsub {_ASAP7_75t_R$} [$regular getName] _ASAP7_75t_SL]]
if {$fast eq "NULL" || ![$gate swapMaster $fast]} {
    puts "bad-input: FAIL: no SLVT twin of [$regular getName]"
    exit 1
}
save flavour "spare_${cluster}_INVx1_1 made [$fast getName]"
$gate swapMaster $regular

# ------------------------------------------------------------------------------
# Placement and names
# ------------------------------------------------------------------------------

# The whole cluster shifted by MOVE, x and y in um
lassign $move dx dy
set cells [lmap inst [$block getInsts] { expr {[string match spare_${cluster}_* [$inst getName]] ? $inst : [continue]} }]
foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
}
save moved "[llength $cells] cells of cluster $cluster moved by $dx $dy um"
foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - round($dx * $dbu)}] [expr {$y - round($dy * $dbu)}]
}

# The unit's registers under other names
set renamed {}
foreach inst [$block getInsts] {
    if {[string match $unit [$inst getName]] && ![is_spare $inst]} {
        lappend renamed [list $inst [$inst getName]]
        $inst rename damage_[$inst getName]
    }
}
if {[llength $renamed] == 0} {
    puts "bad-input: FAIL: no instance matches $unit"
    exit 1
}
save registers_renamed "[llength $renamed] instances of $unit renamed"
foreach pair $renamed {
    lassign $pair inst name
    $inst rename $name
}

# One gate removed, then the whole cluster, last since neither is taken back
odb::dbInst_destroy [spare NAND2x1 1]
save removed "spare_${cluster}_NAND2x1_1 removed"
foreach inst [$block getInsts] {
    if {[string match spare_${cluster}_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
save cluster_removed "cluster $cluster removed"
