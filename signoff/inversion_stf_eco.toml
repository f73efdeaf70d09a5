# =============================================================================
# inversion_stf_eco.toml  --  sign-off of the top's release 1.1 ECO
# =============================================================================

include = ["signoff/inversion_stf.limits.toml", "signoff/inversion_stf.bumps.toml", "signoff/inversion_stf.common.toml"]
design  = "designs/inversion_stf_eco.json"

[files]
synth = "build/eco/inversion_stf/synth.v"
def   = "build/eco/inversion_stf/final.def"
gds   = "build/eco/inversion_stf/final.gds"

# -----------------------------------------------------------------------------
# Partition views from the partition's ECO layout
# -----------------------------------------------------------------------------

[[macro]]
name   = "rx_port"
lef    = "build/eco/rx_port/rx_port.lef"
gds    = "build/eco/rx_port/final.gds"
lib    = { slow = "build/eco/rx_port/rx_port_slow.lib", typical = "build/eco/rx_port/rx_port_typical.lib", fast = "build/eco/rx_port/rx_port_fast.lib" }
report = "build/signoff/rx_port_eco/report.json"

# -----------------------------------------------------------------------------
# Frozen against release 1.0
# -----------------------------------------------------------------------------

# The barrier's release decision gains the PORT_INIT hold term: its last
# AND gate gives way to an OR-AND gate
[frozen]
start  = "build/flow/inversion_stf/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_32111_"]
reason = "the release decision's last gate is replaced, because the PORT_INIT fix adds a term to it"

# -----------------------------------------------------------------------------
# ECO targets
# -----------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0
