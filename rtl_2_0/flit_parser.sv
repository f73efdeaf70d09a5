// =============================================================================
// flit_parser.sv  --  slice framing, CRC check and engine dispatch
// =============================================================================

module flit_parser
  import stf_pkg::*;
#(
  parameter int ENGINE_COUNT = 3
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    enable,

  // flits from deskew
  input  logic                    flit_valid,
  input  logic [127:0]            flit_data,
  input  logic [3:0]              flit_ctrl,
  output logic                    flit_ready,

  // dispatch
  input  logic [ENGINE_COUNT-1:0] engine_busy,
  output logic [ENGINE_COUNT-1:0] engine_start,
  output logic [1:0]              start_encoding,
  output logic [5:0]              start_count,
  output logic [2:0]              start_length,
  output logic [15:0]             start_round,
  output logic [2:0]              start_slice,

  // payload
  output logic [ENGINE_COUNT-1:0] engine_payload,
  output logic [1:0]              payload_index,
  output logic [127:0]            payload_data,

  // slice outcome
  output logic [ENGINE_COUNT-1:0] engine_abort,
  output logic [ENGINE_COUNT-1:0] engine_result,
  output logic                    result_pass,

  // events
  output logic                    discard,
  output logic                    crc_error,
  output logic                    format_error,
  output logic                    framing_error
);

  // ---------------------------------------------------------------------------
  // Header fields
  // ---------------------------------------------------------------------------

  // Header bit n travels in lane n/24, above that lane's control code
  function automatic logic [31:0] field(input logic [127:0] flit, input int lsb, input int width);
    logic [31:0] value;
    value = '0;
    for (int b = 0; b < width; b++) begin
      value[b] = flit[32 * ((lsb + b) / 24) + 8 + (lsb + b) % 24];
    end
    return value;
  endfunction

  // Payload flits for a count of entries, by compares against constants
  function automatic logic [2:0] flits_for(input logic [5:0] count, input int per_flit);
    logic [2:0] flits;
    flits = '0;
    for (int k = 0; k < MAX_PAYLOAD; k++) begin
      if (32'(count) > per_flit * k) begin
        flits = 3'(k + 1);
      end
    end
    return flits;
  endfunction

  function automatic logic format_ok(input logic [1:0] encoding, input logic [2:0] length,
                                     input logic [5:0] count);
    logic ok;
    ok = 1'b0;
    case (encoding)
      ENC_RAW: begin
        ok = (length == 3'd4) && (count == 6'd0);
      end
      ENC_SPARSE: begin
        ok = (count <= 6'd56) && (length == flits_for(count, SPARSE_PER_FLIT));
      end
      ENC_RUNS: begin
        ok = (count <= 6'd32) && (length == flits_for(count, RUNS_PER_FLIT));
      end
      default: begin
        ok = 1'b0;
      end
    endcase
    return ok;
  endfunction

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  logic [3:0]  header_lane;
  logic        input_header;
  logic [1:0]  input_encoding;
  logic [2:0]  input_length;
  logic [5:0]  input_count;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      header_lane[lane] = flit_ctrl[lane] && (flit_data[32*lane +: 8] == CODE_HEADER);
    end
  end

  assign input_header = (header_lane[0] && header_lane[1]) || (header_lane[0] && header_lane[2])
                     || (header_lane[0] && header_lane[3]) || (header_lane[1] && header_lane[2])
                     || (header_lane[1] && header_lane[3]) || (header_lane[2] && header_lane[3]);

  assign input_encoding = 2'(field(flit_data, H_ENC, 2));
  assign input_length   = 3'(field(flit_data, H_LENGTH, 3));
  assign input_count    = 6'(field(flit_data, H_COUNT, 6));

  logic         s1_valid;
  logic         s1_header;
  logic         s1_format_ok;
  logic [127:0] s1_data;
  logic [127:0] s1_crc_data;
  logic [31:0]  s1_expected;
  logic         stall;

  assign flit_ready = !stall;

  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      s1_valid     <= 1'b0;
      s1_header    <= 1'b0;
      s1_format_ok <= 1'b0;
    end else if (!stall) begin
      s1_valid     <= flit_valid;
      s1_header    <= input_header;
      s1_format_ok <= format_ok(input_encoding, input_length, input_count);
    end
  end

  // The CRC trees get their own copy of the flit, because the engines load
  // s1_data heavily and the trees have no slack for its buffering.
  always_ff @(posedge clk) begin
    if (!stall) begin
      s1_data     <= flit_data;
      s1_crc_data <= flit_data;
      s1_expected <= field(flit_data, H_CRC, 32);
    end
  end

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  logic [2:0]              s1_length;
  logic [ENGINE_COUNT-1:0] dispatch_pointer;
  logic                    engine_free;
  logic                    fire;
  logic                    header_fire;
  logic                    payload_fire;
  logic                    stray_fire;
  logic                    truncate;
  logic                    payload_end;
  logic                    header_only;

  logic                    slice_open;
  logic                    absorb;
  logic [2:0]              remaining;
  logic [2:0]              payload_count;
  logic                    slice_end;
  logic                    current_format_ok;
  logic [ENGINE_COUNT-1:0] current_engine;
  logic [31:0]             current_expected;
  logic [31:0]             crc_state;
  logic [31:0]             crc_next;

  assign s1_length    = 3'(field(s1_data, H_LENGTH, 3));
  assign engine_free  = |(dispatch_pointer & ~engine_busy);
  assign stall        = s1_valid && s1_header && s1_format_ok && !engine_free;
  assign fire         = s1_valid && !stall;
  assign header_fire  = fire && s1_header;
  assign payload_fire = fire && !s1_header && slice_open;

  // A header ends the open slice as soon as it is seen, even while it waits
  // for an engine, so that the truncated slice can release its own engine.
  assign truncate     = s1_valid && s1_header && slice_open;

  // A malformed header gives no length to trust, so the flits up to the
  // next header go with its discarded slice. Any other flit outside a slice
  // means that a header was lost, and is a framing event.
  assign stray_fire   = fire && !s1_header && !slice_open && !absorb;

  assign payload_end  = payload_fire && (remaining == 3'd1);
  assign header_only  = header_fire && (s1_length == 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      slice_open        <= 1'b0;
      absorb            <= 1'b0;
      remaining         <= '0;
      payload_count     <= '0;
      slice_end         <= 1'b0;
      current_format_ok <= 1'b0;
      current_engine    <= '0;
      dispatch_pointer  <= ENGINE_COUNT'(1);
    end else begin
      slice_end <= payload_end || header_only;

      if (truncate) begin
        slice_open <= 1'b0;
      end

      if (header_fire) begin
        slice_open        <= (s1_length != 3'd0);
        absorb            <= !s1_format_ok;
        remaining         <= s1_length;
        payload_count     <= '0;
        current_format_ok <= s1_format_ok;
        current_engine    <= s1_format_ok ? dispatch_pointer : '0;
        if (s1_format_ok) begin
          for (int e = 0; e < ENGINE_COUNT; e++) begin
            dispatch_pointer[e] <= dispatch_pointer[(e + ENGINE_COUNT - 1) % ENGINE_COUNT];
          end
        end
      end

      if (payload_fire) begin
        remaining     <= remaining - 3'd1;
        payload_count <= payload_count + 3'd1;
        if (remaining == 3'd1) begin
          slice_open <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // CRC
  // ---------------------------------------------------------------------------

  crc32_flit u_crc (
    .crc_in  (crc_state),
    .restart (s1_header),
    .data    (s1_crc_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (header_fire || payload_fire) begin
      crc_state <= crc_next;
    end
    if (header_fire) begin
      current_expected <= s1_expected;
    end
  end

  // The compare runs in the cycle after a slice's last flit, while the
  // current slice registers still describe it.
  logic crc_match;

  assign crc_match = (crc_state == current_expected);

  // ---------------------------------------------------------------------------
  // Engine interface
  // ---------------------------------------------------------------------------

  // Written out from flops rather than through the stall term, because both
  // fan out to every bit of an engine's bitmap. The dispatch pointer is
  // one-hot, so a free pointed engine is the same as no stall.
  assign engine_start   = (s1_valid && s1_header && s1_format_ok) ? (dispatch_pointer & ~engine_busy) : '0;
  assign start_encoding = 2'(field(s1_data, H_ENC, 2));
  assign start_count    = 6'(field(s1_data, H_COUNT, 6));
  assign start_length   = s1_length;
  assign start_round    = 16'(field(s1_data, H_ROUND, 16));
  assign start_slice    = 3'(field(s1_data, H_SLICE, 3));

  assign engine_payload = (s1_valid && !s1_header && slice_open && current_format_ok) ? current_engine : '0;
  assign payload_index  = payload_count[1:0];
  assign payload_data   = s1_data;

  assign engine_abort  = (truncate && current_format_ok) ? current_engine : '0;
  assign engine_result = slice_end ? current_engine : '0;
  assign result_pass   = crc_match;

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  // A truncated slice counts as a CRC failure. Otherwise the CRC is judged
  // first, and a bad format only counts for a slice that passed it.
  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      discard       <= 1'b0;
      crc_error     <= 1'b0;
      format_error  <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      discard       <= truncate || (slice_end && !(crc_match && current_format_ok));
      crc_error     <= truncate || (slice_end && !crc_match);
      format_error  <= slice_end && crc_match && !current_format_ok;
      framing_error <= stray_fire;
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
      a_one_exit_per_cycle: assert (!(truncate && slice_end))
        else $error("truncation and slice end in one cycle");
      a_dispatch_free: assert ((engine_start & engine_busy) == '0)
        else $error("slice dispatched to a busy engine");
      a_payload_bound: assert (!(payload_fire && current_format_ok && payload_count > 3'd3))
        else $error("payload index past the slice register");
    end
  end

endmodule
