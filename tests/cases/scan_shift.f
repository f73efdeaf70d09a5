// =============================================================================
// scan_shift.f  --  scan shift testbench and its two patterns
// =============================================================================

tests/scan/scan_shift_tb.sv
+first_seed=48271
+second_seed=16807
