=========================
Sign-off report excerpts
=========================

The lines below are copied from the output of release 1.0's sign-off run. It was made from a clean clone of
commit ``e9d8554`` with ``make signoff SIGNOFF_ARGS=--release``, which built both levels from synthesis to GDS
(the layouts equal those of runs 40 and 41 of the run table, DEF for DEF), ran ``signoff run --release`` on the
partition and then on the top, and then ran the project's own checks. The whole command took 86 minutes on 8
layout threads and 6 sign-off jobs, and exited with status 0. Paths are shortened to ``build/``.

1. Partition
============

The partition's run printed these lines, the survivors of the mutant check among them.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  crossings    9 of 9 items passed, 113 s
   PASS  lvs          7 of 7 items passed, 181 s
   PASS  equiv        5 of 5 items passed, 197 s
   PASS  grid         7 of 7 items passed, 397 s
   PASS  electrical   13 of 13 items passed, 470 s
   PASS  parasitics   3 of 3 items passed, 473 s
   PASS  corners      11 of 11 items passed, 474 s
   PASS  slack        30 of 30 items passed, 475 s
   PASS  rtl          6 of 6 items passed, 931 s
   PASS  bench        19 of 19 items passed, 965 s
   PASS  power        7 of 7 items passed, 1142 s
   PASS  constrained  19 of 19 items passed, 1144 s
   PASS  clocks       22 of 22 items passed, 1144 s
   PASS  sdc          26 of 26 items passed, 1144 s
   PASS  exceptions   3 of 3 items passed, 1144 s
   PASS  routing      6 of 6 items passed, 1243 s
   PASS  ir           2 of 2 items passed, 1284 s
   PASS  coverage     4 of 4 items passed, 1310 s
   PASS  drc          3 of 3 items passed, 1401 s
   PASS  gatesim      24 of 24 items passed, 1496 s
   PASS  mutants      2 of 2 items passed, 1607 s
   note: survivor 10 (all): rtl/clock_mux.sv:21: u_clock_mux_rx2.clock_in inverted at pin A1 of u_clock_mux_rx2.u_select
   note: survivor 30 (all): rtl/elastic_buffer.sv:57: u_ebuf0.read_bin_synced[3] inverted in 'write_bin[ADDRESS_WIDTH-1:0] == read_bin_synced[ADDRESS_WIDTH-1:0]', in the logic of u_ebuf0.full (Yosys's $eq, pin B, bit 3 of 6)
   note: survivor 93 (control): rtl/deskew.sv:51: '&lane_reset_n' stuck at 1, in the logic of u_deskew.restart
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures line reads as follows.

::

   figures: bench_round_cycles=64 bench_release_latency=20 synth_cells=62948 die_area_um2=15956 core_area_um2=15704 cell_area_um2=10747 wire_length_um=4.3944e+05 power_mw=27.515 period_ns=0.7407 setup_slack_ns=0.016327 hold_slack_ns=0.009329 timed_endpoints=59186 exceptions=21 excepted_endpoints=14778 max_delays_ns=0.6

2. Top
======

The top's run printed these lines.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  grid         7 of 7 items passed, 270 s
   PASS  parasitics   3 of 3 items passed, 311 s
   PASS  electrical   13 of 13 items passed, 312 s
   PASS  slack        36 of 36 items passed, 317 s
   PASS  corners      11 of 11 items passed, 322 s
   PASS  crossings    4 of 4 items passed, 486 s
   PASS  lvs          7 of 7 items passed, 497 s
   PASS  macros       11 of 11 items passed, 579 s
   PASS  rtl          6 of 6 items passed, 579 s
   PASS  bench        32 of 32 items passed, 701 s
   PASS  power        20 of 20 items passed, 701 s
   PASS  routing      6 of 6 items passed, 733 s
   PASS  coverage     5 of 5 items passed, 839 s
   PASS  ir           2 of 2 items passed, 1011 s
   PASS  exceptions   3 of 3 items passed, 1176 s
   PASS  clocks       13 of 13 items passed, 1176 s
   PASS  constrained  19 of 19 items passed, 1177 s
   PASS  sdc          39 of 39 items passed, 1178 s
   PASS  gatesim      24 of 24 items passed, 1853 s
   PASS  mutants      2 of 2 items passed, 2423 s
   note: survivor 7 (all): rtl/credit_return.sv:50: u_credit.port_up[0] stuck at 1 in '!port_up[port]', in the logic of u_credit.g_port[0].slots
   note: survivor 15 (all): rtl/clock_mux.sv:21: u_port0.u_clock_mux_core.scan_clk stuck at 1 at pin B1 of u_port1.u_clock_mux_rx0.u_select
   PASS  drc          3 of 3 items passed, 2555 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS inversion_stf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures line reads as follows.

::

   figures: bench_round_cycles=64 bench_release_latency=20 synth_cells=29984 die_area_um2=84065 core_area_um2=83474 cell_area_um2=8009.2 wire_length_um=3.7939e+05 power_mw=167.23 period_ns=0.7407 setup_slack_ns=0.001454 hold_slack_ns=0.011078 timed_endpoints=55760 exceptions=11 excepted_endpoints=12364 max_delays_ns=0.6

3. Project checks
=================

The project's own checks of the same run printed these summary lines. The clock check prints one verdict for
each level and corner, and flat timing one for each corner and mode.

::

   check_clocks: rx_port, stage final, corner slow, mode func
         core_clk: 5483 sinks, insertion min 247.1 mean 266.9 max 283.9, skew 36.8 ps
   pass  slvt_share                                     2.2      35.0
   CLOCKS PASS
   check_clocks: rx_port, stage final, corner fast, mode func
         core_clk: 5483 sinks, insertion min 158.9 mean 176.9 max 193.9, skew 35.0 ps
   pass  slvt_share                                     2.2      35.0
   CLOCKS PASS
   check_clocks: inversion_stf, stage final, corner slow, mode func
         core_clk: 12183 sinks, insertion min 455.1 mean 512.4 max 534.6, skew 79.5 ps
   pass  slvt_share                                    12.3      35.0
   CLOCKS PASS
   check_clocks: inversion_stf, stage final, corner fast, mode func
         core_clk: 12183 sinks, insertion min 296.8 mean 331.4 max 349.9, skew 53.1 ps
   pass  slvt_share                                    12.3      35.0
   CLOCKS PASS
   flat_timing: inversion_stf with rx_port, stage final, corner slow, mode func
         core_clk setup: WNS 7.4 ps, TNS 0.0 ps, 0 failing endpoints
         core_clk hold: WNS 31.1 ps, TNS 0.0 ps, 0 failing endpoints
         core_clk: 34107 sinks, insertion min 481.5 mean 507.3 max 534.6, skew 53.1 ps
   FLAT PASS
   flat_timing: inversion_stf with rx_port, stage final, corner fast, mode func
         core_clk setup: WNS 107.8 ps, TNS 0.0 ps, 0 failing endpoints
         core_clk hold: WNS 13.7 ps, TNS 0.0 ps, 0 failing endpoints
         core_clk: 34107 sinks, insertion min 314.5 mean 332.9 max 352.9, skew 38.4 ps
   FLAT PASS
   flat_timing: inversion_stf with rx_port, stage final, corner slow, mode shift
         scan_clk setup: WNS 5848.0 ps, TNS 0.0 ps, 0 failing endpoints
         scan_clk hold: WNS 25.5 ps, TNS 0.0 ps, 0 failing endpoints
         scan_clk mean at top: 1029.7 ps over 12282 registers
         scan_clk mean at u_port0: 900.9 ps over 14519 registers
         scan_clk mean at u_port1: 900.3 ps over 14519 registers
         scan_clk mean at u_port2: 858.0 ps over 14519 registers
         scan_clk mean at u_port3: 852.0 ps over 14519 registers
   FLAT PASS
   flat_timing: inversion_stf with rx_port, stage final, corner fast, mode shift
         scan_clk setup: WNS 6226.0 ps, TNS 0.0 ps, 0 failing endpoints
         scan_clk hold: WNS 9.8 ps, TNS 0.0 ps, 0 failing endpoints
         scan_clk mean at top: 649.0 ps over 12282 registers
         scan_clk mean at u_port0: 571.0 ps over 14519 registers
         scan_clk mean at u_port1: 576.5 ps over 14519 registers
         scan_clk mean at u_port2: 554.4 ps over 14519 registers
         scan_clk mean at u_port3: 554.9 ps over 14519 registers
   FLAT PASS
   scan: rx_port: 8 chains, 6906 shift cycles: SCAN PASS
   scan: inversion_stf: 40 chains, 6906 shift cycles: SCAN PASS
   SCAN PASS
   xprop: 24 signal groups known in all 600 core cycles after release: XPROP PASS
   xprop: 24 signal groups known in all 600 core cycles after release: XPROP PASS
   XPROP PASS
   check_floorplan: rx_port 27 of 27 checks pass
   check_floorplan: inversion_stf 34 of 34 checks pass
   check_flow: PASS
   VIEWS PASS
   signoff: levels and checks finished with status 0
