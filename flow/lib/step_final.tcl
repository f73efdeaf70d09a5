# ==============================================================================
# step_final.tcl  --  fill, rule check, extraction and results
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/timing.tcl

read_stage hold
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::level(signal_layers) -clock $::level(clock_layers)

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $::level(fill_cells)
global_connect
check_placement

# The router's own rule check over the finished layout
drt::check_drc -output_file $::flow_build/final_drc.rpt

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage final
write_def $::flow_build/final.def
write_verilog -remove_cells $::level(physical_cells) $::flow_build/final.v

extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::flow_build/final.spef

# Timing is reported per corner by the report step, one corner a session
report_to $::flow_build/final_design.rpt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    report_cell_usage
}
