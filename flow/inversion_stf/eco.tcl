# ==============================================================================
# eco.tcl  --  inversion_stf timing repair on a placed database
# ==============================================================================

# The bank inputs need about 50 ps of hold at every corner, and the macro
# halos leave room for those buffers
repair_timing -setup -setup_margin 5
repair_timing -hold  -hold_margin 8
detailed_placement
check_placement
estimate_parasitics -placement
