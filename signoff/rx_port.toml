# =============================================================================
# rx_port.toml  --  sign-off of the port partition
# =============================================================================

include = ["signoff/rx_port.limits.toml", "signoff/rx_port.common.toml"]
design  = "designs/rx_port.json"

[files]
synth = "build/flow/rx_port/synth.v"
def   = "build/flow/rx_port/final.def"
gds   = "build/flow/rx_port/final.gds"
