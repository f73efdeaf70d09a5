# ==============================================================================
# setup.tcl  --  release 2.0 layout settings of the inversion_stf top
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set ::level(utilization)      0.62
set ::level(utilization_tolerance) 0.02

# Outline fixed at 2.0's RTL freeze from the measured areas (specification,
# section Release 2.0)
set ::level(die_width)        177.984
set ::level(die_height)       419.040

set ::level(site)             asap7sc7p5t
set ::level(row_pitch)        0.54
set ::level(site_width)       0.054

# Steps that keep every macro's pins on the M4 and M5 tracks
set ::level(grid_x)           0.432
set ::level(grid_y)           4.32

set ::level(partition)        rx_port

# Clocks asynchronous to each other, for the sessions that add scan_clk
set ::level(clock_groups)     [list {core_clk cfg_clk}]
for {set lane 0} {$lane < 16} {incr lane} {
    lappend ::level(clock_groups) rx_clk_$lane
}
set ::level(partitions)       4
set ::level(lane_strip)       3.0
set ::level(channel)          4.32
set ::level(edge_strip)       4.32
set ::level(bank_gap)         1.296
# The keep-out below and above each bank ends between two rails. With 1.08 um
# (two rows) it ended on the rail of the row below the bank, where the core
# straps stop short of it, so that rail took VSS from its far end alone and
# dropped 42 mV (6%). With 1.215 um the last rail below a bank lies 0.405 um
# outside the keep-out and the first rail above it 0.105 um outside, since
# the bank's height is no multiple of a row.
set ::level(bank_halo_x)      1.08
set ::level(bank_halo_y)      1.215
set ::level(sram)             fakeram_256x128

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set ::level(signal_layers)    M2-M7
set ::level(clock_layers)     M4-M7
set ::level(pin_layer_side)   M4
set ::level(pin_layer_edge)   M5

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set ::level(tap_cell)         TAPCELL_ASAP7_75t_R
set ::level(tap_distance)     25
set ::level(dont_use)         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set ::level(scan_enable)      scan_en
set ::level(test_inputs)      {scan_en test_mode}
set ::level(test_outputs)     {scan_out*}
set ::level(port_buffer)      BUFx4_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set ::level(place_density)    0.90

# The egress keeps 238 ps inside the block, so its registers stand at their
# pins inside the edge strip
set ::level(port_registers)   {egress_*}
set ::level(port_register_inset) 1.0

# The rest is placed again around the egress registers once they stand at
# their pins: without it a select gate stayed beside its bank, 90 um from
# its register, and placed setup was -229 ps (+16.6 ps with it)
set ::level(place_around_port_registers) 1

# ------------------------------------------------------------------------------
# Repair and routing
# ------------------------------------------------------------------------------

# Sign-off read slews up to 9 ps (3%) above the router's own extraction
# on the scan_en tree, so repair keeps 10% of each slew limit in hand
set ::level(slew_margin)      10

set ::level(setup_margin)     5

# Every repair session loads all three corners, so that hold repair sees
# setup, and the port budgets count from the register that sign-off picks.
# With repair at one corner a session, the egress ready input took four hold
# buffers and missed setup by 20 to 53 ps. Earlier partition views, read
# with several corners, gave fast arcs hundreds of picoseconds early; the
# views written one corner a session without driving cells read the same in
# a session of all corners as alone.
set ::level(repair_corners)   {slow typical fast}
set ::level(hold_corners)     {slow typical fast}
set ::level(shift_corners)    {slow typical fast}
set ::level(hold_margin)      8

# Sign-off read the core tree about 18 ps later than the router's own
# extraction at the fast corner, against a cfg_clk tree that matched, so the
# hold step keeps that much in hand
set ::level(fast_hold_margin) 18

# Hold buffers on the egress ready input are SLVT. That path is held between
# setup at SS and hold at FF, and the RVT buffers that hold repair took first
# lose more than twice at SS what they add at FF: with them it missed setup
# by 13 ps. Every other path takes the usual buffers: SLVT hold buffers on
# every path left 3,898 of them, and the top over its leakage goal.
set ::level(hold_dont_use)    {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L */HB*_ASAP7_75t_R */HB*_ASAP7_75t_L}
set ::level(hold_fast_ports)  {egress_ready}
set ::level(route_adjustment) 0.25

set ::level(fill_cells)       {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set ::level(physical_cells)   {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
