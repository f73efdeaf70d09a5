// =============================================================================
// clock_mux.sv  --  functional or scan clock selection
// =============================================================================

module clock_mux (
  input  logic clock_in,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clock_out
);

  assign clock_out = test_mode ? scan_clk : clock_in;

endmodule
