.. ============================================================================
.. signoff_excerpts_1_2.rst  --  lines of the release 1.2 sign-off run
.. ============================================================================

==================================
Release 1.2 sign-off report lines
==================================

The lines below are copied from the output of release 1.2's sign-off in a clean clone of commit ``967c9da``
(runs 76 to 79 of the run table; ``release_1_2.rst``). Paths are shortened to ``build/``. The top's run and
the hot measurements are those repeated in the same clone after the disk filled.

1. Partition
============

The partition's power configuration printed these lines.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    6 of 6 items passed, 75 s
   PASS  equiv        5 of 5 items passed, 124 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  design       14 of 14 items passed, 183 s
   PASS  frozen       7 of 7 items passed, 209 s
   PASS  grid         7 of 7 items passed, 224 s
   PASS  lvs          7 of 7 items passed, 288 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    9 of 9 items passed, 420 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  electrical   13 of 13 items passed, 447 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 452 s
   PASS  corners      11 of 11 items passed, 453 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        30 of 30 items passed, 455 s
   PASS  exceptions   3 of 3 items passed, 1301 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/rx_port.shift.sdc:81
   PASS  clocks       22 of 22 items passed, 1302 s
   PASS  constrained  19 of 19 items passed, 1302 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, rx_rst_n_0, rx_rst_n_1, rx_rst_n_2, rx_rst_n_3
   PASS  sdc          26 of 26 items passed, 1302 s
   PASS  bench        19 of 19 items passed, 1348 s
           note: tested through a level above, as stf_tb.dut.u_port0, stf_tb.dut.u_port1, stf_tb.dut.u_port2, stf_tb.dut.u_port3
   PASS  coverage     4 of 4 items passed, 1579 s
           note: 9 points in constant functions, or in code that constants switch off, are not counted
           note: 1 of 255 points left out, in lane_receiver: the lock state is reset to SEARCH and moves only among the three encoded states, so code 3 never occurs
   PASS  rtl          6 of 6 items passed, 1628 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 32 of 43718 compare points rest on 20000 random cycles (u_slice_path.u_parser.crc_state[0], u_slice_path.u_parser.crc_state[10], u_slice_path.u_parser.crc_state[11] and 29 more)
   PASS  power        7 of 7 items passed, 1782 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 1861 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 1890 s
           note: the deck ran on 36 of the die's 165 windows; --seed draws others
           note: 35079 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1978 s
           note: static, with ideal supplies: VDD over its 33 pin shapes on M6; VSS over its 33 pin shapes on M6
   PASS  gatesim      24 of 24 items passed, 2600 s
   PASS  mutants      2 of 2 items passed, 2704 s
           note: survivor 10 (all): ../../rel12_build/eco/src/rtl/clock_mux.sv:21: u_clock_mux_rx2.clock_in inverted at pin A1 of u_clock_mux_rx2.u_select
           note: survivor 93 (control): ../../rel12_build/eco/src/rtl/deskew.sv:51: '&lane_reset_n' stuck at 1, in the logic of u_deskew.restart
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rx_port_power: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

2. Top
======

The top's power configuration printed these lines.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  size         2 of 2 items passed, 53 s
           note: cells inside rx_port are not counted
   PASS  structure    7 of 7 items passed, 56 s
           note: constant outputs that are listed: 4
           note: unread inputs that are listed: 18
   PASS  equiv        6 of 6 items passed, 96 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 35 more
   PASS  frozen       7 of 7 items passed, 146 s
   PASS  parasitics   3 of 3 items passed, 161 s
   PASS  electrical   13 of 13 items passed, 162 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 166 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: rx_port
   PASS  corners      11 of 11 items passed, 170 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  design       14 of 14 items passed, 176 s
   PASS  crossings    4 of 4 items passed, 410 s
           note: declared related, and left to timing where the SDC times them together: core_clk, cfg_clk
           note: crossings inside rx_port, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  routing      6 of 6 items passed, 419 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          6 of 6 items passed, 550 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 35 more
   PASS  lvs          7 of 7 items passed, 632 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: rx_port
   PASS  exceptions   3 of 3 items passed, 906 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/inversion_stf.shift.sdc:94
   PASS  clocks       13 of 13 items passed, 906 s
   PASS  constrained  19 of 19 items passed, 907 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n, rx_rst_n_0, rx_rst_n_1, rx_rst_n_10 and 13 more
   PASS  sdc          39 of 39 items passed, 908 s
   PASS  power        20 of 20 items passed, 1218 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each rx_port counts with the 27.48 mW of its own run
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       11 of 11 items passed, 1275 s
   PASS  bench        32 of 32 items passed, 1383 s
   PASS  ir           2 of 2 items passed, 1428 s
           note: static, with ideal supplies: VDD at the 585 points of power.sources; VSS at the 559 points of power.sources
   PASS  coverage     5 of 5 items passed, 1462 s
           note: 9 points in constant functions, or in code that constants switch off, are not counted
           note: 1 of 653 points left out, in lane_receiver: the lock state is reset to SEARCH and moves only among the three encoded states, so code 3 never occurs
           note: 2 of 653 points left out, in credit_return: ingress space loads 11 and gains one for each slice that a credit let in, so it never passes 15. Only a board that sends without credits could raise it, and the space assertion of the block then stops the run at 12
   PASS  gatesim      24 of 24 items passed, 2184 s
   PASS  mutants      2 of 2 items passed, 2754 s
           note: survivor 7 (all): ../../rel12_build/eco/src/rtl/credit_return.sv:50: u_credit.port_up[0] stuck at 1 in '!port_up[port]', in the logic of u_credit.g_port[0].slots
   PASS  drc          3 of 3 items passed, 3036 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 175 of the die's 874 windows; --seed draws others
           note: 137153 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS inversion_stf_power: 31 passed; not applicable: antenna, rebuilt, faults

3. Hot measurements
===================

The partition's and the top's hot measurements printed these lines.

::

   PASS  placement    4 of 4 items passed, 40 s
   PASS  frozen       7 of 7 items passed, 151 s
   PASS  power        7 of 7 items passed, 700 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 823 s
           note: static, with ideal supplies: VDD over its 33 pin shapes on M6; VSS over its 33 pin shapes on M6
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PARTIAL rx_port_power_hot (not signed off): 5 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record
   PASS  placement    4 of 4 items passed, 25 s
   PASS  frozen       7 of 7 items passed, 88 s
   PASS  bench        32 of 32 items passed, 156 s
   PASS  power        20 of 20 items passed, 361 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, rx_port is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 453 s
           note: static, with ideal supplies: VDD at the 585 points of power.sources; VSS at the 559 points of power.sources
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PARTIAL inversion_stf_power_hot (not signed off): 6 passed; not run: lock, design, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record
