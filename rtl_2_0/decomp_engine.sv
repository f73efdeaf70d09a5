// =============================================================================
// decomp_engine.sv  --  expansion of one slice into a 512-bit bitmap
// =============================================================================

module decomp_engine
  import stf_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         enable,

  // dispatch
  input  logic         start,
  input  logic [1:0]   start_encoding,
  input  logic [5:0]   start_count,
  input  logic [2:0]   start_length,
  input  logic [15:0]  start_round,
  input  logic [2:0]   start_slice,

  // payload
  input  logic         payload,
  input  logic [1:0]   payload_index,
  input  logic [127:0] payload_data,

  // outcome and hand-over
  input  logic         abort_slice,
  input  logic         result,
  input  logic         result_pass,
  input  logic         release_slice,
  output logic         busy,
  output logic         ready,
  output logic         failed,
  output logic [511:0] bitmap,
  output logic [15:0]  round,
  output logic [2:0]   slice
);

  localparam int SPARSE_ENTRIES = SPARSE_PER_FLIT * MAX_PAYLOAD;
  localparam int RUN_ENTRIES    = RUNS_PER_FLIT * MAX_PAYLOAD;
  localparam int SPARSE_STEPS   = (SPARSE_ENTRIES + SPARSE_PER_CYCLE - 1) / SPARSE_PER_CYCLE;
  localparam int RUN_STEPS      = (RUN_ENTRIES + RUNS_PER_CYCLE - 1) / RUNS_PER_CYCLE;

  // ---------------------------------------------------------------------------
  // Decoders
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] equal3(input logic [2:0] value);
    logic [7:0] lines;
    for (int k = 0; k < 8; k++) begin
      lines[k] = (value == 3'(k));
    end
    return lines;
  endfunction

  function automatic logic [7:0] above3(input logic [2:0] value);
    logic [7:0] lines;
    for (int k = 0; k < 8; k++) begin
      lines[k] = (3'(k) > value);
    end
    return lines;
  endfunction

  // ---------------------------------------------------------------------------
  // Slice state
  // ---------------------------------------------------------------------------

  logic [1:0]   encoding;
  logic         passed;
  logic [5:0]   remaining;
  logic [3:0]   step;
  logic [2:0]   flits_received;
  logic [2:0]   flits_expected;
  logic [127:0] buffer [MAX_PAYLOAD];

  logic [SPARSE_PER_CYCLE-1:0] sparse_valid;
  logic [8:0]                  sparse_index [SPARSE_PER_CYCLE];
  logic [RUNS_PER_CYCLE-1:0]   pick_valid;
  logic [8:0]                  pick_start [RUNS_PER_CYCLE];
  logic [6:0]                  pick_extra [RUNS_PER_CYCLE];
  logic [RUNS_PER_CYCLE-1:0]   run_valid;

  logic       drained;
  logic [2:0] needed_flit;
  logic       step_go;
  logic [5:0] step_size;

  assign drained = (remaining == 6'd0) && (sparse_valid == '0) && (pick_valid == '0) && (run_valid == '0);
  assign ready   = busy && passed && !failed && drained;

  // ---------------------------------------------------------------------------
  // Step control
  // ---------------------------------------------------------------------------

  // Step s of a sparse slice reaches index 6s+5, in flit (6s+5)/14, and
  // step s of a run-length slice reaches run 4s+3, in flit s/2
  function automatic logic [2:0] sparse_flit(input logic [3:0] number);
    logic [2:0] flit;
    flit = '0;
    for (int s = 0; s < SPARSE_STEPS; s++) begin
      if (number == 4'(s)) begin
        flit = 3'((SPARSE_PER_CYCLE * s + SPARSE_PER_CYCLE - 1) / SPARSE_PER_FLIT);
      end
    end
    return flit;
  endfunction

  always_comb begin
    if (encoding == ENC_SPARSE) begin
      needed_flit = sparse_flit(step);
      step_size   = (remaining > 6'(SPARSE_PER_CYCLE)) ? 6'(SPARSE_PER_CYCLE) : remaining;
    end else begin
      needed_flit = 3'(step >> 1);
      step_size   = (remaining > 6'(RUNS_PER_CYCLE)) ? 6'(RUNS_PER_CYCLE) : remaining;
    end
  end

  assign step_go = busy && !failed && (remaining != 6'd0)
                && ((flits_received > needed_flit) || (flits_received == flits_expected));

  always_ff @(posedge clk) begin
    if (!reset_n || !enable || release_slice) begin
      busy           <= 1'b0;
      passed         <= 1'b0;
      failed         <= 1'b0;
      encoding       <= ENC_RAW;
      remaining      <= '0;
      step           <= '0;
      flits_received <= '0;
      flits_expected <= '0;
      sparse_valid   <= '0;
      pick_valid     <= '0;
      run_valid      <= '0;
    end else if (start) begin
      busy           <= 1'b1;
      passed         <= 1'b0;
      failed         <= 1'b0;
      encoding       <= start_encoding;
      remaining      <= (start_encoding == ENC_RAW) ? 6'd0 : start_count;
      step           <= '0;
      flits_received <= '0;
      flits_expected <= start_length;
      sparse_valid   <= '0;
      pick_valid     <= '0;
      run_valid      <= '0;
    end else begin
      if (payload) begin
        flits_received <= flits_received + 3'd1;
      end

      if (result && result_pass) begin
        passed <= 1'b1;
      end
      if (abort_slice || (result && !result_pass)) begin
        failed <= 1'b1;
      end

      if (step_go) begin
        step      <= step + 4'd1;
        remaining <= remaining - step_size;
      end

      for (int j = 0; j < SPARSE_PER_CYCLE; j++) begin
        sparse_valid[j] <= step_go && (encoding == ENC_SPARSE) && (remaining > 6'(j));
      end
      for (int j = 0; j < RUNS_PER_CYCLE; j++) begin
        pick_valid[j] <= step_go && (encoding == ENC_RUNS) && (remaining > 6'(j));
      end
      run_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      round <= start_round;
      slice <= start_slice;
    end
  end

  // ---------------------------------------------------------------------------
  // Payload buffer and entry selection
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (payload) begin
      buffer[payload_index] <= payload_data;
    end
  end

  logic [8:0] sparse_pick [SPARSE_PER_CYCLE];
  logic [15:0] run_pick [RUNS_PER_CYCLE];

  // One-hot AND-OR selection by step keeps the select tree shallow
  always_comb begin
    for (int j = 0; j < SPARSE_PER_CYCLE; j++) begin
      sparse_pick[j] = '0;
      for (int s = 0; s < SPARSE_STEPS; s++) begin
        if (SPARSE_PER_CYCLE * s + j < SPARSE_ENTRIES) begin
          sparse_pick[j] = sparse_pick[j]
            | ({9{step == 4'(s)}}
               & buffer[(SPARSE_PER_CYCLE * s + j) / SPARSE_PER_FLIT]
                       [9 * ((SPARSE_PER_CYCLE * s + j) % SPARSE_PER_FLIT) +: 9]);
        end
      end
    end
    for (int j = 0; j < RUNS_PER_CYCLE; j++) begin
      run_pick[j] = '0;
      for (int s = 0; s < RUN_STEPS; s++) begin
        run_pick[j] = run_pick[j]
          | ({16{step == 4'(s)}}
             & buffer[(RUNS_PER_CYCLE * s + j) / RUNS_PER_FLIT]
                     [16 * ((RUNS_PER_CYCLE * s + j) % RUNS_PER_FLIT) +: 16]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SPARSE_PER_CYCLE; j++) begin
      sparse_index[j] <= sparse_pick[j];
    end
    for (int j = 0; j < RUNS_PER_CYCLE; j++) begin
      pick_start[j] <= run_pick[j][8:0];
      pick_extra[j] <= run_pick[j][15:9];
    end
  end

  // ---------------------------------------------------------------------------
  // Bitmap
  // ---------------------------------------------------------------------------

  logic [511:0] sparse_bits;
  logic [511:0] run_bits;

  // Sparse indices through three 3-to-8 predecoders each
  logic [7:0] index_high [SPARSE_PER_CYCLE];
  logic [7:0] index_middle [SPARSE_PER_CYCLE];
  logic [7:0] index_low [SPARSE_PER_CYCLE];

  always_comb begin
    for (int j = 0; j < SPARSE_PER_CYCLE; j++) begin
      index_high[j]   = sparse_valid[j] ? equal3(sparse_index[j][8:6]) : 8'd0;
      index_middle[j] = equal3(sparse_index[j][5:3]);
      index_low[j]    = equal3(sparse_index[j][2:0]);
    end
  end

  // Run bounds as thermometers, where bit i is set when i >= bound. The
  // bounds are predecoded into 3-to-8 lines and registered, so the bitmap
  // flop sees only the AND-OR of the lines. An invalid run clears its start
  // lines, and an end of 512 or more clears its end lines, which clips the
  // run at bit 511.
  logic [RUNS_PER_CYCLE-1:0][511:0] start_at_least;
  logic [RUNS_PER_CYCLE-1:0][511:0] end_at_least;

  for (genvar j = 0; j < RUNS_PER_CYCLE; j++) begin : g_run
    logic [9:0]  pick_end;
    logic [7:0]  start_high_above;
    logic [7:0]  start_high_equal;
    logic [7:0]  start_middle_above;
    logic [7:0]  start_middle_equal;
    logic [7:0]  start_low;
    logic [7:0]  end_high_above;
    logic [7:0]  end_high_equal;
    logic [7:0]  end_middle_above;
    logic [7:0]  end_middle_equal;
    logic [7:0]  end_low;
    logic [63:0] start_lower;
    logic [63:0] end_lower;

    assign pick_end = 10'(pick_start[j]) + 10'(pick_extra[j]) + 10'd1;

    always_ff @(posedge clk) begin
      start_high_above   <= pick_valid[j] ? above3(pick_start[j][8:6]) : 8'd0;
      start_high_equal   <= pick_valid[j] ? equal3(pick_start[j][8:6]) : 8'd0;
      start_middle_above <= above3(pick_start[j][5:3]);
      start_middle_equal <= equal3(pick_start[j][5:3]);
      start_low          <= above3(pick_start[j][2:0]) | equal3(pick_start[j][2:0]);
      end_high_above     <= pick_end[9] ? 8'd0 : above3(pick_end[8:6]);
      end_high_equal     <= pick_end[9] ? 8'd0 : equal3(pick_end[8:6]);
      end_middle_above   <= above3(pick_end[5:3]);
      end_middle_equal   <= equal3(pick_end[5:3]);
      end_low            <= above3(pick_end[2:0]) | equal3(pick_end[2:0]);
    end

    for (genvar q = 0; q < 64; q++) begin : g_lower
      assign start_lower[q] = start_middle_above[q/8] || (start_middle_equal[q/8] && start_low[q%8]);
      assign end_lower[q]   = end_middle_above[q/8] || (end_middle_equal[q/8] && end_low[q%8]);
    end

    for (genvar i = 0; i < 512; i++) begin : g_bit
      assign start_at_least[j][i] = start_high_above[i/64] || (start_high_equal[i/64] && start_lower[i%64]);
      assign end_at_least[j][i]   = end_high_above[i/64] || (end_high_equal[i/64] && end_lower[i%64]);
    end
  end

  for (genvar i = 0; i < 512; i++) begin : g_bit
    always_comb begin
      sparse_bits[i] = 1'b0;
      for (int j = 0; j < SPARSE_PER_CYCLE; j++) begin
        sparse_bits[i] = sparse_bits[i] || (index_high[j][i/64] && index_middle[j][(i/8)%8] && index_low[j][i%8]);
      end
      run_bits[i] = 1'b0;
      for (int j = 0; j < RUNS_PER_CYCLE; j++) begin
        run_bits[i] = run_bits[i] || (start_at_least[j][i] && !end_at_least[j][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bitmap <= '0;
    end else begin
      bitmap <= bitmap | sparse_bits | run_bits;

      // Raw words are written with one constant part-select each. An indexed
      // part-select here comes out of Yosys as a select with a negative base,
      // which Verilator reads as zero for every word but the first.
      for (int w = 0; w < MAX_PAYLOAD; w++) begin
        if (payload && encoding == ENC_RAW && payload_index == 2'(w)) begin
          bitmap[128*w +: 128] <= payload_data;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Checks begin at the first reset, so that no power-up state is judged
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n && enable) begin
      a_start_when_free: assert (!(start && busy))
        else $error("engine handed a second slice");
      a_one_outcome: assert (!((result || abort_slice) && (!busy || passed || failed)))
        else $error("engine outcome without an open slice");
      a_release_when_done: assert (!(release_slice && !(ready || failed)))
        else $error("engine released before its outcome");
      a_payload_when_busy: assert (!(payload && (!busy || flits_received >= flits_expected)))
        else $error("payload past the slice length");
    end
  end

endmodule
