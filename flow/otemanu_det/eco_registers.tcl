# ==============================================================================
# eco_registers.tcl  registers whose next state the release 1.2 ECO changes
# ==============================================================================

# The error-clear command changes the next state of the refusal register
# and of err_protocol alone. Sign-off's equivalence of the final netlist with
# the patched RTL shows that no other register changed.
set eco_registers {
    u_sample_port.refused
    u_sample_port.err_protocol
}
