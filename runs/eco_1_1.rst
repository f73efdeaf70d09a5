.. ============================================================================
.. eco_1_1.rst  --  runs 44 to 51 and 54, the release 1.1 functional ECO
.. ============================================================================

=================================
Release 1.1 functional ECO
=================================

The ECO takes the routed release 1.0 database of each level onto the netlist of the patched RTL (review rows
24, 28, 29 and 30). Runs 44 to 51 and 54 were made in one working build whose release 1.0 layouts are those of the
release run (runs 42 and 43). Timing below is the flow's own report on extracted parasitics at SS for setup
and FF for hold, unless a line names the sign-off command.

Patched netlist as a whole (runs 44 and 46)
===========================================

The first stage gave the released database the whole resynthesized netlist, after the released flip-flop
kinds and scan chains had been carried into it. At the partition (run 44) this worked: 9 nets changed, the
parser's ``slice_seen`` register was renamed ``absorb`` in place, and no cell moved. At the top (run 46) the
synthesis of the patched RTL had numbered its clock gates anew and chosen other counter bits to gate (9,300
gated register bits against 9,172, 24 more gates). Renaming the gates by the first register that each one
clocks paired 1,531 of them, but 470 register clock inputs still moved to new gates, and the patch stage read:

.. code-block:: text

   Of 55660 inputs of registers, blocks and output ports 470 get another signal.
   Registers, blocks and cells that pair by name: 24 come, 0 go
   setup -423.2  hold -393.9  tns -27187.2

Synthesis settings cannot pin the gating: with the release's ungated registers excluded from gating, the
patched RTL still gated 64 duplicate-counter bits fewer than the release. The stage was therefore changed to
copy only the changed registers' fan-in cones into the release netlist, and to prove the result against the
patched RTL before the layout takes it on.

Release decision on the PORT_INIT path (run 45)
===============================================

The first RTL fix of row 29 marked base closed in the cycle of its release decision, by an OR of the release
decision into the closed flag that the PORT_INIT second stage reads. It put the one-cycle release decision in
front of the port state logic:

.. code-block:: text

   -298.5     20  u_barrier.base[2]$_SDFFE_PP0P_/QN   u_port_control.port_start[3]$_SDFF_PP0_/D
   -279.0     19  u_barrier.presence[88]$_SDFF_PP0_/QN u_port_control.ctrl_enable[3]$_SDFF_PP0_/D

The fix was changed at its cause: the release now waits out the command cycle of a PORT_INIT at base, so the
two never meet in one cycle, and the new term comes from two registers of the command stage.

Spliced netlist (runs 47 to 50)
===============================

The spliced top netlist differs from the release in one gate: the release decision's last AND gate becomes an
OR-AND gate that also reads the PORT_INIT compare at base. That compare's nets had run only to the port state
logic, and the new gate lies beside the barrier, so its wire loaded them past the slew limit.

====  ==========================================================  ===========  =========  ==================
Run   Repair after the patch                                      Setup (ps)   Hold (ps)  Cells added
====  ==========================================================  ===========  =========  ==================
47    none                                                        -69.4        +13.4      1 (2 cells moved)
48    slew repair, setup repair to 5 ps, hold repair to 8 ps      -6.1         +13.1      105
49    a buffer at each released net that the new gate reads,      +3.9         +12.9      66
      setup repair to 0 ps, hold repair to 0 ps
50    as 49, hold repair only where hold misses                   +5.0         +12.9      5
====  ==========================================================  ===========  =========  ==================

Setup is the worst slack at SS and hold the worst at FF, from the stage's final reports.

Run 47 also moved two released cells to legalize the new gate, which is larger than the one it replaces. From
run 48 on, every released cell is held in place while new cells are placed, and the new cells take sites that
the fill leaves. In runs 48 and 49 hold repair padded released paths that meet hold narrowly, 100 and 61
buffers, although no path missed hold, and in run 49 these buffers moved the reference register of the
``egress_ready`` budget, which read +3.9 ps against release 1.0's +4.7. Run 50 repairs hold only where it
misses, and no path does. Its ``egress_ready`` budget reads +5.0 ps.

Partition (run 51)
==================

With the spliced netlist, the partition's patch adds the ``absorb`` register beside the old one, a buffer, an
inverter and an AO32 gate, and removes ``slice_seen`` and one gate. The sign-off command's frozen check on
this layout and on run 50 gave:

.. code-block:: text

   rx_port_eco        cells_added 4  cells_removed 2  cells_resized 0  cells_moved 0  nets_rerouted 15
   PASS  frozen       7 of 7 items passed
   inversion_stf_eco  cells_added 5  cells_removed 1  cells_resized 0  cells_moved 0  nets_rerouted 12
   PASS  frozen       7 of 7 items passed

The partition's sign-off slack is +19.0 ps setup and +9.3 ps hold, against +16.3 ps and +9.3 ps in release
1.0.

Margins against release 1.0
===========================

The sign-off command read the following slack on the ECO layouts, against the release run of 1.0.

=============  ==============  ==============  ==============  ==============
Level          Setup, 1.0      Setup, 1.1      Hold, 1.0       Hold, 1.1
=============  ==============  ==============  ==============  ==============
rx_port        +16.3 ps        +19.0 ps        +9.3 ps         +9.3 ps
inversion_stf  +1.5 ps         +1.9 ps         +11.1 ps        +11.0 ps
=============  ==============  ==============  ==============  ==============

In runs 50 and 53 the top's hold slack sat on the ``egress_ready`` budget at FF and read 0.11 ps less than in
release 1.0 (0.010967 against 0.011078 ns). No clock net was rerouted, but the core clock's arrivals moved by
fractions of a picosecond with the extracted coupling of the changed nets, so the budget's reference register
moved from ``u_egress.egress_data[377]`` to its neighbour ``[378]``, 0.1 ps later, while the capture clock of
``u_egress.ready_q`` arrives 0.2 ps later.

The path from ``egress_ready`` to ``u_egress.ready_q`` holds seven cells: five hold buffers in SLVT, the input
buffer in RVT and an AND gate in RVT. A threshold swap of any one of them costs 3.8 to 3.9 times as much setup
at SS as it gives hold at FF, in steps of over a picosecond, while the path's setup stood only 0.46 ps over
its release 1.0 figure (+1.454 ps). Swaps in opposite directions can cancel most of each other's step, so all
2,187 threshold combinations of the seven cells were timed with the sign-off command's libraries, parasitics
and constraints on the routed ECO layout, one session for SS setup and one for FF hold. That session read the
unchanged layout at +10.97 ps hold and +1.91 ps setup, as the sign-off command had. Nine combinations meet
both release 1.0 figures. The one with the fewest swaps, which also keeps the most over both (run 54), puts
the first hold buffer behind the port in RVT and the input buffer in SLVT:

==============================  ==================  ==================
Path ``egress_ready`` to        Hold at FF          Setup at SS
``u_egress.ready_q``
==============================  ==================  ==================
release 1.0                     +11.08 ps           +1.45 ps
runs 50 and 53                  +10.97 ps           +1.91 ps
run 54, in the timer            +11.21 ps           +1.58 ps
==============================  ==================  ==================

The ECO script finds both cells by query, following the single-sink buffers from the port, and swaps them
after routing. Both keep their footprint and pins, and the routed DEF differs from run 50 in the two cells'
masters and one filler's threshold only, so the extracted parasitics are unchanged.

Flat hold at FF
===============

Flat timing of the hierarchy read +5.9 ps of functional hold at FF on ``core_clk`` after the ECO, against +13.7 ps
in release 1.0, on the ``egress_data`` output budgets. The flat session picks as the budgets' reference the
register nearest the mean clock arrival over every register of the hierarchy, and that choice moved. The same
session, rerun on both releases with the full clock path of ``egress_data[396]`` reported, gave:

================================  ==========================================  ============  =======  =======
Layout                            Reference register                          Arrival (ps)  CRPR     Hold
================================  ==========================================  ============  =======  =======
release 1.0                       ``u_bankctl1.entry_data[8][62]``            332.37        21.30    +14.89
release 1.1                       ``u_port0/u_slice_path.u_write_queue``      332.69        12.51    +5.95
                                  ``.wr_round[14]``
================================  ==========================================  ============  =======  =======

The launch register's clock and the data path moved by 0.16 ps. The reference arrives 0.32 ps later, and its
clock path leaves that of the egress registers three buffers sooner, so 8.8 ps less of the common path is
credited back as clock reconvergence pessimism. The loss belongs to the choice of reference, not to the layout.
Each level's sign-off picks its reference among its own registers and is not affected.
