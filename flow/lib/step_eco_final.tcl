# ==============================================================================
# step_eco_final.tcl  --  fill, rule check and results of a patched layout
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/timing.tcl

read_stage patch
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::level(signal_layers) -clock $::level(clock_layers)

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Only the sites that the patch left empty are filled, so every released
# filler stays
filler_placement $::level(fill_cells)
global_connect
check_placement

drt::check_drc -output_file $::flow_build/final_drc.rpt

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

save_stage final
write_def $::flow_build/final.def
write_verilog -remove_cells $::level(physical_cells) $::flow_build/final.v

extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::flow_build/final.spef

report_to $::flow_build/final_design.rpt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    report_cell_usage
}
