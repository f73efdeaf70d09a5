# ==============================================================================
# gates.tcl  --  RTL as generic gates, before optimization
# ==============================================================================

set_thread_count $::env(EQUIV_THREADS)
read_liberty {*}$::env(EQUIV_LIBERTY)
read_rtl -top $::env(EQUIV_TOP) {*}$::env(EQUIV_SOURCES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

# The bit-level gates are written before any rewrite, so that the candidate
# keeps the source's registers and clock gates as written.
synthesize -dump blast=$::env(EQUIV_GATES) -stop_after blast
