# ==============================================================================
# step_clock.tcl  --  clock trees and timing repair behind them
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/timing.tcl

read_stage place [expr {[info exists ::level(repair_corners)] ? $::level(repair_corners) : $::repair_corners}]
read_constraints
set_routing_layers -signal $::level(signal_layers) -clock $::level(clock_layers)

source $::flow_level_dir/clock.tcl

# Port budgets count from the mean register arrival, which the constraints
# take from the tree once it stands
set ::clock_tree_built 1
read_sdc [env_setting FLOW_SDC]
flow_hook timing
estimate_parasitics -placement

source $::flow_level_dir/eco.tcl

save_stage clock
write_timing_summary $::flow_build/clock_timing.rpt
report_to $::flow_build/clock_paths.rpt {
    report_clock_skew
    report_checks -path_delay min_max -group_path_count 5 -fields {fanout slew cap}
}
