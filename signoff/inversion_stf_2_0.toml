# =============================================================================
# inversion_stf_2_0.toml  --  sign-off of the release 2.0 top
# =============================================================================

include = ["signoff/inversion_stf_2_0.limits.toml", "signoff/inversion_stf_2_0.bumps.toml", "signoff/inversion_stf_2_0.common.toml"]
design  = "designs/inversion_stf_2_0.json"

# layout names the folder of the judged layouts and partition the
# partition's sign-off run. -D layout=build/flow_2_0 judges the routed
# layouts ahead of the threshold swaps.
[vars]
layout    = "build/flow_2_0/power"
partition = "build/signoff/rx_port_2_0"

[files]
synth = "build/flow_2_0/inversion_stf/synth.v"
def   = "$layout/inversion_stf/final.def"
gds   = "$layout/inversion_stf/final.gds"

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

[[macro]]
name   = "rx_port"
lef    = "$layout/rx_port/rx_port.lef"
gds    = "$layout/rx_port/final.gds"
lib    = { slow = "$layout/rx_port/rx_port_slow.lib", typical = "$layout/rx_port/rx_port_typical.lib", fast = "$layout/rx_port/rx_port_fast.lib" }
report = "$partition/report.json"

# -----------------------------------------------------------------------------
# Release 2.0 targets
# -----------------------------------------------------------------------------

# Workload power at TT with the four partitions and the SRAM models, against
# release 1.2's 167.036 mW (specification, section Power)
[[goal]]
figure = "power_mw"
max    = 137.2
