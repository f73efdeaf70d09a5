# ==============================================================================
# patch.tcl  --  rx_port release 1.1 functional ECO
# ==============================================================================

# Sourced by the ECO stage once the patched netlist is in the database

if {![flow_hook functional_route]} {
    error "flow: no routing of a functional patch for this tool"
}
