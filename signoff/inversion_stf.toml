# =============================================================================
# inversion_stf.toml  --  sign-off of the top level
# =============================================================================

include = ["signoff/inversion_stf.limits.toml", "signoff/inversion_stf.bumps.toml", "signoff/inversion_stf.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/inversion_stf/synth.v"
def   = "build/flow/inversion_stf/final.def"
gds   = "build/flow/inversion_stf/final.gds"

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

[[macro]]
name = "rx_port"
lef  = "build/flow/rx_port/rx_port.lef"
gds  = "build/flow/rx_port/final.gds"
lib  = { slow = "build/flow/rx_port/rx_port_slow.lib", typical = "build/flow/rx_port/rx_port_typical.lib", fast = "build/flow/rx_port/rx_port_fast.lib" }
