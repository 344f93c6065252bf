# ==============================================================================
# eco_settings.tcl  settings of the release 1.4 metal-only change
# ==============================================================================

# The refusal register refused_last is new, and err_protocol takes a new
# next state. Equivalence of the final netlist with the patched RTL shows
# that no other register changed.
set eco_registers {
    u_sample_port.err_protocol
    u_sample_port.refused_last
}

# The spare cluster that carries the change, and the layers on which its
# nets are routed while every other wire is held
set eco_cluster         port
set eco_routing_layers  M2-M4
