# =============================================================================
# rx_port_2_0.toml  --  sign-off of the release 2.0 partition
# =============================================================================

include = ["signoff/rx_port_2_0.limits.toml", "signoff/rx_port_2_0.common.toml"]
design  = "designs/rx_port_2_0.json"

# layout names the folder of the judged layouts: the threshold swaps, the
# layout flow's last stage. -D layout=build/flow_2_0 judges the routed
# layout ahead of them.
[vars]
layout = "build/flow_2_0/power"

[files]
synth = "build/flow_2_0/rx_port/synth.v"
def   = "$layout/rx_port/final.def"
gds   = "$layout/rx_port/final.gds"

# -----------------------------------------------------------------------------
# Release 2.0 targets
# -----------------------------------------------------------------------------

# Workload power at TT, against release 1.2's 27.481 mW: the gated buffer
# words are estimated to save about 9 mW of it (specification, section Power)
[[goal]]
figure = "power_mw"
max    = 20.0
