// =============================================================================
// stf_pkg.sv  --  shared constants of the syndrome receive fabric
// =============================================================================

package stf_pkg;

  // lane control codes
  localparam logic [7:0] CODE_MARKER = 8'hBC;
  localparam logic [7:0] CODE_IDLE   = 8'h1C;
  localparam logic [7:0] CODE_HEADER = 8'hFB;

  // link framing
  localparam int MARKER_SPACING = 256;
  localparam int DESKEW_WINDOW  = 24;
  localparam int BUFFER_DEPTH   = 64;

  // slice encodings
  localparam logic [1:0] ENC_RAW      = 2'd0;
  localparam logic [1:0] ENC_SPARSE   = 2'd1;
  localparam logic [1:0] ENC_RUNS     = 2'd2;
  localparam logic [1:0] ENC_RESERVED = 2'd3;

  localparam int SPARSE_PER_FLIT  = 14;
  localparam int RUNS_PER_FLIT    = 8;
  localparam int SPARSE_PER_CYCLE = 6;
  localparam int RUNS_PER_CYCLE   = 4;
  localparam int MAX_PAYLOAD      = 4;

  // CRC-32
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // credits
  localparam int SLOT_CREDITS    = 64;
  localparam int INGRESS_CREDITS = 11;

  // barrier and egress
  localparam int ROUND_SLOTS     = 8;
  localparam int BEATS_PER_ROUND = 32;
  localparam int WRITE_WINDOW    = 32;

  // registers
  localparam logic [31:0] BLOCK_ID      = 32'h5354_4601;
  localparam logic [15:0] TIMEOUT_RESET = 16'd2048;

  // header fields, as bits of the 96-bit header
  localparam int H_ROUND  = 0;
  localparam int H_SLICE  = 16;
  localparam int H_ENC    = 19;
  localparam int H_LENGTH = 21;
  localparam int H_COUNT  = 24;
  localparam int H_CRC    = 32;

endpackage
