// =============================================================================
// crc32_flit.sv  --  CRC-32 update over one 128-bit flit
// =============================================================================

module crc32_flit
  import stf_pkg::*;
(
  input  logic [31:0]  crc_in,
  input  logic         restart,
  input  logic [127:0] data,
  output logic [31:0]  crc_out
);

  // ---------------------------------------------------------------------------
  // Update matrix
  // ---------------------------------------------------------------------------

  // Row i holds the state bits (31:0) and data bits (159:32) that feed output
  // bit i. It is built by running the serial register on dependency vectors,
  // data bit 127 first, so each output bit becomes one balanced XOR tree.
  typedef logic [159:0] row_t;

  function automatic logic [32*160-1:0] build_matrix();
    row_t state [32];
    row_t feedback;
    logic [32*160-1:0] matrix;
    for (int i = 0; i < 32; i++) begin
      state[i] = row_t'(1) << i;
    end
    for (int b = 127; b >= 0; b--) begin
      feedback = state[31] ^ (row_t'(1) << (32 + b));
      for (int i = 31; i > 0; i--) begin
        state[i] = CRC_POLY[i] ? (state[i-1] ^ feedback) : state[i-1];
      end
      state[0] = feedback;
    end
    for (int i = 0; i < 32; i++) begin
      matrix[160*i +: 160] = state[i];
    end
    return matrix;
  endfunction

  localparam logic [32*160-1:0] MATRIX = build_matrix();

  // The state term of a restart is a constant, so restart selects at the
  // last gate instead of ahead of the state tree.
  function automatic logic [31:0] restart_term();
    logic [31:0] term;
    for (int i = 0; i < 32; i++) begin
      term[i] = ^(CRC_INIT & MATRIX[160*i +: 32]);
    end
    return term;
  endfunction

  localparam logic [31:0] RESTART_TERM = restart_term();

  // ---------------------------------------------------------------------------
  // XOR trees
  // ---------------------------------------------------------------------------

  // The CRC field of a header counts as zero. It has trees of its own that
  // the restart flag gates at the last gate, because a mask ahead of the
  // data trees would put the header decode in front of them.
  localparam logic [127:0] FIELD_BITS = {40'd0, 16'hFFFF, 8'd0, 16'hFFFF, 48'd0};

  logic [31:0] state_term;
  logic [31:0] plain_term;
  logic [31:0] field_term;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      state_term[i] = ^(crc_in & MATRIX[160*i +: 32]);
      plain_term[i] = ^(data & ~FIELD_BITS & MATRIX[160*i+32 +: 128]);
      field_term[i] = ^(data & FIELD_BITS & MATRIX[160*i+32 +: 128]);
    end
  end

  assign crc_out = (restart ? RESTART_TERM : (state_term ^ field_term)) ^ plain_term;

endmodule
