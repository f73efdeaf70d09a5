==================================
inversion_stf: first full placement
==================================

The top (26,026 own cells, 11,086 flip-flops, 1,367 clock gates) was placed
with four copies of the placed partition's abstract and four banks. The die
is 179.7 x 436.3 um from 61.6% utilization of the core outside the
partitions. The channels are 4.32 um and the lane strip 3.0 um.

1. Placement density
====================

At a global density of 0.70 the placer spread the top's cells into the
lane strip and the north and south ends, since the east column, which holds
the banks and almost all top logic, is about 79% full by itself. Nets of
35 to 45 fF then crossed the die:

.. code-block:: text

   u_bankctl1.entry_data[7][44]/QN  cap 34.3 fF  164 ps
   rebuffer6659/Y                   cap 44.5 fF  234 ps
   u_bank1.u_ram/wd_in[44]          arrival 1311 ps, slack -642.2

A density of 0.90 keeps the logic in the column. The table compares the two
placements.

==============  ===============  =================  ==============
Density         core_clk WNS     core_clk TNS       Failing ends
==============  ===============  =================  ==============
0.70            -642.2 ps        -207,071 ps        1,518
0.90            -364.4 ps        -169,418 ps        1,264
==============  ===============  =================  ==============

2. Taps in the channels
=======================

The first early sign-off run failed the tap rule (5.4% of rows over 30 um
from a tap, such as the row at (31.4, 109.1)), because the taps that fell
under the channel blockages had been removed while their rows stayed. The
floorplan now removes the channel rows with their taps, and the rule passes.

3. Placed timing
================

With that change, and with buffers on ``scan_en`` and ``test_mode``, which
the port buffering passes over because they are under case analysis, the top
places at -333.5 ps (TNS -156,685 ps, 1,036 ends), hold +29.5 ps with ideal
clocks. After the clock trees and one repair it reaches -197.1 ps (TNS
-95,973 ps, 767 ends), hold +8.0 ps. The misses are in the RTL, not the
layout:

.. code-block:: text

   slack    levels  startpoint                          endpoint
   -333.5   14      egress_ready                        u_egress.egress_data[*]/D
   -264.3   17      u_bankctl3.in_round[*]/QN           u_bankctl3.wr_ready/D
   -216.3   16      u_bankctl3.in_round[*]/QN           u_bankctl3.count[*]/D
   -200.5   11      egress_ready                        u_egress.egress_error[*]/D
   -189.9   24      u_bankctl0.read_pointer[*]/QN       u_bankctl0.window_owed[*]/D
   -183.3   17      u_bankctl3.in_round[*]/QN           clock gate enables of the staging

``egress_ready`` reaches the 512 data flip-flops through 14 levels inside the
238 ps that the port budget leaves. The skid's read side uses the registered
copy (``ready_q``), but the output register's load (``output_free`` in the
egress) still takes the raw port, so its buffer tree spans the east edge in
one cycle. The output register needs to load by the registered ready alone,
with the skid one beat deeper to take the beat in flight. The bank controller's window check (``in_round`` against the
base) and its staging read pointer each run 16 to 24 levels into
``wr_ready``, the staging count, the staging clock gates and the window
bookkeeping in one cycle. Each needs a register stage before it can close.

Not checked: routing, extraction, the fast corner, the shift mode, and the
SRAM clock pins, which still share the register tree.
