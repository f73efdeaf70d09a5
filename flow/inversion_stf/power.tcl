# ==============================================================================
# power.tcl  --  inversion_stf release 1.2 power ECO settings
# ==============================================================================

# Floors: release 1.0's sign-off slack in ps. The band above them is the
# specification's (section Power), and no changed cell may leave a path
# through it under floor plus band.
set ::power(setup_floor)  1.454
set ::power(hold_floor)   11.078
set ::power(band)         10.0

# Setup and hold stand within 0.13 ps of their floors on the egress_ready
# input. A register's clock pin load moves the clock arrivals that its
# budget refers to, so no register changes.
set ::power(registers)        0

# Nor does a cell between a budgeted port of the east or north edge and
# its first register. Flat timing refers those budgets to a register of
# its own choice, a partition's, and read the egress outputs up to 48 ps
# lower than the top alone, so that swaps on them within the band failed
# flat timing by 29 ps. The lanes' budgets refer to the lane clocks.
set ::power(kept_port_cones)  {egress_* s_axi_* irq credit_* round_tick}

# Batches in ps of setup slack above floor plus band
set ::power(tiers)        {200 100 50 25 10 0}
