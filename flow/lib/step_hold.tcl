# ==============================================================================
# step_hold.tcl  --  hold repair at the fast corner on the routed design
# ==============================================================================

# A session of its own at the fast corner, for levels whose functional
# repair holds the slow corner alone

source flow/lib/common.tcl

set ::flow_corner fast
read_stage repair
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::level(signal_layers) -clock $::level(clock_layers)

routed_repair
save_stage hold
