# ==============================================================================
# eco.tcl  --  inversion_stf timing repair on a placed database
# ==============================================================================

# The bank inputs need about 50 ps of hold at every corner, and the macro
# halos leave room for those buffers
repair_timing -setup -setup_margin $::level(setup_margin)
repair_hold
detailed_placement
check_placement
estimate_parasitics -placement
