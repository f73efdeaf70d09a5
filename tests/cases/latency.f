// =============================================================================
// latency.f  --  release latency probe bound into the testbench's design
// =============================================================================

tests/latency/latency_probe.sv
