# =============================================================================
# rx_port_2_0_hot.toml  --  release 2.0 partition power at SS, 100 C
# =============================================================================

include = ["signoff/rx_port_2_0.limits.toml", "signoff/rx_port_2_0.common.toml"]
design  = "designs/rx_port_2_0.json"

[vars]
layout = "build/flow_2_0/power"

[files]
synth = "build/flow_2_0/rx_port/synth.v"
def   = "$layout/rx_port/final.def"
gds   = "$layout/rx_port/final.gds"

# At SS, 100 C, where leakage is largest. Run with --only
# power,ir,placement,goals.
[power]
corner = "SS"

# Release 1.2's figure at this corner
[[goal]]
figure = "leakage_power_mw"
max    = 0.259
