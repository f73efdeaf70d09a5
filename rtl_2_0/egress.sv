// =============================================================================
// egress.sv  --  512-bit decoder egress with per-quarter skid
// =============================================================================

module egress #(
  parameter int READ_LATENCY = 2
) (
  input  logic                  clk,
  input  logic                  reset_n,

  // reads from the readout sequencer
  input  logic                  read_issue,
  input  logic [15:0]           read_round,
  input  logic [4:0]            read_beat,
  input  logic [3:0]            read_missing,
  output logic                  read_allow,

  // bank read data, READ_LATENCY cycles after read_issue
  input  logic [3:0][127:0]     read_data,

  // decoder
  output logic                  egress_valid,
  input  logic                  egress_ready,
  output logic [511:0]          egress_data,
  output logic [15:0]           egress_round,
  output logic [4:0]            egress_beat,
  output logic                  egress_last,
  output logic [3:0]            egress_error
);

  // ---------------------------------------------------------------------------
  // Skid depth
  // ---------------------------------------------------------------------------
  // The decoder's ready is used only through its entry flop, and a beat is
  // presented in cycle n only if egress_ready was 1 in cycle n-2. A presented
  // beat is always taken, so the output register never holds.
  //
  // read_allow is a flop, and the sequencer turns it into the read_issue
  // flop one cycle later, so a read issued in cycle c arrives in cycle
  // c + READ_LATENCY. read_allow stays high while at most READ_LATENCY + 1
  // beats are outstanding. When the registered ready falls in cycle t, the
  // reads issued from t - READ_LATENCY to t + 2 still arrive, because the
  // flops behind them were set before the count saw the stall, so the skid
  // holds READ_LATENCY + 3 beats per quarter. On resume the count drops
  // below the limit early enough that the first new beat arrives in the
  // cycle after the skid drains, so the readout continues without a gap.
  localparam int DEPTH         = READ_LATENCY + 3;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0]   FULL       = COUNT_WIDTH'(DEPTH);
  localparam logic [COUNT_WIDTH-1:0]   ALLOW      = COUNT_WIDTH'(READ_LATENCY + 1);

  // ---------------------------------------------------------------------------
  // Ready register
  // ---------------------------------------------------------------------------

  logic ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= egress_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------

  logic        pipe_valid   [READ_LATENCY];
  logic [15:0] pipe_round   [READ_LATENCY];
  logic [4:0]  pipe_beat    [READ_LATENCY];
  logic [3:0]  pipe_missing [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        pipe_valid[stage] <= 1'b0;
      end
    end else begin
      pipe_valid[0] <= read_issue;
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_round[0]   <= read_round;
    pipe_beat[0]    <= read_beat;
    pipe_missing[0] <= read_missing;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      pipe_round[stage]   <= pipe_round[stage-1];
      pipe_beat[stage]    <= pipe_beat[stage-1];
      pipe_missing[stage] <= pipe_missing[stage-1];
    end
  end

  // Arriving beat
  logic         arrive;
  logic [15:0]  arrive_round;
  logic [4:0]   arrive_beat;
  logic [3:0]   arrive_error;
  logic [511:0] arrive_data;

  assign arrive       = pipe_valid[READ_LATENCY-1];
  assign arrive_round = pipe_round[READ_LATENCY-1];
  assign arrive_beat  = pipe_beat[READ_LATENCY-1];
  assign arrive_error = pipe_missing[READ_LATENCY-1];

  // The bank word of a missing slice is stale and is zeroed
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      arrive_data[128*quarter +: 128] = arrive_error[quarter] ? 128'd0 : read_data[quarter];
    end
  end

  // ---------------------------------------------------------------------------
  // Skid
  // ---------------------------------------------------------------------------
  // Every arriving beat is written at the write pointer, so that the storage
  // enables never depend on the ready. A beat that goes straight to the
  // output register is popped in the same cycle.

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     skid_busy;
  logic                     load;

  assign skid_busy = (count != '0);
  assign load      = ready_q && (skid_busy || arrive);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (arrive) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(arrive) - COUNT_WIDTH'(load);
    end
  end

  logic [15:0]  skid_round [DEPTH];
  logic [4:0]   skid_beat  [DEPTH];
  logic [3:0]   skid_error [DEPTH];
  logic [511:0] next_data;

  // Each quarter holds the words of its own bank only
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic [127:0] entry [DEPTH];

    always_ff @(posedge clk) begin
      if (arrive) begin
        entry[write_pointer] <= arrive_data[128*quarter +: 128];
      end
    end

    assign next_data[128*quarter +: 128] = skid_busy ? entry[read_pointer] : arrive_data[128*quarter +: 128];
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      skid_round[write_pointer] <= arrive_round;
      skid_beat[write_pointer]  <= arrive_beat;
      skid_error[write_pointer] <= arrive_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Read control
  // ---------------------------------------------------------------------------

  logic [COUNT_WIDTH-1:0] outstanding;
  logic [COUNT_WIDTH-1:0] outstanding_next;

  assign outstanding_next = outstanding + COUNT_WIDTH'(read_issue) - COUNT_WIDTH'(load);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
      read_allow  <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      read_allow  <= (outstanding_next <= ALLOW);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic [15:0] next_round;
  logic [4:0]  next_beat;
  logic [3:0]  next_error;

  assign next_round = skid_busy ? skid_round[read_pointer] : arrive_round;
  assign next_beat  = skid_busy ? skid_beat[read_pointer]  : arrive_beat;
  assign next_error = skid_busy ? skid_error[read_pointer] : arrive_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      egress_valid <= 1'b0;
      egress_data  <= '0;
      egress_round <= '0;
      egress_beat  <= '0;
      egress_last  <= 1'b0;
      egress_error <= '0;
    end else begin
      egress_valid <= load;
      if (load) begin
        egress_data  <= next_data;
        egress_round <= next_round;
        egress_beat  <= next_beat;
        egress_last  <= (next_beat == 5'd31);
        egress_error <= next_error;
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
    if (checks_armed && reset_n) begin
      a_skid_overflow: assert (!(arrive && !load && count == FULL))
        else $error("egress skid overflow");
      a_outstanding: assert (outstanding <= FULL)
        else $error("more beats outstanding than the skid holds");
    end
  end

endmodule
