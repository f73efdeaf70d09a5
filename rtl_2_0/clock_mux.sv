// =============================================================================
// clock_mux.sv  --  functional or scan clock selection
// =============================================================================

module clock_mux (
  input  logic clock_in,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clock_out
);

  logic functional_select;

  // Kit cells are instantiated here so that case analysis on test_mode blocks the
  // unselected clock; a synthesized mux kept a consensus term that left both live.
  INVx2_ASAP7_75t_R u_select_inverse (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clock_in),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clock_out)
  );

endmodule
