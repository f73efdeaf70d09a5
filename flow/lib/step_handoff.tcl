# ==============================================================================
# step_handoff.tcl  --  hand-off abstracts and written constraints
# ==============================================================================

source flow/lib/common.tcl

set handoff_dir  [env_setting HANDOFF_DIR]
set handoff_mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]
file mkdir $handoff_dir

read_stage final
set ::clock_tree_built 1

if {$handoff_mode ne ""} {

    # --------------------------------------------------------------------------
    # Constraints of one mode, as the timer holds them
    # --------------------------------------------------------------------------

    # Two SDC files go out per mode. LEVEL.MODE.sdc is the source, with the
    # written reason for every exception, and it sources the sign-off helper
    # that turns each port budget into a delay from a register clock pin at
    # the clock's mean arrival. LEVEL.MODE.resolved.sdc, written here, holds
    # those delays and reference pins resolved on the routed layout, for an
    # integrator without the helper. Its comments and reasons are lost, so
    # the source file stays the reference.
    # The parasitics are read ahead of the constraints, because the helper
    # picks the reference pins from the clock arrivals when it is sourced.
    # The driving cells stay in, as in the block's own timing.
    read_spef $::flow_build/final.spef
    read_constraints $handoff_mode
    write_sdc -digits 4 $handoff_dir/$::flow_level.$handoff_mode.resolved.sdc

} else {

    # --------------------------------------------------------------------------
    # Timing view of one corner, and the abstract
    # --------------------------------------------------------------------------

    # Without set_driving_cell, whose delay the view would carry into every
    # arc, and with the arcs of both modes, as the partition's own view
    set ::timing_views 1
    read_constraints
    read_spef $::flow_build/final.spef
    source flow/lib/clock_balance.tcl
    add_view_modes

    write_timing_model -library_name $::flow_level\_$::flow_corner -cell_name $::flow_level \
        $handoff_dir/$::flow_level\_$::flow_corner.lib

    if {$::flow_corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $handoff_dir/$::flow_level.lef
    }
}
