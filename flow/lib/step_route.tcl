# ==============================================================================
# step_route.tcl  --  global routing, repair and detailed routing
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/timing.tcl

read_stage clock [expr {[info exists ::level(repair_corners)] ? $::level(repair_corners) : $::repair_corners}]
set ::clock_tree_built 1
read_constraints
flow_hook timing
set_routing_layers -signal $::level(signal_layers) -clock $::level(clock_layers)

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

set_global_routing_layer_adjustment $::level(signal_layers) $::level(route_adjustment)
global_route -congestion_iterations 100 \
    -congestion_report_file $::flow_build/groute_congestion.rpt
estimate_parasitics -global_routing
write_timing_summary $::flow_build/groute_timing.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
design_repair
repair_timing -setup -setup_margin $::level(setup_margin)
repair_hold
detailed_placement
check_placement
global_route -end_incremental \
    -congestion_report_file $::flow_build/groute_congestion_repaired.rpt
estimate_parasitics -global_routing
write_timing_summary $::flow_build/groute_repaired_timing.rpt
save_stage groute

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $::flow_build/route_drc.rpt -verbose 1
flow_hook routed
save_stage route
