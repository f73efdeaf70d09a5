// =============================================================================
// credit_return.sv  --  slot and ingress credit counters per port
// =============================================================================

module credit_return
  import stf_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,

  input  logic [3:0]      port_start,
  input  logic [3:0]      port_up,
  input  logic [3:0]      credit_allow,
  input  logic            readout_done,
  input  logic            timeout_release,
  input  logic [3:0][1:0] slice_left,

  output logic [3:0]      credit_return
);

  // The slot counter goes past 64 only while a board holds credits through
  // rounds released by the timeout, and saturates rather than wraps
  localparam int SLOT_WIDTH  = 10;
  localparam int SPACE_WIDTH = 4;

  localparam logic [SLOT_WIDTH-1:0]  SLOT_START  = SLOT_WIDTH'(SLOT_CREDITS);
  localparam logic [SLOT_WIDTH-1:0]  SLOT_MAX    = '1;
  localparam logic [SPACE_WIDTH-1:0] SPACE_START = SPACE_WIDTH'(INGRESS_CREDITS);
  localparam logic [SPACE_WIDTH-1:0] SPACE_MAX   = '1;

  for (genvar port = 0; port < 4; port++) begin : g_port

    logic                   load;
    logic                   give;
    logic [SLOT_WIDTH-1:0]  slots;
    logic [SPACE_WIDTH-1:0] space;
    logic [SLOT_WIDTH:0]    slots_sum;
    logic [SPACE_WIDTH:0]   space_sum;
    logic                   timeout_seen;

    // The counters load in the first cycle of UP. A completion that brought
    // base to the start round arrives in that cycle and adds nothing.
    assign load = port_start[port];
    assign give = credit_allow[port] && port_up[port] && !load && (slots != '0) && (space != '0);

    assign slots_sum = (SLOT_WIDTH+1)'(slots) + (readout_done ? (SLOT_WIDTH+1)'(8) : '0) - (SLOT_WIDTH+1)'(give);
    assign space_sum = (SPACE_WIDTH+1)'(space) + (SPACE_WIDTH+1)'(slice_left[port]) - (SPACE_WIDTH+1)'(give);

    always_ff @(posedge clk) begin
      if (!reset_n || !port_up[port]) begin
        slots <= '0;
        space <= '0;
      end else if (load) begin
        slots <= SLOT_START;
        space <= SPACE_START;
      end else begin
        slots <= slots_sum[SLOT_WIDTH] ? SLOT_MAX : slots_sum[SLOT_WIDTH-1:0];
        space <= space_sum[SPACE_WIDTH] ? SPACE_MAX : space_sum[SPACE_WIDTH-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_return[port] <= 1'b0;
      end else begin
        credit_return[port] <= give;
      end
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (!reset_n || load) begin
        timeout_seen <= 1'b0;
      end else if (timeout_release) begin
        timeout_seen <= 1'b1;
      end
    end

    // Checks begin at the first reset, so that no power-up state is judged
    logic checks_armed = 1'b0;

    always @(posedge clk) begin
      if (!reset_n) begin
        checks_armed <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (checks_armed && reset_n && port_up[port] && !load) begin
        a_space_bound: assert (space <= SPACE_START)
          else $error("ingress credits of port %0d above their start value", port);
        a_slot_bound: assert ((slots <= SLOT_START) || timeout_seen)
          else $error("slot credits of port %0d above 64 without a timed-out round", port);
      end
    end

  end

endmodule
