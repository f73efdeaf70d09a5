// =============================================================================
// xprop.f  --  reset testbench of the top level
// =============================================================================

tests/xprop/xprop_tb.sv
