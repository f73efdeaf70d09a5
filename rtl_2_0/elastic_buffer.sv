// =============================================================================
// elastic_buffer.sv  --  lane word FIFO from rx_clk into core_clk
// =============================================================================

module elastic_buffer
  import stf_pkg::*;
(
  input  logic        write_clk,
  input  logic        write_reset_n,
  input  logic        test_enable,
  input  logic        write_valid,
  input  logic [32:0] write_word,

  input  logic        read_clk,
  input  logic        read_reset_n,
  input  logic        read_pop,
  output logic        head_valid,
  output logic [32:0] head_word,
  output logic        head_marker,
  output logic        overflow
);

  localparam int ADDRESS_WIDTH = $clog2(BUFFER_DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  function automatic pointer_t binary_to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(pointer_t value);
    pointer_t result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Each entry holds {marker, ctrl, data}. The array is packed, because
  // each word is written on a clock of its own and a reader that took the
  // words for a memory would find one with 64 write clocks.
  logic [BUFFER_DEPTH-1:0][33:0] entries;
  pointer_t                      write_gray;
  pointer_t                      read_gray;

  // ===========================================================================
  // Write side (write_clk)
  // ===========================================================================

  pointer_t write_bin;
  pointer_t read_gray_synced;
  pointer_t read_bin_synced;
  logic     full;
  logic     write_enable;
  logic     overflow_toggle;

  assign full         = (write_bin[ADDRESS_WIDTH] != read_bin_synced[ADDRESS_WIDTH])
                     && (write_bin[ADDRESS_WIDTH-1:0] == read_bin_synced[ADDRESS_WIDTH-1:0]);
  assign write_enable = write_valid && !full;

  // Storage with the marker flag decoded on the way in
  logic write_marker;

  assign write_marker = write_word[32] && (write_word[7:0] == CODE_MARKER);

  // One clock gate per word, open only in the cycle that writes it. The
  // words have no enable multiplexers, and test_enable opens every gate in
  // the shift mode so that the lane chains pass through the storage.
  logic [BUFFER_DEPTH-1:0] word_write;
  logic [BUFFER_DEPTH-1:0] word_clock;

  always_comb begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      word_write[i] = write_enable && (write_bin[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(i));
    end
  end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_word
    clock_gate u_word_gate (
      .clock_in    (write_clk),
      .enable      (word_write[i]),
      .test_enable (test_enable),
      .clock_out   (word_clock[i])
    );

    always_ff @(posedge word_clock[i]) begin
      entries[i] <= {write_marker, write_word};
    end
  end

  // Write pointer
  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_bin  <= write_bin + 1'b1;
      write_gray <= binary_to_gray(write_bin + 1'b1);
    end
  end

  // Overflow drops the word and flips a toggle for the core side
  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      overflow_toggle <= 1'b0;
    end else if (write_valid && full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // Read pointer from the core side
  sync_cell #(
    .WIDTH  (POINTER_WIDTH),
    .STAGES (2)
  ) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      read_bin_synced <= '0;
    end else begin
      read_bin_synced <= gray_to_binary(read_gray_synced);
    end
  end

  // ===========================================================================
  // Read side (read_clk)
  // ===========================================================================

  pointer_t                read_bin;
  logic [BUFFER_DEPTH-1:0] read_select_low;
  logic [BUFFER_DEPTH-1:0] read_select_high;
  pointer_t                write_gray_synced;
  logic                    empty;
  logic                    load;
  logic [33:0]             read_word;

  // Write pointer from the lane side
  sync_cell #(
    .WIDTH  (POINTER_WIDTH),
    .STAGES (3)
  ) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  // Equal Gray codes mean equal pointers, so the synchronized pointer is
  // compared without a conversion register.
  assign empty = (read_gray == write_gray_synced);
  assign load  = !empty && (!head_valid || read_pop);

  // The storage is read without a clock of its own. An entry below the
  // synchronized write pointer was written at least three core cycles
  // before, so the mux output is stable when the head register takes it.
  // The one-hot select keeps the address decode out of that path. It is
  // held twice, one copy for each half of the word, to halve its fanout.
  always_comb begin
    read_word = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      read_word[16:0]  = read_word[16:0]  | ({17{read_select_low[i]}}  & entries[i][16:0]);
      read_word[33:17] = read_word[33:17] | ({17{read_select_high[i]}} & entries[i][33:17]);
    end
  end

  // Read pointer
  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_bin         <= '0;
      read_gray        <= '0;
      read_select_low  <= BUFFER_DEPTH'(1);
      read_select_high <= BUFFER_DEPTH'(1);
    end else if (load) begin
      read_bin         <= read_bin + 1'b1;
      read_gray        <= binary_to_gray(read_bin + 1'b1);
      read_select_low  <= {read_select_low[BUFFER_DEPTH-2:0], read_select_low[BUFFER_DEPTH-1]};
      read_select_high <= {read_select_high[BUFFER_DEPTH-2:0], read_select_high[BUFFER_DEPTH-1]};
    end
  end

  // Head register
  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= load || (head_valid && !read_pop);
    end
  end

  always_ff @(posedge read_clk) begin
    if (load) begin
      head_word   <= read_word[32:0];
      head_marker <= read_word[33];
    end
  end

  // Overflow event
  logic overflow_synced;
  logic overflow_seen;

  sync_cell #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_overflow_sync (
    .clk (read_clk),
    .d   (overflow_toggle),
    .q   (overflow_synced)
  );

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      overflow_seen <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      overflow_seen <= overflow_synced;
      overflow      <= overflow_synced != overflow_seen;
    end
  end

endmodule
