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
# budget refers to, so no register changes, and neither does a cell of
# that input's cone.
set ::power(registers)        0
set ::power(kept_input_cones) {egress_ready}

# Batches in ps of setup slack above floor plus band
set ::power(tiers)        {200 100 50 25 10 0}
