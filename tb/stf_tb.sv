// =============================================================================
// stf_tb.sv  --  self-checking testbench of inversion_stf
// =============================================================================

`timescale 1ns/1ps

module stf_tb;
  import stf_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  localparam int    LANE_STAGES    = 2;         // lane input flop, buffer write
  localparam int    CORE_STAGES    = 5;         // pointer synchronizer 3, Gray-to-binary, head
  localparam int    LATENCY_LIMIT  = 24;
  localparam int    ROUND_LIMIT    = 64;
  localparam real   WATCHDOG_NS    = 40000.0;

  real   period_ns;
  string test_name;
  int    seed;
  int    turnaround;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [15:0] rx_rst_n;
  logic [15:0] rx_clk;
  logic [15:0] lane_valid;
  logic [15:0] lane_ctrl;
  logic [31:0] lane_data [16];

  longint      cycle;
  real         core_start;

  // cfg_clk toggles on every rising core_clk edge, in the same process
  initial begin
    core_clk = 1'b0;
    cfg_clk  = 1'b0;
    wait (period_ns > 0.0);
    core_start = $realtime + period_ns;
    for (longint edge_count = 0; ; edge_count++) begin
      #(core_start + real'(edge_count) * period_ns - $realtime);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         egress_valid;
  logic         egress_ready;
  logic [511:0] egress_data;
  logic [15:0]  egress_round;
  logic [4:0]   egress_beat;
  logic         egress_last;
  logic [3:0]   egress_error;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;

  logic [3:0]   credit_return;
  logic         round_tick;

  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  assign scan_clk  = 1'b0;
  assign scan_en   = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in   = '0;

  inversion_stf dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .rx_clk_0       (rx_clk[0]),
    .rx_rst_n_0     (rx_rst_n[0]),
    .lane_valid_0   (lane_valid[0]),
    .lane_ctrl_0    (lane_ctrl[0]),
    .lane_data_0    (lane_data[0]),
    .rx_clk_1       (rx_clk[1]),
    .rx_rst_n_1     (rx_rst_n[1]),
    .lane_valid_1   (lane_valid[1]),
    .lane_ctrl_1    (lane_ctrl[1]),
    .lane_data_1    (lane_data[1]),
    .rx_clk_2       (rx_clk[2]),
    .rx_rst_n_2     (rx_rst_n[2]),
    .lane_valid_2   (lane_valid[2]),
    .lane_ctrl_2    (lane_ctrl[2]),
    .lane_data_2    (lane_data[2]),
    .rx_clk_3       (rx_clk[3]),
    .rx_rst_n_3     (rx_rst_n[3]),
    .lane_valid_3   (lane_valid[3]),
    .lane_ctrl_3    (lane_ctrl[3]),
    .lane_data_3    (lane_data[3]),
    .rx_clk_4       (rx_clk[4]),
    .rx_rst_n_4     (rx_rst_n[4]),
    .lane_valid_4   (lane_valid[4]),
    .lane_ctrl_4    (lane_ctrl[4]),
    .lane_data_4    (lane_data[4]),
    .rx_clk_5       (rx_clk[5]),
    .rx_rst_n_5     (rx_rst_n[5]),
    .lane_valid_5   (lane_valid[5]),
    .lane_ctrl_5    (lane_ctrl[5]),
    .lane_data_5    (lane_data[5]),
    .rx_clk_6       (rx_clk[6]),
    .rx_rst_n_6     (rx_rst_n[6]),
    .lane_valid_6   (lane_valid[6]),
    .lane_ctrl_6    (lane_ctrl[6]),
    .lane_data_6    (lane_data[6]),
    .rx_clk_7       (rx_clk[7]),
    .rx_rst_n_7     (rx_rst_n[7]),
    .lane_valid_7   (lane_valid[7]),
    .lane_ctrl_7    (lane_ctrl[7]),
    .lane_data_7    (lane_data[7]),
    .rx_clk_8       (rx_clk[8]),
    .rx_rst_n_8     (rx_rst_n[8]),
    .lane_valid_8   (lane_valid[8]),
    .lane_ctrl_8    (lane_ctrl[8]),
    .lane_data_8    (lane_data[8]),
    .rx_clk_9       (rx_clk[9]),
    .rx_rst_n_9     (rx_rst_n[9]),
    .lane_valid_9   (lane_valid[9]),
    .lane_ctrl_9    (lane_ctrl[9]),
    .lane_data_9    (lane_data[9]),
    .rx_clk_10       (rx_clk[10]),
    .rx_rst_n_10     (rx_rst_n[10]),
    .lane_valid_10   (lane_valid[10]),
    .lane_ctrl_10    (lane_ctrl[10]),
    .lane_data_10    (lane_data[10]),
    .rx_clk_11       (rx_clk[11]),
    .rx_rst_n_11     (rx_rst_n[11]),
    .lane_valid_11   (lane_valid[11]),
    .lane_ctrl_11    (lane_ctrl[11]),
    .lane_data_11    (lane_data[11]),
    .rx_clk_12       (rx_clk[12]),
    .rx_rst_n_12     (rx_rst_n[12]),
    .lane_valid_12   (lane_valid[12]),
    .lane_ctrl_12    (lane_ctrl[12]),
    .lane_data_12    (lane_data[12]),
    .rx_clk_13       (rx_clk[13]),
    .rx_rst_n_13     (rx_rst_n[13]),
    .lane_valid_13   (lane_valid[13]),
    .lane_ctrl_13    (lane_ctrl[13]),
    .lane_data_13    (lane_data[13]),
    .rx_clk_14       (rx_clk[14]),
    .rx_rst_n_14     (rx_rst_n[14]),
    .lane_valid_14   (lane_valid[14]),
    .lane_ctrl_14    (lane_ctrl[14]),
    .lane_data_14    (lane_data[14]),
    .rx_clk_15       (rx_clk[15]),
    .rx_rst_n_15     (rx_rst_n[15]),
    .lane_valid_15   (lane_valid[15]),
    .lane_ctrl_15    (lane_ctrl[15]),
    .lane_data_15    (lane_data[15]),
    .egress_valid     (egress_valid),
    .egress_ready     (egress_ready),
    .egress_data      (egress_data),
    .egress_round     (egress_round),
    .egress_beat      (egress_beat),
    .egress_last      (egress_last),
    .egress_error     (egress_error),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .irq              (irq),
    .credit_return    (credit_return),
    .round_tick       (round_tick),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Boards
  // ---------------------------------------------------------------------------

  logic              counting;
  logic [3:0][3:0]   board_clk;
  logic [3:0][3:0]   board_valid;
  logic [3:0][3:0]   board_ctrl;
  logic [3:0][3:0][31:0] board_data;

  for (genvar p = 0; p < 4; p++) begin : g_board
    board_model #(.PORT(p)) u_board (
      .core_clk     (core_clk),
      .credit_pulse (credit_return[p]),
      .counting     (counting),
      .rx_clk       (board_clk[p]),
      .lane_valid   (board_valid[p]),
      .lane_ctrl    (board_ctrl[p]),
      .lane_data    (board_data[p])
    );

    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign rx_clk[4*p+l]     = board_clk[p][l];
      assign lane_valid[4*p+l] = board_valid[p][l];
      assign lane_ctrl[4*p+l]  = board_ctrl[p][l];
      assign lane_data[4*p+l]  = board_data[p][l];
    end
  end

  // ---------------------------------------------------------------------------
  // Failure and pass
  // ---------------------------------------------------------------------------

  bit finished;

  function automatic void fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL test=%s t=%0.3fns cycle=%0d: %s", test_name, $realtime, cycle, message);
      $finish;
    end
  endfunction

  task automatic pass();
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: run did not finish");
  end

  // a data mismatch is reported with the error counters read after it
  string pending_failure;
  bit    failure_pending;

  initial begin
    failure_pending = 1'b0;
    wait (failure_pending);
    report_counters();
    fail(pending_failure);
  end

  function automatic void fail_with_counters(string message);
    if (!failure_pending) begin
      pending_failure = message;
      failure_pending = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Decoder
  // ---------------------------------------------------------------------------

  int   ready_percent;       // 100: always ready
  int   stall_round;         // ready low for one cycle at this round and beat, -1 none
  int   stall_beat;
  bit   hold_ready_low;
  bit   ready_pattern[$];    // one value per cycle, ahead of every other setting

  // The decoder takes every beat presented, so a stall acts two cycles after
  // ready falls, through the block's ready register and output register.
  initial begin
    egress_ready = 1'b0;
    ready_percent = 100;
    stall_round = -1;
    stall_beat = 0;
    hold_ready_low = 1'b0;
    forever begin
      @(negedge core_clk);
      if (ready_pattern.size() > 0)
        egress_ready = ready_pattern.pop_front();
      else if (hold_ready_low)
        egress_ready = 1'b0;
      else if (stall_round >= 0 && egress_valid === 1'b1 && int'(egress_round) == stall_round
               && int'(egress_beat) == stall_beat) begin
        egress_ready = 1'b0;
        stall_round = -1;
      end else
        egress_ready = (rnd(100) < ready_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // Egress, credit and tick monitor
  // ---------------------------------------------------------------------------

  bit          checking;             // reset has acted on the outputs
  int          reset_cycles;
  int          expect_beat;
  bit          round_error;
  logic [1:0]  ready_before;         // egress_ready one and two cycles back
  int          ticks;
  int          rounds_out;
  real         first_beat_time[int];
  int          first_beat_round[$];
  real         first_beat_at[$];
  int          worst_latency;
  int          latency_rounds;
  bit          measure_latency;
  int          round_ends;
  longint      tick_cycle;
  longint      credit_cycle[4];

  initial begin
    checking = 1'b0;
    reset_cycles = 0;
    expect_beat = 0;
    round_error = 1'b0;
    ready_before = 2'b00;
    ticks = 0;
    rounds_out = 0;
    worst_latency = -1000;
    latency_rounds = 0;
    measure_latency = 1'b0;
    counting = 1'b0;
  end

  always @(posedge core_clk) begin
    ready_before <= {ready_before[0], egress_ready === 1'b1};
    if (core_rst_n === 1'b0) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 4) begin
        checking <= 1'b1;
        if (egress_valid !== 1'b0 || credit_return !== 4'b0 || round_tick !== 1'b0)
          fail($sformatf("outputs active during core reset: valid=%b credit=%b tick=%b",
                         egress_valid, credit_return, round_tick));
      end
    end else begin
      reset_cycles <= 0;
    end

    if (checking && core_rst_n === 1'b1) begin
      if ($isunknown({egress_valid, credit_return, round_tick}))
        fail("egress_valid, credit_return or round_tick unknown after reset");
      monitor_egress();
      monitor_credits();
    end
  end

  task automatic monitor_egress();
    string message;
    logic  any_error;

    if (egress_valid === 1'b1 && ready_before[1] !== 1'b1)
      fail($sformatf("egress_valid with egress_ready low two cycles earlier (round %04h beat %0d, ready %b then %b)",
                     egress_round, egress_beat, ready_before[1], ready_before[0]));

    if (expect_beat != 0 && egress_valid !== 1'b1 && ready_before[1] === 1'b1)
      fail($sformatf("gap in readout of round %04h before beat %0d with egress_ready 1 two cycles earlier",
                     model.egress_round, expect_beat));

    if (egress_valid !== 1'b1)
      return;
    if ($isunknown({egress_round, egress_beat, egress_last, egress_error}))
      fail("egress beat fields unknown while egress_valid is 1");

    if (int'(egress_round) != model.egress_round)
      fail($sformatf("egress round %04h, expected %04h", egress_round, model.egress_round));
    if (int'(egress_beat) != expect_beat)
      fail($sformatf("egress beat %0d of round %04h, expected %0d", egress_beat, egress_round, expect_beat));
    if (egress_last !== (expect_beat == 31))
      fail($sformatf("egress_last %b at beat %0d", egress_last, expect_beat));

    if (expect_beat == 0) begin
      first_beat_round.push_back(int'(egress_round));
      first_beat_at.push_back($realtime);
      if (measure_latency)
        note_latency(int'(egress_round), $realtime - period_ns);
    end

    for (int p = 0; p < 4; p++) begin
      message = model.check_quarter(int'(egress_round), p, expect_beat, egress_data[128*p +: 128],
                                    egress_error[p]);
      if (message != "")
        fail_with_counters(message);
    end
    any_error = |egress_error;
    round_error = round_error | any_error;

    if (expect_beat == 31) begin
      // a readout overridden by a BASE write may end without a tick
      if (model.base_overridden && ticks == rounds_out)
        ticks++;
      model.round_done(int'(egress_round), round_error | any_error);
      rounds_out++;
      round_error = 1'b0;
      expect_beat = 0;
    end else
      expect_beat++;
  endtask

  // Latency from the deskew pop of the round's last flit. The buffer write
  // follows the lane pins by LANE_STAGES lane cycles at the port's own rate,
  // the first core edge after it takes the write pointer, and the pop falls
  // in the cycle that begins at the last of CORE_STAGES core edges.
  int ingress_low;
  int ingress_high;

  function automatic void note_latency(int round, real launch);
    real written;
    int  launch_edge;
    int  pop_edge;
    int  take_edge;
    if (!model.round_taken.exists(round))
      return;
    written     = model.round_taken[round] + LANE_STAGES * model.round_lane_period[round];
    launch_edge = int'($floor((launch - core_start) / period_ns + 0.5));
    pop_edge    = int'($floor((written - core_start) / period_ns)) + CORE_STAGES;
    take_edge   = int'($ceil((model.round_taken[round] - core_start) / period_ns));
    if (latency_rounds == 0 || pop_edge - take_edge < ingress_low)
      ingress_low = pop_edge - take_edge;
    if (latency_rounds == 0 || pop_edge - take_edge > ingress_high)
      ingress_high = pop_edge - take_edge;
    latency_rounds++;
    if (launch_edge - pop_edge > worst_latency)
      worst_latency = launch_edge - pop_edge;
  endfunction

  task automatic monitor_credits();
    if (round_tick === 1'b1) begin
      tick_cycle = cycle;
      model.round_tick();
      ticks++;
      round_ends++;
    end
    if (ticks - rounds_out > 2 || ticks < rounds_out)
      fail($sformatf("round_tick count %0d against %0d rounds out", ticks, rounds_out));

    for (int p = 0; p < 4; p++) begin
      if (credit_return[p] === 1'b1) begin
        credit_cycle[p] = cycle;
        if (model.state[p] == PORT_IDLE || model.state[p] == PORT_PENDING)
          fail($sformatf("credit to port %0d while %s", p, model.state[p].name()));
        model.credit_given(p);
        if (model.credits[p] > model.slot_limit(p))
          fail($sformatf("port %0d credit %0d over the slot limit %0d", p, model.credits[p],
                         model.slot_limit(p)));
        if (model.credits[p] > model.ingress_limit(p))
          fail($sformatf("port %0d credit %0d over the ingress limit %0d", p, model.credits[p],
                         model.ingress_limit(p)));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  // Inputs change at the falling cfg_clk edge, and a handshake is seen there
  // from the ready value that the next rising edge will sample.
  int write_done_cycle;
  int read_done_cycle;
  int response_hold;         // cfg cycles that bready and rready stay low after valid, 0 none

  initial response_hold = 0;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b1;
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input int order = 0);
    bit address_done;
    bit data_done;
    bit address_seen;
    bit data_seen;
    bit response_seen;
    int wait_count;

    @(negedge cfg_clk);
    address_done = 1'b0;
    data_done = 1'b0;
    s_axi_bready = (response_hold == 0);
    if (order != 2) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = address;
    end
    if (order != 1) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata  = data;
      s_axi_wstrb  = strobe;
    end
    wait_count = 0;
    while (!(address_done && data_done)) begin
      address_seen = s_axi_awvalid && s_axi_awready === 1'b1;
      data_seen    = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        return;
      end
      if (address_seen) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_seen) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
        write_done_cycle = int'(cycle);
      end
      if (address_done && !data_done && !s_axi_wvalid) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
      end
      if (data_done && !address_done && !s_axi_awvalid) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = address;
      end
      if (++wait_count > 200)
        fail($sformatf("AXI write to %03h not accepted", address));
    end
    wait_count = 0;
    do begin
      response_seen = s_axi_bvalid === 1'b1;
      if (response_seen && s_axi_bresp !== 2'b00)
        fail($sformatf("AXI write to %03h answered %b", address, s_axi_bresp));
      if (response_seen && !s_axi_bready)
        break;
      @(negedge cfg_clk);
      if (cfg_rst_n !== 1'b1)
        return;
      if (++wait_count > 200)
        fail($sformatf("AXI write to %03h has no response", address));
    end while (!response_seen);

    // response held off by the master: it must stay until taken
    if (!s_axi_bready) begin
      repeat (response_hold) begin
        @(negedge cfg_clk);
        if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00)
          fail($sformatf("write response of %03h changed while bready was low", address));
      end
      s_axi_bready = 1'b1;
      @(negedge cfg_clk);
      if (s_axi_bvalid !== 1'b0)
        fail($sformatf("write response of %03h still valid after it was taken", address));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit address_seen;
    bit data_seen;
    int wait_count;

    @(negedge cfg_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_rready  = (response_hold == 0);
    wait_count = 0;
    do begin
      address_seen = s_axi_arready === 1'b1;
      @(negedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        data = 'x;
        return;
      end
      if (++wait_count > 200)
        fail($sformatf("AXI read of %03h not accepted", address));
    end while (!address_seen);
    s_axi_arvalid = 1'b0;
    read_done_cycle = int'(cycle);
    wait_count = 0;
    do begin
      data_seen = s_axi_rvalid === 1'b1;
      data = s_axi_rdata;
      if (data_seen && s_axi_rresp !== 2'b00)
        fail($sformatf("AXI read of %03h answered %b", address, s_axi_rresp));
      if (data_seen && !s_axi_rready)
        break;
      @(negedge cfg_clk);
      if (++wait_count > 200)
        fail($sformatf("AXI read of %03h has no data", address));
    end while (!data_seen);

    // read data held off by the master: it must stay until taken
    if (!s_axi_rready) begin
      repeat (response_hold) begin
        @(negedge cfg_clk);
        if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== data || s_axi_rresp !== 2'b00)
          fail($sformatf("read data of %03h changed while rready was low", address));
      end
      s_axi_rready = 1'b1;
      @(negedge cfg_clk);
      if (s_axi_rvalid !== 1'b0)
        fail($sformatf("read data of %03h still valid after it was taken", address));
    end
    if ($isunknown(data))
      fail($sformatf("AXI read of %03h returned %h", address, data));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // lane resets end after their own count of rx_clk cycles
  int lane_reset_cycles [16];

  for (genvar n = 0; n < 16; n++) begin : g_lane_reset
    initial lane_reset_cycles[n] = 0;

    always @(negedge rx_clk[n]) begin
      if (lane_reset_cycles[n] > 0) begin
        lane_reset_cycles[n] <= lane_reset_cycles[n] - 1;
        if (lane_reset_cycles[n] == 1)
          rx_rst_n[n] <= 1'b1;
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n = '0;
    core_cycles(24);
    model.core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = '1;
    counting = 1'b1;
    core_cycles(8);
  endtask

  // every lane of the ports locked and their deskew aligned
  task automatic wait_aligned(logic [3:0] ports);
    logic [31:0] lock;
    logic [31:0] state;
    logic [15:0] lane_mask;
    lane_mask = '0;
    for (int p = 0; p < 4; p++)
      if (ports[p])
        lane_mask[4*p +: 4] = 4'hF;
    for (int attempt = 0; attempt < 400; attempt++) begin
      axi_read(REG_LANE_LOCK, lock);
      axi_read(REG_PORT_STATE, state);
      if ((lock[15:0] & lane_mask) == lane_mask && (state[15:12] & ports) == ports)
        return;
      core_cycles(20);
    end
    fail($sformatf("ports %b not aligned: LANE_LOCK %04h PORT_STATE %04h", ports, lock[15:0], state[15:0]));
  endtask

  // the board drops its credits before the command, as the interface asks
  task automatic init_port(int port, int round, bit release_started = 1'b0);
    bit accepted;
    model.drop_request[port] = 1'b1;
    for (int i = 0; i < 400 && model.drop_request[port]; i++)
      @(posedge core_clk);
    if (model.drop_request[port])
      fail($sformatf("board %0d did not drop its credits", port));
    accepted = model.port_init(port, round, release_started);
    axi_write(REG_PORT_INIT, {14'h0, port[1:0], round[15:0]});
  endtask

  task automatic set_base(int value);
    model.set_base(value);
    axi_write(REG_BASE, value);
  endtask

  function automatic void plan_rounds(int port, int first, int count, int mix);
    slice_item item;
    for (int r = first; r < first + count; r++)
      for (int s = 0; s < 8; s++) begin
        item = new(port, r, s);
        item.make_mixed(mix);
        model.plan_slice(item, FATE_WRITE);
      end
  endfunction

  function automatic slice_item planned(int port, int round, int slice, int mix);
    slice_item item = new(port, round, slice);
    item.make_mixed(mix);
    return item;
  endfunction

  task automatic wait_released(int count, int limit_cycles);
    for (int i = 0; i < limit_cycles && model.rounds_released < count; i++)
      @(posedge core_clk);
    if (model.rounds_released < count)
      report_counters();
    if (model.rounds_released < count)
      fail($sformatf("%0d rounds released, expected %0d (base %04h)", model.rounds_released, count,
                     model.base));
  endtask

  task automatic wait_plans_sent(int limit_cycles);
    int pending;
    for (int i = 0; i < limit_cycles; i++) begin
      pending = 0;
      for (int p = 0; p < 4; p++)
        pending += model.plan[p].size();
      if (pending == 0)
        return;
      @(posedge core_clk);
    end
    fail("boards still hold planned slices");
  endtask

  // quiet point: credits, counters, interrupts and states against the model
  task automatic settle_and_check(int quiet_cycles = 400);
    logic [31:0] value;
    logic [31:0] state;
    logic [31:0] expected_state;
    int          counter;
    core_cycles(quiet_cycles);

    for (int p = 0; p < 4; p++)
      if (model.state[p] == PORT_UP && model.credits[p] != model.credits_owed(p))
        fail($sformatf("port %0d received %0d credits, rules give %0d (slots %0d, ingress %0d)", p,
                       model.credits[p], model.credits_owed(p), model.slot_limit(p), model.ingress_limit(p)));

    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 4; c++) begin
        axi_read(REG_DISCARD + 12'(16 * p + 4 * c), value);
        counter = int'(value);
        if (counter < model.count_lo[p][c] || counter > model.count_hi[p][c])
          fail($sformatf("counter %03h reads %0d, expected %0d to %0d", REG_DISCARD + 16 * p + 4 * c,
                         counter, model.count_lo[p][c], model.count_hi[p][c]));
      end
    expect_register(REG_ROUNDS, model.rounds_released);
    expect_register(REG_TIMEOUTS, model.rounds_timed_out);
    axi_read(REG_IRQ_STATUS, value);
    if ((value[17:0] & ~model.irq_maybe) !== (model.irq_expected & ~model.irq_maybe) || value[31:18] != 0)
      fail($sformatf("IRQ_STATUS %05h, expected %05h", value, model.irq_expected));

    expected_state = '0;
    for (int p = 0; p < 4; p++) begin
      expected_state[p]     = model.state[p] == PORT_UP;
      expected_state[4 + p] = model.state[p] == PORT_PENDING;
      expected_state[8 + p] = model.state[p] == PORT_DOWN;
    end
    axi_read(REG_PORT_STATE, state);
    if (state[11:0] !== expected_state[11:0] || state[31:16] != 0)
      fail($sformatf("PORT_STATE %04h, expected %03h in bits 11:0", state, expected_state[11:0]));
    expect_register(REG_BASE, model.base);
  endtask

  // counters of every port, printed ahead of a failure
  task automatic report_counters();
    logic [31:0] value;
    string       line;
    line = "counters (discard window duplicate slices):";
    for (int p = 0; p < 4; p++) begin
      line = {line, $sformatf(" port %0d", p)};
      for (int c = 0; c < 4; c++) begin
        axi_read(REG_DISCARD + 12'(16 * p + 4 * c), value);
        line = {line, $sformatf(" %0d/%0d", value, model.count_hi[p][c])};
      end
    end
    axi_read(REG_PORT_STATE, value);
    line = {line, $sformatf(", PORT_STATE %04h", value[15:0])};
    axi_read(REG_IRQ_STATUS, value);
    line = {line, $sformatf(", IRQ_STATUS %05h", value)};
    $display("%s", line);
  endtask

  task automatic clear_irq();
    axi_write(REG_IRQ_STATUS, 32'h3_FFFF);
    model.irq_expected = '0;
    expect_register(REG_IRQ_STATUS, 0);
  endtask

  // bring every port up at round start after alignment
  task automatic start_ports(int start, int timeout_value = -1);
    reset_all();
    if (timeout_value >= 0)
      axi_write(REG_TIMEOUT, timeout_value);
    wait_aligned(4'hF);
    if (start != 0)
      set_base(start);
    for (int p = 0; p < 4; p++)
      init_port(p, start);
  endtask

  function automatic void random_boards(int ppm_mode, bit full_skew);
    for (int p = 0; p < 4; p++) begin
      if (ppm_mode > 0)
        model.ppm[p] = 300.0;
      else if (ppm_mode < 0)
        model.ppm[p] = -300.0;
      else
        model.ppm[p] = real'(rnd(601) - 300);
      for (int l = 0; l < 4; l++)
        model.skew[p][l] = rnd(13);
      if (full_skew) begin
        model.skew[p][rnd(4)] = 0;
        model.skew[p][(p + 1) % 4] = 12;
      end
    end
  endfunction

  // CRC of the specification's worked example
  function automatic void check_encoder();
    logic [95:0]  header;
    logic [127:0] flit;
    logic [31:0]  crc;
    header = '0;
    header[23:0] = 24'h080001;
    crc = crc_flit(32'hFFFF_FFFF, header_flit(header));
    header[63:32] = crc;
    flit = header_flit(header);
    if (crc !== 32'h10A8_9C04 || flit !== 128'h000000FB_0010A8FB_9C0400FB_080001FB)
      fail($sformatf("encoder self-check: CRC %08h flit %h", crc, flit));
  endfunction

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Board set-up per run
  // ---------------------------------------------------------------------------

  function automatic void choose_boards();
    case (test_name)
      "ppm_plus", "paced_plus":   random_boards(1, 1'b1);
      "ppm_minus", "paced_minus": random_boards(-1, 1'b1);
      default:                    random_boards(0, 1'b0);
    endcase
    if (test_name == "reinit") begin
      for (int l = 0; l < 3; l++)
        model.skew[1][l] = 0;
      model.skew[1][3] = 12;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Feeder: keeps the boards of feeding ports supplied with rounds
  // ---------------------------------------------------------------------------

  bit feeding[4];
  int feed_round;

  initial begin
    for (int p = 0; p < 4; p++)
      feeding[p] = 1'b0;
    feed_round = 0;

    // Sampled on the falling edge, because the tasks that set feeding return
    // on a cfg_clk edge, which coincides with a rising core_clk edge
    forever begin
      @(negedge core_clk);
      if (feeding[0] || feeding[1] || feeding[2] || feeding[3]) begin
        bit full_plan;
        full_plan = 1'b0;
        for (int p = 0; p < 4; p++)
          if (feeding[p] && model.plan[p].size() >= 16)
            full_plan = 1'b1;
        if (!full_plan) begin
          for (int p = 0; p < 4; p++)
            if (feeding[p])
              plan_rounds(p, feed_round, 1, 1);
          feed_round = (feed_round + 1) & 'hFFFF;
        end
      end
    end
  end

  task automatic wait_feed_released(int limit_cycles);
    for (int p = 0; p < 4; p++)
      feeding[p] = 1'b0;
    for (int i = 0; i < limit_cycles && model.egress_round != feed_round; i++)
      @(posedge core_clk);
    if (model.egress_round != feed_round)
      fail($sformatf("rounds up to %04h not released, egress at %04h", feed_round, model.egress_round));
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    localparam int ROUNDS = 24;
    localparam int SKIP   = 4;
    real mean;
    int  round_cycles;

    start_ports(0);
    for (int p = 0; p < 4; p++)
      plan_rounds(p, 0, ROUNDS, 1);
    wait_released(ROUNDS, 8000);

    mean = (first_beat_at[ROUNDS - 1] - first_beat_at[SKIP]) / real'(ROUNDS - 1 - SKIP) / period_ns;
    round_cycles = int'(mean);
    for (int r = 1; r < ROUNDS; r++)
      $display("round %0d interval %0.1f", r, (first_beat_at[r] - first_beat_at[r - 1]) / period_ns);
    $display("FIGURE round_cycles %0d", round_cycles);
    if (round_cycles > ROUND_LIMIT)
      fail($sformatf("mean of %0.2f core cycles per round, limit %0d", mean, ROUND_LIMIT));
    settle_and_check();
  endtask

  // ---------------------------------------------------------------------------
  // Runs: ppm_plus, ppm_minus
  // ---------------------------------------------------------------------------

  // Every board leaves one cycle with lane_valid low on its four lanes at
  // the same stream word, twice, in two marker intervals. The marker
  // positions count valid words only, so no lane may lose lock.
  task automatic lane_gaps();
    for (int gap = 0; gap < 2; gap++) begin
      for (int p = 0; p < 4; p++)
        model.gap_word[p] = model.board_position[p] + 32 + rnd(MARKER_SPACING / 2);
      core_cycles(2 * MARKER_SPACING);
    end
  endtask

  task automatic run_ppm();
    localparam int ROUNDS = 32;
    start_ports(0);
    for (int p = 0; p < 4; p++)
      plan_rounds(p, 0, ROUNDS, 0);
    fork
      lane_gaps();
    join_none
    wait_released(ROUNDS, 10000);
    settle_and_check();
    expect_register(REG_LANE_LOCK, 32'h0000_FFFF);
    expect_register(REG_PORT_STATE, 32'h0000_F00F);
    $display("ppm %0.0f: %0d rounds complete, lanes locked, no port down", model.ppm[0], ROUNDS);
  endtask

  // ---------------------------------------------------------------------------
  // Runs: paced_plus, paced_minus
  // ---------------------------------------------------------------------------

  task automatic run_paced();
    localparam int ROUNDS = 12;
    start_ports(0);
    measure_latency = 1'b1;
    for (int r = 0; r < ROUNDS; r++) begin
      for (int p = 0; p < 4; p++)
        plan_rounds(p, r, 1, 1);
      wait_released(r + 1, 3000);
      for (int i = 0; i < 100 && ticks < r + 1; i++)
        @(posedge core_clk);
      core_cycles(32 + 8);
    end
    measure_latency = 1'b0;
    $display("ingress allowance %0d to %0d core cycles from the lane pins to the deskew pop", ingress_low,
             ingress_high);
    $display("FIGURE release_latency %0d", worst_latency);
    if (latency_rounds != ROUNDS)
      fail($sformatf("latency taken over %0d rounds, expected %0d", latency_rounds, ROUNDS));
    if (worst_latency > LATENCY_LIMIT)
      fail($sformatf("release latency %0d core cycles, limit %0d", worst_latency, LATENCY_LIMIT));
    settle_and_check();
  endtask

  // ---------------------------------------------------------------------------
  // Run: stalls
  // ---------------------------------------------------------------------------

  task automatic run_stalls();
    localparam int ROUNDS = 48;
    start_ports(0);
    for (int p = 0; p < 4; p++)
      plan_rounds(p, 0, ROUNDS, 1);

    // ready low for one cycle at each beat position
    for (int r = 0; r < 32; r++) begin
      stall_beat = r;
      stall_round = r;
      wait_released(r + 1, 3000);
      if (stall_round >= 0)
        fail($sformatf("stall at beat %0d of round %0d never applied", r, r));
    end

    ready_percent = 60;
    wait_released(35, 3000);
    ready_percent = 100;

    // ready low while a readout starts, then short gaps at its first beats
    wait_released(36, 3000);
    hold_ready_low = 1'b1;
    core_cycles(150);
    ready_pattern = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
    hold_ready_low = 1'b0;
    for (int i = 0; i < 400 && model.egress_round == 36 && expect_beat == 0; i++)
      @(posedge core_clk);
    if (model.egress_round == 36 && expect_beat == 0)
      fail("round 36 did not start after the decoder became ready");

    // long stall in mid-readout: boards must stop at the slot limit
    for (int i = 0; i < 3000; i++) begin
      @(negedge core_clk);
      if (egress_valid === 1'b1 && egress_round == 16'd36 && egress_beat == 5'd13)
        break;
    end
    hold_ready_low = 1'b1;
    core_cycles(500);
    for (int p = 0; p < 4; p++)
      if (model.credits[p] != model.slot_limit(p))
        fail($sformatf("port %0d holds %0d credits during the stall, slot rule gives %0d", p,
                       model.credits[p], model.slot_limit(p)));
    hold_ready_low = 1'b0;
    wait_released(ROUNDS, 6000);
    settle_and_check();
    backlog();
  endtask

  // Four complete rounds wait behind the decoder. As it resumes, each board
  // is given one round per readout completion, always base + 4, so that the
  // bank is busy and every completion meets staged words of the round four
  // ahead. Duplicates with other data and slices of round + 8 arrive there
  // too, while earlier words wait in the staging.
  task automatic backlog();
    localparam int AHEAD = 16;
    int first;
    int next;

    first = model.base;
    hold_ready_low = 1'b1;
    for (int p = 0; p < 4; p++)
      plan_rounds(p, first, 4, 1);
    wait_plans_sent(3000);
    core_cycles(200);
    if (model.egress_round != first)
      fail($sformatf("round %04h left during the decoder stall", first));

    next = first + 4;
    hold_ready_low = 1'b0;
    while (next < first + 4 + AHEAD) begin
      for (int i = 0; i < 1000 && ((model.base + 4 - next) & 'hFFFF) >= 32768; i++)
        @(posedge core_clk);
      if (((model.base + 4 - next) & 'hFFFF) >= 32768)
        fail($sformatf("base %04h did not reach round %04h - 4", model.base, next));
      for (int p = 0; p < 4; p++)
        plan_backlog_round(p, next);
      next++;
    end
    wait_released(model.rounds_released + ((first + 4 + AHEAD - model.base) & 'hFFFF), 4000);
    settle_and_check();
  endtask

  function automatic void plan_backlog_round(int port, int round);
    slice_item item;
    for (int s = 0; s < 8; s++) begin
      item = planned(port, round, s, 1);
      model.plan_slice(item, FATE_WRITE);
      if (s == 5 && round % 2 == 0)
        model.plan_slice(planned(port, round, s, 1), FATE_DUPLICATE);
      if (s == 6 && round % 2 == 1)
        model.plan_slice(planned(port, round + 8, s, 1), FATE_WINDOW);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Run: errors
  // ---------------------------------------------------------------------------

  function automatic void extra(int port, int round, int slice, fate_t fate, int kind);
    slice_item item = new(port, round, slice);
    case (kind)
      0: begin
        item.make_mixed(1);
        item.break_crc();
      end
      1: begin
        item.make_raw();
        item.encoding = ENC_RESERVED;
        item.seal();
      end
      2: begin
        item.make_sparse(20);
        item.count = 40;
        item.seal();
      end
      3: item.make_mixed(1);
      4: begin
        item.make_raw();
        item.lose_last_flit();
      end
      5: begin
        item.make_sparse(15 + rnd(14));
        item.lose_last_flit();
      end
      default: begin
        item.make_runs(9 + rnd(24));
        item.lose_last_flit();
      end
    endcase
    model.plan_slice(item, fate);
  endfunction

  // header flags lost on every pair of lanes
  localparam logic [3:0] LOST_FLAGS [6] = '{4'b1100, 4'b1010, 4'b0110, 4'b1001, 4'b0101, 4'b0011};

  task automatic run_errors();
    localparam int ROUNDS = 14;
    slice_item item;
    logic [31:0] value;

    start_ports(0, 400);
    for (int r = 0; r < ROUNDS; r++)
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 8; s++) begin
          if (p == 0 && r == 2 && s == 3)
            extra(0, r, s, FATE_DISCARD, 0);
          if (p == 0 && r == 6 && s == 2)
            extra(0, r, s, FATE_DISCARD, 4);
          if (p == 0 && r == 8 && (s == 0 || s == 6)) begin
            extra(0, r, s, FATE_DISCARD, 5);
            extra(0, r, s, FATE_DISCARD, 6);
          end
          if (p == 1 && r == 2 && s == 0) begin
            extra(1, r, s, FATE_DISCARD, 0);
            extra(1, r, s, FATE_DISCARD, 0);
            extra(1, r, s, FATE_DISCARD, 0);
            extra(1, r, s, FATE_DISCARD, 1);
            extra(1, r, s, FATE_DISCARD, 2);
          end

          item = new(p, r, s);
          if (r == 5 && p == 0 && s == 5) begin
            item.make_raw();
            item.flip_length_bit(2);
            model.plan_slice(item, FATE_DISCARD);
          end else if (r == 5 && p == 1 && s == 2) begin
            item.make_sparse(1 + rnd(14));
            item.flip_length_bit(1);
            model.plan_slice(item, FATE_DISCARD);
          end else if (r == 5 && p == 2 && s == 7) begin
            item.make_mixed(1);
            item.break_crc();
            model.plan_slice(item, FATE_DISCARD);
          end else if (r == 4 && s < 6) begin
            item.make_mixed(1);
            item.lose_header_flags(LOST_FLAGS[s]);
            model.plan_slice(item, FATE_WRITE);
          end else if (r == 4) begin
            item.make_raw();
            item.stray_header_flag((p + 2 * (s - 6)) % 4);
            model.plan_slice(item, FATE_WRITE);
          end else begin
            item.make_mixed(1);
            model.plan_slice(item, FATE_WRITE);
          end

          if (p == 2 && r == 3 && s == 1) begin
            extra(2, r + 8, s, FATE_WINDOW, 3);
            extra(2, 'hFFFF, s, FATE_WINDOW, 3);
          end
          if (p == 3 && r == 3 && s == 2)
            extra(3, r, s, FATE_DUPLICATE, 3);
          if (p < 2 && r == 3 && s == 5) begin
            extra(p, r, s, FATE_DUPLICATE, 3);
            extra(p, r + 8, s, FATE_WINDOW, 3);
          end
          if (p == 3 && r == 7 && s == 4) begin
            extra(3, r + 9, s, FATE_WINDOW, 3);
            extra(3, 'hFFF0, s, FATE_WINDOW, 3);
            extra(3, r, s, FATE_DUPLICATE, 3);
            extra(3, r, s, FATE_DISCARD, 0);
          end
        end
    wait_released(ROUNDS, 12000);
    settle_and_check();
    if (model.rounds_timed_out != 1)
      fail($sformatf("%0d rounds timed out, expected only round 5", model.rounds_timed_out));

    // W1C of a subset, then the interrupt output
    axi_write(REG_IRQ_STATUS, 32'h0000_00F0);
    model.irq_expected[7:4] = 4'h0;
    expect_register(REG_IRQ_STATUS, model.irq_expected);
    axi_write(REG_IRQ_ENABLE, 32'h0001_0000);
    core_cycles(8);
    if (irq !== 1'b1)
      fail("irq low with the timeout bit set and enabled");
    axi_write(REG_IRQ_ENABLE, 32'h0000_00F0);
    core_cycles(8);
    if (irq !== 1'b0)
      fail("irq high with only cleared bits enabled");
    axi_write(REG_IRQ_ENABLE, 32'h0000_0800);
    core_cycles(8);
    if (irq !== 1'b1)
      fail("irq low with window bit of port 3 set and enabled");
    clear_irq();
    core_cycles(8);
    if (irq !== 1'b0)
      fail("irq high after every bit was cleared");
    axi_read(REG_IRQ_ENABLE, value);
    if (value !== 32'h0000_0800)
      fail($sformatf("IRQ_ENABLE reads %08h", value));
    many_duplicates();
  endtask

  // Every port is re-initialized at base three times. Each time its board
  // sends slice 0 of base and then copies with other data until its slot
  // credits run out, so that every duplicate counter passes 128.
  task automatic many_duplicates();
    localparam int BATCHES = 3;
    int round;
    int copies;

    round = model.base;
    axi_write(REG_CONTROL, 0);
    for (int batch = 0; batch < BATCHES; batch++) begin
      copies = (batch < BATCHES - 1) ? SLOT_CREDITS - 1 : 8;
      for (int p = 0; p < 4; p++) begin
        init_port(p, round);
        model.plan_slice(planned(p, round, 0, 1), FATE_WRITE);
        for (int i = 0; i < copies; i++)
          model.plan_slice(planned(p, round, 0, 1), FATE_DUPLICATE);
      end
      wait_plans_sent(4000);

      // the last copies reach the top before the next PORT_INIT flushes the port
      core_cycles(200);
    end
    axi_write(REG_CONTROL, 1);
    wait_released(model.rounds_released + 1, 2000);
    settle_and_check(200);
    for (int p = 0; p < 4; p++)
      if (model.count_lo[p][2] < 128)
        fail($sformatf("port %0d has %0d duplicates, expected at least 128", p, model.count_lo[p][2]));
    $display("duplicate counters %0d %0d %0d %0d", model.count_lo[0][2], model.count_lo[1][2],
             model.count_lo[2][2], model.count_lo[3][2]);
  endtask

  // ---------------------------------------------------------------------------
  // Run: timeout
  // ---------------------------------------------------------------------------

  // the lost slice is sent with a broken CRC, so that it still takes its credit
  function automatic void plan_skipping(int port, int first, int count, int skip_round, int skip_slice);
    slice_item item;
    for (int r = first; r < first + count; r++)
      for (int s = 0; s < 8; s++) begin
        item = planned(port, r, s, 1);
        if (r == skip_round && s == skip_slice) begin
          item.break_crc();
          model.plan_slice(item, FATE_DISCARD);
        end else
          model.plan_slice(item, FATE_WRITE);
      end
  endfunction

  task automatic run_timeout();
    localparam int ROUNDS = 20;
    slice_item late;
    int        start_cycle;

    start_ports(0, 300);
    plan_skipping(0, 0, 11, -1, 0);
    plan_skipping(1, 0, ROUNDS, 2, 4);
    plan_skipping(2, 0, 6, 5, 6);
    plan_skipping(3, 0, 9, 8, 1);

    // late slice while its round is being read out
    for (int i = 0; i < 6000; i++) begin
      @(negedge core_clk);
      if (egress_valid === 1'b1 && egress_round == 16'd5 && egress_beat == 5'd0)
        break;
    end
    if (!(egress_valid === 1'b1 && egress_round == 16'd5))
      fail("round 5 never reached the egress");
    hold_ready_low = 1'b1;
    late = planned(2, 5, 6, 1);
    model.plan_slice(late, FATE_WINDOW);
    for (int i = 0; i < 400 && !late.sent; i++)
      @(posedge core_clk);
    if (!late.sent)
      fail("late slice of round 5 not sent");
    core_cycles(80);
    hold_ready_low = 1'b0;
    plan_skipping(2, 6, ROUNDS - 6, -1, 0);

    // late slice after its round was read out
    wait_released(9, 4000);
    late = planned(3, 8, 1, 1);
    model.plan_slice(late, FATE_WINDOW);
    plan_skipping(3, 9, ROUNDS - 9, -1, 0);

    // timeout disabled while round 11 lacks a slice
    axi_write(REG_CONTROL, 0);
    plan_skipping(0, 11, 3, 11, 0);
    wait_released(11, 4000);
    core_cycles(900);
    if (model.rounds_released != 11)
      fail($sformatf("round released with the timeout disabled (%0d released)", model.rounds_released));
    axi_write(REG_CONTROL, 1);
    start_cycle = int'(cycle);
    wait_released(12, 400);
    if (int'(cycle) - start_cycle > 300 + 40)
      fail($sformatf("round 11 released %0d cycles after the timeout was enabled", int'(cycle) - start_cycle));

    // TIMEOUT lowered below a running count expires at once
    axi_write(REG_TIMEOUT, 32'h0000_FFFF);
    plan_skipping(0, 14, 1, 14, 3);
    wait_released(14, 3000);
    core_cycles(500);
    if (model.rounds_released != 14)
      fail("round 14 released before its timeout");
    axi_write(REG_TIMEOUT, 300);
    start_cycle = int'(cycle);
    wait_released(15, 200);
    if (int'(cycle) - start_cycle > 40)
      fail($sformatf("round 14 released %0d cycles after TIMEOUT fell below its count", int'(cycle) - start_cycle));

    plan_skipping(0, 15, ROUNDS - 15, -1, 0);
    wait_released(ROUNDS, 8000);
    settle_and_check(200);
    if (model.rounds_timed_out != 5)
      fail($sformatf("%0d rounds timed out, expected 5", model.rounds_timed_out));
    late_slice_sweep(ROUNDS);
    held_credits();
    late_slice_epochs('h0204, late_offset);
    late_slice_epochs('h0304, late_offset - 2);
  endtask

  // Board 0 holds its credits while its rounds leave by the timeout, until
  // its slot counter has saturated. Its stale slices then fail the window
  // check, and PORT_INIT brings it back.
  task automatic held_credits();
    int first;
    int rounds;
    int released;
    slice_item item;

    first = model.base;
    feed_round = first;
    for (int p = 1; p < 4; p++)
      feeding[p] = 1'b1;

    // The other ports run ahead before the timeout is shortened. Their
    // banks then have 48 write cycles for the 32 words of each round.
    wait_released(model.rounds_released + 2, 3000);
    axi_write(REG_TIMEOUT, 48);
    rounds = (SLOT_MAX - model.slots_left[0]) / 8 + 2;
    released = model.rounds_released;
    wait_released(released + rounds, 150 * rounds);
    $display("port 0 held its credits through %0d rounds from %04h, %0d slots owed", rounds, first,
             model.slots_left[0]);

    for (int s = 0; s < 8; s++) begin
      item = planned(0, first, s, 1);
      model.plan_slice(item, FATE_WINDOW);
    end
    for (int i = 0; i < 2000 && !item.sent; i++)
      @(posedge core_clk);
    if (!item.sent)
      fail("stale slices of port 0 not sent");
    core_cycles(200);

    axi_write(REG_TIMEOUT, 300);
    $display("port 0 restarted at %0.1f ns: base %04h, feed round %04h", $realtime, model.base, feed_round);
    restart_port(0, 1'b0);
    wait_released(model.rounds_released + 8, 8000);
    wait_feed_released(8000);
    settle_and_check(200);
  endtask

  // Slice 7 of port 1 is sent at an offset from the expected expiry of the
  // stall timer. A search finds the first offset at which the round times
  // out, and the offsets just after it split the slice across the release.
  localparam int LATE_TIMEOUT = 150;
  localparam int LATE_PORT    = 1;

  int late_offset;

  task automatic late_slice_trial(int round, int offset, bit stall, output bit timed_out);
    slice_item late;
    longint    expiry;
    int        timed_out_before;

    for (int i = 0; i < 3000 && model.base != round; i++)
      @(posedge core_clk);
    if (model.base != round)
      fail($sformatf("round %04h never became base", round));
    expiry = tick_cycle + LATE_TIMEOUT;
    while (cycle < expiry + offset)
      @(posedge core_clk);
    late = planned(LATE_PORT, round, 7, 1);
    model.plan_slice(late, FATE_LATE);
    for (int s = 0; s < 7; s++)
      model.plan_slice(planned(LATE_PORT, round + 1, s, 1), FATE_WRITE);

    if (stall) begin
      for (int i = 0; i < 600; i++) begin
        @(negedge core_clk);
        if (egress_valid === 1'b1 && int'(egress_round) == round && egress_beat == 5'd2)
          break;
      end
      hold_ready_low = 1'b1;
      core_cycles(40);
      hold_ready_low = 1'b0;
    end

    timed_out_before = model.rounds_timed_out;
    wait_released(model.rounds_released + 1, 3000);
    timed_out = model.rounds_timed_out != timed_out_before;
    model.late_outcome(late, timed_out);
    expect_register(REG_TIMEOUTS, model.rounds_timed_out);
    $display("late slice of round %04h at offset %0d, stall %0d: %0s", round, offset, stall,
             timed_out ? "round timed out" : "round complete");
  endtask

  task automatic late_slice_sweep(int first);
    localparam int TRIALS = 14;
    int round;
    int early;
    int late;
    int middle;
    bit timed_out;

    axi_write(REG_TIMEOUT, LATE_TIMEOUT);
    for (int p = 0; p < 4; p++)
      if (p != LATE_PORT)
        plan_rounds(p, first, TRIALS + 10, 1);
    for (int s = 0; s < 7; s++)
      model.plan_slice(planned(LATE_PORT, first, s, 1), FATE_WRITE);

    round = first;
    early = -100;
    late = 20;
    while (late - early > 1) begin
      middle = (early + late) / 2;
      late_slice_trial(round, middle, 1'b0, timed_out);
      round++;
      if (timed_out)
        late = middle;
      else
        early = middle;
    end
    late_offset = late;
    middle = TRIALS - (round - first);
    for (int step = 0; step < middle; step++) begin
      late_slice_trial(round, late + step % 4, step >= 4, timed_out);
      round++;
    end

    model.plan_slice(planned(LATE_PORT, round, 7, 1), FATE_WRITE);
    plan_rounds(LATE_PORT, round + 1, first + TRIALS + 9 - round, 1);
    wait_released(model.rounds_released + (first + TRIALS + 10 - round), 8000);
    settle_and_check(200);
  endtask

  // After a core reset every slot epoch is 0. With base at a round of slot
  // 4, slots 4 to 7 finish their first readout ahead of slots 0 to 3. Slices
  // split across the release of the rounds in slots 0 to 3 must not reach
  // the rounds 8 later, which use the same slots.
  task automatic late_slice_epochs(int first, int offset);
    localparam int ROUNDS = 16;
    bit timed_out;

    reset_all();
    axi_write(REG_TIMEOUT, LATE_TIMEOUT);
    wait_aligned(4'hF);
    set_base(first);
    for (int p = 0; p < 4; p++)
      init_port(p, first);
    for (int p = 0; p < 4; p++)
      if (p != LATE_PORT)
        plan_rounds(p, first, ROUNDS, 1);
    plan_rounds(LATE_PORT, first, 4, 1);
    for (int s = 0; s < 7; s++)
      model.plan_slice(planned(LATE_PORT, first + 4, s, 1), FATE_WRITE);

    for (int step = 0; step < 4; step++)
      late_slice_trial(first + 4 + step, offset + step, 1'b0, timed_out);

    model.plan_slice(planned(LATE_PORT, first + 8, 7, 1), FATE_WRITE);
    plan_rounds(LATE_PORT, first + 9, ROUNDS - 9, 1);
    wait_released(ROUNDS, 8000);
    settle_and_check(200);
  endtask

  // ---------------------------------------------------------------------------
  // Run: reinit
  // ---------------------------------------------------------------------------

  // software restart of one port after it went down
  task automatic restart_port(int port, bit try_reject, int after = -1);
    logic [31:0] state;
    int          start;
    int          behind;

    wait_aligned(4'b0001 << port);
    if (try_reject) begin
      behind = (model.base - 1) & 'hFFFF;
      init_port(port, behind);
      axi_read(REG_PORT_STATE, state);
      if (state[8 + port] !== 1'b1 || state[4 + port] !== 1'b0)
        fail($sformatf("rejected PORT_INIT changed the state of port %0d: %04h", port, state[15:0]));
      axi_read(REG_IRQ_STATUS, state);
      if (state[IRQ_INIT_REJECT] !== 1'b1)
        fail("init_reject not set by a start round behind base");
    end

    start = (model.base + 3) & 'hFFFF;
    if (model.any_started[port] && ((model.last_round_started[port] + 1 - start) & 'hFFFF) < 32768)
      start = (model.last_round_started[port] + 1) & 'hFFFF;
    if (after >= 0 && ((start - after - 1) & 'hFFFF) >= 32768)
      start = (after + 1) & 'hFFFF;
    while (((feed_round - start) & 'hFFFF) >= 32768) begin
      for (int p = 0; p < 4; p++)
        if (feeding[p])
          plan_rounds(p, feed_round, 1, 1);
      feed_round = (feed_round + 1) & 'hFFFF;
    end
    init_port(port, start);
    axi_read(REG_PORT_STATE, state);
    if (((start - model.base) & 'hFFFF) > 1 && state[4 + port] !== 1'b1)
      fail($sformatf("port %0d not PENDING after PORT_INIT: %04h", port, state[15:0]));
    for (int r = start; ((feed_round - r) & 'hFFFF) != 0 && ((feed_round - r) & 'hFFFF) < 32768; r++)
      plan_rounds(port, r & 'hFFFF, 1, 1);
    feeding[port] = 1'b1;
  endtask

  // a port that fails: the model and its board forget what is in flight
  task automatic lose_port(int port);
    feeding[port] = 1'b0;
    model.port_lost(port);
    model.drop_request[port] = 1'b1;
    for (int i = 0; i < 200 && model.drop_request[port]; i++)
      @(posedge core_clk);
    model.drop_plan(port);
  endtask

  task automatic wait_port_down(int port);
    logic [31:0] state;
    for (int attempt = 0; attempt < 200; attempt++) begin
      axi_read(REG_PORT_STATE, state);
      if (state[8 + port] === 1'b1)
        return;
      core_cycles(10);
    end
    fail($sformatf("port %0d never went DOWN", port));
  endtask

  // PORT_INIT for port 0 at the base it already filled: old presence cleared
  task automatic reinit_filled_port();
    logic [31:0] value;

    plan_rounds(0, 0, 8, 1);
    wait_plans_sent(2000);
    for (int i = 0; i < 40; i++) begin
      axi_read(REG_SLICES, value);
      if (value == 32'd64)
        break;
      core_cycles(20);
    end
    if (value != 32'd64)
      fail($sformatf("port 0 wrote %0d slices of rounds 0 to 7, expected 64", value));

    init_port(0, 0);
    plan_rounds(0, 0, 8, 1);
    for (int p = 1; p < 4; p++)
      plan_rounds(p, 0, 8, 1);
    wait_released(8, 6000);
    settle_and_check(200);
  endtask

  // a start round equal to base, written while base is being read out
  task automatic reinit_during_readout(int port);
    logic [31:0] state;

    for (int i = 0; i < 3000; i++) begin
      @(negedge core_clk);
      if (egress_valid === 1'b1 && int'(egress_round) == model.base && egress_beat == 5'd4)
        break;
    end
    if (!(egress_valid === 1'b1 && int'(egress_round) == model.base))
      fail("no readout of base to meet the PORT_INIT");
    hold_ready_low = 1'b1;
    core_cycles(4);
    init_port(port, model.base, 1'b1);
    axi_read(REG_PORT_STATE, state);
    if (state[8 + port] !== 1'b1 || state[4 + port] !== 1'b0 || state[port] !== 1'b0)
      fail($sformatf("PORT_INIT at base during its readout changed port %0d: %04h", port, state[15:0]));
    axi_read(REG_IRQ_STATUS, state);
    if (state[IRQ_INIT_REJECT] !== 1'b1)
      fail("init_reject not set by a start round equal to base during its readout");
    hold_ready_low = 1'b0;

    // start round behind base
    axi_write(REG_IRQ_STATUS, 32'h0002_0000);
    init_port(port, (model.base - 1) & 'hFFFF);
    axi_read(REG_PORT_STATE, state);
    if (state[8 + port] !== 1'b1 || state[4 + port] !== 1'b0)
      fail($sformatf("PORT_INIT behind base changed the state of port %0d: %04h", port, state[15:0]));
    axi_read(REG_IRQ_STATUS, state);
    if (state[IRQ_INIT_REJECT] !== 1'b1)
      fail("init_reject not set by a start round behind base");
  endtask

  // PORT_INIT with S = base + 1 swept across the completion of base
  task automatic reinit_meets_completion(int port);
    int     start;
    longint written;

    axi_write(REG_TIMEOUT, 100);
    for (int delay = 0; delay < 24; delay++) begin
      init_port(port, (model.base + 40) & 'hFFFF);
      for (int i = 0; i < 3000; i++) begin
        @(negedge core_clk);
        if (egress_valid === 1'b1 && egress_beat == 5'd8)
          break;
      end
      if (int'(egress_round) != model.base)
        fail($sformatf("readout of round %04h while the model's base is %04h", egress_round, model.base));
      start = (model.base + 1) & 'hFFFF;
      core_cycles(delay);
      credit_cycle[port] = -1;
      void'(model.port_init(port, start));
      axi_write(REG_PORT_INIT, {14'h0, port[1:0], start[15:0]});
      written = write_done_cycle;
      for (int i = 0; i < 400 && credit_cycle[port] < 0; i++)
        @(posedge core_clk);
      if (credit_cycle[port] < 0)
        fail($sformatf("port %0d not UP after PORT_INIT with S = %04h, %0d cycles into the readout",
                       port, start, delay));
      $display("PORT_INIT delay %0d: written at %0d, round_tick at %0d, first credit at %0d", delay, written,
               tick_cycle, credit_cycle[port]);

      // the ingress credits of the port come in a burst, let it end
      while (cycle - credit_cycle[port] < 24)
        @(posedge core_clk);
    end
    axi_write(REG_TIMEOUT, 300);
  endtask

  // Board 0 sends raw slices without credits while three lanes drop 240
  // words, so that the buffer of the fourth lane fills alone. Its overflow
  // must take the port down while the other lanes are still silent, before
  // a misalignment could. Each lane of the port takes a turn.
  localparam int PAUSE_WORDS = 240;

  bit overflow_trial;

  task automatic overflow_lane(int port, int lane);
    logic [31:0] value;

    for (int i = 0; i < 8000 && !ports_up(4'b0001 << port); i++)
      @(posedge core_clk);
    if (!ports_up(4'b0001 << port))
      fail($sformatf("port %0d not UP before the overflow of lane %0d", port, lane));
    lose_port(port);
    model.flood[port] = 1'b1;
    for (int l = 0; l < 4; l++)
      if (l != lane)
        model.pause_words[port][l] = PAUSE_WORDS;
    wait_port_down(port);
    if (model.pause_words[port][(lane + 1) % 4] == 0)
      fail($sformatf("port %0d went DOWN only after its paused lanes resumed, not at the overflow of lane %0d",
                     port, lane));
    for (int i = 0; i < 2000 && model.pause_words[port][(lane + 1) % 4] > 0; i++)
      @(posedge core_clk);
    model.flood[port] = 1'b0;
    core_cycles(100);
    axi_read(REG_PORT_STATE, value);
    if (value[port] !== 1'b0 || value[8 + port] !== 1'b1)
      fail($sformatf("port %0d not DOWN after lane %0d overflowed: %04h", port, lane, value[15:0]));
    restart_port(port, 1'b0);
  endtask

  // PORT_INIT for another port, rejected because its start round is behind base
  task automatic reject_behind(int port);
    int behind;
    behind = (model.base - 1) & 'hFFFF;
    void'(model.port_init(port, behind));
    axi_write(REG_PORT_INIT, {14'h0, port[1:0], behind[15:0]});
  endtask

  function automatic bit ports_up(logic [3:0] ports);
    for (int p = 0; p < 4; p++)
      if (ports[p] && model.state[p] != PORT_UP)
        return 1'b0;
    return 1'b1;
  endfunction

  // one lane reset in each port, a different lane in each
  task automatic lanes_down(logic [3:0] ports);
    for (int p = 0; p < 4; p++)
      if (ports[p]) begin
        lane_reset_cycles[4 * p + (p + 2) % 4] = 8;
        rx_rst_n[4 * p + (p + 2) % 4] = 1'b0;
        lose_port(p);
      end
    wait (rx_rst_n === 16'hFFFF);
    for (int p = 0; p < 4; p++)
      if (ports[p])
        wait_port_down(p);
  endtask

  // Ports 0 to 2 go down by a lane reset each and are brought back at three
  // different start rounds, and a rejected PORT_INIT follows while they are
  // PENDING. Port 3 then does the same alone. Each port must come up at its
  // own start round.
  task automatic pending_starts();
    int after;

    for (int i = 0; i < 6000 && !ports_up(4'hF); i++)
      @(posedge core_clk);
    if (!ports_up(4'hF))
      fail("ports not UP before the pending start trial");
    lanes_down(4'b0111);
    after = -1;
    for (int p = 0; p < 3; p++) begin
      restart_port(p, 1'b0, after);
      after = model.start_round[p];
    end
    reject_behind(3);
    for (int i = 0; i < 6000 && !ports_up(4'b0111); i++)
      @(posedge core_clk);
    if (!ports_up(4'b0111))
      fail("ports 0 to 2 did not reach their start rounds");
    wait_released(model.rounds_released + 2, 4000);

    lanes_down(4'b1000);
    restart_port(3, 1'b0);
    reject_behind(0);
  endtask

  task automatic run_reinit();
    start_ports(0);
    reinit_filled_port();

    axi_write(REG_TIMEOUT, 300);
    feed_round = 8;
    for (int p = 0; p < 4; p++)
      feeding[p] = 1'b1;
    wait_released(11, 4000);

    // lock loss on lane 0 of port 1, whose lane 3 lags by 12 words
    model.kill_marker[1] = 0;
    lose_port(1);
    wait_port_down(1);
    reinit_during_readout(1);
    reinit_meets_completion(1);
    restart_port(1, 1'b0);
    if (overflow_trial)
      for (int lane = 0; lane < 4; lane++)
        overflow_lane(0, lane);
    pending_starts();
    wait_released(model.rounds_released + 8, 8000);
    wait_feed_released(8000);
    settle_and_check();
  endtask

  // ---------------------------------------------------------------------------
  // Run: resets
  // ---------------------------------------------------------------------------

  task automatic cfg_reset_in_write(int offset);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;

    axi_read(REG_TIMEOUT, old_value);
    new_value = 300 + offset + 1;
    write_done_cycle = -1;
    fork
      axi_write(REG_TIMEOUT, new_value);
    join_none
    for (int i = 0; i < 100 && write_done_cycle < 0; i++)
      @(posedge core_clk);
    while (int'(cycle) < write_done_cycle + offset)
      @(posedge core_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0
        || s_axi_rvalid !== 1'b0 || irq !== 1'b0)
      fail("AXI outputs or irq active during cfg reset");
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    axi_read(REG_TIMEOUT, value);
    if (value !== old_value && value !== new_value)
      fail($sformatf("TIMEOUT %08h after cfg reset in a write, expected %08h or %08h", value, old_value,
                     new_value));
    expect_register(REG_IRQ_ENABLE, 32'h0000_1000);
    expect_register(REG_CONTROL, 1);
    expect_register(REG_ID, BLOCK_ID);
  endtask

  task automatic core_reset_in_write(int offset, bit with_others);
    logic [31:0] state;
    int          new_base;

    write_done_cycle = -1;
    fork
      axi_write(REG_TIMEOUT, 500);
    join_none
    for (int i = 0; i < 100 && write_done_cycle < 0; i++)
      @(posedge core_clk);
    while (int'(cycle) < write_done_cycle + offset)
      @(posedge core_clk);

    for (int p = 0; p < 4; p++)
      feeding[p] = 1'b0;
    core_rst_n = 1'b0;
    if (with_others) begin
      cfg_rst_n = 1'b0;
      for (int n = 0; n < 16; n++)
        lane_reset_cycles[n] = 8;
      rx_rst_n = '0;
      fork
        begin
          repeat (4) @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
        end
      join_none
    end
    repeat (16) @(posedge core_clk);
    @(negedge core_clk);

    // the model and the boards start again with the block
    // Plans are dropped ahead of the model reset, because dropping takes the
    // unsent slices off the counters and would leave them below zero.
    for (int p = 0; p < 4; p++) begin
      model.drop_request[p] = 1'b1;
      model.drop_plan(p);
    end
    model.core_reset();
    expect_beat = 0;
    round_error = 1'b0;
    ticks = 0;
    rounds_out = 0;
    core_rst_n = 1'b1;
    axi_read(REG_PORT_STATE, state);
    if (state[11:0] !== 12'h000)
      fail($sformatf("PORT_STATE %04h right after core reset", state[15:0]));
    if (with_others)
      wait (rx_rst_n === 16'hFFFF);
    expect_register(REG_TIMEOUT, 32'h0000_0800);
    expect_register(REG_BASE, 0);
    expect_register(REG_ROUNDS, 0);

    wait_aligned(4'hF);
    axi_write(REG_TIMEOUT, 300);
    axi_write(REG_IRQ_ENABLE, 32'h0000_1000);
    new_base = rnd(65536);
    set_base(new_base);
    feed_round = new_base;
    for (int p = 0; p < 4; p++)
      init_port(p, new_base);

    // The feeder plans rounds for every fed port at once, so all ports join
    // it together; one at a time, the later ports would plan from base + 2.
    for (int p = 0; p < 4; p++)
      feeding[p] = 1'b1;
  endtask

  task automatic lane_reset(int port, int lane);
    int n = 4 * port + lane;
    core_cycles(rnd(200));
    $display("lane reset of lane %0d at %0.1f ns", n, $realtime);
    lane_reset_cycles[n] = 8;
    rx_rst_n[n] = 1'b0;
    lose_port(port);
    wait (rx_rst_n[n] === 1'b1);
    wait_port_down(port);
    restart_port(port, 1'b0);
  endtask

  task automatic run_resets();
    start_ports(0, 300);
    axi_write(REG_IRQ_ENABLE, 32'h0000_1000);
    feed_round = 0;
    for (int p = 0; p < 4; p++)
      feeding[p] = 1'b1;
    wait_released(2, 4000);

    for (int offset = 0; offset < 4; offset++) begin
      core_cycles(20 + rnd(100));
      $display("cfg reset %0d cycles after a write at %0.1f ns", offset, $realtime);
      cfg_reset_in_write(offset);
    end

    // Port first, then lane, in statements of their own: simulators differ
    // in the order in which they evaluate a call's arguments
    begin
      int reset_port;
      reset_port = 1 + rnd(2);
      lane_reset(reset_port, rnd(4));
    end
    wait_released(model.rounds_released + 2, 6000);
    lane_reset(3, rnd(4));
    wait_released(model.rounds_released + 2, 6000);

    for (int offset = 0; offset < 4; offset++) begin
      core_cycles(20 + rnd(100));
      $display("core reset %0d cycles after a write at %0.1f ns", offset, $realtime);
      core_reset_in_write(offset, 1'b0);
      wait_released(2, 6000);
    end

    core_cycles(rnd(100));
    $display("all resets together at %0.1f ns", $realtime);
    core_reset_in_write(rnd(4), 1'b1);
    wait_released(2, 6000);
    wait_feed_released(8000);
    settle_and_check();
  endtask

  // ---------------------------------------------------------------------------
  // Run: registers
  // ---------------------------------------------------------------------------

  task automatic wait_board_word(int port, longint word);
    for (int i = 0; i < 4000 && model.board_position[port] < word; i++)
      @(posedge core_clk);
    if (model.board_position[port] < word)
      fail($sformatf("board %0d did not reach word %0d", port, word));
  endtask

  task automatic expect_lanes(int port, longint word, logic [3:0] lock, bit aligned);
    logic [31:0] value;
    wait_board_word(port, word);
    axi_read(REG_LANE_LOCK, value);
    if (value[4*port +: 4] !== lock)
      fail($sformatf("lanes of port %0d locked %b at word %0d, expected %b", port, value[4*port +: 4],
                     word, lock));
    axi_read(REG_PORT_STATE, value);
    if (value[12 + port] !== aligned)
      fail($sformatf("port %0d aligned %b at word %0d, expected %b", port, value[12 + port], word, aligned));
  endtask

  // Lanes 0 and 1 of port 0 are reset between two markers. Lane 0 then
  // misses the second marker after the reset and lane 1 sees a stray marker
  // 100 words after the first, so they lock two and one marker intervals late.
  task automatic lock_search();
    localparam int MARGIN = 60;
    longint first;

    wait_aligned(4'b0001);
    while (model.board_position[0] % MARKER_SPACING < 24 || model.board_position[0] % MARKER_SPACING > 64)
      @(posedge core_clk);
    first = (model.board_position[0] / MARKER_SPACING + 1) * MARKER_SPACING;
    for (int lane = 0; lane < 2; lane++) begin
      lane_reset_cycles[lane] = 8;
      rx_rst_n[lane] = 1'b0;
    end
    model.patch(0, 0, first + MARKER_SPACING, CODE_IDLE);
    model.patch(0, 1, first + 100, CODE_MARKER);

    // unlocked by the reset, before the first marker after it
    expect_lanes(0, first - MARKER_SPACING / 2, 4'b1100, 1'b0);
    expect_lanes(0, first + MARKER_SPACING + MARGIN, 4'b1100, 1'b0);
    expect_lanes(0, first + 2 * MARKER_SPACING + MARGIN, 4'b1110, 1'b0);
    expect_lanes(0, first + 3 * MARKER_SPACING + MARGIN, 4'b1111, 1'b1);
    expect_register(REG_PORT_STATE, 0, 32'h0000_0FFF);

    // lane 0 misses a marker on the last word before its release
    timed_lane_reset(0, 1'b0, first);
    expect_lanes(0, first + MARKER_SPACING / 2, 4'b1110, 1'b0);
    expect_lanes(0, first + MARKER_SPACING + MARGIN, 4'b1110, 1'b0);
    expect_lanes(0, first + 2 * MARKER_SPACING + MARGIN, 4'b1111, 1'b1);

    // and sees one on the first word after it
    timed_lane_reset(0, 1'b1, first);
    expect_lanes(0, first + MARKER_SPACING / 2, 4'b1110, 1'b0);
    expect_lanes(0, first + MARKER_SPACING + MARGIN, 4'b1111, 1'b1);
  endtask

  // A lane of port 0 leaves a reset of 8 rx_clk cycles between two rising
  // edges. Its two synchronizer stages then ignore the word taken at the
  // second rising edge after the release and let the third one in. The
  // next marker but one falls on the last word ignored or on the first
  // word taken.
  task automatic timed_lane_reset(int lane, bit first_taken, output longint marker);
    longint release_edge;
    marker = (model.board_position[0] / MARKER_SPACING + 2) * MARKER_SPACING;
    release_edge = marker + model.skew[0][lane] - (first_taken ? 1 : 0);
    @(negedge rx_clk[lane]);
    while (g_board[0].u_board.lane_cycle[lane] < release_edge - 8)
      @(negedge rx_clk[lane]);
    rx_rst_n[lane] = 1'b0;
    while (g_board[0].u_board.lane_cycle[lane] < release_edge)
      @(negedge rx_clk[lane]);
    rx_rst_n[lane] = 1'b1;
  endtask

  // Lane 2 of port 0 has stored nothing but markers since the start, about
  // one per 256 words. A lane reset must clear the core side of its buffer
  // too, or the core side would go on reading those markers through the
  // old pointer while the relocked lane writes from entry 0.
  task automatic lane_reset_after_markers();
    localparam int MARGIN = 60;
    longint marker;
    while (model.board_position[0] < 24 * MARKER_SPACING)
      @(posedge core_clk);
    timed_lane_reset(2, 1'b1, marker);
    expect_lanes(0, marker + MARKER_SPACING / 2, 4'b1011, 1'b0);
    expect_lanes(0, marker + MARKER_SPACING + MARGIN, 4'b1111, 1'b1);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] last_count;
    int          lower;
    int          start;
    slice_item   stale[$];
    real         last_clear;

    reset_all();

    // no lane can have seen two markers yet
    expect_register(REG_LANE_LOCK, 0);
    expect_register(REG_PORT_STATE, 0);

    // reset values
    expect_register(REG_ID, BLOCK_ID);
    expect_register(REG_CONTROL, 32'h0000_0001);
    expect_register(REG_TIMEOUT, 32'h0000_0800);
    expect_register(REG_BASE, 0);
    expect_register(REG_PORT_INIT, 0);
    expect_register(REG_PORT_STATE, 0, 32'hFFFF_0FFF);
    expect_register(REG_IRQ_STATUS, 0);
    expect_register(REG_IRQ_ENABLE, 0);
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 4; c++)
        expect_register(REG_DISCARD + 12'(16 * p + 4 * c), 0);
    expect_register(REG_ROUNDS, 0);
    expect_register(REG_TIMEOUTS, 0);
    expect_register(12'h024, 0);
    expect_register(12'h03C, 0);
    expect_register(12'h088, 0);
    expect_register(12'h0FC, 0);
    expect_register(12'hFFC, 0);

    // read-write fields and byte strobes
    axi_write(REG_CONTROL, 0);
    expect_register(REG_CONTROL, 0);
    axi_write(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 1);
    axi_write(REG_TIMEOUT, 32'h0000_1234, 4'b0001);
    expect_register(REG_TIMEOUT, 32'h0000_0834);
    axi_write(REG_TIMEOUT, 32'h0000_1234, 4'b0010);
    expect_register(REG_TIMEOUT, 32'h0000_1234);
    axi_write(REG_TIMEOUT, 32'h0000_FFFF, 4'b0000);
    expect_register(REG_TIMEOUT, 32'h0000_1234);
    axi_write(REG_TIMEOUT, 32'hABCD_EF01);
    expect_register(REG_TIMEOUT, 32'h0000_EF01);
    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h0003_FFFF);
    axi_write(REG_IRQ_ENABLE, 32'h0000_0000, 4'b0100);
    expect_register(REG_IRQ_ENABLE, 32'h0000_FFFF);
    axi_write(REG_IRQ_ENABLE, 32'h0000_0000, 4'b0011);
    expect_register(REG_IRQ_ENABLE, 0);

    // read-only and unused addresses ignore writes
    axi_write(REG_ID, 0);
    expect_register(REG_ID, BLOCK_ID);
    axi_write(REG_PORT_STATE, 32'hFFFF_FFFF);
    expect_register(REG_PORT_STATE, 0, 32'hFFFF_0FFF);
    axi_write(REG_ROUNDS, 32'hFFFF_FFFF);
    expect_register(REG_ROUNDS, 0);
    axi_write(REG_SLICES, 32'hFFFF_FFFF);
    expect_register(REG_SLICES, 0);
    axi_write(12'h024, 32'hFFFF_FFFF);
    expect_register(12'h024, 0);

    // write channel orders and back-to-back writes
    axi_write(REG_IRQ_ENABLE, 32'h0000_0001, 4'hF, 1);
    expect_register(REG_IRQ_ENABLE, 32'h0000_0001);
    axi_write(REG_IRQ_ENABLE, 32'h0000_0002, 4'hF, 2);
    expect_register(REG_IRQ_ENABLE, 32'h0000_0002);
    axi_write(REG_IRQ_ENABLE, 32'h0000_0004, 4'hF, 1);
    axi_write(REG_IRQ_ENABLE, 32'h0000_0008, 4'hF, 2);
    axi_write(REG_IRQ_ENABLE, 32'h0000_0010, 4'hF, 0);
    expect_register(REG_IRQ_ENABLE, 32'h0000_0010);
    axi_write(REG_IRQ_ENABLE, 0);

    // read and write of one register together
    old_value = 32'h0000_EF01;
    write_done_cycle = -1;
    fork
      axi_write(REG_TIMEOUT, 32'h0000_0123);
      axi_read(REG_TIMEOUT, value);
    join
    if (read_done_cycle == write_done_cycle && value !== old_value)
      fail($sformatf("read in the cycle of a write returned %08h, expected the old %08h", value, old_value));
    if (value !== old_value && value !== 32'h0000_0123)
      fail($sformatf("read beside a write returned %08h", value));
    expect_register(REG_TIMEOUT, 32'h0000_0123);
    axi_write(REG_TIMEOUT, 32'h0000_0800);

    // write response and read data held off by the master
    response_hold = 3;
    axi_write(REG_TIMEOUT, 32'h0000_0456);
    expect_register(REG_TIMEOUT, 32'h0000_0456);
    response_hold = 0;
    axi_write(REG_TIMEOUT, 32'h0000_0800);

    // BASE is writable while every port is IDLE
    axi_write(REG_BASE, 32'h0000_1234);
    expect_register(REG_BASE, 32'h0000_1234);
    axi_write(REG_BASE, 32'h0000_4321, 4'b0000);
    expect_register(REG_BASE, 32'h0000_1234);

    lock_search();
    lane_reset_after_markers();

    // traffic, two PORT_INIT writes back to back
    wait_aligned(4'hF);
    start = 'h0100;
    set_base(start);
    for (int p = 0; p < 4; p++)
      init_port(p, start);
    expect_register(REG_PORT_INIT, 0);
    for (int p = 0; p < 4; p++)
      plan_rounds(p, start, 8, 1);

    // BASE write ignored while ports are UP
    axi_write(REG_BASE, 32'h0000_4321);
    axi_read(REG_BASE, value);
    if (value[15:0] == 16'h4321)
      fail("BASE write took effect with ports UP");

    // counters read while they count
    last_count = 0;
    for (int i = 0; i < 40; i++) begin
      lower = 8 * model.rounds_released;
      axi_read(REG_SLICES, value);
      if (value < last_count || int'(value) < lower || int'(value) > model.sent_slices[0])
        fail($sformatf("SLICE_COUNT_0 %0d outside %0d to %0d (previous %0d)", value, lower,
                       model.sent_slices[0], last_count));
      last_count = value;
      lower = model.rounds_released;
      axi_read(REG_ROUNDS, value);
      if (int'(value) < lower || int'(value) > ticks + 1)
        fail($sformatf("ROUND_COUNT %0d outside %0d to %0d", value, lower, ticks + 1));
      core_cycles(rnd(20));
    end

    // window events against W1C of their bit
    wait_plans_sent(4000);
    for (int i = 0; i < 12; i++) begin
      slice_item item = new(0, start - 1, i % 8);
      item.make_raw();
      model.plan_slice(item, FATE_WINDOW);
      stale.push_back(item);
    end
    for (int p = 0; p < 4; p++)
      plan_rounds(p, start + 8, 8, 1);
    for (int i = 0; i < 2000 && !stale[0].sent; i++)
      @(posedge core_clk);
    axi_write(REG_IRQ_STATUS, 32'h0000_0100);
    for (int i = 0; i < 2000 && !stale[5].sent; i++)
      @(posedge core_clk);
    axi_write(REG_IRQ_STATUS, 32'h0000_0100);
    last_clear = $realtime;
    wait_released(16, 6000);
    if (stale[11].take_time <= last_clear)
      model.irq_maybe[8] = 1'b1;
    settle_and_check();

    // interrupt output follows status and enable
    axi_write(REG_IRQ_ENABLE, 32'h0000_0100);
    core_cycles(8);
    if (irq !== model.irq_expected[8] && !model.irq_maybe[8])
      fail("irq does not follow the window bit of port 0");
    axi_write(REG_IRQ_STATUS, 32'h0000_0100);
    core_cycles(8);
    if (irq !== 1'b0)
      fail("irq high after its bit was cleared");
    expect_register(REG_IRQ_STATUS, 0, 32'h0000_0100);
  endtask

  // ---------------------------------------------------------------------------
  // Run: wrap
  // ---------------------------------------------------------------------------

  task automatic run_wrap();
    localparam int ROUNDS = 16;
    start_ports('hFFF8);
    for (int p = 0; p < 4; p++)
      plan_rounds(p, 'hFFF8, ROUNDS, 1);
    wait_released(ROUNDS, 8000);
    settle_and_check();
    expect_register(REG_BASE, 32'h0000_0008);
    base_write_in_readout();
  endtask

  // Every port goes down while the decoder holds the readout of round 8,
  // and BASE is written before that readout ends. The readout finishes
  // under its own round number, base keeps the written value, and the
  // ports then come up at it.
  task automatic base_write_in_readout();
    localparam int NEW_BASE = 'h0123;
    int          round;
    int          released;
    longint      last_tick;
    logic [31:0] value;

    round = model.base;
    for (int p = 0; p < 4; p++)
      plan_rounds(p, round, 2, 1);
    for (int i = 0; i < 3000; i++) begin
      @(negedge core_clk);
      if (egress_valid === 1'b1 && int'(egress_round) == round && egress_beat == 5'd4)
        break;
    end
    if (!(egress_valid === 1'b1 && int'(egress_round) == round))
      fail($sformatf("no readout of round %04h to meet the BASE write", round));
    hold_ready_low = 1'b1;

    for (int p = 0; p < 4; p++) begin
      lose_port(p);
      lane_reset_cycles[4 * p] = 8;
      rx_rst_n[4 * p] = 1'b0;
    end
    for (int p = 0; p < 4; p++)
      wait_port_down(p);
    if (model.egress_round != round || expect_beat == 0)
      fail($sformatf("readout of round %04h ended before the BASE write", round));

    // no release by the timer until the ports are back
    axi_write(REG_CONTROL, 0);
    released = model.rounds_released;
    last_tick = tick_cycle;
    model.set_base_in_readout(NEW_BASE);
    axi_write(REG_BASE, NEW_BASE);
    expect_register(REG_BASE, NEW_BASE);
    hold_ready_low = 1'b0;
    for (int i = 0; i < 400 && model.egress_round == round; i++)
      @(posedge core_clk);
    if (model.egress_round == round)
      fail($sformatf("readout of round %04h did not end after the BASE write", round));
    expect_register(REG_BASE, NEW_BASE);
    expect_register(REG_TIMEOUTS, model.rounds_timed_out);

    // whether the overridden readout counts as a released round is left open
    axi_read(REG_ROUNDS, value);
    if (int'(value) == released)
      model.rounds_released = released;
    else if (int'(value) != released + 1)
      fail($sformatf("ROUND_COUNT %0d after a readout overridden by BASE, expected %0d or %0d", value,
                     released, released + 1));
    $display("readout of round %04h overridden by BASE %04h: ROUND_COUNT +%0d, round_tick %0s", round, NEW_BASE,
             int'(value) - released, (tick_cycle != last_tick) ? "seen" : "not seen");

    wait_aligned(4'hF);
    for (int p = 0; p < 4; p++)
      init_port(p, NEW_BASE);
    axi_write(REG_CONTROL, 1);
    for (int p = 0; p < 4; p++)
      plan_rounds(p, NEW_BASE, 4, 1);
    wait_released(model.rounds_released + 4, 4000);
    settle_and_check();
    expect_register(REG_BASE, NEW_BASE + 4);
  endtask

  // ---------------------------------------------------------------------------
  // Run: late_framing
  // ---------------------------------------------------------------------------

  localparam logic [3:0] LOST_HEADER_FLAGS = 4'b1110;

  // raw slice whose header keeps its control flag on lane 0 only
  function automatic slice_item headless_slice(int port, int round, int slice);
    slice_item item = new(port, round, slice);
    item.make_raw();
    item.lose_header_flags(LOST_HEADER_FLAGS);
    model.plan_slice(item, FATE_EITHER);
    return item;
  endfunction

  // Every flit of the slice arrives outside any slice, and the port must go
  // DOWN. Credits are compared at the failure, because a slice that never
  // leaves the partition keeps its unit of ingress space.
  task automatic expect_framing_down(int port, slice_item item);
    logic [31:0] state;
    longint      sent_cycle;
    int          headers;

    for (int i = 0; i < 4000 && !item.sent; i++)
      @(posedge core_clk);
    if (!item.sent)
      fail($sformatf("board %0d did not send slice %0d of round %04h", port, item.slice, item.round));
    sent_cycle = cycle;
    headers = 8 * item.round + item.slice;
    lose_port(port);

    for (int attempt = 0; attempt < 40; attempt++) begin
      axi_read(REG_PORT_STATE, state);
      if (state[8 + port] === 1'b1) begin
        $display("port %0d DOWN %0d cycles after slice %0d of round %04h, %0d headers into its session", port,
                 cycle - sent_cycle, item.slice, item.round, headers);
        return;
      end
      core_cycles(10);
    end
    fail($sformatf("port %0d still UP %0d cycles after slice %0d of round %04h lost its header flag on lanes 1 to 3, %0d headers into its session: no framing event, %0d credits where %0d are owed",
                   port, cycle - sent_cycle, item.slice, item.round, headers, model.credits[port],
                   model.credits_owed(port)));
  endtask

  // Port 0 loses the header flag of its first slice, and port 1 that of a
  // raw slice of round 2 after 19 good slices.
  task automatic run_late_framing();
    localparam int ROUNDS = 4;
    slice_item first;
    slice_item later;

    start_ports(0, 200);
    for (int r = 0; r < ROUNDS; r++)
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 8; s++) begin
          if (p == 0 && r == 0 && s == 0)
            first = headless_slice(p, r, s);
          else if (p == 1 && r == 2 && s == 3)
            later = headless_slice(p, r, s);
          else
            model.plan_slice(planned(p, r, s, 1), FATE_WRITE);
        end

    expect_framing_down(0, first);
    expect_framing_down(1, later);
    wait_released(ROUNDS, 6000);
    settle_and_check();
  endtask

  // ---------------------------------------------------------------------------
  // Run: init_at_release
  // ---------------------------------------------------------------------------

  localparam int RACE_PORT     = 1;
  // The command cycle is the second core cycle after edge B, and the first
  // is the one that begins at edge B
  localparam int COMMAND_DELAY = 1;

  // core cycle that begins at edge B of each write
  longint response_cycle;
  logic   response_before;

  initial response_before = 1'b0;

  always @(posedge core_clk) begin
    response_before <= (s_axi_bvalid === 1'b1);
    if (s_axi_bvalid === 1'b1 && !response_before)
      response_cycle <= cycle;
  end

  // The decoder holds the readout of round R-1 while TIMEOUT is 0, so that
  // round R is released in the cycle after the last read of R-1, the cycle
  // of its round_tick. The PORT_INIT of the race port with S = R is written
  // `lead` cycles after the decoder resumes, and the offset of its command
  // cycle from that release is returned. A calibration trial takes any
  // offset ahead of the completion.
  localparam int ANY_AHEAD = -1000;

  task automatic init_race_trial(int lead, int expected_offset, output int offset);
    int          round;
    longint      sync_cycle;
    longint      resume_at;
    longint      write_at;
    longint      last_tick;
    longint      command;
    longint      credit_at;
    bit          accept;
    string       note;
    logic [31:0] value;

    init_port(RACE_PORT, (model.base + 40) & 'hFFFF);
    for (int i = 0; i < 3000; i++) begin
      @(negedge core_clk);
      if (egress_valid === 1'b1 && int'(egress_round) == model.base && egress_beat == 5'd4)
        break;
    end
    if (!(egress_valid === 1'b1 && int'(egress_round) == model.base))
      fail("no readout to hold ahead of the PORT_INIT");
    hold_ready_low = 1'b1;
    round = (model.base + 1) & 'hFFFF;
    axi_write(REG_TIMEOUT, 0);
    core_cycles(300);

    // write_at falls on a falling cfg_clk edge, as sync_cycle does
    @(negedge cfg_clk);
    sync_cycle = cycle;
    resume_at = sync_cycle + 4 + ((lead % 2 != 0) ? 1 : 0);
    write_at = resume_at + longint'(lead);
    last_tick = tick_cycle;
    accept = (expected_offset < 0);
    fork
      begin
        while (cycle < resume_at)
          @(posedge core_clk);
        hold_ready_low = 1'b0;
      end
      begin
        while (cycle < write_at - 2)
          @(negedge cfg_clk);
        if (accept)
          void'(model.port_init(RACE_PORT, round));
        axi_write(REG_PORT_INIT, {14'h0, 2'(RACE_PORT), round[15:0]});
      end
    join
    command = response_cycle + longint'(COMMAND_DELAY);

    for (int i = 0; i < 400 && tick_cycle == last_tick; i++)
      @(posedge core_clk);
    if (tick_cycle == last_tick)
      fail($sformatf("readout of round %04h did not end", (round - 1) & 'hFFFF));
    offset = int'(command - tick_cycle);
    note = (offset == 0) ? ", the release cycle" : "";
    $display("offset %0d (lead %0d): PORT_INIT of port %0d with S = %04h judged in cycle %0d, release of round %04h decided in cycle %0d%s",
             offset, lead, RACE_PORT, round, command, round, tick_cycle, note);
    if (expected_offset != ANY_AHEAD && offset != expected_offset)
      fail($sformatf("sweep reached offset %0d instead of %0d", offset, expected_offset));
    if (expected_offset == ANY_AHEAD && offset > -3)
      fail($sformatf("calibration trial at offset %0d, expected ahead of the completion", offset));

    // first credit pulse, seen half a cycle ahead of the credit monitor
    credit_at = -1;
    while (cycle < command + 8) begin
      @(negedge core_clk);
      if (credit_return[RACE_PORT] === 1'b1 && credit_at < 0)
        credit_at = cycle;
      if (!accept && credit_at >= 0)
        fail($sformatf("PORT_INIT of port %0d with S = %04h, judged in cycle %0d with the release of round %04h decided in cycle %0d, was accepted: credit pulse in cycle %0d, init_reject expected",
                       RACE_PORT, round, command, round, tick_cycle, credit_at));
    end

    axi_write(REG_TIMEOUT, 100);
    if (!accept)
      void'(model.port_init(RACE_PORT, round, 1'b1));
    axi_read(REG_IRQ_STATUS, value);
    if (value[IRQ_INIT_REJECT] !== !accept)
      fail($sformatf("init_reject %b after PORT_INIT at offset %0d from the release of round %04h",
                     value[IRQ_INIT_REJECT], offset, round));
    axi_read(REG_PORT_STATE, value);
    if (value[RACE_PORT] !== accept || value[4 + RACE_PORT] !== !accept)
      fail($sformatf("PORT_STATE %04h after PORT_INIT at offset %0d from the release of round %04h", value[15:0],
                     offset, round));
    axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_INIT_REJECT);
    model.irq_expected[IRQ_INIT_REJECT] = 1'b0;
  endtask

  // Port 1 sends nothing, so that every round of the sweep leaves by the
  // timeout, and is held PENDING at S = base + 40 between the trials.
  // Offset 0 goes last, so that both sides of it are seen to pass first.
  task automatic run_init_at_release();
    localparam int OFFSETS [5] = '{-2, -1, 2, 1, 0};
    int first_offset;
    int offset;

    start_ports(0, 100);
    feed_round = 0;
    for (int p = 0; p < 4; p++)
      feeding[p] = (p != RACE_PORT);
    wait_released(2, 4000);

    init_race_trial(0, ANY_AHEAD, first_offset);
    foreach (OFFSETS[i])
      init_race_trial(OFFSETS[i] - first_offset, OFFSETS[i], offset);

    wait_feed_released(8000);
    settle_and_check();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":                 run_workload();
      "ppm_plus", "ppm_minus":    run_ppm();
      "paced_plus", "paced_minus": run_paced();
      "stalls":                   run_stalls();
      "errors":                   run_errors();
      "timeout":                  run_timeout();
      "reinit":                   run_reinit();
      "resets":                   run_resets();
      "registers":                run_registers();
      "wrap":                     run_wrap();
      "late_framing":             run_late_framing();
      "init_at_release":          run_init_at_release();
      default:                    fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    finished = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n = '0;
    cycle = 0;
    round_ends = 0;
    period_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("turnaround=%d", turnaround))
      turnaround = TURNAROUND;
    if (!$value$plusargs("overflow=%d", overflow_trial))
      overflow_trial = 1'b0;
    rng_seed(seed);
    model = new();
    model.core_period = period_ns;
    model.turnaround = turnaround;
    check_encoder();
    choose_boards();
    model.boards_go = 1'b1;
    run_test();
    pass();
  end

endmodule
