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
