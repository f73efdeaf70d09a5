# ==============================================================================
# step_abstract.tcl  --  partition LEF and timing view of one corner
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/clock_balance.tcl

read_stage final
set ::timing_views 1
set ::clock_tree_built 1
read_constraints
read_spef $::flow_build/final.spef

# One view for both modes. The top's sign-off and its tree builder read it
# alike: the scan_clk pin carries the insertion of the shift mode's trees
# behind it, and the core_clk pin that of the functional tree.
add_view_modes
write_timing_model -library_name $::flow_level\_$::flow_corner -cell_name $::flow_level \
    $::flow_build/$::flow_level\_$::flow_corner.lib

if {$::flow_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::flow_build/$::flow_level.lef
}
