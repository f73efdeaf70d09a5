# =============================================================================
# rx_port.shift.sdc  --  port partition, scan shift mode
# =============================================================================

source /opt/signoff/sdc.tcl

# Times in ps, capacitance in fF

# =============================================================================
# Clock
# =============================================================================

# The clock muxes put scan_clk on every root, so it is the only clock
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

# =============================================================================
# Mode
# =============================================================================

# Every clock root through its mux to scan_clk
set_case_analysis 1 [get_ports test_mode]

# Scan flops take their scan input
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Variation, drivers and loads
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Drivers and loads as in the functional mode
if {![info exists ::timing_views] || !$::timing_views} {
  set port_driver [get_name [lindex [get_lib_cells */BUFx4_ASAP7_75t_*] 0]]
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 3.0 [all_outputs]

# =============================================================================
# Ports on scan_clk
# =============================================================================

# The tester pads and the route across the chip take 30% of the shift period
# on each side. The functional data ports get the same budget, because the
# chains toggle them while shifting.
set scan_budget 3000.0

set shift_inputs [get_ports {scan_in* scan_en lane_data_* lane_ctrl_* lane_valid_* wr_ready ctrl_*}]
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max $scan_budget $shift_inputs
set_input_delay  {*}$outside -min 0.0          $shift_inputs
set_output_delay {*}$outside -max $scan_budget [all_outputs]
set_output_delay {*}$outside -min 0.0          [all_outputs]

# =============================================================================
# Resets
# =============================================================================

# The raw resets stay free while shifting and reach only the first stages of
# the reset synchronizers, so they keep the functional mode's bound.
set reset_inputs [get_ports {core_rst_n rx_rst_n_*}]
set reset_first_stages [get_pins {u_core_reset_sync.u_sync.stage[0]*/D u_rx_reset_sync*.u_sync.stage[0]*/D u_lane_reset_sync*.u_sync.stage[0]*/D}]
set_max_delay 600.0 -ignore_clock_latency -from $reset_inputs -to $reset_first_stages
# Asynchronous reset inputs carry no hold requirement
set_false_path -hold -from $reset_inputs -to $reset_first_stages

# =============================================================================
# Functional inputs of the scan flip-flops
# =============================================================================

# scan_en is held at 1 in this mode, so every flip-flop takes SI and none
# takes D. The functional mode times the paths between registers into D;
# here they carry no hold requirement. Ports keep theirs. Every flip-flop
# of the layout is a scan flip-flop whose SE is scan_en, which the
# floorplan check holds.
set_false_path -hold -from [all_registers -edge_triggered -clock_pins] \
    -to [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]
