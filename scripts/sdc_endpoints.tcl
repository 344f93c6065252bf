# ==============================================================================
# sdc_endpoints.tcl  hand-off SDC in OpenSTA, every endpoint timed
# ==============================================================================

source scripts/check_common.tcl

set level  [require_env LEVEL]
set mode   [require_env MODE]
set corner [require_env CORNER]
check_begin check-sdc-endpoints-$level-$mode-[string tolower $corner]
require_env FLOW_HOME
source scripts/flat_design.tcl

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The level as the SoC reads it: its netlist, the corner's cells, the
# hardened blocks' models of the mode and corner, and its own parasitics
read_corner $corner
set macro_libraries [expr {[info exists ::env(MACRO_LIBS)] ? [string trim $::env(MACRO_LIBS)] : ""}]
foreach library $macro_libraries {
    read_liberty [require_file $library]
}
read_verilog [require_file [require_env NETLIST]]
link_design $level
read_spef [require_file [require_env SPEF]]
read_sdc [require_file [require_env SDC]]
figure "netlist"     $::env(NETLIST)
figure "parasitics"  $::env(SPEF)
figure "constraints" $::env(SDC)

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# A clock gate whose test enable is held at 1 passes no rising edge here,
# which leaves its registers without a check
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
if {[regexp {There are (\d+) unconstrained endpoints} $report -> unconstrained]} {
    figure "unconstrained endpoints" $unconstrained
    set listed [lrange [lmap line [split $report \n] {
        expr {[string match "  *" $line] ? [string trim $line] : [continue]}
    }] 0 4]
    fault "$unconstrained endpoints are not timed, such as [join $listed {, }]"
} elseif {[string trim $report] eq ""} {
    figure "unconstrained endpoints" 0
} else {
    puts "$::check_name: FAIL: unparsed check report: [string range $report 0 400]"
    exit 1
}

foreach delay {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    figure "worst [expr {$delay eq "max" ? "setup" : "hold"}] slack, ps" [format %.1f $worst]
}

check_end
