// =============================================================================
// scan_shift_tb.sv  --  scan shift through every chain of a netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chain_pkg::*;

  // ===========================================================================
  // Set-up
  // ===========================================================================

  localparam time SCAN_HALF_PERIOD = 5ns;

  logic              scan_clk = 1'b0;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SCAN_HALF_PERIOD) scan_clk = ~scan_clk;

  // ===========================================================================
  // Patterns
  // ===========================================================================

  // Every chain takes bits of its own, so a crossed pair of chains shows up
  // even where both have the same length.
  function automatic logic [63:0] next_state(logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int longest_chain();
    int longest = 0;
    foreach (LENGTH[chain]) longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    return longest;
  endfunction

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // ===========================================================================
  // Shift and check
  // ===========================================================================

  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] observed [];

  initial begin
    logic [63:0] state;
    longint      first_seed;
    longint      second_seed;
    int          pattern_bits;
    int          total;
    int          failures;

    if (!$value$plusargs("first_seed=%d", first_seed)) first_seed = 64'd1;
    if (!$value$plusargs("second_seed=%d", second_seed)) second_seed = 64'd2;
    if (first_seed == second_seed) $fatal(1, "scan: the two patterns need different seeds");

    pattern_bits = longest_chain() + 64;
    total        = 2 * pattern_bits + longest_chain() + 1;
    stimulus     = new[total];
    observed     = new[total];

    // First pattern, second pattern, then zeros to flush the second
    state = 64'h9e37_79b9_7f4a_7c15 ^ first_seed;
    for (int cycle = 0; cycle < total; cycle++) begin
      if (cycle == pattern_bits) state = 64'h9e37_79b9_7f4a_7c15 ^ second_seed;
      state = next_state(state);
      stimulus[cycle] = (cycle < 2 * pattern_bits) ? state[CHAINS-1:0] : '0;
    end

    // scan_in stays unknown until the first pattern bit, so the first edge
    // loads nothing known
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = 'x;

    // Sampled and driven at the falling edge, half a period from each capture
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge scan_clk);
      observed[cycle] = scan_out;
      scan_in = stimulus[cycle];
    end

    // The flip-flops start unknown, so the first known bit at scan_out
    // measures the length. The second pattern is then checked against the
    // length traced in the netlist.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    measured;
      int    first_errors;
      int    second_errors;
      string verdict;

      measured      = -1;
      first_errors  = 0;
      second_errors = 0;

      for (int cycle = 0; cycle < total; cycle++) begin
        if (known(observed[cycle][chain])) begin
          measured = cycle;
          break;
        end
      end

      if (measured >= 0) begin
        for (int bit_index = 0; bit_index < pattern_bits && measured + bit_index < total; bit_index++) begin
          if (observed[measured + bit_index][chain] !== (stimulus[bit_index][chain] ^ INVERT[chain])) begin
            first_errors++;
          end
        end
      end

      for (int bit_index = pattern_bits; bit_index < 2 * pattern_bits; bit_index++) begin
        if (observed[LENGTH[chain] + bit_index][chain] !== (stimulus[bit_index][chain] ^ INVERT[chain])) begin
          second_errors++;
        end
      end

      if (measured == LENGTH[chain] && first_errors == 0 && second_errors == 0) begin
        verdict = "pass";
      end else begin
        verdict = "FAIL";
        failures++;
      end
      $display("scan: %s chain %2d  length %5d  measured %5d  errors %4d %4d  %s",
               LEVEL, chain, LENGTH[chain], measured, first_errors, second_errors, verdict);
    end

    if (failures == 0) begin
      $display("scan: %s: %0d chains, %0d shift cycles: SCAN PASS", LEVEL, CHAINS, total);
    end else begin
      $error("scan: %s: %0d of %0d chains failed: SCAN FAIL", LEVEL, failures, CHAINS);
    end
    $finish;
  end

endmodule
