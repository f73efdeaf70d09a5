# ==============================================================================
# step_shift.tcl  --  shift-mode repair on the routed design
# ==============================================================================

# Hold in the shift mode: ports that the tester drives at the mean
# scan_clk arrival, and the chains' own paths. Setup has the 10 ns shift
# period and needs nothing.

source flow/lib/common.tcl

set ::flow_corner slow
if {[info exists ::level(shift_corners)]} {
    read_stage repair $::level(shift_corners)
} else {
    read_stage repair
}
set ::clock_tree_built 1
read_constraints shift
set_routing_layers -signal $::level(signal_layers) -clock $::level(clock_layers)

# A level may ask more hold of its input ports here than their budget, where
# sign-off's extraction reads those paths worse than the router's own
if {[info exists ::level(shift_port_hold_margin)]} {
    set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$::level(shift_port_hold_margin)}] \
        [get_ports $::level(shift_hold_ports)]
}

routed_repair
save_stage shift
