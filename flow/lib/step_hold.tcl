# ==============================================================================
# step_hold.tcl  --  hold repair at the fast corner on the routed design
# ==============================================================================

# A session of its own at the fast corner, for levels whose functional
# repair holds the slow corner alone. A level without timing views loads
# every corner instead, because the port budgets count from the register
# nearest the clock's mean at all corners together, as sign-off picks it,
# and with the fast corner alone another register is picked.

source flow/lib/common.tcl

set ::flow_corner fast
if {[info exists ::level(hold_corners)]} {
    read_stage shift $::level(hold_corners)
} else {
    read_stage shift
}
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::level(signal_layers) -clock $::level(clock_layers)

if {[info exists ::level(fast_hold_margin)]} {
    set ::level(hold_margin) $::level(fast_hold_margin)
}
routed_repair
save_stage hold
