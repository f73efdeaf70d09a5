# ==============================================================================
# step_report.tcl  --  timing of the final layout at one corner
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/timing.tcl

read_stage final
set ::clock_tree_built 1

# The port budgets count from the register nearest the clock's mean arrival
# when the constraints are read, so the parasitics go in first, as sign-off
# reads them. Read the other way round, the egress ready input counted from
# a register picked on unloaded clock wires and read 6.5 ps worse.
read_spef $::flow_build/final.spef
read_constraints

write_timing_summary $::flow_build/final_timing_$::flow_corner.rpt
report_to $::flow_build/final_paths_$::flow_corner.rpt {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout slew cap}
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout slew cap}
}
