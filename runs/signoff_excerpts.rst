=========================
Sign-off report excerpts
=========================

The lines below are copied from the sign-off command's output for the final whole runs of both levels: the
partition's sixth run on commit ``58f2bb2`` and the top's sixth on commit ``3803091``, both on the layouts
that ``make flow`` builds from those commits (runs 40 and 38 of the run table). Both runs were made from a
separate checkout of the commit, in which the lock check found no locked limits to compare, and its line is
left out below. The lock check run alone from the project's own checkout passed at both levels
(``PASS  lock  2 of 2 items passed``).

1. Partition
============

The partition's run printed these lines.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  crossings    9 of 9 items passed, 195 s
   PASS  lvs          7 of 7 items passed, 224 s
   PASS  equiv        5 of 5 items passed, 238 s
   PASS  grid         7 of 7 items passed, 290 s
   PASS  electrical   13 of 13 items passed, 726 s
   PASS  parasitics   3 of 3 items passed, 732 s
   PASS  slack        30 of 30 items passed, 735 s
   PASS  corners      11 of 11 items passed, 735 s
   PASS  coverage     4 of 4 items passed, 1143 s
   PASS  routing      6 of 6 items passed, 1468 s
   PASS  bench        19 of 19 items passed, 1470 s
   PASS  power        7 of 7 items passed, 1556 s
   PASS  rtl          6 of 6 items passed, 1700 s
   PASS  constrained  19 of 19 items passed, 1833 s
   PASS  exceptions   3 of 3 items passed, 1833 s
   PASS  clocks       22 of 22 items passed, 1833 s
   PASS  sdc          26 of 26 items passed, 1834 s
   PASS  ir           2 of 2 items passed, 1945 s
   PASS  drc          3 of 3 items passed, 1984 s
   PASS  gatesim      24 of 24 items passed, 2521 s
   PASS  mutants      2 of 2 items passed, 2656 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rx_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   note: survivor 10 (all): rtl/clock_mux.sv:21: u_clock_mux_rx2.clock_in inverted at pin A1 of u_clock_mux_rx2.u_select
   note: survivor 30 (all): rtl/elastic_buffer.sv:57: u_ebuf0.read_bin_synced[3] inverted in 'write_bin[ADDRESS_WIDTH-1:0] == read_bin_synced[ADDRESS_
   note: survivor 93 (control): rtl/deskew.sv:51: '&lane_reset_n' stuck at 1, in the logic of u_deskew.restart

2. Top
======

The top's run printed these lines.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  parasitics   3 of 3 items passed, 223 s
   PASS  electrical   13 of 13 items passed, 224 s
   PASS  slack        36 of 36 items passed, 227 s
   PASS  corners      11 of 11 items passed, 231 s
   PASS  rtl          6 of 6 items passed, 340 s
   PASS  bench        32 of 32 items passed, 397 s
   PASS  crossings    4 of 4 items passed, 425 s
   PASS  routing      6 of 6 items passed, 433 s
   PASS  macros       11 of 11 items passed, 433 s
   PASS  coverage     5 of 5 items passed, 540 s
   PASS  lvs          7 of 7 items passed, 588 s
   PASS  exceptions   3 of 3 items passed, 990 s
   PASS  clocks       13 of 13 items passed, 990 s
   PASS  constrained  19 of 19 items passed, 991 s
   PASS  sdc          39 of 39 items passed, 992 s
   PASS  power        20 of 20 items passed, 1040 s
   PASS  ir           2 of 2 items passed, 1378 s
   PASS  gatesim      24 of 24 items passed, 1544 s
   PASS  mutants      2 of 2 items passed, 2105 s
   PASS  drc          3 of 3 items passed, 2191 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS inversion_stf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   note: survivor 7 (all): rtl/credit_return.sv:50: u_credit.port_up[0] stuck at 1 in '!port_up[port]', in the logic of u_credit.g_port[0].slots
   note: survivor 15 (all): rtl/clock_mux.sv:21: u_port0.u_clock_mux_core.scan_clk stuck at 1 at pin B1 of u_port1.u_clock_mux_rx0.u_select
