// =============================================================================
// xprop_tb.sv  --  unknown control outputs after reset
// =============================================================================

`timescale 1ns/1ps

// Control outputs at the pins and at the partition boundary must be 0 or 1
// once the resets have been released. egress_data and s_axi_rdata are left
// out, because both may stay unknown while egress_valid and s_axi_rvalid are
// low (the bank read data after reset comes from an unwritten SRAM word).
// wr_round, wr_slice, wr_word and wr_data at the partition boundary are left
// out for the same reason with wr_valid low.
module xprop_tb;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Periods rounded to the picosecond; each lane clock is given its own phase
  localparam realtime CORE_PERIOD = 0.741ns;
  localparam realtime CFG_PERIOD  = 1.481ns;
  localparam realtime RX_PERIOD   = 1.000ns;

  // Minimum reset lengths in cycles of each domain
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES  = 4;
  localparam int LANE_RESET_CYCLES = 8;

  // Settling after the last release, then the checked window
  localparam int SETTLE_CYCLES = 32;
  localparam int CHECK_CYCLES  = 600;

  logic        core_clk = 1'b0;
  logic        cfg_clk  = 1'b0;
  logic [15:0] rx_clk   = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  for (genvar lane = 0; lane < 16; lane++) begin : g_rx_clock
    initial begin
      #(lane * 0.061ns);
      forever #(RX_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic               core_rst_n;
  logic               cfg_rst_n;
  logic [15:0]        rx_rst_n;
  logic [15:0]        lane_valid = '0;
  logic [15:0]        lane_ctrl  = '0;
  logic [15:0][31:0]  lane_data  = '0;

  logic               egress_valid;
  logic               egress_ready = 1'b1;
  logic [511:0]       egress_data;
  logic [15:0]        egress_round;
  logic [4:0]         egress_beat;
  logic               egress_last;
  logic [3:0]         egress_error;

  logic               s_axi_awready;
  logic               s_axi_wready;
  logic               s_axi_bvalid;
  logic [1:0]         s_axi_bresp;
  logic               s_axi_arready;
  logic               s_axi_rvalid;
  logic [31:0]        s_axi_rdata;
  logic [1:0]         s_axi_rresp;
  logic               irq;
  logic [3:0]         credit_return;
  logic               round_tick;
  logic [39:0]        scan_out;

`define XPROP_LANE(n) \
    .lane_valid_``n (lane_valid[n]), \
    .lane_ctrl_``n  (lane_ctrl[n]), \
    .lane_data_``n  (lane_data[n]), \
    .rx_clk_``n     (rx_clk[n]), \
    .rx_rst_n_``n   (rx_rst_n[n]),

  inversion_stf u_dut (
    `XPROP_LANE(0)
    `XPROP_LANE(1)
    `XPROP_LANE(2)
    `XPROP_LANE(3)
    `XPROP_LANE(4)
    `XPROP_LANE(5)
    `XPROP_LANE(6)
    `XPROP_LANE(7)
    `XPROP_LANE(8)
    `XPROP_LANE(9)
    `XPROP_LANE(10)
    `XPROP_LANE(11)
    `XPROP_LANE(12)
    `XPROP_LANE(13)
    `XPROP_LANE(14)
    `XPROP_LANE(15)
    .egress_valid  (egress_valid),
    .egress_ready  (egress_ready),
    .egress_data   (egress_data),
    .egress_round  (egress_round),
    .egress_beat   (egress_beat),
    .egress_last   (egress_last),
    .egress_error  (egress_error),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'h000),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'h0000_0000),
    .s_axi_wstrb   (4'h0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'h000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .credit_return (credit_return),
    .round_tick    (round_tick),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (40'h0),
    .scan_out      (scan_out)
  );

`undef XPROP_LANE

  // ===========================================================================
  // Checked signals
  // ===========================================================================

  localparam int SIGNALS = 24;

  logic [63:0] values [SIGNALS];
  string       names  [SIGNALS] = '{
    "egress_valid", "egress_last", "egress_error", "egress_beat", "egress_round",
    "credit_return", "round_tick", "irq",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rresp", "scan_out",
    "u_port*.wr_valid", "u_port*.wr_ready", "u_port*.wr_discard", "u_port*.ctrl_enable",
    "u_port*.stat_lock", "u_port*.stat_aligned", "u_port*.stat_down", "u_port*.stat_errors"
  };

  // Partition signals of the four ports side by side, port 0 in the low bits
  always_comb begin
    values[0]  = 64'(egress_valid);
    values[1]  = 64'(egress_last);
    values[2]  = 64'(egress_error);
    values[3]  = 64'(egress_beat);
    values[4]  = 64'(egress_round);
    values[5]  = 64'(credit_return);
    values[6]  = 64'(round_tick);
    values[7]  = 64'(irq);
    values[8]  = 64'(s_axi_awready);
    values[9]  = 64'(s_axi_wready);
    values[10] = 64'(s_axi_bvalid);
    values[11] = 64'(s_axi_bresp);
    values[12] = 64'(s_axi_arready);
    values[13] = 64'(s_axi_rvalid);
    values[14] = 64'(s_axi_rresp);
    values[15] = 64'(scan_out);
    values[16] = 64'({u_dut.u_port3.wr_valid, u_dut.u_port2.wr_valid,
                      u_dut.u_port1.wr_valid, u_dut.u_port0.wr_valid});
    values[17] = 64'({u_dut.u_port3.wr_ready, u_dut.u_port2.wr_ready,
                      u_dut.u_port1.wr_ready, u_dut.u_port0.wr_ready});
    values[18] = 64'({u_dut.u_port3.wr_discard, u_dut.u_port2.wr_discard,
                      u_dut.u_port1.wr_discard, u_dut.u_port0.wr_discard});
    values[19] = 64'({u_dut.u_port3.ctrl_enable, u_dut.u_port2.ctrl_enable,
                      u_dut.u_port1.ctrl_enable, u_dut.u_port0.ctrl_enable});
    values[20] = 64'({u_dut.u_port3.stat_lock, u_dut.u_port2.stat_lock,
                      u_dut.u_port1.stat_lock, u_dut.u_port0.stat_lock});
    values[21] = 64'({u_dut.u_port3.stat_aligned, u_dut.u_port2.stat_aligned,
                      u_dut.u_port1.stat_aligned, u_dut.u_port0.stat_aligned});
    values[22] = 64'({u_dut.u_port3.stat_down, u_dut.u_port2.stat_down,
                      u_dut.u_port1.stat_down, u_dut.u_port0.stat_down});
    values[23] = 64'({u_dut.u_port3.stat_crc_error, u_dut.u_port3.stat_format_error,
                      u_dut.u_port3.stat_framing_error, u_dut.u_port3.stat_slice,
                      u_dut.u_port2.stat_crc_error, u_dut.u_port2.stat_format_error,
                      u_dut.u_port2.stat_framing_error, u_dut.u_port2.stat_slice,
                      u_dut.u_port1.stat_crc_error, u_dut.u_port1.stat_format_error,
                      u_dut.u_port1.stat_framing_error, u_dut.u_port1.stat_slice,
                      u_dut.u_port0.stat_crc_error, u_dut.u_port0.stat_format_error,
                      u_dut.u_port0.stat_framing_error, u_dut.u_port0.stat_slice});
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Every reset is asserted from time zero and released at the falling edge
  // of its own clock after its minimum length
  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane_reset
    initial begin
      rx_rst_n[lane] = 1'b0;
      repeat (LANE_RESET_CYCLES) @(posedge rx_clk[lane]);
      @(negedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b1;
    end
  end

  // ===========================================================================
  // Check
  // ===========================================================================

  initial begin
    int          unknown_cycles [SIGNALS];
    int          first_cycle    [SIGNALS];
    logic [63:0] first_value    [SIGNALS];
    int          failures;

    wait (core_rst_n === 1'b1 && cfg_rst_n === 1'b1 && rx_rst_n === '1);
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    foreach (unknown_cycles[signal]) begin
      unknown_cycles[signal] = 0;
      first_cycle[signal]    = -1;
    end

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int signal = 0; signal < SIGNALS; signal++) begin
        if ($isunknown(values[signal])) begin
          if (first_cycle[signal] < 0) begin
            first_cycle[signal] = cycle;
            first_value[signal] = values[signal];
          end
          unknown_cycles[signal]++;
        end
      end
    end

    failures = 0;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown_cycles[signal] > 0) begin
        failures++;
        $display("xprop: %s unknown in %0d of %0d cycles, first at cycle %0d (value %b)",
                 names[signal], unknown_cycles[signal], CHECK_CYCLES, first_cycle[signal], first_value[signal]);
      end
    end

    if (failures == 0) begin
      $display("xprop: %0d signal groups known in all %0d core cycles after release: XPROP PASS",
               SIGNALS, CHECK_CYCLES);
    end else begin
      $error("xprop: %0d of %0d signal groups unknown after release: XPROP FAIL", failures, SIGNALS);
    end
    $finish;
  end

endmodule
