// =============================================================================
// board_model.sv  --  controller board driving one four-lane port
// =============================================================================

`timescale 1ns/1ps

module board_model
  import stf_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic              core_clk,
  input  logic              credit_pulse,
  input  logic              counting,
  output logic [3:0]        rx_clk,
  output logic [3:0]        lane_valid,
  output logic [3:0]        lane_ctrl,
  output logic [3:0][31:0]  lane_data
);

  // ---------------------------------------------------------------------------
  // Word stream, shared by the four lanes
  // ---------------------------------------------------------------------------

  localparam int DEPTH = 256;

  logic [127:0] stream_data [DEPTH];
  logic [3:0]   stream_ctrl [DEPTH];      // control flag of each lane
  logic [3:0][7:0] stream_patch [DEPTH];   // code that replaces the word on a lane, 0 none

  real          period;
  real          start_time;
  real          phase [4];
  bit           running;
  longint       position;

  longint       gap_words[$];           // stream words that each lane follows by one empty cycle
  longint       lane_cycle [4];          // rx_clk edges of each lane so far

  int           credits;
  real          credit_ready[$];
  slice_item    current;
  int           flit_index;
  int           flits_sent;

  initial begin
    running = 1'b0;
    rx_clk = '0;
    lane_valid = '0;
    lane_ctrl = '0;
    lane_data = '0;
    credits = 0;
    current = null;
    flits_sent = 0;
  end

  // empty cycles that the lanes insert before stream word n
  function automatic int gaps_before(longint n);
    int count = 0;
    foreach (gap_words[i])
      if (gap_words[i] <= n)
        count++;
    return count;
  endfunction

  // take time of stream word n on the slowest lane
  function automatic real take_time(longint n);
    real latest = 0.0;
    real t;
    for (int lane = 0; lane < 4; lane++) begin
      t = start_time + real'(n + model.skew[PORT][lane] + gaps_before(n) + 1) * period + phase[lane];
      if (t > latest)
        latest = t;
    end
    return latest;
  endfunction

  function automatic void put(longint n, logic [127:0] data, logic [3:0] ctrl);
    stream_data[n % DEPTH] = data;
    stream_ctrl[n % DEPTH] = ctrl;
    stream_patch[n % DEPTH] = '0;
  endfunction

  function automatic logic [127:0] repeat_code(logic [7:0] code);
    return {4{24'h0, code}};
  endfunction

  // one stream word with the patches that the run asks for on single lanes
  function automatic void generate_word(longint n);
    if (model.gap_word[PORT] == n) begin
      gap_words.push_back(n);
      model.gap_word[PORT] = -1;
    end
    stream_word(n);
    for (int lane = 0; lane < 4; lane++)
      if (model.patch_word[PORT][lane] == n) begin
        stream_patch[n % DEPTH][lane] = model.patch_code[PORT][lane];
        model.patch_word[PORT][lane] = -1;
      end
  endfunction

  // marker, slice flit or idle
  function automatic void stream_word(longint n);
    real now = start_time + real'(n) * period;

    while (credit_ready.size() > 0 && credit_ready[0] <= now) begin
      void'(credit_ready.pop_front());
      credits++;
    end

    if (current == null && model.drop_request[PORT]) begin
      credits = 0;
      credit_ready.delete();
      model.drop_request[PORT] = 1'b0;
    end

    if (n % MARKER_SPACING == 0) begin
      put(n, repeat_code(CODE_MARKER), 4'hF);
      if (model.kill_marker[PORT] >= 0) begin
        stream_patch[n % DEPTH][model.kill_marker[PORT]] = CODE_IDLE;
        model.kill_marker[PORT] = -1;
      end
      return;
    end

    // a faulty board that sends raw slices without credits
    if (current == null && model.flood[PORT]) begin
      current = new(PORT, 0, 0);
      current.make_raw();
      flit_index = 0;
    end

    if (current == null && credits > 0 && model.plan[PORT].size() > 0) begin
      current = model.plan[PORT].pop_front();
      credits--;
      flit_index = 0;
      model.sent_slices[PORT]++;
      model.last_round_started[PORT] = current.round;
      model.any_started[PORT] = 1'b1;
    end

    if (current == null) begin
      put(n, repeat_code(CODE_IDLE), 4'hF);
      return;
    end

    put(n, current.flits[flit_index], current.lane_flags(flit_index));
    flits_sent++;
    flit_index++;
    if (flit_index == current.flits.size()) begin
      model.slice_sent(current, take_time(n), period);
      current = null;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stream generator at the lane rate
  // ---------------------------------------------------------------------------

  initial begin
    wait (model != null);
    wait (model.boards_go);
    period = 1.0 / (1.0 + model.ppm[PORT] * 1.0e-6);
    start_time = $realtime + 0.05;
    for (int lane = 0; lane < 4; lane++)
      phase[lane] = period * (0.1 + 0.8 * real'(rnd(1000)) / 1000.0);
    position = 0;
    running = 1'b1;
    forever begin
      #(start_time + real'(position) * period - $realtime);
      generate_word(position);
      position++;
      model.board_position[PORT] = position;
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes: own clock phase, own word skew
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    longint cycle;
    longint index;
    int     delay;

    initial begin
      cycle = 0;
      delay = 0;
      lane_cycle[lane] = 0;
      wait (running);
      for (longint edge_count = 0; ; edge_count++) begin
        #(start_time + real'(edge_count) * period + phase[lane] - $realtime);
        rx_clk[lane] = 1'b1;
        #(period / 2.0);
        rx_clk[lane] = 1'b0;
      end
    end

    always @(posedge rx_clk[lane]) begin
      index = cycle - longint'(model.skew[PORT][lane]) - longint'(delay);
      cycle <= cycle + 1;
      lane_cycle[lane] = cycle + 1;
      lane_valid[lane] <= (model.pause_words[PORT][lane] == 0);
      if (model.pause_words[PORT][lane] > 0)
        model.pause_words[PORT][lane]--;

      // one empty cycle, after which the same word follows
      if (delay < gap_words.size() && index == gap_words[delay]) begin
        delay++;
        lane_valid[lane] <= 1'b0;
        lane_ctrl[lane] <= 1'b1;
        lane_data[lane] <= {24'h0, CODE_IDLE};
      end else if (index < 0 || index >= position) begin
        lane_ctrl[lane] <= 1'b1;
        lane_data[lane] <= {24'h0, CODE_IDLE};
      end else if (stream_patch[index % DEPTH][lane] != 8'h00) begin
        lane_ctrl[lane] <= 1'b1;
        lane_data[lane] <= {24'h0, stream_patch[index % DEPTH][lane]};
      end else begin
        lane_ctrl[lane] <= stream_ctrl[index % DEPTH][lane];
        lane_data[lane] <= stream_data[index % DEPTH][32*lane +: 32];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credits, usable after the turnaround
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (counting && credit_pulse === 1'b1)
      credit_ready.push_back($realtime + real'(model.turnaround) * model.core_period);
  end

endmodule
