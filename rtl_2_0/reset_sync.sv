// =============================================================================
// reset_sync.sv  --  reset level synchronizer
// =============================================================================

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  // Assertion and release are both synchronized. The flops have no
  // asynchronous clear, so every reset inside the block is a timed,
  // synchronous one and takes STAGES cycles to reach the logic.
  sync_cell #(
    .WIDTH  (1),
    .STAGES (STAGES)
  ) u_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (reset_n_out)
  );

endmodule
