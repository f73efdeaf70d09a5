// =============================================================================
// deskew.sv  --  lane alignment and flit assembly
// =============================================================================

module deskew
  import stf_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic [3:0]       lane_reset_n,
  input  logic             enable,

  input  logic [3:0]       lane_lock,
  input  logic [3:0]       lane_overflow,
  input  logic [3:0]       head_valid,
  input  logic [3:0]       head_marker,
  input  logic [3:0][32:0] head_word,
  output logic [3:0]       pop,

  output logic             aligned,

  output logic             flit_valid,
  output logic [127:0]     flit_data,
  output logic [3:0]       flit_ctrl,
  input  logic             flit_ready
);

  localparam int WINDOW_WIDTH = $clog2(DESKEW_WINDOW);

  // ---------------------------------------------------------------------------
  // Lane heads
  // ---------------------------------------------------------------------------

  logic [3:0] held;
  logic       all_valid;
  logic       all_held;
  logic       all_locked;
  logic       any_marker;
  logic       all_marker;
  logic       restart;

  assign held       = head_valid & head_marker;
  assign all_valid  = &head_valid;
  assign all_held   = &held;
  assign all_locked = &lane_lock;
  assign any_marker = |head_marker;
  assign all_marker = &head_marker;

  // An overflow leaves a hole at the tail of that lane's buffer. Search
  // restarts long before the hole reaches the head, so no flit spans it.
  assign restart    = !(&lane_reset_n) || |lane_overflow;

  // ---------------------------------------------------------------------------
  // Marker search window
  // ---------------------------------------------------------------------------

  logic                    window_active;
  logic [WINDOW_WIDTH-1:0] window_count;
  logic                    window_expire;
  logic                    align;

  assign window_expire = window_active && (window_count == WINDOW_WIDTH'(DESKEW_WINDOW - 1));
  assign align         = !aligned && all_held && all_locked && !restart;

  // The cycle in which the first marker is held counts as cycle 0 of the
  // window, so four markers held by cycle DESKEW_WINDOW-1 are accepted.
  always_ff @(posedge clk) begin
    if (!reset_n || aligned) begin
      window_active <= 1'b0;
      window_count  <= '0;
    end else if (align || window_expire) begin
      window_active <= 1'b0;
      window_count  <= '0;
    end else if (window_active) begin
      window_count  <= window_count + 1'b1;
    end else if (|held) begin
      window_active <= 1'b1;
      window_count  <= WINDOW_WIDTH'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Flit step
  // ---------------------------------------------------------------------------

  logic flit_accept;
  logic misaligned;
  logic step;
  logic load_flit;

  assign flit_accept = flit_ready || !enable;
  assign misaligned  = all_valid && any_marker && !all_marker;
  assign step        = aligned && all_valid && !misaligned && all_locked && !restart && flit_accept;
  assign load_flit   = step && !any_marker && enable;

  // Heads that are not markers are dropped during search. Held markers
  // leave together on alignment, or are dropped when the window runs out.
  always_comb begin
    if (aligned) begin
      pop = {4{step}};
    end else begin
      pop = head_valid & (~head_marker | {4{window_expire || align}});
    end
  end

  // ---------------------------------------------------------------------------
  // Alignment state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n || restart) begin
      aligned <= 1'b0;
    end else if (aligned) begin
      aligned <= all_locked && !misaligned;
    end else begin
      aligned <= align;
    end
  end

  // ---------------------------------------------------------------------------
  // Flit output
  // ---------------------------------------------------------------------------

  // The lane head registers serve as the flit register, and the parser's
  // input stage is the next flop, which saves a cycle of release latency.
  assign flit_valid = load_flit;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      flit_data[32*lane +: 32] = head_word[lane][31:0];
      flit_ctrl[lane]          = head_word[lane][32];
    end
  end

endmodule
