# ==============================================================================
# power.tcl  --  inversion_stf release 2.0 threshold swap settings
# ==============================================================================

# Floors: the routed 2.0 layout's own sign-off slack in ps (setup at SS,
# hold at FF). The band above them is the specification's (section Power),
# and no changed cell may leave a path through it under floor plus band.
set ::power(setup_floor)  12.856
set ::power(hold_floor)   15.606
set ::power(band)         10.0

# A register's clock pin load moves the clock arrivals that the port budgets
# refer to, so no register changes.
set ::power(registers)        0

# Nor does a cell between a port and its first register. Every port budget
# refers to a register that each session picks for itself, and flat timing
# picks a partition's: it read the swapped egress outputs 48 ps lower than
# the top alone and failed them by 29 ps.
set ::power(kept_port_cones)  *

# Batches in ps of setup slack above floor plus band
set ::power(tiers)        {200 100 50 25 10 0}
