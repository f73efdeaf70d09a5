// =============================================================================
// lane_receiver.sv  --  marker lock and idle removal for one lane
// =============================================================================

module lane_receiver
  import stf_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        lane_valid,
  input  logic        lane_ctrl,
  input  logic [31:0] lane_data,

  output logic        write_valid,
  output logic [32:0] write_word,
  output logic        lock
);

  localparam int POSITION_WIDTH = $clog2(MARKER_SPACING);

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    CHECK  = 2'd1,
    LOCKED = 2'd2
  } lock_state_t;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic        in_ctrl;
  logic [31:0] in_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_ctrl <= lane_ctrl;
    in_data <= lane_data;
  end

  // ---------------------------------------------------------------------------
  // Lock state machine
  // ---------------------------------------------------------------------------

  logic                      in_marker;
  logic                      in_idle;
  lock_state_t               state;
  lock_state_t               state_next;
  logic [POSITION_WIDTH-1:0] position;
  logic [POSITION_WIDTH-1:0] position_next;
  logic                      at_boundary;
  logic                      write_next;

  assign in_marker   = in_ctrl && (in_data[7:0] == CODE_MARKER);
  assign in_idle     = in_ctrl && (in_data[7:0] == CODE_IDLE);
  assign at_boundary = (position == POSITION_WIDTH'(MARKER_SPACING - 1));

  // Position counts every valid word since the last marker and wraps at the
  // marker spacing, so a marker is due whenever it wraps to zero.
  always_comb begin
    state_next    = state;
    position_next = position;
    write_next    = 1'b0;

    if (in_valid) begin
      position_next = position + 1'b1;

      case (state)
        SEARCH: begin
          if (in_marker) begin
            state_next    = CHECK;
            position_next = '0;
          end
        end

        CHECK: begin
          if (in_marker) begin
            position_next = '0;
            if (at_boundary) begin
              state_next = LOCKED;
              write_next = 1'b1;
            end
          end else if (at_boundary) begin
            state_next = SEARCH;
          end
        end

        LOCKED: begin
          if (in_marker != at_boundary) begin
            state_next = SEARCH;
          end else begin
            write_next = !in_idle;
          end
        end

        default: begin
          state_next = SEARCH;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state    <= SEARCH;
      position <= '0;
      lock     <= 1'b0;
    end else begin
      state    <= state_next;
      position <= position_next;
      lock     <= (state_next == LOCKED);
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer write request
  // ---------------------------------------------------------------------------

  // The buffer is written straight from the input register to save an rx
  // cycle of latency. The path still has the whole rx period after the flop.
  assign write_valid = write_next;
  assign write_word  = {in_ctrl, in_data};

endmodule
