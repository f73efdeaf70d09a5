======================================
inversion_stf: clock trees and routing
======================================

The top was taken through clock trees, routing, routed repair and GDS for the
first time. Its timing depends on the partition's views, which now come from
the routed partition with extracted parasitics, so the partition's own
insertion (about 280 to 360 ps) appears at each ``core_clk`` pin of the four
copies. Figures are at the slow corner for setup and the fast corner for hold.

1. Placed timing after three more RTL fixes
===========================================

The trial netlist ended at -88.6 ps placed. The remaining paths were fixed in
the RTL (registered timer compare, bank copies of the slot epochs, staging
head flag and one-hot head select, a register for the base slot's presence,
the lane write sides on the partition's synchronized core reset). The top's
own paths then stood within 26 ps at placement. Moving the egress registers
to their pins later lengthened their read-select paths, and the placed build
behind the sign-off run reads -171.4 ps (egress_data[256] at its pin), -117.0
ps (scan_in[4] into u_port0) and -113.2 ps (egress read select), with every
path met after the clock trees and repair. Paths into and out of the
partitions cannot be judged at placement, because the partitions' views
carry their clock insertion while the top's clocks are still ideal.

2. Clock trees
==============

The first trees gave the failures in the following table, each with its cause
and fix.

============================================  ============================================  ==========================================
Seen after the tree                           Cause                                         Fix
============================================  ============================================  ==========================================
``core_clk`` -343 ps, 1,770 ends              the tool's timing aim, 200 ps pessimistic     aim no longer used
``cfg_clk`` -306 ps (reads of core state)     ``cfg_clk`` registers at 250 ps, core         buffers ahead of the ``cfg_clk`` root,
                                              registers at 520 to 590 ps after balancing    to within 10 ps of the core mean
                                              to the partitions
shift-mode hold, copies of clock muxes        the tree builder copied the clock muxes,      clock muxes kept single (dont_touch)
                                              and ``scan_clk`` reached the copies
                                              unbalanced
``core_clk`` insertion about 700 ps           LVT and RVT tree buffers at both levels       SLVT tree buffers: top registers at
flat (limit 640)                                                                            about 490 ps
egress outputs -318 ps at placement           the inverter between each egress register     the register, the cells up to its pin
                                              and its pin stood by its hold select          and its hold select placed at the pin
============================================  ============================================  ==========================================

With all of these the top met timing after its clock trees (0.0 ps setup,
``cfg_clk`` and ``core_clk``), in a trial build of its own.

3. Global routing
=================

That build's global route overflowed along the north edge between x = 120 and
160 um, 274 horizontal gcell edges. The north pins (registers, clocks,
resets, credit return) were spread from the middle of the partitions to the
east edge, and the top partition leaves only about 5 um above it, so their
wires ran along that strip. The north pins now stand over the east strip only.

4. Routed top and its first sign-off run
========================================

The routed top has no rule marker left by the router and none in its final
rule check. The flow's own report at the slow corner reads -193.8 ps on
``core_clk`` (17 ends) and -403.0 ps on ``lane_data_3[18]``, with up to 18
cells of hold padding on lane inputs. At the top no register is on an
``rx_clk``, so the lane budgets count from an ideal clock, while the
partitions' lane registers see their clock some 200 to 340 ps later; hold
repair then pads each lane input by about that much.

The sign-off timer reads the same layout differently: every setup item
passes at every corner in both modes. Its failures are hold and slew:

.. code-block:: text

   FAIL  slack        28 of 36 items passed
     fail hold/func/TT: -0.008188 ns, lane_valid_0 to u_port0/lane_valid_0; 13 of 27240 endpoints miss
     fail hold/func/FF: -0.045181 ns, u_regs.write_data[0]/QN to u_status.timeout_cycles[0]/D; 716 of 27240 endpoints miss
     fail output_hold/shift/SS: -0.20621 ns, u_regs.irq/QN to irq; 38 of 590 endpoints miss
     fail hold/shift/SS: -0.032072 ns, scan_in[33] to u_bankctl3.entry_data[1][78]/SI; 2 of 14404 endpoints miss
   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 185 pins over; worst load_slew12477/A 0.3403 ns (at most 0.32)
   FAIL  structure    4 of 6 items passed
     fail constant_output: s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
     fail unread_input: 18 unread inputs (address byte offsets, write data bits 18 to 31)

The crossings check also failed its reset scheme, because the raw resets
reach the partitions' pins, which are no flip-flops; each partition
synchronizes them inside. An entry now lists those paths with that reason,
and has not yet been judged by a whole run. The run was still going (gate
simulation, mutants and DRC) when this record was written; equiv, LVS,
rtl, grid, power, routing, coverage, bench, placement, size, design,
parasitics and corners had passed.

The structure items are by design (every access answers OKAY, the registers
are word-addressed and at most 18 bits wide) and are now listed under
``[[allow]]`` with those reasons. The fast-corner hold misses run from the
register block into the core side: the ``cfg_clk`` root delay was matched to
the core tree at the slow corner, and the RVT delay buffers and SLVT tree
buffers scale differently at the fast one. A hold repair step at the fast
corner alone, added after this run, took the flow's own fast-corner hold
from -33.9 to -17.2 ps; it has not had a sign-off run.

5. Clock figures
================

The project's clock script and flat timing read the routed levels as in the
following table (slow corner unless marked).

=====================================  ==================  ==========
Item                                   Measured            Limit
=====================================  ==================  ==========
``core_clk`` insertion, flat           573.9 ps            640 ps
``core_clk`` skew, flat                104.5 ps            120 ps
``core_clk`` skew, partitions by view  133.1 ps (FF 93.5)  120 ps
``rx_clk`` trees at the top            343 ps, 51 ps       380, 60 ps
SLVT share of the top's cells          7.9%                35%
=====================================  ==================  ==========

Flat timing of the whole hierarchy fails setup by up to 80.4 ps on lane
buffer reads inside the partitions (storage to ``head_word``), which the
partition's own sign-off meets under its ``max_delay`` exception, and hold
by 30.8 ps on ``core_clk``. Whether the flat script applies the partition's
exceptions in every copy is not yet confirmed; the item is open.

6. Trial builds of the second pass
==================================

Four trial builds of the top, each on a partition from the flow of its
partition's fourth run, were judged with ``signoff run --only`` on slack,
electrical, constrained, clocks and ir. The table gives what each changed
and what the command then read.

=====  ==============================================  ==============================================
Build  Change                                          Sign-off reading
=====  ==============================================  ==============================================
A      scan_clk in the tree builder's session, lane    slack: egress_ready setup -52.8 ps, shift hold
       budgets from the partition's rx_clk pin,        at FF -2.5 ps; constrained: 4 register clock
       shift-mode repair stage                         pins with no clock (the partition view carried
                                                       scan_clk)
B      one flow of all items above, 10% slew margin    setup -57.6 ps (egress_ready), FF hold -10.4 ps
                                                       (58 ends, cfg_clk into core_clk); ir: VSS 6.0%
C      40 ps tree skew (was 100), second partition     slack 36 of 36, electrical 13 of 13 pass; ir:
       view for the tree builder alone, SLVT cfg_clk   VDD 10.95% at the west strip, VSS 2.71%
       delay, 26 ps fast hold margin, keep-outs off
       the rails, tester drive edge at 1 ns
D      M9 straps 0.8 um every 8.64 um (were 1.6 um     slack 36 of 36, electrical, grid pass; ir: VDD
       every 17.28 um), feed points at bump sites      2.96%, VSS 3.10%, both beside a bank keep-out
=====  ==============================================  ==============================================

The causes, in the order they were found:

- Lane inputs. No top register is on an ``rx_clk``, and the sign-off helper
  counts no register inside a hardened block, so the lane budgets counted from
  the ideal clock at the port, 150 ps ahead of the partition's pin. Hold repair
  padded each lane input with up to 18 buffers at the fast corner, which broke
  setup at the slow one by 419 ps. The budgets now count from the clock at the
  partition's ``rx_clk`` pin; in flat timing, from the partition registers' mean.
- Shift mode. scan_clk reached the top's two muxes through some 600 ps of data
  buffers, and the register block shifted 370 ps before the core registers
  (output hold -206 ps). The tree builder now balances scan_clk, and sees the
  insertion behind each partition's scan_clk pin in a second view that carries
  scan_clk. Sign-off reads the functional view, in which no clock reaches that
  pin. The tester's drive edge lies 1 ns after the shift edge, so hold repair
  in the shift mode no longer pads ``egress_ready``, whose functional budget
  leaves 238 ps inside.
- Tree depth. With 100 ps of skew allowed the top's registers sat 578 ps into
  the tree, 80 ps after the partitions', and the 5% derates on the tree took
  about 55 ps from every port budget inside the block. At 40 ps they sit at
  467 ps.
- cfg_clk at the fast corner. Sign-off read the core tree 18 ps later than the
  flow's own extraction at FF, against a matched cfg_clk tree; the fast-corner
  hold step now keeps 26 ps in hand.
- IR drop. Below each bank the keep-out ended on a VSS rail, whose straps stop
  at that edge, so the rail was fed from its far end (48 mV). The lane-buffer
  strip west of the partitions had one M9 strap, of VSS, over it, and its VDD
  came through a 0.2 um strap at the die edge (77 mV). Feeding the mesh at the
  bump sites instead of over whole straps, as the specification has it, showed
  both. The remaining 21 mV lie beside the banks' east keep-out edges, where the
  M5 straps every 6.48 um are cut; the next build takes them every 3.24 um.

7. Repair at every corner, and the second whole run
===================================================

Build D's layout with M5 straps every 3.24 um (run 31) read -53.0 ps of setup
at SS on ``egress_ready``, whose path now carried five hold buffers: two from
the clock step, one from global routing and two from the fast-corner step,
each added in a session that saw one corner and so no setup. A session with
all three corners loaded reads the partition views' fast arcs exactly as a
fast-only session does (the same endpoints and slacks, to 0.01 ps, on the
boundary paths of ``u_port1``), which had not held for the earlier views. The
top now repairs at all three corners in every session, like the partition,
and the fast-corner step keeps 18 ps of hold in hand rather than 26.

The flat shift check of build D showed the partitions shifting 430 ps after
the top's registers. The second partition view, which the top's tree builder
reads, gave its ``scan_clk`` pin no insertion, because ``scan_clk`` was an
ideal clock in the session that wrote it; with it propagated the view carries
327 to 349 ps at SS, and the tree builder balances the pin by it.

===========================================  ==================  ==================
Figure (run 31, then run 32)                 Run 31              Run 32
===========================================  ==================  ==================
sign-off setup, worst (SS)                   -53.0 ps            +8.5 ps
sign-off hold, worst                         +17.8 ps            +6.0 ps
flat timing, func SS setup                   -57.4 ps            +0.4 ps
flat timing, shift SS hold                   -330.2 ps           +25.4 ps
flat timing, shift FF hold                   --                  -21.1 ps
flat ``core_clk`` insertion and skew (SS)    477.3, 33.8 ps      491.1, 51.0 ps
===========================================  ==================  ==================

A whole run on the layout of run 31 was stopped after its first checks, once
that layout was to change; its crossings check had failed on the reset entry,
whose lane resets the entry before it already took. The entry now names the
core and register resets alone.

The second whole run of the top, on run 32's layout, gave SIGNOFF FAIL with 26
checks passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  crossings    4 of 4 items passed
   PASS  clocks       13 of 13 items passed
   PASS  levels       1 of 1 items passed
   PASS  mutants      2 of 2 items passed      (27 of 30, 20 of 20)
   FAIL  constrained  16 of 19 items passed
         fail endpoints/func: 32 endpoints are unconstrained: scan_out[0], ...
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.8617 % (at most 2.5), 20 mV at u_port2 (76.896, 170.16)
         fail drop/VSS: 3.1213 % (at most 2.5), 21.8 mV at u_port3 (76.896, 57.456)
   FAIL  drc          3 of 6 items passed
         fail rule/M6.W.2: 430 of 'Max. vertical width of M6 : 640nm'
         fail rule/M7.W.2: 334 of 'Max. horizontal width of M7 : 640nm'
         fail rule/M8.S.5: 1 of 'Min. spacing between two M8' ... : 80nm' at (75.59, 0.76)
   figures: setup_slack_ns=0.008526 hold_slack_ns=0.005954 power_mw=166.45
   SIGNOFF FAIL inversion_stf (not signed off): 26 passed; failed: drc, constrained; open: ir

The rule markers are the grid's. The via stacks from M5 to the 1.6 um M8
straps left 1.57 um pads on M6, and those from the partitions' M6 pins to the
0.8 um M9 straps 0.71 um pads on M7, both over the kit's 0.64 um maximum
width; the first came with the M5 straps every 3.24 um, which placed more of
them in the sampled windows. The arrays now keep six rows and two columns
(pads of 0.45 and 0.63 um). The partitions' grid also left two 0.1 um M8
slivers along the core's south edge, 0.06 um apart, which join only the vias
on them and are now removed.

The constrained items come from the partition's functional view, which holds
its scan outputs constant because ``scan_en`` is 0 there, so the top's 32 scan
outputs that the partitions drive have no timed path at the top. They stay open.
The IR drop now peaks at the partitions' power pins mid-way between bump
columns, where M8 cannot cross the partitions and only their own M6 pins carry
current sideways; it stays open after three grid changes.


8. Third whole run
==================

On the layout with the grid's via arrays limited (run 33) the top's third whole
run gave SIGNOFF OPEN, with 27 checks passed and the two open items on the
pending list:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  slack        36 of 36 items passed
   OPEN  constrained  16 of 19 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.8991 % (at most 2.5), 20.3 mV at u_port2 (76.896, 170.16)
         fail drop/VSS: 3.164 % (at most 2.5), 22.1 mV at u_port3 (76.896, 57.456)
   figures: setup_slack_ns=0.011654 hold_slack_ns=0.004135 power_mw=166.58
   SIGNOFF OPEN inversion_stf (not signed off): 27 passed; open: ir, constrained

The smaller via arrays raised the drop by 0.04 points. The run was made with
``--record``. Flat timing on the same layout fails shift-mode hold at FF by
24.3 ps on 472 top outputs and passes elsewhere.
