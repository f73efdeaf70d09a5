# ==============================================================================
# eco_hooks.tcl  --  laypnr's own commands at the functional ECO's hook points
# ==============================================================================

source [file join [file dirname [info script]] pnr_hooks.tcl]

# ------------------------------------------------------------------------------
# Functional ECO
# ------------------------------------------------------------------------------

# The released layout takes on the patched netlist: registers, ports and
# cells that still serve stay, the rest is swept, and new gates are put
# beside their loads
proc hook_functional_patch {} {
    follow_edits
    set ::eco_changed_nets [update_netlist $::eco_netlist]
    puts "hooks: update_netlist changes $::eco_changed_nets nets"
}

# New cells placed legally, the changed nets routed from the released
# wiring and the design extracted again
proc hook_functional_route {} {
    set result [follow_edits -detailed -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]]
    global_route -end_incremental
    puts "hooks: follow_edits gives $result"
}

# A further round of edits on the patched layout, such as timing repair
proc hook_functional_open {} {
    follow_edits
}
