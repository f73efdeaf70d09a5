// =============================================================================
// idle_fields.f  --  write-stream probe bound into the testbench's design
// =============================================================================

tests/ports/idle_fields_probe.sv
