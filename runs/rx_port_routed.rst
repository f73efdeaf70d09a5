===================================
rx_port: first routing and sign-off
===================================

The partition was taken from placement through clock trees, global and
detailed routing, routed repair, fill, extraction and GDS for the first
time, and the sign-off command was run whole on it twice. Timing figures of
the flow are at the slow corner for setup and at the fast corner for hold,
with 5% OCV and the constraints' uncertainty, on extracted parasitics.

1. Global routing overflow in the lane fences
=============================================

The first global route stopped with congestion:

.. code-block:: text

   [WARNING GRT-9012] 32% of the die asks for more than detailed routing can fill,
   up to 184% near (63.8, 52.4) um.
   [ERROR GRT-0116] Global routing finished with congestion.

All 10,156 congested gcell edges lay in the east halves of the four lane
fences (x from 30 to 66 um), horizontal in every case. The fences held the
lane receivers and the write side of the elastic buffers, while the buffer's
64-to-1 read multiplexer stood outside them beside the deskew logic. Each
fence therefore sent all 2,112 storage outputs across its east edge, about
84 wires per micron of fence height against roughly 48 horizontal tracks.
The read multiplexer now lies inside each fence (the storage registers'
output cone), so that only the 34-bit read word and the pointers cross the
edge. The fences grew from 67.4 to 75.4 um, and the partition routes with
no violation left by the router and none in its final rule check.

2. Timing aim of the place-and-route tool
=========================================

The first routed runs used the tool's own aim at sign-off timing. Under it
the partition was repaired to 0.0 ps of setup slack, and the sign-off timer
read the same layout at +63 ps. At the top the aim made the worst path read
-278 ps where the same database read -91 ps without it. The aim is no longer
used, and repair and reports follow the constraints alone.

3. Sign-off runs
================

The table lists the checks that failed in each whole run. Run 1 used the
layout of the first clean route; run 2 the layout after the fixes in the
third column.

===============  ===================================================  ======================================================
Check            Run 1                                                Fix before run 2
===============  ===================================================  ======================================================
crossings        shift-mode reset entry matched nothing               entry removed (the shift mode is not searched)
electrical       scan_out ports with no buffer                        a buffer on each scan output
slack            hold/shift -94 ps (SS), 135 ends                     clock muxes kept single (the tree had copied them, so
                                                                      scan_clk reached the copies unbalanced)
ir               VDD 0.84%, VSS 0.75% (share 0.5%)                    M5 straps every 2.16 um, M6 every 3.24 um
gatesim          a_outstanding fired before reset in every run        assertions wait for the first reset
mutants          25 of 30 (26 needed)                                 bench tests for the survivors (in progress)
record           no row in runs/signoff.csv                           run 2 made with ``--record``
===============  ===================================================  ======================================================

Run 1's passing checks included placement, size (62,903 of 130,000 planned
cells), structure, design, grid, LVS, equiv and rtl, parasitics, corners,
power (27.7 mW), exceptions, constrained, clocks and sdc. Setup slack was
+63.4 ps and functional hold +8.4 ps at FF.

In run 2 the lane roots were also delayed to the core tree's mean, to cut
the shift-mode skew between the lane and core trees. The hold misses then
moved to paths from core registers into lane registers and to the outputs:

.. code-block:: text

   fail hold/shift/SS: -0.17198 ns, u_core_reset_sync.u_sync.stage[2]/QN to
        u_rx_reset_sync1.u_sync.stage[0]/D; 55 of 29423 endpoints miss
   fail output_hold/shift/SS: -0.040197 ns, u_slice_path.u_write_queue.wr_valid/QN
        to wr_valid; 153 of 169 endpoints miss

Every failing end in run 2 is a D pin or an output. While scan_en is 1 no
scan flip-flop captures D, so the shift constraints now carry no hold
requirement to D pins, and the lane roots are no longer delayed. Both
changes were made after run 2 and are judged by the next run.

4. Run 3
========

Run 3 used the layout with SLVT tree buffers and single clock muxes, with the
shift-mode D-pin exception and without the lane root delays. LVS and DRC
pass on the fresh GDS (run 2 had read a GDS older than its DEF), IR drop is
0.29%, setup +67.9 ps, coverage 100% of lines and branches, mutants 26 of 30
and 18 of 20. The verdict was FAIL on three checks:

.. code-block:: text

   fail hold/func/FF: -0.006451 ns, lane_data_2[25] to u_lane2.in_data[25]/D; 20 of 29355 endpoints miss
   fail output_hold/shift/SS: -0.064217 ns, u_slice_path.u_write_queue.wr_round[4]/QN to wr_round[4]; 164 of 169 endpoints miss
   fail hold/shift/SS: -0.052339 ns, scan_in[2] to u_ebuf2.u_read_gray_sync.stage[0][2]/SI; 2 of 14957 endpoints miss
   fail slew/func/SS: 10 pins over; worst rebuffer71/A 0.3208 ns (at most 0.32)
   fail port_hold: 138 ports are timed against a clock for setup, with hold cut

The last item came from the D-pin exception, which also cut the hold of the
input ports. The exception now starts at register clock pins, and an early
sign-off on the same layout passes constrained. The shift-mode output hold
counts from the mean ``scan_clk`` arrival over all five trees, which the core
tree's registers precede; it stays open with the slew and the two hold items.

5. Run 4: shift-mode trees and repair at every corner
=====================================================

Run 3's shift-mode misses had one cause. scan_clk reaches the five clock muxes
from its pin at the east edge, and the legs to the four lane muxes at the west
edge were buffered as data by repair, with slow inverters. In the shift mode
the lane registers then switched about 200 ps after the core registers:

.. code-block:: text

   tree   registers  shift-mode mean arrival (SS, routed)
   core   4,679      287.0 ps
   rx0    2,460      471.5 ps
   rx3    2,460      498.7 ps
   mean of all       391.5 ps, so core outputs held -140 ps against it

The tree builder now sees scan_clk as a clock too, with ``test_mode`` left
free, so that it builds and balances the scan legs of the muxes, and those
legs are kept from later repair. A shift-mode repair stage follows the
functional one on the routed design. The functional hold miss at FF on
``lane_data_2[25]`` came from the register that the port budget counts from:
sign-off picks the register nearest the mean at all corners together, and the
flow's fast-corner session picked another, 15 ps later. Every repair session
of the partition now loads all three corners. The ten pins 0.8 ps over the
slew limit, and 13 later ones 9 ps over, lay on the ``scan_en`` tree, which
repair passed over because both modes hold ``scan_en`` constant; repair now
lifts the case analysis of the test inputs and keeps 10% of the limit in hand.

.. code-block:: text

   tree   shift-mode mean arrival (SS, routed, trial build of the new flow)
   core   350.9 ps
   rx0    338.0 ps
   rx3    369.4 ps

The whole run on the layout of this flow gave SIGNOFF PASS with 27 checks
passed (frozen, macros, antenna, rebuilt, levels, faults and record not
applicable):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   figures: setup_slack_ns=0.039667 hold_slack_ns=0.010617 power_mw=27.397
   SIGNOFF PASS rx_port: 27 passed

================  ================================  ================================
Figure            Run 3                             Run 4
================  ================================  ================================
setup (worst)     +67.9 ps                          +39.7 ps
hold (worst)      -64.2 ps (shift outputs, SS)      +10.6 ps
slew              10 pins 0.8 ps over               none over
verdict           FAIL (slack, electrical)          PASS
================  ================================  ================================

Setup came down by 28 ps because the repair sessions now also meet hold at
the typical and fast corners in the same pass. The run was made with
``--record``, which wrote ``runs/signoff.csv``.
