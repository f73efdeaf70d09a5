// =============================================================================
// slice_path.sv  --  parser, decompression engines and write queue
// =============================================================================

module slice_path
  import stf_pkg::*;
#(
  parameter int ENGINE_COUNT = 3
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         enable,

  // flits from deskew
  input  logic         flit_valid,
  input  logic [127:0] flit_data,
  input  logic [3:0]   flit_ctrl,
  output logic         flit_ready,

  // bank write stream
  input  logic         wr_ready,
  output logic         wr_valid,
  output logic [15:0]  wr_round,
  output logic [2:0]   wr_slice,
  output logic [1:0]   wr_word,
  output logic [127:0] wr_data,
  output logic         wr_discard,

  // events
  output logic         crc_error,
  output logic         format_error,
  output logic         framing_error,
  output logic         slice_sent
);

  // ---------------------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------------------

  logic [ENGINE_COUNT-1:0] engine_busy;
  logic [ENGINE_COUNT-1:0] engine_start;
  logic [1:0]              start_encoding;
  logic [5:0]              start_count;
  logic [2:0]              start_length;
  logic [15:0]             start_round;
  logic [2:0]              start_slice;
  logic [ENGINE_COUNT-1:0] engine_payload;
  logic [1:0]              payload_index;
  logic [127:0]            payload_data;
  logic [ENGINE_COUNT-1:0] engine_abort;
  logic [ENGINE_COUNT-1:0] engine_result;
  logic                    result_pass;

  flit_parser #(
    .ENGINE_COUNT (ENGINE_COUNT)
  ) u_parser (
    .clk            (clk),
    .reset_n        (reset_n),
    .enable         (enable),
    .flit_valid     (flit_valid),
    .flit_data      (flit_data),
    .flit_ctrl      (flit_ctrl),
    .flit_ready     (flit_ready),
    .engine_busy    (engine_busy),
    .engine_start   (engine_start),
    .start_encoding (start_encoding),
    .start_count    (start_count),
    .start_length   (start_length),
    .start_round    (start_round),
    .start_slice    (start_slice),
    .engine_payload (engine_payload),
    .payload_index  (payload_index),
    .payload_data   (payload_data),
    .engine_abort   (engine_abort),
    .engine_result  (engine_result),
    .result_pass    (result_pass),
    .discard        (wr_discard),
    .crc_error      (crc_error),
    .format_error   (format_error),
    .framing_error  (framing_error)
  );

  // ---------------------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------------------

  logic [ENGINE_COUNT-1:0]        engine_ready;
  logic [ENGINE_COUNT-1:0]        engine_failed;
  logic [ENGINE_COUNT-1:0]        engine_release;
  logic [ENGINE_COUNT-1:0][511:0] engine_bitmap;
  logic [ENGINE_COUNT-1:0][15:0]  engine_round;
  logic [ENGINE_COUNT-1:0][2:0]   engine_slice;

  for (genvar i = 0; i < ENGINE_COUNT; i++) begin : g_engine
    decomp_engine u_engine (
      .clk            (clk),
      .reset_n        (reset_n),
      .enable         (enable),
      .start          (engine_start[i]),
      .start_encoding (start_encoding),
      .start_count    (start_count),
      .start_length   (start_length),
      .start_round    (start_round),
      .start_slice    (start_slice),
      .payload        (engine_payload[i]),
      .payload_index  (payload_index),
      .payload_data   (payload_data),
      .abort_slice    (engine_abort[i]),
      .result         (engine_result[i]),
      .result_pass    (result_pass),
      .release_slice  (engine_release[i]),
      .busy           (engine_busy[i]),
      .ready          (engine_ready[i]),
      .failed         (engine_failed[i]),
      .bitmap         (engine_bitmap[i]),
      .round          (engine_round[i]),
      .slice          (engine_slice[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------

  write_queue #(
    .ENGINE_COUNT (ENGINE_COUNT)
  ) u_write_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .enable         (enable),
    .engine_ready   (engine_ready),
    .engine_failed  (engine_failed),
    .engine_bitmap  (engine_bitmap),
    .engine_round   (engine_round),
    .engine_slice   (engine_slice),
    .engine_release (engine_release),
    .wr_ready       (wr_ready),
    .wr_valid       (wr_valid),
    .wr_round       (wr_round),
    .wr_slice       (wr_slice),
    .wr_word        (wr_word),
    .wr_data        (wr_data),
    .slice_sent     (slice_sent)
  );

endmodule
