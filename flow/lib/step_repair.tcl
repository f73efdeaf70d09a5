# ==============================================================================
# step_repair.tcl  --  functional repair on the routed design
# ==============================================================================

source flow/lib/common.tcl

read_stage route [expr {[info exists ::level(repair_corners)] ? $::level(repair_corners) : $::repair_corners}]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::level(signal_layers) -clock $::level(clock_layers)

routed_repair
save_stage repair
