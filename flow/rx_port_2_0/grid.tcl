# ==============================================================================
# grid.tcl  --  rx_port power grid up to M6
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rails and straps
# ------------------------------------------------------------------------------

# The M6 straps are the partition's power pins, which the top reaches from
# above with via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins $::level(power_pin_layer)

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Straps at a third and a half of the first pitch: the first routed grid
# dropped 0.84% against the partition's 0.5% share, most of it along the
# M1 rails between M5 straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.540
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 3.24 -offset 0.756

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen
