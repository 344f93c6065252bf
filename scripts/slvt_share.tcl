# ==============================================================================
# slvt_share.tcl  share of SLVT cells in one level
# ==============================================================================

source scripts/check_common.tcl

set level    [require_env LEVEL]
set database [require_file [require_env DATABASE]]
check_begin check-slvt-$level
read_db $database

set limit 32.0

# ASAP7 names its SLVT cells with the suffix _SL, and they come from the
# library of SLVT views. Both are asked, so that a renamed library shows.
set suffix_pattern  *_ASAP7_75t_SL
set library_pattern *_SL_*

# The share is taken over the functional cells, and spare cells are
# counted apart
set block   [ord::get_db_block]
set cells   0
set slvt    0
set spares  0
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} continue
    set by_name    [string match $suffix_pattern [$master getName]]
    set by_library [string match $library_pattern [[$master getLib] getName]]
    if {$by_name != $by_library} {
        fault "[$master getName] from library [[$master getLib] getName] is SLVT by one and not the other"
    }
    if {[is_spare $inst]} {
        incr spares
        continue
    }
    incr cells
    if {$by_name} { incr slvt }
    dict incr flavours [regsub {^.*_ASAP7_75t_} [$master getName] {}]
}
if {$cells == 0} {
    puts "$::check_name: FAIL: no functional standard cells in $database"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]

figure "database"                      $database
figure "functional cells"              $cells
figure "spare cells"                   $spares
figure "functional cells by flavour"   [join [lmap {flavour count} $flavours { string cat $flavour " " $count }] ", "]
figure "functional SLVT cells"         $slvt
figure "SLVT share of functional, %"   [format "%.1f (limit %.0f)" $share $limit]
if {$share > $limit} {
    fault [format "SLVT share %.1f%% of the functional cells is above %.0f%%" $share $limit]
}

check_end
