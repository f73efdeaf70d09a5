# =============================================================================
# rx_port_eco.toml  --  sign-off of the partition's release 1.1 ECO
# =============================================================================

include = ["signoff/rx_port.limits.toml", "signoff/rx_port.common.toml"]
design  = "designs/rx_port_eco.json"

[files]
synth = "build/eco/rx_port/synth.v"
def   = "build/eco/rx_port/final.def"
gds   = "build/eco/rx_port/final.gds"

# -----------------------------------------------------------------------------
# Frozen against release 1.0
# -----------------------------------------------------------------------------

# The parser's slice_seen register gives way to absorb, at the same place
# and on the same clock net, and one gate of its old cone goes
[frozen]
start  = "build/flow/rx_port/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_slice_path.u_parser.slice_seen$_SDFFE_PP0P_", "u_slice_path.u_parser.absorb$_SDFFE_PP0P_", "_101282_"]
reason = "the framing fix replaces the parser's slice_seen register by absorb and sweeps one gate of the old register's cone"

# -----------------------------------------------------------------------------
# ECO targets
# -----------------------------------------------------------------------------

# The patch changes 14 nets and the router takes one neighbour along
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 16
