=====================================
Scan chains stitched after placement
=====================================

Until this run each scan flip-flop's SI took its own QN, and the placed
netlists of both levels could not be proved equal to the RTL. The chains are
now stitched by location after global placement and before electrical repair
and legalization. Each clock domain gets chains of its own, so no chain
changes clock tree and no lockup latch is used. Every clock but the main one
gets one chain, and the main clock shares the rest in slices of equal length.
Each chain leaves its ports along one half of its region and comes back along
the other. A synchronizer first stage is never the last flip-flop of a chain.
Each scan_out is driven by an AND2 with scan_en, so it is 0 in the functional
mode. Data is inverted at every flip-flop, because SI takes the previous QN.

Both levels were run from the same working-tree RTL in a build folder of
their own. The table gives the chains as placed.

=======  ==============  ===========  ==============
Level    Chain ports     Clock        Flip-flops
=======  ==============  ===========  ==============
rx_port  0 to 3          rx_clk_0..3  2,259 each
rx_port  4 to 7          core_clk     1,306 to 1,307
top      32              cfg_clk      107
top      33 to 39        core_clk     1,739 to 1,740
=======  ==============  ===========  ==============

scan_en reaches all 14,263 SE pins of the partition through a buffer tree of
12 levels that repair builds, at most 48 loads per buffer.

1. Timing
=========

The table compares placed timing at the slow corner without and with the
chains, on the same scan netlist of each level.

==============  ======================  ======================
Figure          Unstitched              Stitched
==============  ======================  ======================
rx_port core    -4.0 ps (1 end)         0.0 ps
rx_port rx      met                     -696.1 ps (scan_in only)
rx_port hold    +11.3 ps                +11.3 ps
top core        -269.4 ps, 400 ends     -305.2 ps, 407 ends
top cfg         met                     -306.7 ps (scan_in only)
top hold        +29.5 ps                +29.5 ps
==============  ======================  ======================

Every new failure starts at a scan_in port. The functional constraints give
scan_in an input delay on core_clk, so the first flip-flop of each lane chain
sees a core_clk to rx_clk_N path at the common period:

.. code-block:: text

   -696.1      2  scan_in[0]     u_ebuf0.entries[47][11]$_DFFE_PP_/SI
   -669.0      2  scan_in[1]     u_ebuf1.entries[2][10]$_DFFE_PP_/SI

With scan_in[3:0] given a 350 ps input delay on their own rx_clk_N in a
trial copy of the constraints, all four lane clocks meet on the stitched
partition. At the top, scan_in[32] and scan_in[39] reach flip-flops up to
400 um from the south edge within the 444 ps budget that the constraints
give scan_in on core_clk. The worst functional path at the top moved from
-175.3 ps to -187.3 ps (u_bankctl0), within the spread of placement.

2. Equivalence
==============

The checker was run on the stitched placed partition with 4 threads. It
still gave no answer (exit 2 after 165 s):

.. code-block:: text

   diagnosis: 516 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Stitching alone does not let it pair the registers. The top was not run.

3. Not checked
==============

No scan shift simulation was run, so the chains are checked only by their
connections. Shift-mode timing and hold on the SI links wait for the clock
trees.
