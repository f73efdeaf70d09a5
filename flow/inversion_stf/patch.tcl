# ==============================================================================
# patch.tcl  --  inversion_stf release 1.1 functional ECO
# ==============================================================================

# Sourced by the ECO stage once the patched netlist is in the database

if {![flow_hook functional_route]} {
    error "flow: no routing of a functional patch for this tool"
}

# ------------------------------------------------------------------------------
# Paths that the patch slowed
# ------------------------------------------------------------------------------

# The release decision now also reads the PORT_INIT compare at base, whose
# net ran to the port state logic only. The new gate lies beside the
# barrier, so its wire loaded the compare past the slew limit and slowed
# the port state paths by up to 75 ps. A buffer beside the compare takes
# that wire. Repair then works on paths under zero slack only, which
# leaves the paths that the patch did not slow as they are. Hold repair
# runs only if the patch left a path under zero, because even at a margin
# of zero it pads released paths that meet hold narrowly.
flow_hook functional_open
eco_isolate_loads $::eco_released BUFx4_ASAP7_75t_R
repair_timing -setup -setup_margin 0 -skip_pin_swap
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.0} {
    repair_timing -hold -hold_margin 0
}
if {![flow_hook functional_route]} {
    error "flow: no routing of a functional patch for this tool"
}
