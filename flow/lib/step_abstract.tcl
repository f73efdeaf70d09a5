# ==============================================================================
# step_abstract.tcl  --  partition LEF and timing views of one corner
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

# A second view carries scan_clk as a clock too, for the top's tree builder
# alone, which then balances the scan_clk pins by the insertion behind them
# for the shift mode. Sign-off and the other steps read the functional view,
# because in the functional mode no clock reaches that pin at the top.
# scan_clk must be propagated, or the view carries no insertion behind its
# pin and the top's tree builder balances the pin itself.
source flow/lib/clock_balance.tcl
add_shift_clock $::level(clock_groups)
set_propagated_clock [get_clocks scan_clk]
write_timing_model -library_name $::flow_level\_$::flow_corner\_clocks -cell_name $::flow_level \
    $::flow_build/$::flow_level\_$::flow_corner\_clocks.lib
