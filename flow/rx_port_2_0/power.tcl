# ==============================================================================
# power.tcl  --  rx_port release 2.0 threshold swap settings
# ==============================================================================

# Floors: the routed 2.0 layout's own sign-off slack in ps (setup at SS,
# hold at FF). The band above them is the specification's (section Power),
# and no changed cell may leave a path through it under floor plus band.
set ::power(setup_floor)  -0.407
set ::power(hold_floor)   6.903
set ::power(band)         10.0

# Registers may change flavour, except those on the clock leaf nets of
# paths within the band
set ::power(registers)    1

# Batches in ps of setup slack above floor plus band
set ::power(tiers)        {200 100 50 25 10 0}
