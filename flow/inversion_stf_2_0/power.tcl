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

# Nor does a cell between a port and its first register. Every port budget
# refers to a register that each session picks for itself, and flat timing
# picks a partition's: it read the swapped egress outputs 48 ps lower than
# the top alone and failed them by 29 ps.
set ::power(kept_port_cones)  *

# Batches in ps of setup slack above floor plus band
set ::power(tiers)        {200 100 50 25 10 0}
