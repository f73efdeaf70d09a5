// =============================================================================
// write_queue.sv  --  two-slice queue and bank write stream
// =============================================================================

module write_queue #(
  parameter int ENGINE_COUNT = 3
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           enable,

  // engines, oldest first in rotation
  input  logic [ENGINE_COUNT-1:0]        engine_ready,
  input  logic [ENGINE_COUNT-1:0]        engine_failed,
  input  logic [ENGINE_COUNT-1:0][511:0] engine_bitmap,
  input  logic [ENGINE_COUNT-1:0][15:0]  engine_round,
  input  logic [ENGINE_COUNT-1:0][2:0]   engine_slice,
  output logic [ENGINE_COUNT-1:0]        engine_release,

  // write stream
  input  logic                           wr_ready,
  output logic                           wr_valid,
  output logic [15:0]                    wr_round,
  output logic [2:0]                     wr_slice,
  output logic [1:0]                     wr_word,
  output logic [127:0]                   wr_data,
  output logic                           slice_sent
);

  // ---------------------------------------------------------------------------
  // Hand-over from the oldest engine
  // ---------------------------------------------------------------------------

  logic [ENGINE_COUNT-1:0] head;
  logic                    head_ready;
  logic                    head_failed;
  logic [511:0]            head_bitmap;
  logic [15:0]             head_round;
  logic [2:0]              head_slice;

  logic [1:0]              entry_valid;
  logic                    write_pointer;
  logic                    read_pointer;
  logic                    take;
  logic                    pop;

  assign head_ready  = |(head & engine_ready);
  assign head_failed = |(head & engine_failed);
  assign take        = head_ready && !entry_valid[write_pointer];

  always_comb begin
    head_bitmap = '0;
    head_round  = '0;
    head_slice  = '0;
    for (int e = 0; e < ENGINE_COUNT; e++) begin
      head_bitmap = head_bitmap | ({512{head[e]}} & engine_bitmap[e]);
      head_round  = head_round  | ({16{head[e]}} & engine_round[e]);
      head_slice  = head_slice  | ({3{head[e]}} & engine_slice[e]);
    end
  end

  assign engine_release = (take || head_failed) ? head : '0;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [511:0] entry_bitmap [2];
  logic [15:0]  entry_round [2];
  logic [2:0]   entry_slice [2];

  // A free entry copies the head engine every cycle, so its write enable
  // comes from flops only. The copy counts once the entry is marked valid.
  always_ff @(posedge clk) begin
    if (!entry_valid[write_pointer]) begin
      entry_bitmap[write_pointer] <= head_bitmap;
      entry_round[write_pointer]  <= head_round;
      entry_slice[write_pointer]  <= head_slice;
    end
  end

  // ---------------------------------------------------------------------------
  // Output stream
  // ---------------------------------------------------------------------------

  logic         wr_ready_q;
  logic [1:0]   word;
  logic         send;
  logic         bypass;
  logic [511:0] read_bitmap;

  // An empty queue sends word 0 of a new slice straight from its engine in
  // the cycle in which the entry takes it, to save a cycle of latency. The
  // rest of the slice then follows from the entry.
  assign send        = entry_valid[read_pointer] && wr_ready_q;
  assign bypass      = take && !entry_valid[read_pointer] && wr_ready_q;
  assign pop         = send && (word == 2'd3);
  assign read_bitmap = entry_bitmap[read_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_ready_q <= 1'b0;
    end else begin
      wr_ready_q <= wr_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      head          <= ENGINE_COUNT'(1);
      entry_valid   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      word          <= '0;
      wr_valid      <= 1'b0;
      slice_sent    <= 1'b0;
    end else begin
      if (take || head_failed) begin
        for (int e = 0; e < ENGINE_COUNT; e++) begin
          head[e] <= head[(e + ENGINE_COUNT - 1) % ENGINE_COUNT];
        end
      end

      if (take) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer              <= !write_pointer;
      end

      if (send || bypass) begin
        word <= word + 2'd1;
      end
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer              <= !read_pointer;
      end

      wr_valid   <= send || bypass;
      slice_sent <= pop;
    end
  end

  // Idle outputs are held at zero, so that nothing undefined leaves the block.
  // A send in the cycle in which enable falls or the reset begins is not
  // presented.
  always_ff @(posedge clk) begin
    if (bypass && enable && reset_n) begin
      wr_round <= head_round;
      wr_slice <= head_slice;
      wr_word  <= 2'd0;
      wr_data  <= head_bitmap[127:0];
    end else if (send && enable && reset_n) begin
      wr_round <= entry_round[read_pointer];
      wr_slice <= entry_slice[read_pointer];
      wr_word  <= word;
      case (word)
        2'd0:    wr_data <= read_bitmap[127:0];
        2'd1:    wr_data <= read_bitmap[255:128];
        2'd2:    wr_data <= read_bitmap[383:256];
        default: wr_data <= read_bitmap[511:384];
      endcase
    end else begin
      wr_round <= '0;
      wr_slice <= '0;
      wr_word  <= '0;
      wr_data  <= '0;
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
      a_no_overflow: assert (!(take && entry_valid[write_pointer]))
        else $error("write queue overflow");
      a_one_release: assert (!(head_ready && head_failed))
        else $error("engine both passed and failed");
    end
  end

endmodule
