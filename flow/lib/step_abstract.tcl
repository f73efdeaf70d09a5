# ==============================================================================
# step_abstract.tcl  --  partition LEF and timing view of one corner
# ==============================================================================

source flow/lib/common.tcl

read_stage final
set ::timing_views 1
set ::clock_tree_built 1
read_constraints
read_spef $::flow_build/final.spef

write_timing_model -library_name $::flow_level\_$::flow_corner -cell_name $::flow_level \
    $::flow_build/$::flow_level\_$::flow_corner.lib

if {$::flow_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::flow_build/$::flow_level.lef
}
