# ==============================================================================
# power.tcl  --  rx_port release 1.2 power ECO settings
# ==============================================================================

# Floors: release 1.0's sign-off slack in ps. The band above them is the
# specification's (section Power), and no changed cell may leave a path
# through it under floor plus band.
set ::power(setup_floor)  16.327
set ::power(hold_floor)   9.329
set ::power(band)         10.0

# Registers may change flavour, except those on the clock leaf nets of
# paths within the band
set ::power(registers)    1

# Batches in ps of setup slack above floor plus band
set ::power(tiers)        {200 100 50 25 10 0}
