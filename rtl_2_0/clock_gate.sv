// =============================================================================
// clock_gate.sv  --  latch-based clock gate with test enable
// =============================================================================

module clock_gate (
  input  logic clock_in,
  input  logic enable,
  input  logic test_enable,
  output logic clock_out
);

  // The kit's gate is instantiated, as in the clock muxes, so that every
  // gate stands where the source puts it and layout finds it by its cell.
  // The enable is latched while the clock is low, so it may settle at any
  // time in the cycle before the edge that it opens.
  ICGx2_ASAP7_75t_R u_gate (
    .CLK  (clock_in),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clock_out)
  );

endmodule
