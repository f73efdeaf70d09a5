// =============================================================================
// inversion_stf.sv  --  syndrome receive fabric, top level
// =============================================================================

module inversion_stf (
  // PHY lanes, 4p to 4p+3 for port p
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

  input  logic         lane_valid_4,
  input  logic         lane_ctrl_4,
  input  logic [31:0]  lane_data_4,
  input  logic         rx_clk_4,
  input  logic         rx_rst_n_4,

  input  logic         lane_valid_5,
  input  logic         lane_ctrl_5,
  input  logic [31:0]  lane_data_5,
  input  logic         rx_clk_5,
  input  logic         rx_rst_n_5,

  input  logic         lane_valid_6,
  input  logic         lane_ctrl_6,
  input  logic [31:0]  lane_data_6,
  input  logic         rx_clk_6,
  input  logic         rx_rst_n_6,

  input  logic         lane_valid_7,
  input  logic         lane_ctrl_7,
  input  logic [31:0]  lane_data_7,
  input  logic         rx_clk_7,
  input  logic         rx_rst_n_7,

  input  logic         lane_valid_8,
  input  logic         lane_ctrl_8,
  input  logic [31:0]  lane_data_8,
  input  logic         rx_clk_8,
  input  logic         rx_rst_n_8,

  input  logic         lane_valid_9,
  input  logic         lane_ctrl_9,
  input  logic [31:0]  lane_data_9,
  input  logic         rx_clk_9,
  input  logic         rx_rst_n_9,

  input  logic         lane_valid_10,
  input  logic         lane_ctrl_10,
  input  logic [31:0]  lane_data_10,
  input  logic         rx_clk_10,
  input  logic         rx_rst_n_10,

  input  logic         lane_valid_11,
  input  logic         lane_ctrl_11,
  input  logic [31:0]  lane_data_11,
  input  logic         rx_clk_11,
  input  logic         rx_rst_n_11,

  input  logic         lane_valid_12,
  input  logic         lane_ctrl_12,
  input  logic [31:0]  lane_data_12,
  input  logic         rx_clk_12,
  input  logic         rx_rst_n_12,

  input  logic         lane_valid_13,
  input  logic         lane_ctrl_13,
  input  logic [31:0]  lane_data_13,
  input  logic         rx_clk_13,
  input  logic         rx_rst_n_13,

  input  logic         lane_valid_14,
  input  logic         lane_ctrl_14,
  input  logic [31:0]  lane_data_14,
  input  logic         rx_clk_14,
  input  logic         rx_rst_n_14,

  input  logic         lane_valid_15,
  input  logic         lane_ctrl_15,
  input  logic [31:0]  lane_data_15,
  input  logic         rx_clk_15,
  input  logic         rx_rst_n_15,

  // Decoder egress
  output logic         egress_valid,
  input  logic         egress_ready,
  output logic [511:0] egress_data,
  output logic [15:0]  egress_round,
  output logic [4:0]   egress_beat,
  output logic         egress_last,
  output logic [3:0]   egress_error,

  // Registers
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  // Flow control
  output logic [3:0]   credit_return,
  output logic         round_tick,

  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // Test
  input  logic         scan_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // The top's own chains are stitched after synthesis
  assign scan_out[39:32] = '0;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic core_clock;
  logic cfg_clock;
  logic core_reset_n;

  clock_mux u_clock_mux_core (
    .clock_in  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clock_out (core_clock)
  );

  clock_mux u_clock_mux_cfg (
    .clock_in  (cfg_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clock_out (cfg_clock)
  );

  reset_sync #(
    .STAGES (3)
  ) u_core_reset_sync (
    .clk         (core_clock),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_n)
  );

  // ===========================================================================
  // Port partitions
  // ===========================================================================

  logic [3:0]            wr_valid;
  logic [3:0]            wr_ready;
  logic [3:0][15:0]      wr_round;
  logic [3:0][2:0]       wr_slice;
  logic [3:0][1:0]       wr_word;
  logic [3:0][127:0]     wr_data;
  logic [3:0]            wr_discard;
  logic [3:0]            ctrl_enable;
  logic [3:0][3:0]       stat_lock;
  logic [3:0]            stat_aligned;
  logic [3:0]            stat_down;
  logic [3:0]            stat_crc_error;
  logic [3:0]            stat_format_error;
  logic [3:0]            stat_framing_error;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]            stat_slice;
  /* verilator lint_on UNUSEDSIGNAL */

  rx_port u_port0 (
    .lane_valid_0       (lane_valid_0),
    .lane_ctrl_0        (lane_ctrl_0),
    .lane_data_0        (lane_data_0),
    .rx_clk_0           (rx_clk_0),
    .rx_rst_n_0         (rx_rst_n_0),
    .lane_valid_1       (lane_valid_1),
    .lane_ctrl_1        (lane_ctrl_1),
    .lane_data_1        (lane_data_1),
    .rx_clk_1           (rx_clk_1),
    .rx_rst_n_1         (rx_rst_n_1),
    .lane_valid_2       (lane_valid_2),
    .lane_ctrl_2        (lane_ctrl_2),
    .lane_data_2        (lane_data_2),
    .rx_clk_2           (rx_clk_2),
    .rx_rst_n_2         (rx_rst_n_2),
    .lane_valid_3       (lane_valid_3),
    .lane_ctrl_3        (lane_ctrl_3),
    .lane_data_3        (lane_data_3),
    .rx_clk_3           (rx_clk_3),
    .rx_rst_n_3         (rx_rst_n_3),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .wr_valid           (wr_valid[0]),
    .wr_ready           (wr_ready[0]),
    .wr_round           (wr_round[0]),
    .wr_slice           (wr_slice[0]),
    .wr_word            (wr_word[0]),
    .wr_data            (wr_data[0]),
    .wr_discard         (wr_discard[0]),
    .ctrl_enable        (ctrl_enable[0]),
    .stat_lock          (stat_lock[0]),
    .stat_aligned       (stat_aligned[0]),
    .stat_down          (stat_down[0]),
    .stat_crc_error     (stat_crc_error[0]),
    .stat_format_error  (stat_format_error[0]),
    .stat_framing_error (stat_framing_error[0]),
    .stat_slice         (stat_slice[0]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0])
  );

  rx_port u_port1 (
    .lane_valid_0       (lane_valid_4),
    .lane_ctrl_0        (lane_ctrl_4),
    .lane_data_0        (lane_data_4),
    .rx_clk_0           (rx_clk_4),
    .rx_rst_n_0         (rx_rst_n_4),
    .lane_valid_1       (lane_valid_5),
    .lane_ctrl_1        (lane_ctrl_5),
    .lane_data_1        (lane_data_5),
    .rx_clk_1           (rx_clk_5),
    .rx_rst_n_1         (rx_rst_n_5),
    .lane_valid_2       (lane_valid_6),
    .lane_ctrl_2        (lane_ctrl_6),
    .lane_data_2        (lane_data_6),
    .rx_clk_2           (rx_clk_6),
    .rx_rst_n_2         (rx_rst_n_6),
    .lane_valid_3       (lane_valid_7),
    .lane_ctrl_3        (lane_ctrl_7),
    .lane_data_3        (lane_data_7),
    .rx_clk_3           (rx_clk_7),
    .rx_rst_n_3         (rx_rst_n_7),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .wr_valid           (wr_valid[1]),
    .wr_ready           (wr_ready[1]),
    .wr_round           (wr_round[1]),
    .wr_slice           (wr_slice[1]),
    .wr_word            (wr_word[1]),
    .wr_data            (wr_data[1]),
    .wr_discard         (wr_discard[1]),
    .ctrl_enable        (ctrl_enable[1]),
    .stat_lock          (stat_lock[1]),
    .stat_aligned       (stat_aligned[1]),
    .stat_down          (stat_down[1]),
    .stat_crc_error     (stat_crc_error[1]),
    .stat_format_error  (stat_format_error[1]),
    .stat_framing_error (stat_framing_error[1]),
    .stat_slice         (stat_slice[1]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8])
  );

  rx_port u_port2 (
    .lane_valid_0       (lane_valid_8),
    .lane_ctrl_0        (lane_ctrl_8),
    .lane_data_0        (lane_data_8),
    .rx_clk_0           (rx_clk_8),
    .rx_rst_n_0         (rx_rst_n_8),
    .lane_valid_1       (lane_valid_9),
    .lane_ctrl_1        (lane_ctrl_9),
    .lane_data_1        (lane_data_9),
    .rx_clk_1           (rx_clk_9),
    .rx_rst_n_1         (rx_rst_n_9),
    .lane_valid_2       (lane_valid_10),
    .lane_ctrl_2        (lane_ctrl_10),
    .lane_data_2        (lane_data_10),
    .rx_clk_2           (rx_clk_10),
    .rx_rst_n_2         (rx_rst_n_10),
    .lane_valid_3       (lane_valid_11),
    .lane_ctrl_3        (lane_ctrl_11),
    .lane_data_3        (lane_data_11),
    .rx_clk_3           (rx_clk_11),
    .rx_rst_n_3         (rx_rst_n_11),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .wr_valid           (wr_valid[2]),
    .wr_ready           (wr_ready[2]),
    .wr_round           (wr_round[2]),
    .wr_slice           (wr_slice[2]),
    .wr_word            (wr_word[2]),
    .wr_data            (wr_data[2]),
    .wr_discard         (wr_discard[2]),
    .ctrl_enable        (ctrl_enable[2]),
    .stat_lock          (stat_lock[2]),
    .stat_aligned       (stat_aligned[2]),
    .stat_down          (stat_down[2]),
    .stat_crc_error     (stat_crc_error[2]),
    .stat_format_error  (stat_format_error[2]),
    .stat_framing_error (stat_framing_error[2]),
    .stat_slice         (stat_slice[2]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16])
  );

  rx_port u_port3 (
    .lane_valid_0       (lane_valid_12),
    .lane_ctrl_0        (lane_ctrl_12),
    .lane_data_0        (lane_data_12),
    .rx_clk_0           (rx_clk_12),
    .rx_rst_n_0         (rx_rst_n_12),
    .lane_valid_1       (lane_valid_13),
    .lane_ctrl_1        (lane_ctrl_13),
    .lane_data_1        (lane_data_13),
    .rx_clk_1           (rx_clk_13),
    .rx_rst_n_1         (rx_rst_n_13),
    .lane_valid_2       (lane_valid_14),
    .lane_ctrl_2        (lane_ctrl_14),
    .lane_data_2        (lane_data_14),
    .rx_clk_2           (rx_clk_14),
    .rx_rst_n_2         (rx_rst_n_14),
    .lane_valid_3       (lane_valid_15),
    .lane_ctrl_3        (lane_ctrl_15),
    .lane_data_3        (lane_data_15),
    .rx_clk_3           (rx_clk_15),
    .rx_rst_n_3         (rx_rst_n_15),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .wr_valid           (wr_valid[3]),
    .wr_ready           (wr_ready[3]),
    .wr_round           (wr_round[3]),
    .wr_slice           (wr_slice[3]),
    .wr_word            (wr_word[3]),
    .wr_data            (wr_data[3]),
    .wr_discard         (wr_discard[3]),
    .ctrl_enable        (ctrl_enable[3]),
    .stat_lock          (stat_lock[3]),
    .stat_aligned       (stat_aligned[3]),
    .stat_down          (stat_down[3]),
    .stat_crc_error     (stat_crc_error[3]),
    .stat_format_error  (stat_format_error[3]),
    .stat_framing_error (stat_framing_error[3]),
    .stat_slice         (stat_slice[3]),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24])
  );

  // ===========================================================================
  // Banks
  // ===========================================================================

  logic [15:0]      base;
  logic [15:0]      base_plus_one;
  logic [12:0]      base_block_next;
  logic             base_closed;
  logic             release_hold;
  logic             base_advance;
  logic [7:0]       slot_epoch;
  logic [7:0]       slot_closed;
  logic [3:0][63:0] port_presence;
  logic [3:0]       presence_set;
  logic [3:0][2:0]  presence_slot;
  logic [3:0][2:0]  presence_slice;
  logic             read_issue;
  logic [15:0]      read_round;
  logic [2:0]       read_slot;
  logic [4:0]       read_beat;
  logic [3:0]       read_missing;
  logic             read_allow;
  logic [3:0]       port_flush;
  logic [3:0]       port_clear;
  logic             base_load;
  logic [15:0]      base_load_round;
  logic [3:0]       bank_flush;
  logic [3:0]       sram_enable;
  logic [3:0]       sram_write;
  logic [3:0][7:0]  sram_address;
  logic [3:0][127:0] sram_write_data;
  logic [3:0][127:0] bank_read_data;
  logic [3:0]       window_error;
  logic [3:0]       duplicate_error;
  logic [3:0]       slice_written;
  logic [3:0][1:0]  slice_left;

  // The PORT_INIT flush reaches the banks and the presence bits one cycle
  // late, together, so that the start-round compare stays off the long nets to
  // the bank controllers. A presence set in that cycle is still cleared.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      port_clear <= '0;
    end else begin
      port_clear <= port_flush;
    end
  end

  // A BASE write empties every staging, because no port is then up
  assign bank_flush = port_clear | {4{base_load}};

  bank_controller u_bankctl0 (
    .clk             (core_clock),
    .reset_n         (core_reset_n),
    .wr_valid        (wr_valid[0]),
    .wr_round        (wr_round[0]),
    .wr_slice        (wr_slice[0]),
    .wr_word         (wr_word[0]),
    .wr_data         (wr_data[0]),
    .wr_discard      (wr_discard[0]),
    .wr_ready        (wr_ready[0]),
    .port_enable     (ctrl_enable[0]),
    .flush           (bank_flush[0]),
    .base            (base),
    .base_block_next (base_block_next),
    .base_advance    (base_advance),
    .slot_epoch      (slot_epoch),
    .slot_closed     (slot_closed),
    .presence        (port_presence[0]),
    .presence_set    (presence_set[0]),
    .presence_slot   (presence_slot[0]),
    .presence_slice  (presence_slice[0]),
    .read_issue      (read_issue),
    .read_slot       (read_slot),
    .read_beat       (read_beat),
    .sram_enable     (sram_enable[0]),
    .sram_write      (sram_write[0]),
    .sram_address    (sram_address[0]),
    .sram_write_data (sram_write_data[0]),
    .window_error    (window_error[0]),
    .duplicate_error (duplicate_error[0]),
    .slice_written   (slice_written[0]),
    .slice_left      (slice_left[0])
  );

  bank_sram u_bank0 (
    .clk        (core_clock),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  bank_controller u_bankctl1 (
    .clk             (core_clock),
    .reset_n         (core_reset_n),
    .wr_valid        (wr_valid[1]),
    .wr_round        (wr_round[1]),
    .wr_slice        (wr_slice[1]),
    .wr_word         (wr_word[1]),
    .wr_data         (wr_data[1]),
    .wr_discard      (wr_discard[1]),
    .wr_ready        (wr_ready[1]),
    .port_enable     (ctrl_enable[1]),
    .flush           (bank_flush[1]),
    .base            (base),
    .base_block_next (base_block_next),
    .base_advance    (base_advance),
    .slot_epoch      (slot_epoch),
    .slot_closed     (slot_closed),
    .presence        (port_presence[1]),
    .presence_set    (presence_set[1]),
    .presence_slot   (presence_slot[1]),
    .presence_slice  (presence_slice[1]),
    .read_issue      (read_issue),
    .read_slot       (read_slot),
    .read_beat       (read_beat),
    .sram_enable     (sram_enable[1]),
    .sram_write      (sram_write[1]),
    .sram_address    (sram_address[1]),
    .sram_write_data (sram_write_data[1]),
    .window_error    (window_error[1]),
    .duplicate_error (duplicate_error[1]),
    .slice_written   (slice_written[1]),
    .slice_left      (slice_left[1])
  );

  bank_sram u_bank1 (
    .clk        (core_clock),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  bank_controller u_bankctl2 (
    .clk             (core_clock),
    .reset_n         (core_reset_n),
    .wr_valid        (wr_valid[2]),
    .wr_round        (wr_round[2]),
    .wr_slice        (wr_slice[2]),
    .wr_word         (wr_word[2]),
    .wr_data         (wr_data[2]),
    .wr_discard      (wr_discard[2]),
    .wr_ready        (wr_ready[2]),
    .port_enable     (ctrl_enable[2]),
    .flush           (bank_flush[2]),
    .base            (base),
    .base_block_next (base_block_next),
    .base_advance    (base_advance),
    .slot_epoch      (slot_epoch),
    .slot_closed     (slot_closed),
    .presence        (port_presence[2]),
    .presence_set    (presence_set[2]),
    .presence_slot   (presence_slot[2]),
    .presence_slice  (presence_slice[2]),
    .read_issue      (read_issue),
    .read_slot       (read_slot),
    .read_beat       (read_beat),
    .sram_enable     (sram_enable[2]),
    .sram_write      (sram_write[2]),
    .sram_address    (sram_address[2]),
    .sram_write_data (sram_write_data[2]),
    .window_error    (window_error[2]),
    .duplicate_error (duplicate_error[2]),
    .slice_written   (slice_written[2]),
    .slice_left      (slice_left[2])
  );

  bank_sram u_bank2 (
    .clk        (core_clock),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  bank_controller u_bankctl3 (
    .clk             (core_clock),
    .reset_n         (core_reset_n),
    .wr_valid        (wr_valid[3]),
    .wr_round        (wr_round[3]),
    .wr_slice        (wr_slice[3]),
    .wr_word         (wr_word[3]),
    .wr_data         (wr_data[3]),
    .wr_discard      (wr_discard[3]),
    .wr_ready        (wr_ready[3]),
    .port_enable     (ctrl_enable[3]),
    .flush           (bank_flush[3]),
    .base            (base),
    .base_block_next (base_block_next),
    .base_advance    (base_advance),
    .slot_epoch      (slot_epoch),
    .slot_closed     (slot_closed),
    .presence        (port_presence[3]),
    .presence_set    (presence_set[3]),
    .presence_slot   (presence_slot[3]),
    .presence_slice  (presence_slice[3]),
    .read_issue      (read_issue),
    .read_slot       (read_slot),
    .read_beat       (read_beat),
    .sram_enable     (sram_enable[3]),
    .sram_write      (sram_write[3]),
    .sram_address    (sram_address[3]),
    .sram_write_data (sram_write_data[3]),
    .window_error    (window_error[3]),
    .duplicate_error (duplicate_error[3]),
    .slice_written   (slice_written[3]),
    .slice_left      (slice_left[3])
  );

  bank_sram u_bank3 (
    .clk        (core_clock),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // ===========================================================================
  // Barrier and egress
  // ===========================================================================

  logic             timeout_enable;
  logic [15:0]      timeout_cycles;
  logic             readout_done;
  logic             round_released;
  logic             timeout_release;

  round_barrier u_barrier (
    .clk             (core_clock),
    .reset_n         (core_reset_n),
    .timeout_enable  (timeout_enable),
    .timeout_cycles  (timeout_cycles),
    .base_load       (base_load),
    .base_load_round (base_load_round),
    .port_clear      (port_clear),
    .release_hold    (release_hold),
    .presence_set    (presence_set),
    .presence_slot   (presence_slot),
    .presence_slice  (presence_slice),
    .port_presence   (port_presence),
    .base            (base),
    .base_plus_one   (base_plus_one),
    .base_block_next (base_block_next),
    .base_closed     (base_closed),
    .base_advance    (base_advance),
    .slot_epoch      (slot_epoch),
    .slot_closed     (slot_closed),
    .read_allow      (read_allow),
    .read_issue      (read_issue),
    .read_round      (read_round),
    .read_slot       (read_slot),
    .read_beat       (read_beat),
    .read_missing    (read_missing),
    .readout_done    (readout_done),
    .round_tick      (round_tick),
    .round_released  (round_released),
    .timeout_release (timeout_release)
  );

  egress #(
    .READ_LATENCY (2)
  ) u_egress (
    .clk          (core_clock),
    .reset_n      (core_reset_n),
    .read_issue   (read_issue),
    .read_round   (read_round),
    .read_beat    (read_beat),
    .read_missing (read_missing),
    .read_allow   (read_allow),
    .read_data    (bank_read_data),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready),
    .egress_data  (egress_data),
    .egress_round (egress_round),
    .egress_beat  (egress_beat),
    .egress_last  (egress_last),
    .egress_error (egress_error)
  );

  // ===========================================================================
  // Ports and credits
  // ===========================================================================

  logic             port_init;
  logic [1:0]       port_init_port;
  logic [15:0]      port_init_round;
  logic             base_write;
  logic [15:0]      base_write_round;
  logic [3:0]       port_start;
  logic [3:0]       port_up;
  logic [3:0]       port_pending;
  logic [3:0]       port_down;
  logic [3:0]       port_aligned;
  logic [15:0]      lane_lock;
  logic [3:0]       crc_error;
  logic [3:0]       format_error;
  logic [3:0]       port_down_event;
  logic             init_reject;

  port_control u_port_control (
    .clk                (core_clock),
    .reset_n            (core_reset_n),
    .port_init          (port_init),
    .port_init_port     (port_init_port),
    .port_init_round    (port_init_round),
    .base_write         (base_write),
    .base_write_round   (base_write_round),
    .base               (base),
    .base_plus_one      (base_plus_one),
    .base_closed        (base_closed),
    .base_advance       (base_advance),
    .release_hold       (release_hold),
    .base_load          (base_load),
    .base_load_round    (base_load_round),
    .port_flush         (port_flush),
    .stat_lock          (stat_lock),
    .stat_aligned       (stat_aligned),
    .stat_down          (stat_down),
    .stat_crc_error     (stat_crc_error),
    .stat_format_error  (stat_format_error),
    .stat_framing_error (stat_framing_error),
    .ctrl_enable        (ctrl_enable),
    .port_start         (port_start),
    .port_up            (port_up),
    .port_pending       (port_pending),
    .port_down          (port_down),
    .port_aligned       (port_aligned),
    .lane_lock          (lane_lock),
    .crc_error          (crc_error),
    .format_error       (format_error),
    .port_down_event    (port_down_event),
    .init_reject        (init_reject)
  );

  credit_return u_credit (
    .clk             (core_clock),
    .reset_n         (core_reset_n),
    .port_start      (port_start),
    .port_up         (port_up),
    .credit_allow    (ctrl_enable),
    .readout_done    (readout_done),
    .timeout_release (timeout_release),
    .slice_left      (slice_left),
    .credit_return   (credit_return)
  );

  // ===========================================================================
  // Status and registers
  // ===========================================================================

  logic             control_strobe;
  logic             timeout_strobe;
  logic             base_strobe;
  logic             port_init_strobe;
  logic             irq_clear_strobe;
  logic             irq_enable_strobe;
  logic [17:0]      write_data;
  logic [17:0]      irq_enable;
  logic [17:0]      irq_status;
  logic [3:0][31:0] discard_count;
  logic [3:0][31:0] window_count;
  logic [3:0][31:0] duplicate_count;
  logic [3:0][31:0] slice_count;
  logic [31:0]      round_count;
  logic [31:0]      timeout_count;

  status_counters u_status (
    .clk               (core_clock),
    .reset_n           (core_reset_n),
    .control_strobe    (control_strobe),
    .timeout_strobe    (timeout_strobe),
    .base_strobe       (base_strobe),
    .port_init_strobe  (port_init_strobe),
    .irq_clear_strobe  (irq_clear_strobe),
    .irq_enable_strobe (irq_enable_strobe),
    .write_data        (write_data),
    .timeout_enable    (timeout_enable),
    .timeout_cycles    (timeout_cycles),
    .irq_enable        (irq_enable),
    .base_write        (base_write),
    .base_write_round  (base_write_round),
    .port_init         (port_init),
    .port_init_port    (port_init_port),
    .port_init_round   (port_init_round),
    .crc_error         (crc_error),
    .format_error      (format_error),
    .window_error      (window_error),
    .duplicate_error   (duplicate_error),
    .slice_written     (slice_written),
    .round_released    (round_released),
    .timeout_release   (timeout_release),
    .init_reject       (init_reject),
    .port_down         (port_down_event),
    .irq_status        (irq_status),
    .discard_count     (discard_count),
    .window_count      (window_count),
    .duplicate_count   (duplicate_count),
    .slice_count       (slice_count),
    .round_count       (round_count),
    .timeout_count     (timeout_count)
  );

  // The register block synchronizes cfg_rst_n itself
  axi_regs u_regs (
    .clk               (cfg_clock),
    .cfg_rst_n         (cfg_rst_n),
    .core_reset_n      (core_reset_n),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (irq),
    .control_strobe    (control_strobe),
    .timeout_strobe    (timeout_strobe),
    .base_strobe       (base_strobe),
    .port_init_strobe  (port_init_strobe),
    .irq_clear_strobe  (irq_clear_strobe),
    .irq_enable_strobe (irq_enable_strobe),
    .write_data        (write_data),
    .timeout_enable    (timeout_enable),
    .timeout_cycles    (timeout_cycles),
    .irq_enable        (irq_enable),
    .base              (base),
    .port_up           (port_up),
    .port_pending      (port_pending),
    .port_down         (port_down),
    .port_aligned      (port_aligned),
    .lane_lock         (lane_lock),
    .irq_status        (irq_status),
    .discard_count     (discard_count),
    .window_count      (window_count),
    .duplicate_count   (duplicate_count),
    .slice_count       (slice_count),
    .round_count       (round_count),
    .timeout_count     (timeout_count)
  );

endmodule
