# ==============================================================================
# pnr_hooks.tcl  --  laypnr's own commands at the flow's hook points
# ==============================================================================

# Markers that detailed routing leaves are mended on the routed design
proc hook_routed {} {
    set left [finish_route]
    puts "hooks: finish_route leaves $left markers"
}

# Setup, hold and limits repaired on extracted wires, with rerouting
proc hook_routed_repair {} {
    repair_routed_timing \
        -setup_margin $::level(setup_margin) \
        -hold_margin  $::level(hold_margin) \
        -design_args  [list -slew_margin $::level(slew_margin) -case_ports] \
        -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
}

# Slew and load repair that also buffers the nets of ports under case
# analysis, such as scan_en
proc hook_design_repair {} {
    repair_design -slew_margin $::level(slew_margin) -case_ports
}
