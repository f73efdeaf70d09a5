# ==============================================================================
# setup.tcl  --  release 2.0 layout settings of the rx_port partition
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set ::level(utilization)      0.66
set ::level(aspect)           1.4
set ::level(utilization_tolerance) 0.02

# Outline fixed at 2.0's RTL freeze from the measured areas (specification,
# section Release 2.0)
set ::level(die_width)        136.944
set ::level(die_height)       99.360

set ::level(site)             asap7sc7p5t
set ::level(row_pitch)        0.54
set ::level(site_width)       0.054

# Steps common to the sites, the rows and the M4 and M5 tracks, so that
# every copy placed at the top keeps its pins on track
set ::level(grid_x)           0.432
set ::level(grid_y)           4.32

# Lane fences: west edge, one quarter of the height each, lane 0 north
set ::level(lanes)            4
set ::level(fence_utilization) 0.62
set ::level(fence_gap)        1.08

# Clocks asynchronous to each other, for the sessions that add scan_clk
set ::level(clock_groups)     {core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set ::level(signal_layers)    M2-M6
set ::level(clock_layers)     M4-M6
set ::level(pin_layer)        M4
set ::level(power_pin_layer)  M6

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set ::level(tap_cell)         TAPCELL_ASAP7_75t_R
set ::level(tap_distance)     25
# Clock gates stay out of SLVT. The layout had resized 250 of the 256 word
# gates to SLVT ICGx8DC, which leaked 0.143 mW at SS, 100 C, about six times
# their LVT size.
set ::level(dont_use)         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG*_SL}
set ::level(scan_enable)      scan_en
set ::level(test_inputs)      {scan_en test_mode}
set ::level(test_outputs)     {scan_out*}
set ::level(port_buffer)      BUFx4_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set ::level(place_density)    0.72

# The registers of the two east-edge inputs that carry timing stand at their
# pins: wr_ready's register stood 55 um inside, behind the input buffer and
# its reset gate, and missed setup by 2.8 ps at sign-off
set ::level(port_registers)   {wr_ready ctrl_enable}
set ::level(port_register_inset) 1.0
set ::level(place_around_port_registers) 1

# ------------------------------------------------------------------------------
# Repair and routing
# ------------------------------------------------------------------------------

# Sign-off read slews up to 9 ps (3%) above the router's own extraction
# on the scan_en tree, so repair keeps 10% of each slew limit in hand
set ::level(slew_margin)      10

# Hold inside a partition reads 4 to 6 ps worse in flat timing of the
# hierarchy than alone, so the hold margin keeps that much in hand
set ::level(setup_margin)     5
set ::level(hold_margin)      8

# In the shift mode sign-off read the input ports' hold at FF up to 18 ps
# worse than the router's own extraction (scan_in[6]: -9.9 against +8.2
# ps), so the shift repair asks 20 ps more of those paths alone
set ::level(shift_hold_ports)       {scan_in* lane_data_* lane_ctrl_* lane_valid_* wr_ready ctrl_*}
set ::level(shift_port_hold_margin) 20

# Every repair session loads all three corners, so that each port budget
# counts from the same register as in sign-off
set ::level(repair_corners)   {slow typical fast}
set ::level(hold_corners)     {slow typical fast}
set ::level(shift_corners)    {slow typical fast}
set ::level(route_adjustment) 0.25

set ::level(fill_cells)       {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set ::level(physical_cells)   {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
