// =============================================================================
// port_status.sv  --  registered status and event outputs of a port
// =============================================================================

module port_status (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       enable,

  input  logic [3:0] lane_lock,
  input  logic [3:0] lane_reset_n,
  input  logic [3:0] overflow,
  input  logic       aligned,

  input  logic       crc_error,
  input  logic       format_error,
  input  logic       framing_error,
  input  logic       slice_sent,

  output logic [3:0] stat_lock,
  output logic       stat_aligned,
  output logic       stat_down,
  output logic       stat_crc_error,
  output logic       stat_format_error,
  output logic       stat_framing_error,
  output logic       stat_slice
);

  // ---------------------------------------------------------------------------
  // Lock and alignment
  // ---------------------------------------------------------------------------

  logic [3:0] lock_now;
  logic       lock_lost;
  logic       alignment_lost;
  logic       lane_in_reset;

  assign lock_now       = lane_lock & lane_reset_n;
  assign lock_lost      = |(stat_lock & ~lock_now);
  assign alignment_lost = stat_aligned && !aligned;
  assign lane_in_reset  = !(&lane_reset_n);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_lock    <= '0;
      stat_aligned <= 1'b0;
    end else begin
      stat_lock    <= lock_now;
      stat_aligned <= aligned;
    end
  end

  // ---------------------------------------------------------------------------
  // Port down
  // ---------------------------------------------------------------------------

  // Sticky while the port is enabled. A lane held in reset keeps the port
  // down even while it is disabled, so that it cannot be brought up then.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_down <= 1'b0;
    end else begin
      stat_down <= (enable && (stat_down || lock_lost || alignment_lost || |overflow))
                || lane_in_reset;
    end
  end

  // ---------------------------------------------------------------------------
  // Slice events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_crc_error     <= 1'b0;
      stat_format_error  <= 1'b0;
      stat_framing_error <= 1'b0;
      stat_slice         <= 1'b0;
    end else begin
      stat_crc_error     <= crc_error;
      stat_format_error  <= format_error;
      stat_framing_error <= framing_error;
      stat_slice         <= slice_sent;
    end
  end

endmodule
