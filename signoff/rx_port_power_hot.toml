# =============================================================================
# rx_port_power_hot.toml  --  partition power at SS, 100 C
# =============================================================================

include = ["signoff/rx_port.limits.toml", "signoff/rx_port.common.toml"]
design  = "designs/rx_port_eco.json"

# layout names the folder of the judged layout, so that the same
# configuration measures release 1.1 with -D layout=build/eco
[vars]
layout = "build/power"

# The power ECO changes no function, so the netlist is proved against
# release 1.1's routed netlist
[files]
synth = "build/eco/rx_port/final.v"
def   = "$layout/rx_port/final.def"
gds   = "$layout/rx_port/final.gds"

# -----------------------------------------------------------------------------
# Frozen against release 1.1
# -----------------------------------------------------------------------------

[frozen]
start  = "build/eco/rx_port/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "a power ECO on the signed-off layout: only threshold flavours and sizes may change"

# -----------------------------------------------------------------------------
# ECO targets
# -----------------------------------------------------------------------------

# Threshold swaps keep footprint and pins, so no wire is drawn again
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# Release 1.1's workload power at TT
[[goal]]
figure = "power_mw"
max    = 27.5135

# -----------------------------------------------------------------------------
# Hot corner
# -----------------------------------------------------------------------------

# At SS, 100 C, where leakage is largest. Run with --only
# power,ir,placement,frozen,goals, because the goals also read the figures
# of placement and frozen
[power]
corner = "SS"

# Release 1.1 leaks 0.325 mW here. Its cells below RVT off the clock network
# and outside the band leak 0.091 mW, and the ECO is estimated to recover
# about half of that (specification, section Power)
[[goal]]
figure = "leakage_power_mw"
max    = 0.28
