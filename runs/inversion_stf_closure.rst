=====================================
inversion_stf: closure of both levels
=====================================

The third whole run of the top (run 33) left two sign-off checks open, ir and constrained, and flat timing of
the hierarchy failed shift-mode hold at FF. Runs 34 to 40 closed them. Each change was judged with
``signoff run --only`` on a build folder of its own before the whole runs of both levels (partition run 6 and
top run 6, on the layouts of runs 40 and 38). The top's fourth whole run was stopped after 21 minutes, because
the pending list of its commit still held the rows of ir and constrained, which the command then failed with
"nothing fails under the pending row". Run 5 followed on commit ``3803091``, whose list drops them, and passed
27 checks but failed levels ("no run of its own has judged this GDS"): it had started while the partition's
run 6 was still under way, with that run's report folder emptied. ``--only levels`` then passed on the same
files, and run 6 of the top, started after the partition's run had ended, is the sign-off run.

1. Timing views of both modes
=============================

The partition's functional view was written with ``scan_en`` at 0, so its scan outputs had no arc. At the top
the 32 ``scan_out`` bits that the partitions drive had no timed path in either mode, and the top's shift-mode
sign-off timed no scan path into or out of a partition. Each corner's view is now written in a session of its
own with ``scan_clk`` added as a propagated clock and ``test_mode`` and ``scan_en`` free, so that one Liberty
carries the functional arcs on ``core_clk`` and ``rx_clk_0`` to ``rx_clk_3`` and the shift arcs on
``scan_clk``. The former second view for the tree builder is no longer needed. The functional constraints of
both levels give ``scan_out`` a budget on the clock of the chain that it ends.

The first budget at the top, 10% outside, as for ``scan_in``, failed by 13.9 ps (run 36): the chains of
``u_port3`` end at its east edge, and their outputs carry hold buffers for the shift mode on the way to the
south edge. A budget of 0 was refused by the sign-off command's sdc check, which wants a maximum above 0. The
top now keeps 5% outside, since a held output costs the chip nothing, and the partitions keep 10% at their
pins. In the functional mode ``scan_clk`` is held at 0, because it reaches the partitions' ``scan_clk`` pins
without a mux at the top, and the sign-off command then counted those pins as register clock pins without a
clock.

The constrained check of run 38 passes 19 of 19 items, where run 33 failed four.

2. Top grid
===========

The worst points of run 33 were partition power pins mid-way between two bump columns, because only the
partitions' 0.288 um M6 pins carried current east-west there. Adding M8 to the partition grid made pdngen drop
every M6 to M9 via stack, so the M8 straps over the partitions are drawn after pdngen by the grid script: one
1.6 um strap in each gap between two pins of the other rail, the rails taking turns, 0.67 um clear of that
rail's via stacks, each joined to the M9 straps of its rail through the mesh's own M8 to M9 via. That moved
the worst points to the south-east corner (run 35). The south end lies 50 um from the first row of VSS bumps,
and M9 is the only vertical path from a bump row, so the M9 pair pitch was halved to 4.32 um (run 36).

The sign-off command's ir check gave the drops in the following table.

======================  ==================================  ==================================  ==========
Run                     VDD                                 VSS                                 Verdict
======================  ==================================  ==================================  ==========
33, whole run 3         2.90%, 20.3 mV, ``u_port2`` pin     3.16%, 22.1 mV, ``u_port3`` pin     open
35, M8 over partitions  2.35%, 16.5 mV, (170.9, 200.1)      2.68%, 18.8 mV, (164.2, 10.8)       open
36, M9 every 4.32 um    1.98%, 13.9 mV, (170.9, 200.1)      2.10%, 14.7 mV, (164.2, 10.8)       pass
38, final layout        1.94%, 13.6 mV, (170.5, 288.6)      2.06%, 14.4 mV, (170.5, 47.0)       pass
======================  ==================================  ==================================  ==========

VSS stays 0.12 points worse than VDD, because the bump sites of the specification put the first VSS row at
y = 50 um and the first VDD row at y = 25 um, so the cells at the south end are twice as far from a VSS bump.
The drop maps of run 38 are ``doc/img/inversion_stf_ir_vdd.png`` and ``doc/img/inversion_stf_ir_vss.png``, and
that of VSS in run 35 is ``doc/img/inversion_stf_ir_vss_m8.png``, drawn by ``scripts/ir_map.py`` from the
check's voltages with red at 3%.

3. Shift mode across the hierarchy
==================================

Flat timing on the layouts of run 33 with the partitions of run 34 gave the shift-mode means in the following
table (routed, late arrivals).

==============  =========  ========================
Corner          Top        Partitions
==============  =========  ========================
SS              861.9 ps   871.5 to 884.9 ps
FF              545.9 ps   558.8 to 579.9 ps
==============  =========  ========================

The egress outputs, whose budgets count from the mean of every register in flat timing, missed hold by 24.3 ps
at FF. The partitions' path from the ``scan_clk`` port, with more wire in it, scales less from FF to SS than
the top's, so one tree balance cannot hold at both corners. Four SLVT buffers on the ``scan_clk`` leg of each of
the top's two clock muxes put the top's registers after the partitions' in the shift mode alone, where setup
has about 6 ns in hand. On run 38 the means are 1029.7 ps (top) and 852.0 to 900.9 ps (partitions) at SS, and
649.0 ps and 554.4 to 576.5 ps at FF, and flat shift-mode hold passes with 25.5 ps (SS) and 9.8 ps (FF).

4. Egress setup and hold margin
===============================

Run 35 missed setup by 11.0 ps on ``egress_data[383]``: its register stood at its pin, but a gate of its own
hold path had been left 200 um south, so its output ran there and back. The port registers now take every gate
within four levels that lies both behind their output and ahead of their D pin (1,741 gates in run 37, where
62 selects moved before). The egress ready input lies between setup at SS and hold at FF, and the RVT buffers
that hold repair took lose more than twice at SS what they add at FF. Hold buffers at the top are SLVT from
run 37 on. The top's SLVT share rises to 12.3%.

The flow's own routed figures and the sign-off command's slack check are listed in the following table.

=====  ==================================  ===============  ===============  ==============================
Run    Change                              Flow WNS, hold   Sign-off         Flat hold, func FF
=====  ==================================  ===============  ===============  ==============================
35     M8 over partitions                  -11.0, +9.5      --               --
36     M9 4.32 um, shift legs              -21.6, +12.4     --               --
37     hold-path gates, SLVT hold          0.0, +11.8       +20.8, +11.5     -6.2 ps (egress outputs)
38     ``scan_out`` 5%, ``scan_clk`` held  -1.8, +2.2       +1.5, +11.1      +13.7 ps
39     tree builder view at mean           0.0, +14.7       --               -2.1 ps
=====  ==================================  ===============  ===============  ==============================

Run 37 failed flat functional hold at FF, because its tree left the partitions' registers about 35 ps after
the top's at both corners, so that the flat mean lay later than the top's own. Run 38 came out balanced (top
and partitions within 8 ps at SS and 3 ps at FF) and passes flat timing in both modes at both corners. Run 39 gave
the tree builder a copy of the partition view with its least insertion raised to the middle of its range. That
did not balance better (partitions 21 to 38 ps after the top at SS) and was not kept. The balance of the top's
tree against the partitions thus varies by some 35 ps from build to build, which is the next thing to fix.

The top's hold at sign-off (+11.1 ps) now exceeds the partition's (+9.3 ps). Its setup of +1.5 ps is on the
egress ready input.

5. Placed slack of the top
==========================

The top's placed timing misses the 5% target that the trial netlist met (37 ps), with -158.2 ps on
``scan_in[4]`` into ``u_port0`` and -139.6 ps on ``egress_data[256]`` at its pin in run 32, since the
partitions' views carry their clock insertion while the top's clocks are still ideal and the egress registers
only move to their pins after global placement. Every such path meets after the clock trees and repair, and the
routed sign-off supersedes the placed figure, so it is kept here and no longer listed as open.

6. Order of parasitics and constraints in the final reports
===========================================================

The flow's final reports of run 38 read the top at -1.8 ps of setup at SS on ``egress_ready``, where the
sign-off command read +1.5 ps, and the difference stood in the pending list. The port budgets count from the
register nearest the clock's mean arrival at the moment the constraints are read. The report step read the
constraints before the parasitics, so it picked its reference register on unloaded clock wires
(``u_bankctl1.in_data[30]``, 517.8 ps late at SS), while the sign-off command reads the parasitics first. With
the parasitics read first, the same layout and the router's own extraction pick ``u_bankctl1.claimed[9]``
(511.2 ps) and read +4.7 ps (run 41). The layout is unchanged, the pending list is empty, and the routed-results
check now also fails on a pending row under which nothing fails, which it did on the old row.

=====================================  ===============  ===============
Figure, top, router's extraction       Run 38           Run 41
=====================================  ===============  ===============
setup at SS, ``egress_ready``          -1.8 ps          +4.7 ps
hold at FF, worst                      +2.2 ps          +13.4 ps
=====================================  ===============  ===============

7. Not checked
==============

The drop maps rest on the sign-off command's voltages at the cells' pins; a partition counts as a single point,
so the maps show no drop inside the partitions.

8. Whole runs
=============

The final whole runs printed these verdicts (excerpts in the sign-off report excerpts).

::

   SIGNOFF PASS rx_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS inversion_stf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's run gave setup +1.5 ps, hold +11.1 ps, IR drop 1.94% (VDD) and 2.06% (VSS), 167.2 mW with the
partitions and banks, and mutants 28 of 30 and 20 of 20; the partition's gave setup +16.3 ps, hold +9.3 ps,
IR drop 0.34%, 27.5 mW and mutants 28 of 30 and 19 of 20.
