# ==============================================================================
# eco.tcl  --  rx_port timing repair on a placed database
# ==============================================================================

# Hold inside the partition reads 4 to 6 ps worse in flat timing of the
# hierarchy than alone, so the margin keeps that much in hand
repair_timing -setup -setup_margin 5
repair_timing -hold  -hold_margin 8
detailed_placement
check_placement
estimate_parasitics -placement
