.. ============================================================================
.. signoff_excerpts_1_1.rst  --  lines of the release 1.1 sign-off run
.. ============================================================================

==================================
Release 1.1 sign-off report lines
==================================

The lines below are copied from the output of release 1.1's sign-off run, ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of commit ``4894f83`` (runs 55 and 56 of the run table). Paths
are shortened to ``build/``. Each configuration's lock check printed N/A, because no locked folder stood
beside the clone, and its line is left out; the check passed in the working tree of the same commit.

1. Partition
============

The partition's ECO configuration printed these lines, the frozen check's allowances and the survivors of
the mutant check among them.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  design       14 of 14 items passed, 155 s
   PASS  frozen       7 of 7 items passed, 180 s
           note: placement: frozen.except allows 2 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  grid         7 of 7 items passed, 191 s
   PASS  lvs          7 of 7 items passed, 237 s
   PASS  equiv        5 of 5 items passed, 337 s
   PASS  crossings    9 of 9 items passed, 375 s
   PASS  rtl          6 of 6 items passed, 694 s
   PASS  parasitics   3 of 3 items passed, 931 s
   PASS  electrical   13 of 13 items passed, 931 s
   PASS  slack        30 of 30 items passed, 933 s
   PASS  corners      11 of 11 items passed, 933 s
   PASS  routing      6 of 6 items passed, 967 s
   PASS  bench        19 of 19 items passed, 1022 s
   PASS  coverage     4 of 4 items passed, 1069 s
   PASS  power        7 of 7 items passed, 1198 s
   PASS  ir           2 of 2 items passed, 1415 s
   PASS  constrained  19 of 19 items passed, 1455 s
   PASS  clocks       22 of 22 items passed, 1455 s
   PASS  exceptions   3 of 3 items passed, 1455 s
   PASS  sdc          26 of 26 items passed, 1456 s
   PASS  drc          3 of 3 items passed, 1528 s
   PASS  gatesim      24 of 24 items passed, 1645 s
   PASS  mutants      2 of 2 items passed, 1734 s
           note: survivor 10 (all): build/eco/src/rtl/clock_mux.sv:21: u_clock_mux_rx2.clock_in inverted at pin A1 of u_clock_mux_rx2.u_select
           note: survivor 93 (control): build/eco/src/rtl/deskew.sv:51: '&lane_reset_n' stuck at 1, in the logic of u_deskew.restart
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_round_cycles=64 bench_release_latency=20 synth_cells=62959 die_area_um2=15956 core_area_um2=15704 cell_area_um2=10747 wire_length_um=4.3946e+05 power_mw=27.513 period_ns=0.7407 setup_slack_ns=0.018966 hold_slack_ns=0.009329 timed_endpoints=59186 exceptions=21 excepted_endpoints=14778 max_delays_ns=0.6
   SIGNOFF PASS rx_port_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults

2. Top
======

The top's ECO configuration printed these lines.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  frozen       7 of 7 items passed, 113 s
           note: placement: frozen.except allows 1 changes
   PASS  design       14 of 14 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  parasitics   3 of 3 items passed, 357 s
   PASS  electrical   13 of 13 items passed, 359 s
   PASS  slack        36 of 36 items passed, 365 s
   PASS  bench        32 of 32 items passed, 365 s
   PASS  corners      11 of 11 items passed, 375 s
   PASS  crossings    4 of 4 items passed, 375 s
   PASS  routing      6 of 6 items passed, 417 s
   PASS  macros       11 of 11 items passed, 531 s
   PASS  lvs          7 of 7 items passed, 540 s
   PASS  power        20 of 20 items passed, 646 s
   PASS  rtl          6 of 6 items passed, 728 s
   PASS  ir           2 of 2 items passed, 904 s
   PASS  exceptions   3 of 3 items passed, 993 s
   PASS  clocks       13 of 13 items passed, 994 s
   PASS  constrained  19 of 19 items passed, 995 s
   PASS  sdc          39 of 39 items passed, 996 s
   PASS  coverage     5 of 5 items passed, 1039 s
   PASS  gatesim      24 of 24 items passed, 1836 s
   PASS  mutants      2 of 2 items passed, 2394 s
           note: survivor 7 (all): build/eco/src/rtl/credit_return.sv:50: u_credit.port_up[0] stuck at 1 in '!port_up[port]', in the logic of u_credit.g_port[0].slots
   PASS  drc          3 of 3 items passed, 2473 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_round_cycles=64 bench_release_latency=20 synth_cells=29983 die_area_um2=84065 core_area_um2=83474 cell_area_um2=8009.7 wire_length_um=3.797e+05 power_mw=167.22 period_ns=0.7407 setup_slack_ns=0.001584 hold_slack_ns=0.011206 timed_endpoints=55760 exceptions=11 excepted_endpoints=12364 max_delays_ns=0.6
   SIGNOFF PASS inversion_stf_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

3. Project checks
=================

The project's own checks on the ECO layouts printed these result lines.

::

   CLOCKS PASS
   CLOCKS PASS
   CLOCKS PASS
   CLOCKS PASS
   FLAT PASS
   FLAT PASS
   FLAT PASS
   FLAT PASS
   scan: rx_port chain  0  length  2259  measured  2259  errors    0    0  pass
   scan: rx_port chain  1  length  2259  measured  2259  errors    0    0  pass
   scan: rx_port chain  2  length  2259  measured  2259  errors    0    0  pass
   scan: rx_port chain  3  length  2259  measured  2259  errors    0    0  pass
   scan: rx_port chain  4  length  1370  measured  1370  errors    0    0  pass
   scan: rx_port chain  5  length  1371  measured  1371  errors    0    0  pass
   scan: rx_port chain  6  length  1371  measured  1371  errors    0    0  pass
   scan: rx_port chain  7  length  1371  measured  1371  errors    0    0  pass
   scan: rx_port: 8 chains, 6906 shift cycles: SCAN PASS
   scan: rx_port: simulation exit 0 after 1 s
   scan: inversion_stf chain  0  length  2259  measured  2259  errors    0    0  pass
   scan: inversion_stf chain  1  length  2259  measured  2259  errors    0    0  pass
   scan: inversion_stf chain  2  length  2259  measured  2259  errors    0    0  pass
   scan: inversion_stf chain  3  length  2259  measured  2259  errors    0    0  pass
   scan: inversion_stf chain  4  length  1370  measured  1370  errors    0    0  pass
   scan: inversion_stf chain  5  length  1371  measured  1371  errors    0    0  pass
   scan: inversion_stf chain  6  length  1371  measured  1371  errors    0    0  pass
   scan: inversion_stf chain  7  length  1371  measured  1371  errors    0    0  pass
   scan: inversion_stf chain  8  length  2259  measured  2259  errors    0    0  pass
   scan: inversion_stf chain  9  length  2259  measured  2259  errors    0    0  pass
   scan: inversion_stf chain 10  length  2259  measured  2259  errors    0    0  pass
   scan: inversion_stf chain 11  length  2259  measured  2259  errors    0    0  pass
   scan: inversion_stf chain 12  length  1370  measured  1370  errors    0    0  pass
   scan: inversion_stf chain 13  length  1371  measured  1371  errors    0    0  pass
   scan: inversion_stf chain 14  length  1371  measured  1371  errors    0    0  pass
   scan: inversion_stf chain 15  length  1371  measured  1371  errors    0    0  pass
   scan: inversion_stf chain 16  length  2259  measured  2259  errors    0    0  pass
   scan: inversion_stf chain 17  length  2259  measured  2259  errors    0    0  pass
   scan: inversion_stf chain 18  length  2259  measured  2259  errors    0    0  pass
   scan: inversion_stf chain 19  length  2259  measured  2259  errors    0    0  pass
   scan: inversion_stf chain 20  length  1370  measured  1370  errors    0    0  pass
   scan: inversion_stf chain 21  length  1371  measured  1371  errors    0    0  pass
   scan: inversion_stf chain 22  length  1371  measured  1371  errors    0    0  pass
   scan: inversion_stf chain 23  length  1371  measured  1371  errors    0    0  pass
   scan: inversion_stf chain 24  length  2259  measured  2259  errors    0    0  pass
   scan: inversion_stf chain 25  length  2259  measured  2259  errors    0    0  pass
   scan: inversion_stf chain 26  length  2259  measured  2259  errors    0    0  pass
   scan: inversion_stf chain 27  length  2259  measured  2259  errors    0    0  pass
   scan: inversion_stf chain 28  length  1370  measured  1370  errors    0    0  pass
   scan: inversion_stf chain 29  length  1371  measured  1371  errors    0    0  pass
   scan: inversion_stf chain 30  length  1371  measured  1371  errors    0    0  pass
   scan: inversion_stf chain 31  length  1371  measured  1371  errors    0    0  pass
   scan: inversion_stf chain 32  length   107  measured   107  errors    0    0  pass
   scan: inversion_stf chain 33  length  1738  measured  1738  errors    0    0  pass
   scan: inversion_stf chain 34  length  1739  measured  1739  errors    0    0  pass
   scan: inversion_stf chain 35  length  1739  measured  1739  errors    0    0  pass
   scan: inversion_stf chain 36  length  1738  measured  1738  errors    0    0  pass
   scan: inversion_stf chain 37  length  1739  measured  1739  errors    0    0  pass
   scan: inversion_stf chain 38  length  1739  measured  1739  errors    0    0  pass
   scan: inversion_stf chain 39  length  1739  measured  1739  errors    0    0  pass
   scan: inversion_stf: 40 chains, 6906 shift cycles: SCAN PASS
   scan: inversion_stf: simulation exit 0 after 4 s
   SCAN PASS
   xprop: 24 signal groups known in all 600 core cycles after release: XPROP PASS
   xprop: rtl: simulation exit 0 after 1 s
   xprop: 24 signal groups known in all 600 core cycles after release: XPROP PASS
   xprop: netlist: simulation exit 0 after 2 s
   XPROP PASS
   latency: paced_plus seed 1      rounds 12  worst 20 (round 6, port 1 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_minus seed 1     rounds 12  worst 20 (round 11, port 3 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_plus seed 2      rounds 12  worst 22 (round 9, port 0 slice 7)  contended 0  bench figure 22 (BENCH PASS)
   latency: paced_minus seed 2     rounds 12  worst 20 (round 7, port 3 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_plus seed 3      rounds 12  worst 20 (round 1, port 3 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_minus seed 3     rounds 12  worst 20 (round 1, port 2 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_plus seed 4      rounds 12  worst 20 (round 6, port 0 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_minus seed 4     rounds 12  worst 20 (round 7, port 2 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_plus seed 5      rounds 12  worst 20 (round 4, port 1 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_minus seed 5     rounds 12  worst 20 (round 2, port 0 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_plus seed 6      rounds 12  worst 20 (round 9, port 3 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_minus seed 6     rounds 12  worst 20 (round 0, port 3 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_plus seed 7      rounds 12  worst 19 (round 4, port 0 slice 7)  contended 0  bench figure 19 (BENCH PASS)
   latency: paced_minus seed 7     rounds 12  worst 19 (round 5, port 1 slice 7)  contended 0  bench figure 19 (BENCH PASS)
   latency: paced_plus seed 8      rounds 12  worst 20 (round 0, port 3 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_minus seed 8     rounds 12  worst 21 (round 1, port 1 slice 7)  contended 0  bench figure 21 (BENCH PASS)
   latency: paced_plus seed 9      rounds 12  worst 19 (round 4, port 0 slice 7)  contended 0  bench figure 19 (BENCH PASS)
   latency: paced_minus seed 9     rounds 12  worst 20 (round 1, port 1 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_plus seed 10     rounds 12  worst 21 (round 3, port 3 slice 7)  contended 0  bench figure 21 (BENCH PASS)
   latency: paced_minus seed 10    rounds 12  worst 21 (round 4, port 2 slice 7)  contended 0  bench figure 21 (BENCH PASS)
   latency: paced_plus seed 11     rounds 12  worst 20 (round 7, port 1 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_minus seed 11    rounds 12  worst 19 (round 7, port 3 slice 7)  contended 0  bench figure 19 (BENCH PASS)
   latency: paced_plus seed 12     rounds 12  worst 19 (round 7, port 2 slice 7)  contended 0  bench figure 19 (BENCH PASS)
   latency: paced_minus seed 12    rounds 12  worst 20 (round 2, port 3 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_plus seed 13     rounds 12  worst 20 (round 0, port 3 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_minus seed 13    rounds 12  worst 21 (round 8, port 1 slice 7)  contended 0  bench figure 21 (BENCH PASS)
   latency: paced_plus seed 14     rounds 12  worst 19 (round 0, port 3 slice 7)  contended 0  bench figure 19 (BENCH PASS)
   latency: paced_minus seed 14    rounds 12  worst 20 (round 0, port 3 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_plus seed 15     rounds 12  worst 19 (round 1, port 3 slice 7)  contended 0  bench figure 19 (BENCH PASS)
   latency: paced_minus seed 15    rounds 12  worst 20 (round 6, port 3 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_plus seed 16     rounds 12  worst 20 (round 1, port 1 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_minus seed 16    rounds 12  worst 20 (round 5, port 2 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_plus seed 17     rounds 12  worst 20 (round 5, port 0 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_minus seed 17    rounds 12  worst 19 (round 5, port 0 slice 7)  contended 0  bench figure 19 (BENCH PASS)
   latency: paced_plus seed 18     rounds 12  worst 20 (round 0, port 3 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_minus seed 18    rounds 12  worst 19 (round 3, port 0 slice 7)  contended 0  bench figure 19 (BENCH PASS)
   latency: paced_plus seed 19     rounds 12  worst 20 (round 3, port 0 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_minus seed 19    rounds 12  worst 21 (round 8, port 1 slice 7)  contended 0  bench figure 21 (BENCH PASS)
   latency: paced_plus seed 20     rounds 12  worst 20 (round 5, port 1 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_minus seed 20    rounds 12  worst 20 (round 3, port 3 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_plus seed 21     rounds 12  worst 20 (round 1, port 3 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_minus seed 21    rounds 12  worst 19 (round 6, port 1 slice 7)  contended 0  bench figure 19 (BENCH PASS)
   latency: paced_plus seed 22     rounds 12  worst 20 (round 9, port 1 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_minus seed 22    rounds 12  worst 20 (round 1, port 3 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_plus seed 23     rounds 12  worst 19 (round 0, port 3 slice 7)  contended 0  bench figure 19 (BENCH PASS)
   latency: paced_minus seed 23    rounds 12  worst 21 (round 10, port 3 slice 7)  contended 0  bench figure 21 (BENCH PASS)
   latency: paced_plus seed 24     rounds 12  worst 20 (round 2, port 3 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_minus seed 24    rounds 12  worst 20 (round 1, port 2 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_plus seed 25     rounds 12  worst 20 (round 8, port 1 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: paced_minus seed 25    rounds 12  worst 20 (round 3, port 2 slice 7)  contended 0  bench figure 20 (BENCH PASS)
   latency: 50 runs, worst 22 core cycles (paced_plus seed 2 round 9), limit 24 (the specification's), bench figure 19 to 22, 226 s: LATENCY PASS
   check_floorplan: rx_port 27 of 27 checks pass
   check_floorplan: inversion_stf 34 of 34 checks pass
   check_flow: PASS
   VIEWS PASS
