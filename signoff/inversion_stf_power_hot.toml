# =============================================================================
# inversion_stf_power_hot.toml  --  top power at SS, 100 C
# =============================================================================

include = ["signoff/inversion_stf.limits.toml", "signoff/inversion_stf.bumps.toml", "signoff/inversion_stf.common.toml"]
design  = "designs/inversion_stf_eco.json"

# layout names the folder of the judged layouts and partition the
# partition's sign-off run, so that the same configuration measures
# release 1.1 with -D layout=build/eco
[vars]
layout    = "build/power"
partition = "build/signoff/rx_port_power_hot"

# The power ECO changes no function, so the netlist is proved against
# release 1.1's routed netlist
[files]
synth = "build/eco/inversion_stf/final.v"
def   = "$layout/inversion_stf/final.def"
gds   = "$layout/inversion_stf/final.gds"

# -----------------------------------------------------------------------------
# Partition views from the partition's power ECO layout
# -----------------------------------------------------------------------------

[[macro]]
name   = "rx_port"
lef    = "$layout/rx_port/rx_port.lef"
gds    = "$layout/rx_port/final.gds"
lib    = { slow = "$layout/rx_port/rx_port_slow.lib", typical = "$layout/rx_port/rx_port_typical.lib", fast = "$layout/rx_port/rx_port_fast.lib" }
report = "$partition/report.json"

# -----------------------------------------------------------------------------
# Frozen against release 1.1
# -----------------------------------------------------------------------------

[frozen]
start  = "build/eco/inversion_stf/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "a power ECO on the signed-off layout: only threshold flavours may change"

# -----------------------------------------------------------------------------
# ECO targets
# -----------------------------------------------------------------------------

# Threshold swaps of non-register cells only, which keep every wire
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# Release 1.1's workload power at TT
[[goal]]
figure = "power_mw"
max    = 167.221

# -----------------------------------------------------------------------------
# Hot corner
# -----------------------------------------------------------------------------

# At SS, 100 C, where leakage is largest. Run with --only
# power,ir,placement,frozen,bench,goals, because the goals also read the
# figures of placement, frozen and the bench. With the partition's hot run, which is partial,
# the command counts the partitions by their Liberty alone, so this figure
# holds the top's own cells and the SRAMs, and the partitions' power stands
# in their own hot run.
[power]
corner = "SS"

# Release 1.1 leaks 1.286 mW here, 0.516 mW of it the SRAM models'. Its
# cells below RVT off the clock network, outside the band and outside the
# port cones leak 0.292 mW, and the ECO is estimated to recover about half
# of that (specification, section Power)
[[goal]]
figure = "leakage_power_mw"
max    = 1.14
