// =============================================================================
// bank_controller.sv  --  window checks, write staging and bank port
// =============================================================================

module bank_controller
  import stf_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  // partition write stream
  input  logic         wr_valid,
  input  logic [15:0]  wr_round,
  input  logic [2:0]   wr_slice,
  input  logic [1:0]   wr_word,
  input  logic [127:0] wr_data,
  input  logic         wr_discard,
  output logic         wr_ready,

  // port control
  input  logic         port_enable,
  input  logic         flush,

  // window state from the barrier
  input  logic [15:0]  base,
  input  logic [12:0]  base_block_next,
  input  logic [7:0]   slot_epoch,
  input  logic [7:0]   slot_closed,
  input  logic [63:0]  presence,

  // presence set, in the cycle of the word 3 write
  output logic         presence_set,
  output logic [2:0]   presence_slot,
  output logic [2:0]   presence_slice,

  // readout, all banks in lockstep
  input  logic         read_issue,
  input  logic [2:0]   read_slot,
  input  logic [4:0]   read_beat,

  // bank
  output logic         sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_address,
  output logic [127:0] sram_write_data,

  // events
  output logic         window_error,
  output logic         duplicate_error,
  output logic         slice_written,
  output logic [1:0]   slice_left
);

  // ---------------------------------------------------------------------------
  // Staging size
  // ---------------------------------------------------------------------------
  // The ready loop holds four registers: wr_ready here, the partition's copy,
  // the partition's output flop and the input register below. When wr_ready
  // is computed low, three words already sent or being sent are not yet
  // counted, and the partition may send one more on the ready it still
  // holds, so four words can follow the decision. Ready therefore stays high
  // only while the count after this cycle leaves room for those four and one
  // word of margin. Ten entries let the staging drain for nine cycles after
  // a readout, which covers the nine cycles until the first word sent on the
  // restored ready reaches the head, so no write cycle is lost.
  localparam int DEPTH       = 10;
  localparam int READY_LIMIT = DEPTH - 5;

  localparam logic [3:0] LAST_ENTRY = 4'(DEPTH - 1);

  // ===========================================================================
  // Input register
  // ===========================================================================

  logic         in_valid;
  logic         in_discard;
  logic [15:0]  in_round;
  logic [2:0]   in_slice;
  logic [1:0]   in_word;
  logic [127:0] in_data;
  logic         taking;

  // Words that arrive after ctrl_enable fell belong to a session that has
  // ended, and are dropped here
  assign taking = port_enable && !flush;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid   <= 1'b0;
      in_discard <= 1'b0;
    end else begin
      in_valid   <= wr_valid && taking;
      in_discard <= wr_discard && taking;
    end
  end

  always_ff @(posedge clk) begin
    in_round <= wr_round;
    in_slice <= wr_slice;
    in_word  <= wr_word;
    in_data  <= wr_data;
  end

  // ===========================================================================
  // Window and duplicate check at word 0
  // ===========================================================================

  logic [2:0]  in_slot;
  logic [5:0]  in_index;
  logic        same_block;
  logic        block_match;
  logic        in_window;
  logic        duplicate;
  logic [63:0] claimed;

  // Slot i holds the round of the window whose low bits are i. Its upper
  // bits are those of base, or one more where i lies below base's slot.
  assign in_slot     = in_round[2:0];
  assign in_index    = {in_slot, in_slice};
  assign same_block  = (in_slot >= base[2:0]);
  assign block_match = same_block ? (in_round[15:3] == base[15:3]) : (in_round[15:3] == base_block_next);
  assign in_window   = block_match && !slot_closed[in_slot];

  // A slice counts as present from its word 0 check until its presence bit
  // is set, so that a second copy is caught while the first is in staging
  assign duplicate   = presence[in_index] || claimed[in_index];

  logic first_word;
  logic window_reject;
  logic duplicate_reject;
  logic slice_accept;
  logic slice_open;
  logic slice_epoch;
  logic push;
  logic push_epoch;

  assign first_word       = in_valid && (in_word == 2'd0);
  assign window_reject    = first_word && !in_window && !flush;
  assign duplicate_reject = first_word && in_window && duplicate && !flush;
  assign slice_accept     = first_word && in_window && !duplicate && !flush;
  assign push             = slice_accept || (in_valid && (in_word != 2'd0) && slice_open && !flush);
  assign push_epoch       = first_word ? slot_epoch[in_slot] : slice_epoch;

  // The epoch of the slot at word 0 goes with every word of the slice
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      slice_open  <= 1'b0;
      slice_epoch <= 1'b0;
    end else if (first_word) begin
      slice_open  <= slice_accept;
      slice_epoch <= slot_epoch[in_slot];
    end else if (in_valid && (in_word == 2'd3)) begin
      slice_open  <= 1'b0;
    end
  end

  // ===========================================================================
  // Write staging
  // ===========================================================================

  logic [127:0] entry_data  [DEPTH];
  logic [15:0]  entry_round [DEPTH];
  logic [2:0]   entry_slice [DEPTH];
  logic [1:0]   entry_word  [DEPTH];
  logic         entry_epoch [DEPTH];

  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [3:0]   count;
  logic [3:0]   count_next;
  logic         pop;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer]  <= in_data;
      entry_round[write_pointer] <= in_round;
      entry_slice[write_pointer] <= in_slice;
      entry_word[write_pointer]  <= in_word;
      entry_epoch[write_pointer] <= push_epoch;
    end
  end

  assign count_next = count + 4'(push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 4'd1;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= (count_next <= 4'(READY_LIMIT));
    end
  end

  // ===========================================================================
  // Recheck and bank port
  // ===========================================================================

  logic        head_valid;
  logic [15:0] head_round;
  logic [2:0]  head_slot;
  logic [2:0]  head_slice;
  logic [1:0]  head_word;
  logic        head_current;
  logic        head_write;
  logic        head_lost;
  logic        lost_now;

  assign head_valid = (count != 4'd0);
  assign head_round = entry_round[read_pointer];
  assign head_slot  = head_round[2:0];
  assign head_slice = entry_slice[read_pointer];
  assign head_word  = entry_word[read_pointer];

  // The slot's epoch toggles when its round is read out, so an unchanged
  // epoch and an open slot mean that the word's round is still in the window
  assign head_current = (entry_epoch[read_pointer] == slot_epoch[head_slot]) && !slot_closed[head_slot];

  // Reads go first; the head leaves in every other cycle, written or dropped
  assign pop        = head_valid && !read_issue;
  assign head_write = pop && head_current;
  assign lost_now   = !head_current || ((head_word != 2'd0) && head_lost);

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      head_lost <= 1'b0;
    end else if (pop) begin
      head_lost <= lost_now;
    end
  end

  assign sram_enable     = read_issue || (head_valid && head_current);
  assign sram_write      = !read_issue;
  assign sram_address    = read_issue ? {read_slot, read_beat} : {head_slot, head_slice, head_word};
  assign sram_write_data = entry_data[read_pointer];

  // ---------------------------------------------------------------------------
  // Slice end at the head
  // ---------------------------------------------------------------------------

  logic slice_end;
  logic stage_window;

  assign slice_end      = pop && (head_word == 2'd3) && !flush;
  assign presence_set   = slice_end && !lost_now;
  assign presence_slot  = head_slot;
  assign presence_slice = head_slice;
  assign stage_window   = slice_end && lost_now;

  // ---------------------------------------------------------------------------
  // Claims
  // ---------------------------------------------------------------------------

  logic [63:0] claim_set;
  logic [63:0] claim_clear;

  always_comb begin
    claim_set   = '0;
    claim_clear = '0;
    if (slice_accept) begin
      claim_set[in_index] = 1'b1;
    end
    if (pop && (head_word == 2'd3)) begin
      claim_clear[{head_slot, head_slice}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      claimed <= '0;
    end else begin
      claimed <= (claimed & ~claim_clear) | claim_set;
    end
  end

  // ===========================================================================
  // Events
  // ===========================================================================

  // A word 0 rejected at the input and a slice lost at the head can fall in
  // one cycle. Each takes four cycles of stream, so one owed event is enough.
  logic [1:0] window_owed;
  logic [2:0] window_total;

  assign window_total = 3'(window_owed) + 3'(window_reject) + 3'(stage_window);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_owed     <= '0;
      window_error    <= 1'b0;
      duplicate_error <= 1'b0;
      slice_written   <= 1'b0;
      slice_left      <= '0;
    end else begin
      window_owed     <= 2'(window_total - 3'(window_total != 3'd0));
      window_error    <= (window_total != 3'd0);
      duplicate_error <= duplicate_reject;
      slice_written   <= presence_set;
      slice_left      <= 2'(in_valid && (in_word == 2'd3)) + 2'(in_discard);
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset_n) begin
      a_staging_overflow: assert (!(push && !pop && (count == 4'(DEPTH))))
        else $error("bank staging overflow");
      a_write_own_round: assert (!head_write || (16'(head_round - base) < 16'd8))
        else $error("bank write into a slot owned by another round");
      a_write_open_round: assert (!head_write || !((head_round == base) && (|slot_closed)))
        else $error("bank write for a round whose release has started");
      a_owed_bound: assert (window_owed != 2'd3)
        else $error("window events pile up");
    end
  end

endmodule
