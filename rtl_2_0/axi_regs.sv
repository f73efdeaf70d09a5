// =============================================================================
// axi_regs.sv  --  AXI4-Lite register block on cfg_clk
// =============================================================================

module axi_regs
  import stf_pkg::*;
(
  input  logic             clk,
  input  logic             cfg_rst_n,
  input  logic             core_reset_n,

  // AXI4-Lite slave
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      s_axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             irq,

  // register writes toward the core side
  output logic             control_strobe,
  output logic             timeout_strobe,
  output logic             base_strobe,
  output logic             port_init_strobe,
  output logic             irq_clear_strobe,
  output logic             irq_enable_strobe,
  output logic [17:0]      write_data,

  // core-side values, read across the timed crossing
  input  logic             timeout_enable,
  input  logic [15:0]      timeout_cycles,
  input  logic [17:0]      irq_enable,
  input  logic [15:0]      base,
  input  logic [3:0]       port_up,
  input  logic [3:0]       port_pending,
  input  logic [3:0]       port_down,
  input  logic [3:0]       port_aligned,
  input  logic [15:0]      lane_lock,
  input  logic [17:0]      irq_status,
  input  logic [3:0][31:0] discard_count,
  input  logic [3:0][31:0] window_count,
  input  logic [3:0][31:0] duplicate_count,
  input  logic [3:0][31:0] slice_count,
  input  logic [31:0]      round_count,
  input  logic [31:0]      timeout_count
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_CONTROL       = 10'h001;
  localparam logic [9:0] WORD_TIMEOUT       = 10'h002;
  localparam logic [9:0] WORD_BASE          = 10'h003;
  localparam logic [9:0] WORD_PORT_INIT     = 10'h004;
  localparam logic [9:0] WORD_PORT_STATE    = 10'h005;
  localparam logic [9:0] WORD_LANE_LOCK     = 10'h006;
  localparam logic [9:0] WORD_IRQ_STATUS    = 10'h007;
  localparam logic [9:0] WORD_IRQ_ENABLE    = 10'h008;
  localparam logic [9:0] WORD_ROUND_COUNT   = 10'h020;
  localparam logic [9:0] WORD_TIMEOUT_COUNT = 10'h021;

  // Port counters from 0x040, four words per port
  localparam logic [5:0] COUNTER_BLOCK      = 6'h01;

  localparam logic [1:0] RESP_OKAY          = 2'b00;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic reset_n;
  logic core_running;
  logic accepting;

  reset_sync #(
    .STAGES (2)
  ) u_reset_sync (
    .clk         (clk),
    .reset_n_in  (cfg_rst_n),
    .reset_n_out (reset_n)
  );

  // The core reset reaches the ready outputs through a cfg_clk flop, because
  // a launch at the core edge in mid cfg cycle would leave about 70 ps of
  // the output budget.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= core_reset_n;
    end
  end

  assign accepting = reset_n && core_running;

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------

  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [17:0] w_data;
  logic [3:0]  w_strobe;
  logic        perform;

  assign s_axi_awready = accepting && !aw_held && !s_axi_bvalid;
  assign s_axi_wready  = accepting && !w_held && !s_axi_bvalid;
  assign s_axi_bresp   = RESP_OKAY;
  assign perform       = aw_held && w_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_held <= 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_held <= 1'b1;
      end
      if (perform) begin
        aw_held      <= 1'b0;
        w_held       <= 1'b0;
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_data   <= s_axi_wdata[17:0];
      w_strobe <= s_axi_wstrb;
    end
  end

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  logic [17:0] byte_mask;
  logic [17:0] current;
  logic [17:0] merged_data;
  logic        any_byte;

  assign byte_mask = {{2{w_strobe[2]}}, {8{w_strobe[1]}}, {8{w_strobe[0]}}};
  assign any_byte  = (w_strobe != 4'd0);

  // Controls are held on the core side, so the bytes that WSTRB leaves out
  // are taken from the core copy.
  always_comb begin
    case (aw_word)
      WORD_CONTROL:    current = {17'd0, timeout_enable};
      WORD_TIMEOUT:    current = {2'd0, timeout_cycles};
      WORD_IRQ_ENABLE: current = irq_enable;
      default:         current = 18'd0;
    endcase
  end

  always_comb begin
    case (aw_word)
      WORD_CONTROL:    merged_data = (current & ~byte_mask) | (w_data & byte_mask & 18'h0_0001);
      WORD_TIMEOUT:    merged_data = (current & ~byte_mask) | (w_data & byte_mask & 18'h0_FFFF);
      WORD_IRQ_ENABLE: merged_data = (current & ~byte_mask) | (w_data & byte_mask);
      WORD_IRQ_STATUS: merged_data = w_data & byte_mask;
      default:         merged_data = w_data;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_strobe    <= 1'b0;
      timeout_strobe    <= 1'b0;
      base_strobe       <= 1'b0;
      port_init_strobe  <= 1'b0;
      irq_clear_strobe  <= 1'b0;
      irq_enable_strobe <= 1'b0;
      write_data        <= '0;
    end else begin
      control_strobe    <= perform && any_byte && (aw_word == WORD_CONTROL);
      timeout_strobe    <= perform && any_byte && (aw_word == WORD_TIMEOUT);
      base_strobe       <= perform && any_byte && (aw_word == WORD_BASE);
      port_init_strobe  <= perform && any_byte && (aw_word == WORD_PORT_INIT);
      irq_clear_strobe  <= perform && any_byte && (aw_word == WORD_IRQ_STATUS);
      irq_enable_strobe <= perform && any_byte && (aw_word == WORD_IRQ_ENABLE);
      if (perform) begin
        write_data <= merged_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read channels
  // ---------------------------------------------------------------------------

  logic       ar_held;
  logic [9:0] ar_word;

  assign s_axi_arready = accepting && !ar_held && !s_axi_rvalid;
  assign s_axi_rresp   = RESP_OKAY;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ar_held      <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        ar_held <= 1'b1;
      end
      if (ar_held) begin
        ar_held      <= 1'b0;
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      ar_word <= s_axi_araddr[11:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [1:0]  counter_port;
  logic [1:0]  counter_kind;

  assign counter_port = ar_word[3:2];
  assign counter_kind = ar_word[1:0];

  always_comb begin
    read_value = 32'd0;
    if (ar_word[9:4] == COUNTER_BLOCK) begin
      case (counter_kind)
        2'd0:    read_value = discard_count[counter_port];
        2'd1:    read_value = window_count[counter_port];
        2'd2:    read_value = duplicate_count[counter_port];
        default: read_value = slice_count[counter_port];
      endcase
    end else begin
      case (ar_word)
        WORD_ID:            read_value = BLOCK_ID;
        WORD_CONTROL:       read_value = {31'd0, timeout_enable};
        WORD_TIMEOUT:       read_value = {16'd0, timeout_cycles};
        WORD_BASE:          read_value = {16'd0, base};
        WORD_PORT_STATE:    read_value = {16'd0, port_aligned, port_down, port_pending, port_up};
        WORD_LANE_LOCK:     read_value = {16'd0, lane_lock};
        WORD_IRQ_STATUS:    read_value = {14'd0, irq_status};
        WORD_IRQ_ENABLE:    read_value = {14'd0, irq_enable};
        WORD_ROUND_COUNT:   read_value = round_count;
        WORD_TIMEOUT_COUNT: read_value = timeout_count;
        default:            read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axi_rdata <= '0;
    end else if (ar_held) begin
      s_axi_rdata <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
