// =============================================================================
// status_counters.sv  --  control copies, interrupt bits and event counters
// =============================================================================

module status_counters
  import stf_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  // register writes, from cfg_clk flops
  input  logic             control_strobe,
  input  logic             timeout_strobe,
  input  logic             base_strobe,
  input  logic             port_init_strobe,
  input  logic             irq_clear_strobe,
  input  logic             irq_enable_strobe,
  input  logic [17:0]      write_data,

  // controls and commands
  output logic             timeout_enable,
  output logic [15:0]      timeout_cycles,
  output logic [17:0]      irq_enable,
  output logic             base_write,
  output logic [15:0]      base_write_round,
  output logic             port_init,
  output logic [1:0]       port_init_port,
  output logic [15:0]      port_init_round,

  // events
  input  logic [3:0]       crc_error,
  input  logic [3:0]       format_error,
  input  logic [3:0]       window_error,
  input  logic [3:0]       duplicate_error,
  input  logic [3:0]       slice_written,
  input  logic             round_released,
  input  logic             timeout_release,
  input  logic             init_reject,
  input  logic [3:0]       port_down,

  // status toward the register block
  output logic [17:0]      irq_status,
  output logic [3:0][31:0] discard_count,
  output logic [3:0][31:0] window_count,
  output logic [3:0][31:0] duplicate_count,
  output logic [3:0][31:0] slice_count,
  output logic [31:0]      round_count,
  output logic [31:0]      timeout_count
);

  // ---------------------------------------------------------------------------
  // Strobe edges
  // ---------------------------------------------------------------------------
  // A strobe is held for one cfg_clk cycle, two core cycles, and only its
  // rising edge acts. The seen flops have no reset, so that a strobe still
  // high when the core reset ends is not taken as a new write, and a cfg
  // reset, which can only lower a strobe, never acts on the copies.

  logic [5:0] strobe;
  logic [5:0] strobe_seen;
  logic [5:0] strobe_edge;

  assign strobe = {irq_enable_strobe,
                   irq_clear_strobe,
                   port_init_strobe,
                   base_strobe,
                   timeout_strobe,
                   control_strobe};

  always_ff @(posedge clk) begin
    strobe_seen <= strobe;
  end

  assign strobe_edge = strobe & ~strobe_seen;

  // ---------------------------------------------------------------------------
  // Control copies
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timeout_enable <= 1'b1;
      timeout_cycles <= TIMEOUT_RESET;
      irq_enable     <= '0;
    end else begin
      if (strobe_edge[0]) begin
        timeout_enable <= write_data[0];
      end
      if (strobe_edge[1]) begin
        timeout_cycles <= write_data[15:0];
      end
      if (strobe_edge[5]) begin
        irq_enable <= write_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------
  // The pulses come straight from the edge detect, so that a command takes
  // effect in the same core cycle as a control write and a register read
  // that follows the write sees it.

  assign base_write       = strobe_edge[2];
  assign base_write_round = write_data[15:0];
  assign port_init        = strobe_edge[3];
  assign port_init_port   = write_data[17:16];
  assign port_init_round  = write_data[15:0];

  // ---------------------------------------------------------------------------
  // Interrupt status
  // ---------------------------------------------------------------------------

  logic [3:0]  port_down_seen;
  logic [3:0]  discard;
  logic [17:0] irq_set;
  logic [17:0] irq_clear;

  assign discard = crc_error | format_error;

  assign irq_set = {init_reject,
                    timeout_release,
                    duplicate_error,
                    window_error,
                    discard,
                    port_down & ~port_down_seen};

  assign irq_clear = strobe_edge[4] ? write_data : 18'd0;

  // A hardware set in the cycle of the clear wins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_down_seen <= '0;
      irq_status     <= '0;
    end else begin
      port_down_seen <= port_down;
      irq_status     <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      discard_count   <= '0;
      window_count    <= '0;
      duplicate_count <= '0;
      slice_count     <= '0;
      round_count     <= '0;
      timeout_count   <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        discard_count[port]   <= discard_count[port] + 32'(discard[port]);
        window_count[port]    <= window_count[port] + 32'(window_error[port]);
        duplicate_count[port] <= duplicate_count[port] + 32'(duplicate_error[port]);
        slice_count[port]     <= slice_count[port] + 32'(slice_written[port]);
      end
      round_count   <= round_count + 32'(round_released);
      timeout_count <= timeout_count + 32'(timeout_release);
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
    if (checks_armed && reset_n) begin
      a_one_discard: assert ((crc_error & format_error) == '0)
        else $error("CRC and format discard of one port in one cycle");
      a_one_strobe: assert ((strobe & (strobe - 6'd1)) == '0)
        else $error("two register strobes at once");
    end
  end

endmodule
