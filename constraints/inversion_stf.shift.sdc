# =============================================================================
# inversion_stf.shift.sdc  --  top level, scan shift mode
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

# The PHY clocks may keep running while shifting, but each rx_clk port feeds
# only a partition clock mux, which selects scan_clk here. The partitions'
# timing views serve both modes and still show rx_clk as a live clock pin,
# so the ports are held at 0 to stand for that selection.
set_case_analysis 0 [get_ports rx_clk_*]

# =============================================================================
# Variation, drivers and loads
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Typical-only bank model, derated as in the functional mode
set bank_model [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $bank_model
set_timing_derate -late  -cell_delay 1.10 $bank_model

# Drivers and loads as in the functional mode
if {![info exists ::timing_views] || !$::timing_views} {
  set port_driver [get_name [lindex [get_lib_cells */BUFx4_ASAP7_75t_*] 0]]
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# =============================================================================
# Ports on scan_clk
# =============================================================================

# The tester pads and the route across the chip take 30% of the shift period
# on each side. The functional data ports get the same budget, because the
# chains toggle them while shifting. The tester drives every input 10% of
# the period after the shift edge at the earliest, as test programs set
# their drive edges, and strobes the outputs with no hold time.
set scan_budget 3000.0
set drive_edge  1000.0

set shift_inputs [get_ports {scan_in* scan_en lane_data_* lane_ctrl_* lane_valid_* egress_ready s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max $scan_budget $shift_inputs
set_input_delay  {*}$outside -min $drive_edge   $shift_inputs
set_output_delay {*}$outside -max $scan_budget [all_outputs]
set_output_delay {*}$outside -min 0.0          [all_outputs]

# =============================================================================
# Resets
# =============================================================================

# The raw resets stay free while shifting, so they keep the functional
# mode's bound.
set reset_inputs [get_ports {core_rst_n cfg_rst_n rx_rst_n_*}]
set_max_delay 600.0 -ignore_clock_latency -from $reset_inputs
# Asynchronous reset inputs carry no hold requirement
set_false_path -hold -from $reset_inputs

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
