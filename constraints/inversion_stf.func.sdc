# =============================================================================
# inversion_stf.func.sdc  --  top level, functional mode
# =============================================================================

source /opt/signoff/sdc.tcl

# Times in ps, capacitance in fF

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22.3 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0  [get_clocks core_clk]

# cfg_clk is core_clk divided by two in the chip clock controller and enters
# on a pin of its own, rising with every other core_clk edge. It is a clock
# on its port rather than a generated clock, because the divider lies outside
# the block and the tree is built from this pin. Both waveforms start at 0,
# so every cfg_clk and core_clk crossing is timed on the aligned edges.
create_clock -name cfg_clk -period 1481.4 -waveform {0.0 740.7} [get_ports cfg_clk]
set_clock_uncertainty -setup 44.5 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8.0  [get_clocks cfg_clk]

for {set lane 0} {$lane < 16} {incr lane} {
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

# The tester holds scan_clk, which runs in the shift mode alone. It reaches
# the partitions' scan_clk pins without a mux at this level.
set_case_analysis 0 [get_ports scan_clk]

# =============================================================================
# Variation, drivers and loads
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The banks' model has a typical view only, so the slow and fast corners use
# its typical delays. They carry 10% each way to cover the missing corners.
set bank_model [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $bank_model
set_timing_derate -late  -cell_delay 1.10 $bank_model

# Every input, clocks included, is driven by a BUFx4, the size of the last
# repeater of the decoder channel and of the chip's buffers at the other
# edges. The flow sets ::timing_views to 1 for any view written from here.
if {![info exists ::timing_views] || !$::timing_views} {
  set port_driver [get_name [lindex [get_lib_cells */BUFx4_ASAP7_75t_*] 0]]
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}

# Each output drives the first repeater of a channel (BUFx4, 0.5 fF) after
# about 20 um of M4 to M5 wire at 0.17 fF/um.
set_load 4.0 [all_outputs]

# =============================================================================
# Decoder egress (core_clk, east edge)
# =============================================================================

# 65% outside, for the unretimed repeater channel to the decoder array
set egress_budget 480.0

set egress_inputs  [get_ports egress_ready]
set egress_outputs [get_ports {egress_valid egress_data* egress_round* egress_beat* egress_last egress_error*}]
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max $egress_budget $egress_inputs
set_input_delay  {*}$outside -min 0.0            $egress_inputs
set_output_delay {*}$outside -max $egress_budget $egress_outputs
set_output_delay {*}$outside -min 0.0            $egress_outputs

# =============================================================================
# Flow control (core_clk, north edge)
# =============================================================================

set flow_outputs [get_ports {credit_return* round_tick}]
set_output_delay {*}$outside -max 300.0 $flow_outputs
set_output_delay {*}$outside -min 0.0   $flow_outputs

# =============================================================================
# Registers (cfg_clk, north edge)
# =============================================================================

set register_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set outside [at_mean_arrival cfg_clk]
set_input_delay  {*}$outside -max 670.0 $register_inputs
set_input_delay  {*}$outside -min 0.0   $register_inputs
set_output_delay {*}$outside -max 670.0 $register_outputs
set_output_delay {*}$outside -min 0.0   $register_outputs

# =============================================================================
# Lanes (rx_clk_0 to rx_clk_15, west edge)
# =============================================================================

# No top register is on an rx_clk, and the sign-off helper counts no
# register inside a hardened block, so at_mean_arrival would leave these
# budgets on the ideal clock at the port, some 150 ps ahead of the
# partition's pin and its tree. With the partitions as hardened blocks they
# count instead from the clock at the partition's rx_clk pin, and the
# partition's own constraints hold the budget from its registers' mean
# arrival. In flat timing of the hierarchy the partition's registers are
# seen, and the budgets count from their mean arrival.
proc lane_reference {lane} {
  set pin [get_pins "u_port[expr {$lane / 4}]/rx_clk_[expr {$lane % 4}]"]
  if {[get_property $pin is_hierarchical]} {
    return [at_mean_arrival rx_clk_$lane]
  }
  return [list -clock rx_clk_$lane -reference_pin $pin]
}

for {set lane 0} {$lane < 16} {incr lane} {
  set lane_inputs [get_ports "lane_data_${lane}\[*\] lane_ctrl_$lane lane_valid_$lane"]
  set outside [lane_reference $lane]
  set_input_delay {*}$outside -max 350.0 $lane_inputs
  set_input_delay {*}$outside -min 0.0   $lane_inputs
}

# =============================================================================
# Scan inputs
# =============================================================================

# scan_in only moves in the shift mode and is held static here. Each bit is
# timed on the clock of the chain that it starts, with 10% of that period
# outside, so that the first SI pin of every chain stays checked without a
# false path. Port p's chains 0 to 3 run on its lane clocks and 4 to 7 on
# core_clk; the top's chain 32 runs on cfg_clk and 33 to 39 on core_clk.
set core_scan_inputs {}
for {set port 0} {$port < 4} {incr port} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit  [expr {8 * $port + $chain}]
    set lane [expr {4 * $port + $chain}]
    set outside [lane_reference $lane]
    set_input_delay {*}$outside -max 100.0 [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$outside -min 0.0   [get_ports "scan_in\[$bit\]"]
  }
  for {set chain 4} {$chain < 8} {incr chain} {
    lappend core_scan_inputs "scan_in\[[expr {8 * $port + $chain}]\]"
  }
}
for {set bit 33} {$bit < 40} {incr bit} {
  lappend core_scan_inputs "scan_in\[$bit\]"
}
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 74.1 [get_ports $core_scan_inputs]
set_input_delay {*}$outside -min 0.0  [get_ports $core_scan_inputs]

set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 148.1 [get_ports {scan_in[32]}]
set_input_delay {*}$outside -min 0.0   [get_ports {scan_in[32]}]

# =============================================================================
# Scan outputs
# =============================================================================

# Every scan_out is held at 0 here by its scan_en gate, but the gates of the
# partitions' chains lie inside them, and their timing views carry the arcs
# of both modes. Each bit is timed on the clock of the chain that it ends,
# which is that of its scan_in. The chip takes nothing from a held output,
# so 5% of the period is kept outside, the least budget of any port here.
# The partitions keep 10% at their own pins, and the route to the south
# edge is up to 400 um long.
for {set port 0} {$port < 4} {incr port} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit  [expr {8 * $port + $chain}]
    set lane [expr {4 * $port + $chain}]
    set outside [lane_reference $lane]
    set_output_delay {*}$outside -max 50.0 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -min 0.0  [get_ports "scan_out\[$bit\]"]
  }
}
set core_scan_outputs {}
for {set port 0} {$port < 4} {incr port} {
  for {set chain 4} {$chain < 8} {incr chain} {
    lappend core_scan_outputs "scan_out\[[expr {8 * $port + $chain}]\]"
  }
}
for {set bit 33} {$bit < 40} {incr bit} {
  lappend core_scan_outputs "scan_out\[$bit\]"
}
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 37.0 [get_ports $core_scan_outputs]
set_output_delay {*}$outside -min 0.0  [get_ports $core_scan_outputs]

set outside [at_mean_arrival cfg_clk]
set_output_delay {*}$outside -max 74.1 [get_ports {scan_out[32]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[32]}]

# =============================================================================
# Resets
# =============================================================================

# The raw resets may change at any time. At this level they reach only the
# first stages of the top's reset synchronizers and the reset pins of the
# port partitions, which synchronize them inside, so they are bounded like
# crossings.
set reset_inputs [get_ports {core_rst_n cfg_rst_n rx_rst_n_*}]
set_max_delay 600.0 -ignore_clock_latency -from $reset_inputs
# Asynchronous reset inputs carry no hold requirement
set_false_path -hold -from $reset_inputs
