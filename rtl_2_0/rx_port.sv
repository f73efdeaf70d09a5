// =============================================================================
// rx_port.sv  --  port partition of the syndrome receive fabric
// =============================================================================

module rx_port #(
  parameter int ENGINE_COUNT = 2
) (
  // PHY lanes
  input  logic         lane_valid_0,
  input  logic         lane_ctrl_0,
  input  logic [31:0]  lane_data_0,
  input  logic         rx_clk_0,
  input  logic         rx_rst_n_0,

  input  logic         lane_valid_1,
  input  logic         lane_ctrl_1,
  input  logic [31:0]  lane_data_1,
  input  logic         rx_clk_1,
  input  logic         rx_rst_n_1,

  input  logic         lane_valid_2,
  input  logic         lane_ctrl_2,
  input  logic [31:0]  lane_data_2,
  input  logic         rx_clk_2,
  input  logic         rx_rst_n_2,

  input  logic         lane_valid_3,
  input  logic         lane_ctrl_3,
  input  logic [31:0]  lane_data_3,
  input  logic         rx_clk_3,
  input  logic         rx_rst_n_3,

  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Bank write stream
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [15:0]  wr_round,
  output logic [2:0]   wr_slice,
  output logic [1:0]   wr_word,
  output logic [127:0] wr_data,
  output logic         wr_discard,

  // Control and status
  input  logic         ctrl_enable,
  output logic [3:0]   stat_lock,
  output logic         stat_aligned,
  output logic         stat_down,
  output logic         stat_crc_error,
  output logic         stat_format_error,
  output logic         stat_framing_error,
  output logic         stat_slice,

  // Test
  input  logic         scan_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic       core_clock;
  logic [3:0] rx_clock;

  clock_mux u_clock_mux_core (
    .clock_in  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clock_out (core_clock)
  );

  clock_mux u_clock_mux_rx0 (
    .clock_in  (rx_clk_0),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clock_out (rx_clock[0])
  );

  clock_mux u_clock_mux_rx1 (
    .clock_in  (rx_clk_1),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clock_out (rx_clock[1])
  );

  clock_mux u_clock_mux_rx2 (
    .clock_in  (rx_clk_2),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clock_out (rx_clock[2])
  );

  clock_mux u_clock_mux_rx3 (
    .clock_in  (rx_clk_3),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clock_out (rx_clock[3])
  );

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic       core_reset_n;
  logic [3:0] rx_reset_n;
  logic [3:0] lane_reset_n;
  logic [3:0] lane_core_reset_n;

  reset_sync #(
    .STAGES (3)
  ) u_core_reset_sync (
    .clk         (core_clock),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_n)
  );

  // A core reset also clears every write side and a lane reset also clears
  // its core side, so both Gray pointers of a buffer restart together. The
  // write sides take the synchronized core reset, so that the raw pin drives
  // only synchronizers at the east edge and the crossing to each lane is a
  // bounded flop-to-flop path. A lane reset reaches its two sides 1 to 3 rx
  // cycles and 2 to 4 core cycles after the pin, and a core reset reaches
  // the write sides 1 to 3 rx cycles after its own synchronizer, so the two
  // sides share at least 6 ns of a lane reset of 8 rx cycles and 8.8 ns of a
  // core reset of 16 core cycles. Each synchronizer flushes the other side's
  // zero pointer within 3 ns, so neither side leaves reset seeing a stale
  // pointer.

  reset_sync #(
    .STAGES (2)
  ) u_rx_reset_sync0 (
    .clk         (rx_clock[0]),
    .reset_n_in  (rx_rst_n_0 && core_reset_n),
    .reset_n_out (rx_reset_n[0])
  );

  reset_sync #(
    .STAGES (3)
  ) u_lane_reset_sync0 (
    .clk         (core_clock),
    .reset_n_in  (rx_rst_n_0),
    .reset_n_out (lane_reset_n[0])
  );

  reset_sync #(
    .STAGES (2)
  ) u_rx_reset_sync1 (
    .clk         (rx_clock[1]),
    .reset_n_in  (rx_rst_n_1 && core_reset_n),
    .reset_n_out (rx_reset_n[1])
  );

  reset_sync #(
    .STAGES (3)
  ) u_lane_reset_sync1 (
    .clk         (core_clock),
    .reset_n_in  (rx_rst_n_1),
    .reset_n_out (lane_reset_n[1])
  );

  reset_sync #(
    .STAGES (2)
  ) u_rx_reset_sync2 (
    .clk         (rx_clock[2]),
    .reset_n_in  (rx_rst_n_2 && core_reset_n),
    .reset_n_out (rx_reset_n[2])
  );

  reset_sync #(
    .STAGES (3)
  ) u_lane_reset_sync2 (
    .clk         (core_clock),
    .reset_n_in  (rx_rst_n_2),
    .reset_n_out (lane_reset_n[2])
  );

  reset_sync #(
    .STAGES (2)
  ) u_rx_reset_sync3 (
    .clk         (rx_clock[3]),
    .reset_n_in  (rx_rst_n_3 && core_reset_n),
    .reset_n_out (rx_reset_n[3])
  );

  reset_sync #(
    .STAGES (3)
  ) u_lane_reset_sync3 (
    .clk         (core_clock),
    .reset_n_in  (rx_rst_n_3),
    .reset_n_out (lane_reset_n[3])
  );

  assign lane_core_reset_n = lane_reset_n & {4{core_reset_n}};

  // ===========================================================================
  // Control input
  // ===========================================================================

  logic enable;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      enable <= 1'b0;
    end else begin
      enable <= ctrl_enable;
    end
  end

  // ===========================================================================
  // Lanes
  // ===========================================================================

  logic [3:0]       write_valid;
  logic [3:0][32:0] write_word;
  logic [3:0]       rx_lock;
  logic [3:0]       lane_lock;
  logic [3:0]       pop;
  logic [3:0]       head_valid;
  logic [3:0]       head_marker;
  logic [3:0][32:0] head_word;
  logic [3:0]       overflow;

  // Lane 0
  lane_receiver u_lane0 (
    .clk         (rx_clock[0]),
    .reset_n     (rx_reset_n[0]),
    .lane_valid  (lane_valid_0),
    .lane_ctrl   (lane_ctrl_0),
    .lane_data   (lane_data_0),
    .write_valid (write_valid[0]),
    .write_word  (write_word[0]),
    .lock        (rx_lock[0])
  );

  elastic_buffer u_ebuf0 (
    .write_clk     (rx_clock[0]),
    .write_reset_n (rx_reset_n[0]),
    .test_enable   (scan_en),
    .write_valid   (write_valid[0]),
    .write_word    (write_word[0]),
    .read_clk      (core_clock),
    .read_reset_n  (lane_core_reset_n[0]),
    .read_pop      (pop[0]),
    .head_valid    (head_valid[0]),
    .head_word     (head_word[0]),
    .head_marker   (head_marker[0]),
    .overflow      (overflow[0])
  );

  sync_cell #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_lock_sync0 (
    .clk (core_clock),
    .d   (rx_lock[0]),
    .q   (lane_lock[0])
  );

  // Lane 1
  lane_receiver u_lane1 (
    .clk         (rx_clock[1]),
    .reset_n     (rx_reset_n[1]),
    .lane_valid  (lane_valid_1),
    .lane_ctrl   (lane_ctrl_1),
    .lane_data   (lane_data_1),
    .write_valid (write_valid[1]),
    .write_word  (write_word[1]),
    .lock        (rx_lock[1])
  );

  elastic_buffer u_ebuf1 (
    .write_clk     (rx_clock[1]),
    .write_reset_n (rx_reset_n[1]),
    .test_enable   (scan_en),
    .write_valid   (write_valid[1]),
    .write_word    (write_word[1]),
    .read_clk      (core_clock),
    .read_reset_n  (lane_core_reset_n[1]),
    .read_pop      (pop[1]),
    .head_valid    (head_valid[1]),
    .head_word     (head_word[1]),
    .head_marker   (head_marker[1]),
    .overflow      (overflow[1])
  );

  sync_cell #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_lock_sync1 (
    .clk (core_clock),
    .d   (rx_lock[1]),
    .q   (lane_lock[1])
  );

  // Lane 2
  lane_receiver u_lane2 (
    .clk         (rx_clock[2]),
    .reset_n     (rx_reset_n[2]),
    .lane_valid  (lane_valid_2),
    .lane_ctrl   (lane_ctrl_2),
    .lane_data   (lane_data_2),
    .write_valid (write_valid[2]),
    .write_word  (write_word[2]),
    .lock        (rx_lock[2])
  );

  elastic_buffer u_ebuf2 (
    .write_clk     (rx_clock[2]),
    .write_reset_n (rx_reset_n[2]),
    .test_enable   (scan_en),
    .write_valid   (write_valid[2]),
    .write_word    (write_word[2]),
    .read_clk      (core_clock),
    .read_reset_n  (lane_core_reset_n[2]),
    .read_pop      (pop[2]),
    .head_valid    (head_valid[2]),
    .head_word     (head_word[2]),
    .head_marker   (head_marker[2]),
    .overflow      (overflow[2])
  );

  sync_cell #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_lock_sync2 (
    .clk (core_clock),
    .d   (rx_lock[2]),
    .q   (lane_lock[2])
  );

  // Lane 3
  lane_receiver u_lane3 (
    .clk         (rx_clock[3]),
    .reset_n     (rx_reset_n[3]),
    .lane_valid  (lane_valid_3),
    .lane_ctrl   (lane_ctrl_3),
    .lane_data   (lane_data_3),
    .write_valid (write_valid[3]),
    .write_word  (write_word[3]),
    .lock        (rx_lock[3])
  );

  elastic_buffer u_ebuf3 (
    .write_clk     (rx_clock[3]),
    .write_reset_n (rx_reset_n[3]),
    .test_enable   (scan_en),
    .write_valid   (write_valid[3]),
    .write_word    (write_word[3]),
    .read_clk      (core_clock),
    .read_reset_n  (lane_core_reset_n[3]),
    .read_pop      (pop[3]),
    .head_valid    (head_valid[3]),
    .head_word     (head_word[3]),
    .head_marker   (head_marker[3]),
    .overflow      (overflow[3])
  );

  sync_cell #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_lock_sync3 (
    .clk (core_clock),
    .d   (rx_lock[3]),
    .q   (lane_lock[3])
  );

  // ===========================================================================
  // Deskew
  // ===========================================================================

  logic         aligned;
  logic         flit_valid;
  logic [127:0] flit_data;
  logic [3:0]   flit_ctrl;
  logic         flit_ready;

  deskew u_deskew (
    .clk           (core_clock),
    .reset_n       (core_reset_n),
    .lane_reset_n  (lane_reset_n),
    .enable        (enable),
    .lane_lock     (lane_lock),
    .lane_overflow (overflow),
    .head_valid    (head_valid),
    .head_marker   (head_marker),
    .head_word     (head_word),
    .pop           (pop),
    .aligned       (aligned),
    .flit_valid    (flit_valid),
    .flit_data     (flit_data),
    .flit_ctrl     (flit_ctrl),
    .flit_ready    (flit_ready)
  );

  // ===========================================================================
  // Slice path
  // ===========================================================================

  logic crc_error;
  logic format_error;
  logic framing_error;
  logic slice_sent;

  slice_path #(
    .ENGINE_COUNT (ENGINE_COUNT)
  ) u_slice_path (
    .clk           (core_clock),
    .reset_n       (core_reset_n),
    .enable        (enable),
    .flit_valid    (flit_valid),
    .flit_data     (flit_data),
    .flit_ctrl     (flit_ctrl),
    .flit_ready    (flit_ready),
    .wr_ready      (wr_ready),
    .wr_valid      (wr_valid),
    .wr_round      (wr_round),
    .wr_slice      (wr_slice),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .wr_discard    (wr_discard),
    .crc_error     (crc_error),
    .format_error  (format_error),
    .framing_error (framing_error),
    .slice_sent    (slice_sent)
  );

  // ===========================================================================
  // Status
  // ===========================================================================

  port_status u_status (
    .clk                (core_clock),
    .reset_n            (core_reset_n),
    .enable             (enable),
    .lane_lock          (lane_lock),
    .lane_reset_n       (lane_reset_n),
    .overflow           (overflow),
    .aligned            (aligned),
    .crc_error          (crc_error),
    .format_error       (format_error),
    .framing_error      (framing_error),
    .slice_sent         (slice_sent),
    .stat_lock          (stat_lock),
    .stat_aligned       (stat_aligned),
    .stat_down          (stat_down),
    .stat_crc_error     (stat_crc_error),
    .stat_format_error  (stat_format_error),
    .stat_framing_error (stat_framing_error),
    .stat_slice         (stat_slice)
  );

endmodule
