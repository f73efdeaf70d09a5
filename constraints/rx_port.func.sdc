# =============================================================================
# rx_port.func.sdc  --  port partition, functional mode
# =============================================================================

source /opt/signoff/sdc.tcl

# Times in ps, capacitance in fF

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22.3 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0  [get_clocks core_clk]

foreach lane {0 1 2 3} {
  create_clock -name rx_clk_$lane -period 999.7 [get_ports rx_clk_$lane]
  set_clock_uncertainty -setup 30.0 [get_clocks rx_clk_$lane]
  set_clock_uncertainty -hold  8.0  [get_clocks rx_clk_$lane]
}

# =============================================================================
# Mode
# =============================================================================

# Functional roots through the clock muxes
set_case_analysis 0 [get_ports test_mode]

# Scan flops take their functional input
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Variation, drivers and loads
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Every input, clocks included, is driven from the top by a BUFx4: the west
# strip buffers the lanes and the logic column buffers the east-edge ports.
# The flow sets ::timing_views to 1 when it writes the partition's Liberty,
# because a driving cell on the clock port would be counted into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set port_driver [get_name [lindex [get_lib_cells */BUFx4_ASAP7_75t_*] 0]]
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}

# Each output meets one buffer or flop input at the top (about 0.6 fF) after
# some 10 um of M4 to M5 wire at 0.17 fF/um.
set_load 3.0 [all_outputs]

# =============================================================================
# Lanes (rx_clk_0 to rx_clk_3, west edge)
# =============================================================================

foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane_data_${lane}\[*\] lane_ctrl_$lane lane_valid_$lane"]
  set outside [at_mean_arrival rx_clk_$lane]
  set_input_delay {*}$outside -max 350.0 $lane_inputs
  set_input_delay {*}$outside -min 0.0   $lane_inputs
}

# =============================================================================
# Bank write stream, controls and status (core_clk, east edge)
# =============================================================================

# Registered on both sides, 60% of the core period outside
set boundary_budget 444.4

set core_inputs  [get_ports {wr_ready ctrl_*}]
set core_outputs [get_ports {wr_valid wr_round* wr_slice* wr_word* wr_data* wr_discard stat_*}]
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max $boundary_budget $core_inputs
set_input_delay  {*}$outside -min 0.0              $core_inputs
set_output_delay {*}$outside -max $boundary_budget $core_outputs
set_output_delay {*}$outside -min 0.0              $core_outputs

# =============================================================================
# Scan inputs
# =============================================================================

# scan_in only moves in the shift mode and is held static here. Each bit is
# timed on the clock of the chain that it starts (chains 0 to 3 on their lane
# clocks, 4 to 7 on core_clk), with 10% of that period outside, so that the
# first SI pin of every chain stays checked without a false path.
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rx_clk_$lane]
  set_input_delay {*}$outside -max 100.0 [get_ports "scan_in\[$lane\]"]
  set_input_delay {*}$outside -min 0.0   [get_ports "scan_in\[$lane\]"]
}
set outside [at_mean_arrival core_clk]
set core_scan_inputs [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -max 74.1 $core_scan_inputs
set_input_delay {*}$outside -min 0.0  $core_scan_inputs

# =============================================================================
# Scan outputs
# =============================================================================

# scan_out is held at 0 here by its scan_en gate. The partition's timing
# view is written with scan_en free, so that it serves the shift mode too,
# and there each bit leaves on the clock of the chain that it ends. It gets
# the scan inputs' budget, 10% of that period outside.
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rx_clk_$lane]
  set_output_delay {*}$outside -max 100.0 [get_ports "scan_out\[$lane\]"]
  set_output_delay {*}$outside -min 0.0   [get_ports "scan_out\[$lane\]"]
}
set outside [at_mean_arrival core_clk]
set core_scan_outputs [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -max 74.1 $core_scan_outputs
set_output_delay {*}$outside -min 0.0  $core_scan_outputs

# =============================================================================
# Resets
# =============================================================================

# core_rst_n and rx_rst_n_N may change at any time and reach only the first
# stages of the reset synchronizers, so each is bounded like a crossing and
# has no hold.
set reset_inputs [get_ports {core_rst_n rx_rst_n_*}]
set reset_first_stages [get_pins {u_core_reset_sync.u_sync.stage[0]*/D u_rx_reset_sync*.u_sync.stage[0]*/D u_lane_reset_sync*.u_sync.stage[0]*/D}]
set_max_delay 600.0 -ignore_clock_latency -from $reset_inputs -to $reset_first_stages
# Asynchronous reset inputs carry no hold requirement
set_false_path -hold -from $reset_inputs -to $reset_first_stages

# The synchronized core reset clears each lane's write side through that
# lane's rx_clk synchronizer, an asynchronous crossing bounded as above
set core_reset_flop [get_pins {u_core_reset_sync.u_sync.stage[2]*/CLK}]
set rx_reset_first_stages [get_pins {u_rx_reset_sync*.u_sync.stage[0]*/D}]
set_max_delay 600.0 -ignore_clock_latency -from $core_reset_flop -to $rx_reset_first_stages
# Synchronized core reset into the lane clocks, no hold requirement
set_false_path -hold -from $core_reset_flop -to $rx_reset_first_stages

# =============================================================================
# Lane crossings (rx_clk_N and core_clk)
# =============================================================================

# Gray write pointer into the 3-stage core_clk synchronizer. The bound keeps
# launch to first stage within 600 ps, and only one bit changes per write.
set_max_delay 600.0 -ignore_clock_latency -from [get_pins {u_ebuf*.write_gray*/CLK}] -to [get_pins {u_ebuf*.u_write_gray_sync.stage[0]*/D}]
# Gray write pointer, asynchronous capture has no hold requirement
set_false_path -hold -from [get_pins {u_ebuf*.write_gray*/CLK}] -to [get_pins {u_ebuf*.u_write_gray_sync.stage[0]*/D}]

# Gray read pointer into the 2-stage rx_clk synchronizer, bounded as above
set_max_delay 600.0 -ignore_clock_latency -from [get_pins {u_ebuf*.read_gray*/CLK}] -to [get_pins {u_ebuf*.u_read_gray_sync.stage[0]*/D}]
# Gray read pointer, asynchronous capture has no hold requirement
set_false_path -hold -from [get_pins {u_ebuf*.read_gray*/CLK}] -to [get_pins {u_ebuf*.u_read_gray_sync.stage[0]*/D}]

# Overflow toggle into its 3-stage core_clk synchronizer. It flips at most
# once per rx cycle and takes the port down on its first change.
set_max_delay 600.0 -ignore_clock_latency -from [get_pins {u_ebuf*.overflow_toggle*/CLK}] -to [get_pins {u_ebuf*.u_overflow_sync.stage[0]*/D}]
# Overflow toggle, asynchronous capture has no hold requirement
set_false_path -hold -from [get_pins {u_ebuf*.overflow_toggle*/CLK}] -to [get_pins {u_ebuf*.u_overflow_sync.stage[0]*/D}]

# Lane lock level into its 3-stage core_clk synchronizer
set_max_delay 600.0 -ignore_clock_latency -from [get_pins {u_lane*.lock*/CLK}] -to [get_pins {u_lock_sync*.stage[0]*/D}]
# Lane lock, asynchronous capture has no hold requirement
set_false_path -hold -from [get_pins {u_lane*.lock*/CLK}] -to [get_pins {u_lock_sync*.stage[0]*/D}]

# The buffer storage is written on rx_clk and read through a mux into the
# core_clk head register. A word is read only once the synchronized write
# pointer shows it, at least three core cycles after its write, so the path
# is bounded instead of timed against the unrelated edges.
set_max_delay 600.0 -ignore_clock_latency -from [get_pins {u_ebuf*.entries*/CLK}] -to [get_pins {u_ebuf*.head_word*/D u_ebuf*.head_marker*/D}]
# Buffer storage read, the word is stable for cycles before and after capture
set_false_path -hold -from [get_pins {u_ebuf*.entries*/CLK}] -to [get_pins {u_ebuf*.head_word*/D u_ebuf*.head_marker*/D}]
