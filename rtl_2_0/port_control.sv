// =============================================================================
// port_control.sv  --  port states, start rounds and partition status
// =============================================================================

module port_control (
  input  logic            clk,
  input  logic            reset_n,

  // commands from the register block
  input  logic            port_init,
  input  logic [1:0]      port_init_port,
  input  logic [15:0]     port_init_round,
  input  logic            base_write,
  input  logic [15:0]     base_write_round,

  // barrier
  input  logic [15:0]     base,
  input  logic [15:0]     base_plus_one,
  input  logic            base_closed,
  input  logic            base_advance,
  output logic            release_hold,
  output logic            base_load,
  output logic [15:0]     base_load_round,
  output logic [3:0]      port_flush,

  // partition status, from the partitions' output flops
  input  logic [3:0][3:0] stat_lock,
  input  logic [3:0]      stat_aligned,
  input  logic [3:0]      stat_down,
  input  logic [3:0]      stat_crc_error,
  input  logic [3:0]      stat_format_error,
  input  logic [3:0]      stat_framing_error,
  output logic [3:0]      ctrl_enable,

  // state
  output logic [3:0]      port_start,
  output logic [3:0]      port_up,
  output logic [3:0]      port_pending,
  output logic [3:0]      port_down,
  output logic [3:0]      port_aligned,
  output logic [15:0]     lane_lock,

  // events
  output logic [3:0]      crc_error,
  output logic [3:0]      format_error,
  output logic [3:0]      port_down_event,
  output logic            init_reject
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    PENDING = 2'd1,
    UP      = 2'd2,
    DOWN    = 2'd3
  } port_state_t;

  // A partition that has been disabled is held so for 128 cycles before it
  // is enabled again, long enough to drain a full 64-word lane buffer, the
  // lane skew and the pointer synchronizers. Without it a port
  // re-initialized while up would pass the tail of its old stream.
  localparam int QUIET_WIDTH = 7;

  localparam logic [QUIET_WIDTH-1:0] QUIET_START = '1;

  // ===========================================================================
  // Partition status entry registers
  // ===========================================================================

  logic [3:0][3:0] lock_q;
  logic [3:0]      aligned_q;
  logic [3:0]      down_q;
  logic [3:0]      framing_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lock_q       <= '0;
      aligned_q    <= '0;
      down_q       <= '0;
      framing_q    <= '0;
      crc_error    <= '0;
      format_error <= '0;
    end else begin
      lock_q       <= stat_lock;
      aligned_q    <= stat_aligned;
      down_q       <= stat_down;
      framing_q    <= stat_framing_error;
      crc_error    <= stat_crc_error;
      format_error <= stat_format_error;
    end
  end

  assign lane_lock    = lock_q;
  assign port_aligned = aligned_q;

  // ===========================================================================
  // Commands
  // ===========================================================================

  port_state_t [3:0] state;
  logic              any_started;

  always_comb begin
    any_started = 1'b0;
    for (int port = 0; port < 4; port++) begin
      any_started = any_started || (state[port] == PENDING) || (state[port] == UP);
    end
  end

  // BASE takes effect only while no port is PENDING or UP
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base_load <= 1'b0;
    end else begin
      base_load <= base_write && !any_started;
    end
  end

  always_ff @(posedge clk) begin
    base_load_round <= base_write_round;
  end

  // ---------------------------------------------------------------------------
  // PORT_INIT, first stage
  // ---------------------------------------------------------------------------
  // The distance from base is taken against the base that follows a
  // completion in the same cycle, and kept current in the second stage.

  logic        command_valid;
  logic [1:0]  command_port;
  logic [15:0] command_round;
  logic [15:0] command_distance;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= port_init;
    end
  end

  always_ff @(posedge clk) begin
    command_port     <= port_init_port;
    command_round    <= port_init_round;
    command_distance <= base_advance ? (port_init_round - base_plus_one) : (port_init_round - base);
  end

  // ---------------------------------------------------------------------------
  // PORT_INIT, second stage
  // ---------------------------------------------------------------------------

  logic command_behind;
  logic command_at_base;
  logic command_at_next;
  logic command_accept;
  logic command_start;

  assign command_behind  = command_distance[15];
  assign command_at_base = (command_distance == 16'd0);
  assign command_at_next = (command_distance == 16'd1);

  // A start round equal to base is passed once base's release has started.
  // The release of base waits out the command cycle, so that the command
  // is never judged in the cycle of that release decision, before base
  // is marked closed.
  assign command_accept  = command_valid && !command_behind && !(command_at_base && base_closed);
  assign release_hold    = command_valid && command_at_base;
  assign command_start   = base_advance ? command_at_next : command_at_base;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_reject <= 1'b0;
    end else begin
      init_reject <= command_valid && !command_accept;
    end
  end

  // ===========================================================================
  // Port states
  // ===========================================================================

  for (genvar port = 0; port < 4; port++) begin : g_port

    logic [15:0]            start_round;
    logic [QUIET_WIDTH-1:0] quiet;
    logic [2:0]             enable_history;
    logic                   selected;
    logic                   reach;
    logic                   live;
    logic                   fault;
    logic                   rehold;
    port_state_t            next_state;

    assign selected = command_accept && (command_port == 2'(port));
    assign reach    = base_advance ? (start_round == base_plus_one) : (start_round == base);

    // Status reflects the current session only three cycles after enable
    assign live     = ctrl_enable[port] && (&enable_history);

    // A flit dropped outside a slice leaves the ingress count unknown. The
    // partition is enabled only while its lanes are aligned, so an alignment
    // lost before its own status covers the session also takes the port down.
    assign fault    = (live && (down_q[port] || framing_q[port]))
                   || (ctrl_enable[port] && !aligned_q[port]);

    // Every PORT_INIT of an UP port starts the hold again, also inside the
    // hold of an earlier one, so that the new session's first credit comes
    // no sooner than 128 cycles after its own command
    assign rehold   = selected && (state[port] == UP);

    always_comb begin
      next_state = state[port];
      if (selected) begin
        next_state = command_start ? UP : PENDING;
      end else if ((state[port] == PENDING) && reach) begin
        next_state = UP;
      end else if ((state[port] == UP) && fault) begin
        next_state = DOWN;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state[port] <= IDLE;
      end else begin
        state[port] <= next_state;
      end
    end

    always_ff @(posedge clk) begin
      if (selected) begin
        start_round <= command_round;
      end
    end

    // -------------------------------------------------------------------------
    // Partition enable
    // -------------------------------------------------------------------------

    // Credits follow the enable. It waits for the lanes to align, because a
    // slice sent on a credit before then would be dropped without an event.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ctrl_enable[port] <= 1'b0;
        quiet             <= '0;
        enable_history    <= '0;
      end else begin
        ctrl_enable[port] <= (next_state == UP) && !selected && aligned_q[port]
                             && (ctrl_enable[port] || (quiet == '0));
        enable_history    <= {enable_history[1:0], ctrl_enable[port]};
        if (ctrl_enable[port] || rehold) begin
          quiet <= QUIET_START;
        end else if (quiet != '0) begin
          quiet <= quiet - 1'b1;
        end
      end
    end

    // A PORT_INIT in the cycle of a fault still reports the fault. A start
    // is also marked when PORT_INIT takes an UP port straight back to UP.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        port_down_event[port] <= 1'b0;
        port_start[port]      <= 1'b0;
      end else begin
        port_down_event[port] <= (state[port] == UP) && fault;
        port_start[port]      <= (next_state == UP) && ((state[port] != UP) || selected);
      end
    end

    assign port_flush[port]   = selected;
    assign port_up[port]      = (state[port] == UP);
    assign port_pending[port] = (state[port] == PENDING);
    assign port_down[port]    = (state[port] == DOWN);

  end

endmodule
