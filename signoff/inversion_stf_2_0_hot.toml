# =============================================================================
# inversion_stf_2_0_hot.toml  --  release 2.0 top power at SS, 100 C
# =============================================================================

include = ["signoff/inversion_stf_2_0.limits.toml", "signoff/inversion_stf_2_0.bumps.toml", "signoff/inversion_stf_2_0.common.toml"]
design  = "designs/inversion_stf_2_0.json"

[vars]
layout    = "build/flow_2_0/power"
partition = "build/signoff/rx_port_2_0_hot"

[files]
synth = "build/flow_2_0/inversion_stf/synth.v"
def   = "$layout/inversion_stf/final.def"
gds   = "$layout/inversion_stf/final.gds"

[[macro]]
name   = "rx_port"
lef    = "$layout/rx_port/rx_port.lef"
gds    = "$layout/rx_port/final.gds"
lib    = { slow = "$layout/rx_port/rx_port_slow.lib", typical = "$layout/rx_port/rx_port_typical.lib", fast = "$layout/rx_port/rx_port_fast.lib" }
report = "$partition/report.json"

# At SS, 100 C. Run with --only power,ir,placement,bench,goals. With the
# partition's hot run, which is partial, the command counts the partitions
# by their Liberty alone, so this figure holds the top's own cells and the
# SRAM models, as in release 1.2.
[power]
corner = "SS"

# Release 1.2's figure at this corner
[[goal]]
figure = "leakage_power_mw"
max    = 1.108
