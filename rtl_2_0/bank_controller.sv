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
  input  logic         base_advance,
  input  logic [7:0]   slot_epoch,
  input  logic [7:0]   slot_closed,
  input  logic [63:0]  presence,

  // presence set, in the cycle after the word 3 commit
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
  localparam int DEPTH         = 10;
  localparam int READY_LIMIT   = DEPTH - 5;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);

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

  // Local window view
  // The barrier's base, slot and presence state is copied into flops beside
  // each bank, so the word 0 check starts from local flops and not from the
  // far end of the bank column. The view is one cycle late. A word 0 that it
  // passes wrongly is dropped by the recheck at the write, and a legal round
  // cannot arrive one cycle after base moves, because its credit is returned
  // only after the completion.
  logic [15:0] view_base;
  logic [12:0] view_block_next;
  logic [7:0]  view_closed;
  logic [63:0] view_presence;

  always_ff @(posedge clk) begin
    view_base       <= base;
    view_block_next <= base_block_next;
    view_closed     <= slot_closed;
    view_presence   <= presence;
  end

  // Slot epochs
  // Each bank keeps its own copy of the barrier's slot epochs, toggled by
  // the same completion, because the recheck cannot wait for the barrier's
  // flops at the far end of the bank column. slot_epoch itself is read only
  // by the check that the two copies agree.
  logic [7:0] epoch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      epoch <= '0;
    end else if (base_advance) begin
      epoch[read_slot] <= !epoch[read_slot];
    end
  end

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
  assign same_block  = (in_slot >= view_base[2:0]);
  assign block_match = same_block ? (in_round[15:3] == view_base[15:3]) : (in_round[15:3] == view_block_next);
  assign in_window   = block_match && !view_closed[in_slot];

  // A slice counts as present from its word 0 check until its presence bit
  // reaches the local view, so that a second copy is caught while the first
  // is in staging
  assign duplicate   = view_presence[in_index] || claimed[in_index];

  logic first_word;
  logic window_reject;
  logic duplicate_reject;
  logic slice_accept;
  logic slice_open;
  logic slice_epoch;
  logic in_keep;
  logic in_epoch;

  assign first_word       = in_valid && (in_word == 2'd0);
  assign window_reject    = first_word && !in_window && !flush;
  assign duplicate_reject = first_word && in_window && duplicate && !flush;
  assign slice_accept     = first_word && in_window && !duplicate && !flush;
  assign in_keep          = (in_word == 2'd0) ? slice_accept : slice_open;
  assign in_epoch         = (in_word == 2'd0) ? epoch[in_slot] : slice_epoch;

  // The epoch of the slot at word 0 goes with every word of the slice
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      slice_open  <= 1'b0;
      slice_epoch <= 1'b0;
    end else if (first_word) begin
      slice_open  <= slice_accept;
      slice_epoch <= epoch[in_slot];
    end else if (in_valid && (in_word == 2'd3)) begin
      slice_open  <= 1'b0;
    end
  end

  // ===========================================================================
  // Write staging
  // ===========================================================================
  // Every word taken is staged, with a keep flag from the check, so that the
  // staging count and wr_ready never wait for the window compare. A word
  // finds an empty staging and no read goes straight to the bank inputs.

  logic [127:0] entry_data  [DEPTH];
  logic [15:0]  entry_round [DEPTH];
  logic [2:0]   entry_slice [DEPTH];
  logic [1:0]   entry_word  [DEPTH];
  logic         entry_epoch [DEPTH];
  logic         entry_keep  [DEPTH];

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic [DEPTH-1:0]         read_select;
  logic                     head_valid;
  logic                     bypass;
  logic                     push;
  logic                     pop;

  // A flush resets the pointers, the count and wr_ready in the next cycle,
  // so push leaves it out to keep the command logic off the ready path.
  // head_valid is kept as a flop beside the count, because it selects every
  // field of the word that leaves for the bank.
  // The head is also selected by a one-hot copy of the read pointer, which
  // drives the wide data select without a decoder.
  assign bypass     = in_valid && !head_valid && !read_issue && !flush;
  assign push       = in_valid && (head_valid || read_issue);
  assign pop        = head_valid && !read_issue;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer]  <= in_data;
      entry_round[write_pointer] <= in_round;
      entry_slice[write_pointer] <= in_slice;
      entry_word[write_pointer]  <= in_word;
      entry_epoch[write_pointer] <= in_epoch;
      entry_keep[write_pointer]  <= in_keep;
    end
  end

  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_select   <= DEPTH'(1);
      count         <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
        read_select  <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count      <= count_next;
      head_valid <= (count_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= (count_next <= COUNT_WIDTH'(READY_LIMIT));
    end
  end

  // ===========================================================================
  // Recheck and bank inputs
  // ===========================================================================

  logic         commit;
  logic [15:0]  commit_round;
  logic [2:0]   commit_slot;
  logic [2:0]   commit_slice;
  logic [1:0]   commit_word;
  logic         commit_epoch;
  logic         commit_keep;
  logic [127:0] commit_data;
  logic         commit_current;
  logic         commit_write;
  logic         slice_lost;
  logic         lost_now;

  // The word leaving for the bank comes from the staging head, or from the
  // input register when the staging is empty
  logic [15:0]  head_round;
  logic [2:0]   head_slice;
  logic [1:0]   head_word;
  logic         head_epoch;
  logic         head_keep;
  logic [127:0] head_data;

  always_comb begin
    head_round = '0;
    head_slice = '0;
    head_word  = '0;
    head_epoch = 1'b0;
    head_keep  = 1'b0;
    head_data  = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_round = head_round | (entry_round[entry] & {16{read_select[entry]}});
      head_slice = head_slice | (entry_slice[entry] & {3{read_select[entry]}});
      head_word  = head_word  | (entry_word[entry]  & {2{read_select[entry]}});
      head_epoch = head_epoch | (entry_epoch[entry] & read_select[entry]);
      head_keep  = head_keep  | (entry_keep[entry]  & read_select[entry]);
      head_data  = head_data  | (entry_data[entry]  & {128{read_select[entry]}});
    end
  end

  assign commit       = pop || bypass;
  assign commit_round = head_valid ? head_round : in_round;
  assign commit_slot  = commit_round[2:0];
  assign commit_slice = head_valid ? head_slice : in_slice;
  assign commit_word  = head_valid ? head_word  : in_word;
  assign commit_epoch = head_valid ? head_epoch : in_epoch;
  assign commit_keep  = head_valid ? head_keep  : in_keep;
  assign commit_data  = head_valid ? head_data  : in_data;

  // The slot's epoch toggles when its round is read out, so an unchanged
  // epoch and an open slot mean that the word's round is still in the window
  assign commit_current = (commit_epoch == epoch[commit_slot]) && !slot_closed[commit_slot];
  assign commit_write   = commit && commit_keep && commit_current && !flush;
  assign lost_now       = !commit_current || ((commit_word != 2'd0) && slice_lost);

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      slice_lost <= 1'b0;
    end else if (commit && commit_keep) begin
      slice_lost <= lost_now;
    end
  end

  // Every macro input comes from a flop placed beside the macro
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= read_issue || commit_write;
      sram_write  <= !read_issue;
    end
  end

  // Address and data load on every commit, kept or not, so that their
  // enables stay off the window check. Only sram_enable waits for it.
  always_ff @(posedge clk) begin
    if (read_issue) begin
      sram_address <= {read_slot, read_beat};
    end else if (commit) begin
      sram_address <= {commit_slot, commit_slice, commit_word};
    end
  end

  always_ff @(posedge clk) begin
    if (commit && !read_issue) begin
      sram_write_data <= commit_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Slice end
  // ---------------------------------------------------------------------------
  // The presence set leaves one cycle after the commit

  logic       slice_end;
  logic       stage_window;
  logic [5:0] end_index;

  assign slice_end = commit && commit_keep && (commit_word == 2'd3) && !flush;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      presence_set <= 1'b0;
      stage_window <= 1'b0;
    end else begin
      presence_set <= slice_end && !lost_now;
      stage_window <= slice_end && lost_now;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_end) begin
      presence_slot  <= commit_slot;
      presence_slice <= commit_slice;
    end
  end

  assign end_index = {presence_slot, presence_slice};

  // ---------------------------------------------------------------------------
  // Claims
  // ---------------------------------------------------------------------------
  // A claim clears one cycle after the presence set, when the bit has reached
  // the local view.

  logic       release_claim;
  logic [5:0] release_index;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      release_claim <= 1'b0;
    end else begin
      release_claim <= presence_set || stage_window;
    end
  end

  always_ff @(posedge clk) begin
    release_index <= end_index;
  end

  logic [63:0] claim_set;
  logic [63:0] claim_clear;

  always_comb begin
    claim_set   = '0;
    claim_clear = '0;
    if (slice_accept) begin
      claim_set[in_index] = 1'b1;
    end
    if (release_claim) begin
      claim_clear[release_index] = 1'b1;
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

  // A word 0 rejected at the input and a slice lost at the commit can fall in
  // one cycle. Each takes four cycles of stream, so one owed event is enough.
  logic       reject_q;
  logic [1:0] window_owed;
  logic [2:0] window_total;

  assign window_total = 3'(window_owed) + 3'(reject_q) + 3'(stage_window);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reject_q        <= 1'b0;
      window_owed     <= '0;
      window_error    <= 1'b0;
      duplicate_error <= 1'b0;
      slice_written   <= 1'b0;
      slice_left      <= '0;
    end else begin
      reject_q        <= window_reject;
      window_owed     <= 2'(window_total - 3'(window_total != 3'd0));
      window_error    <= (window_total != 3'd0);
      duplicate_error <= duplicate_reject;
      slice_written   <= presence_set;
      slice_left      <= flush ? 2'd0 : 2'(in_valid && (in_word == 2'd3)) + 2'(in_discard);
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Checks begin at the first reset, so that no power-up state is judged
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      a_staging_overflow: assert (!(push && !pop && !flush && (count == COUNT_WIDTH'(DEPTH))))
        else $error("bank staging overflow");
      a_write_own_round: assert (!commit_write || (16'(commit_round - base) < 16'd8))
        else $error("bank write into a slot owned by another round");
      a_write_open_round: assert (!commit_write || !((commit_round == base) && (|slot_closed)))
        else $error("bank write for a round whose release has started");
      a_owed_bound: assert (window_owed != 2'd3)
        else $error("window events pile up");
      a_read_select: assert (read_select == (DEPTH'(1) << read_pointer))
        else $error("one-hot read pointer differs from the binary one");
      a_head_valid: assert (head_valid == (count != '0))
        else $error("staging head flag differs from the count");
      a_epoch_copy: assert (epoch == slot_epoch)
        else $error("slot epoch copy differs from the barrier's");
    end
  end

endmodule
