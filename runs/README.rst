====
Runs
====

Runs 1 to 15 went through synthesis and placement of one level, and runs 16
on through routing as well. Timing is at the slow corner (SS, 0.63 V, 100 C)
for setup and at the fast corner (FF) for hold, with 5% OCV and the
constraints' uncertainty. Placed timing uses ideal clocks, so its hold
column is only indicative; routed figures are the flow's own reports on
extracted parasitics. Area is the placed design area, which at the top
includes the partitions and banks. Runs marked with a record decided
something, and the record gives the cause, the fix and the figures before
and after.

1. Table of runs
================

The table lists the runs in the order in which they were made.

====  =============  =====================================  =========  ============  =========  ========  =====  ============  ============================
Run   Level          Stage reached                          WNS (ps)   TNS (ps)      Hold (ps)  Overflow  DRC    Area (um2)    Record
====  =============  =====================================  =========  ============  =========  ========  =====  ============  ============================
1     rx_port        synthesis, hierarchy kept (engines 2)  -286       --            --         --        --     8,776 cells   ``synthesis_flat.rst``
2     rx_port        synthesis, flat (engines 2)            0          --            --         --        --     8,710 cells   ``synthesis_flat.rst``
3     rx_port        placed, SI on D net (engines 3)        -456.8     -67,107       --         0.098     --     --            ``rx_port_scan_input.rst``
4     rx_port        placed, SI on own QN (engines 3)       -57.5      -91.4         --         0.098     --     --            ``rx_port_scan_input.rst``
5     rx_port        placed (engines 2)                     -33.6      -99.8         +11.3      0.0996    --     9,952         ``rx_port_placed.rst``
6     rx_port        clock trees and repair                 +29.4      0             +9.3       --        --     --            ``rx_port_placed.rst``
7     inversion_stf  placed, density 0.70                   -642.2     -207,071      --         0.0994    --     --            ``inversion_stf_placed.rst``
8     inversion_stf  placed, density 0.90                   -364.4     -169,418      --         0.098     --     --            ``inversion_stf_placed.rst``
9     inversion_stf  placed, channel rows removed           -355.4     -155,164      +29.5      0.0980    --     71,407        ``inversion_stf_placed.rst``
10    inversion_stf  placed, test inputs buffered           -333.5     -156,685      +29.5      0.0985    --     71,406        ``inversion_stf_placed.rst``
11    inversion_stf  clock trees and repair                 -197.1     -95,973       +8.0       --        --     --            ``inversion_stf_placed.rst``
12    inversion_stf  placed, egress ready latency 2         -315.7     --            --         --        --     --            ``inversion_stf_timing.rst``
13    inversion_stf  placed, local window view              -104.8     -10,074.4     +29.5      --        --     --            ``inversion_stf_timing.rst``
14    inversion_stf  placed, PORT_INIT flush registered     -88.6      -7,092.6      +29.5      0.0997    --     --            ``inversion_stf_timing.rst``
15    rx_port        placed, partition fixes, chains        0.0        0             +11.3      0.0964    --     --            ``scan_stitching.rst``
16    rx_port        global route, mux outside fences       --         --            --         32% die   --     --            ``rx_port_routed.rst``
17    rx_port        routed, timing aim on, sign-off run 1  0.0        0             -0.1       0         0      --            ``rx_port_routed.rst``
18    inversion_stf  clock trees, timing aim on             -343.1     -85,091.8     --         --        --     --            ``inversion_stf_routed.rst``
19    rx_port        routed, aim off, sign-off run 2        0.0        0             +8.2       0         0      10,791        ``rx_port_routed.rst``
20    inversion_stf  clock trees, LVT/RVT buffers           -175.8     -2,034.5      --         --        --     --            ``inversion_stf_routed.rst``
21    inversion_stf  clock trees, SLVT buffers, north pins  0.0        0             --         overflow  --     --            ``inversion_stf_routed.rst``
22    rx_port        routed, SLVT trees, sign-off run 3     0.0        0             +8.1       0         0      --            ``rx_port_routed.rst``
23    inversion_stf  routed, sign-off run 1                 -193.8     -857.8        -33.9      0         0      --            ``inversion_stf_routed.rst``
24    inversion_stf  routed, fast-corner hold step          -193.8     -857.8        -17.2      0         0      --            ``inversion_stf_routed.rst``
25    rx_port        routed, shift trees, shift stage       0.0        0             +10.8      0         0      --            ``rx_port_routed.rst``
26    inversion_stf  routed on run 25, build A               -65.5      -65.5         +8.1       0         0      --            ``inversion_stf_routed.rst``
27    rx_port        routed, all corners, sign-off run 4    0.0        0             +10.9      0         0      10,685        ``rx_port_routed.rst``
28    inversion_stf  routed on run 27, build B               -60.8      -192.0        +8.0       0         0      --            ``inversion_stf_routed.rst``
29    inversion_stf  routed, build C                        -3.9       -8.0          +8.2       0         0      --            ``inversion_stf_routed.rst``
30    inversion_stf  routed, build D (M9 every 8.64 um)     0.0        0             +8.1       0         0      --            ``inversion_stf_routed.rst``
31    inversion_stf  routed, M5 every 3.24 um               -60.6      -147.2        +18.5      0         0      --            ``inversion_stf_routed.rst``
32    inversion_stf  routed, repair at all corners          0.0        0             +8.2       0         0      --            ``inversion_stf_routed.rst``
33    inversion_stf  routed, grid vias in width limits      0.0        0             +7.0       0         0      --            ``inversion_stf_routed.rst``
34    rx_port        routed, views of both modes, run 5     0.0        0             +9.8       0         0      10,747        ``inversion_stf_closure.rst``
35    inversion_stf  routed, M8 across partitions           -11.0      -26.2         +9.5       0         0      --            ``inversion_stf_closure.rst``
36    inversion_stf  routed, M9 every 4.32 um, shift legs   -21.6      -134.5        +12.4      0         0      --            ``inversion_stf_closure.rst``
37    inversion_stf  routed, hold-path gates, SLVT hold     0.0        0             +11.8      0         0      --            ``inversion_stf_closure.rst``
38    inversion_stf  routed, scan_out 5%, sign-off run 6    -1.8       -1.8          +2.2       0         0      --            ``inversion_stf_closure.rst``
39    inversion_stf  routed, tree view at mean insertion    0.0        0             +14.7      0         0      --            ``inversion_stf_closure.rst``
40    rx_port        rebuilt as run 34, sign-off run 6      0.0        0             +9.8       0         0      10,747        ``inversion_stf_closure.rst``
41    inversion_stf  run 38's layout, reports read SPEF     0.0        0             +13.4      0         0      --            ``inversion_stf_closure.rst``
42    rx_port        clean clone, release run               0.0        0             +9.8       0         0      10,747        ``release.rst``
43    inversion_stf  clean clone, release run               0.0        0             +13.4      0         0      --            ``release.rst``
44    rx_port        ECO, whole patched netlist             0.0        0             +9.8       0         0      --            ``eco_1_1.rst``
45    inversion_stf  ECO, base closed by the decision       -298.5     -6,270.8      --         0         0      --            ``eco_1_1.rst``
46    inversion_stf  ECO, whole patched netlist             -423.2     -22,276.2     -169.9     0         0      --            ``eco_1_1.rst``
47    inversion_stf  ECO, spliced netlist, no repair        -69.4      -333.5        +13.4      0         0      --            ``eco_1_1.rst``
48    inversion_stf  ECO, repair to 5 and 8 ps margins      -6.1       -6.1          +13.1      0         0      --            ``eco_1_1.rst``
49    inversion_stf  ECO, isolating buffers, hold repair    0.0        0             +12.9      0         0      --            ``eco_1_1.rst``
50    inversion_stf  ECO, hold repair only on a miss        0.0        0             +12.9      0         0      --            ``eco_1_1.rst``
51    rx_port        ECO, spliced netlist                   0.0        0             +9.8       0         0      10,747        ``eco_1_1.rst``
52    rx_port        clean clone, release 1.1 run           0.0        0             +9.8       0         0      10,747        ``release_1_1.rst``
53    inversion_stf  clean clone, release 1.1 run           0.0        0             +12.9      0         0      --            ``release_1_1.rst``
54    inversion_stf  ECO, egress_ready threshold swap       0.0        0             +13.1      0         0      --            ``eco_1_1.rst``
55    rx_port        clean clone, release 1.1 run           0.0        0             +9.8       0         0      10,747        ``release_1_1.rst``
56    inversion_stf  clean clone, release 1.1 run           0.0        0             +13.1      0         0      --            ``release_1_1.rst``
57    rx_port        hot measurement of release 1.1         --         --            --         --        --     --            ``power_1_2.rst``
58    inversion_stf  hot measurement of release 1.1         --         --            --         --        --     --            ``power_1_2.rst``
59    rx_port        power ECO, whole batches back          0.0        0             +9.8       0         0      10,747        ``power_1_2.rst``
60    rx_port        power ECO, batches halved              0.0        0             +9.8       0         0      10,747        ``power_1_2.rst``
61    rx_port        power ECO, band repaired first         0.0        0             +9.8       0         0      10,747        ``power_1_2.rst``
62    inversion_stf  power ECO, band repaired first         0.0        0             +13.1      0         0      --            ``power_1_2.rst``
63    rx_port        power ECO, band drivers and ends       0.0        0             +9.8       0         0      10,747        ``power_1_2.rst``
64    inversion_stf  power ECO, band drivers and ends       0.0        0             +13.1      0         0      --            ``power_1_2.rst``
65    inversion_stf  power ECO, every port cone kept        0.0        0             +13.1      0         0      --            ``power_1_2.rst``
66    inversion_stf  power ECO, east and north cones        0.0        0             +13.1      0         0      --            ``power_1_2.rst``
67    rx_port        sign-off of run 63                     0.0        0             +9.3       0         0      10,747        ``power_1_2.rst``
68    rx_port        hot measurement of run 63              --         --            --         --        --     --            ``power_1_2.rst``
69    inversion_stf  sign-off of run 66, failed             -26.2      -61.9         +11.2      0         0      --            ``power_1_2.rst``
70    both           power ECO, kit via resistances         0.0        0             --         0         0      --            ``power_1_2.rst``
71    rx_port        power ECO, sign-off parasitics         0.0        0             +9.8       0         0      10,747        ``power_1_2.rst``
72    inversion_stf  power ECO, sign-off parasitics         0.0        0             +13.1      0         0      --            ``power_1_2.rst``
73    inversion_stf  clean clone, stopped: flat timing      -12.9      -100.3        +13.1      0         0      --            ``power_1_2.rst``
74    rx_port        power ECO, both extractions            0.0        0             +9.8       0         0      10,747        ``power_1_2.rst``
75    inversion_stf  power ECO, both extractions            0.0        0             +13.1      0         0      --            ``power_1_2.rst``
76    rx_port        clean clone, release 1.2 run           0.0        0             +9.8       0         0      10,747        ``release_1_2.rst``
77    inversion_stf  clean clone, release 1.2 run           0.0        0             +13.1      0         0      --            ``release_1_2.rst``
78    rx_port        clean clone, hot measurement           --         --            --         --        --     --            ``release_1_2.rst``
79    inversion_stf  clean clone, hot measurement           --         --            --         --        --     --            ``release_1_2.rst``
80    rx_port        2.0 trial synthesis, no storage bound  -227       --            --         --        --     48,078 cells  ``release_2_0.rst``
81    rx_port        2.0 synthesis and placement            -14.5      -16.3         --         0.0990    --     --            ``release_2_0.rst``
82    rx_port        2.0 routed, words unpacked             +22.2      0             +8.1       0         0      9,706         ``release_2_0.rst``
83    inversion_stf  2.0 placed, egress registers at pins   -229.3     -1,019.0      --         0.0991    --     --            ``release_2_0.rst``
84    inversion_stf  2.0 routed of run 83                   +3.4       0             +6.9       0         0      68,416        ``release_2_0.rst``
85    inversion_stf  2.0 placed, rest placed again          +16.6      0             --         0.0985    --     --            ``release_2_0.rst``
86    inversion_stf  2.0 routed of run 85                   +3.8       0             +15.4      0         0      --            ``release_2_0.rst``
87    rx_port        sign-off of run 82, stopped: RTL       --         --            --         --        --     --            ``release_2_0.rst``
88    rx_port        2.0 routed, words packed               +1.3       0             +8.0       0         0      9,678         ``release_2_0.rst``
89    inversion_stf  2.0 routed on run 88's views           +10.7      0             +18.0      0         0      68,273        ``release_2_0.rst``
90    rx_port        sign-off of run 88, stopped            -0.4       -0.4          +6.9       0         0      --            ``release_2_0.rst``
91    inversion_stf  sign-off slack of run 89               +12.9      0             +15.6      --        --     --            ``release_2_0.rst``
92    rx_port        threshold swaps on run 88              +3.6       0             +6.9       0         0      --            ``release_2_0.rst``
93    inversion_stf  threshold swaps on run 89              +10.6      0             +16.3      0         0      --            ``release_2_0.rst``
94    rx_port        trial tree, gates at their words       0.0        0             +7.2       --        --     --            ``release_2_0.rst``
95    rx_port        2.0 routed, gates at their words       +2.3       0             +8.1       0         0      9,535         ``release_2_0.rst``
96    inversion_stf  2.0 routed on run 95's views           +6.6       0             +10.5      0         0      68,354        ``release_2_0.rst``
97    rx_port        threshold swaps on run 95              -0.1       -0.1          +6.9       0         0      --            ``release_2_0.rst``
98    inversion_stf  threshold swaps on run 96              +6.6       0             +5.9       0         0      --            ``release_2_0.rst``
99    rx_port        sign-off of run 97                     -2.8       -2.8          +6.8       0         0      9,487         ``release_2_0.rst``
100   inversion_stf  sign-off of run 98                     +9.8       0             +5.7       0         0      8,126         ``release_2_0.rst``
101   rx_port        hot measurement of run 97              --         --            --         --        --     --            ``release_2_0.rst``
102   inversion_stf  hot measurement of run 98              --         --            --         --        --     --            ``release_2_0.rst``
103   rx_port        routed, fixes, input regs at pins      +24.5      0             +4.3       --        0      --            ``port_fixes.rst``
104   inversion_stf  routed, port fixes                     +19.0      0             +12.0      --        0      --            ``port_fixes.rst``
105   inversion_stf  routed, RVT hold buffers first         met        0             +17.9      --        0      --            ``port_fixes.rst``
106   inversion_stf  routed, cfg_clk root delay             met        0             +18.0      --        0      --            ``port_fixes.rst``
107   rx_port        sign-off slack of run 103, swaps       +37.6      0             -9.9       --        0      --            ``port_fixes.rst``
108   rx_port        routed, shift hold margin on ports     +11.5      0             +8.2       312       0      9,664         ``port_fixes.rst``
109   rx_port        sign-off slack of run 108, swaps       +10.4      0             +6.7       --        0      9,616         ``port_fixes.rst``
110   inversion_stf  routed, reviewed RTL                   +9.6       0             +18.0      1         0      68,127        ``port_fixes.rst``
111   inversion_stf  routed, held nets mended               +8.5       0             +18.0      1         0      68,128        ``port_fixes.rst``
112   inversion_stf  sign-off slack of run 111, swaps       +7.5       0             +16.9      --        0      --            ``port_fixes.rst``
113   rx_port        hot measurement of run 109             --         --            --         --        --     --            ``port_fixes.rst``
114   inversion_stf  hot measurement of run 112             --         --            --         --        --     --            ``port_fixes.rst``
115   rx_port        sign-off of run 109                    +10.4      0             +6.7       0         0      9,616         ``port_fixes.rst``
116   rx_port        sign-off, make signoff of 15c45e7      +18.0      0             +6.7       --        0      9,601         ``port_fixes.rst``
117   inversion_stf  sign-off, make signoff of 15c45e7      +24.9      0             +7.5       --        0      7,876         ``port_fixes.rst``
118   rx_port        hot measurement of run 116             --         --            --         --        --     --            ``port_fixes.rst``
119   inversion_stf  hot measurement of run 117             --         --            --         --        --     --            ``port_fixes.rst``
120   inversion_stf  routed, hold restart, on run 109       +5.8       0             +9.4       --        0      68,340        ``hold_restart.rst``
121   inversion_stf  sign-off slack of run 120, swaps       +18.2      0             +8.1       --        0      --            ``hold_restart.rst``
122   rx_port        routed, BUFx12f clock roots            +16.0      0             +8.1       --        0      9,619         ``hold_restart.rst``
123   rx_port        sign-off slack of run 122, swaps       +16.1      0             +6.8       --        0      --            ``hold_restart.rst``
124   inversion_stf  routed on run 123                      +4.8       0             +17.6      --        0      68,216        ``hold_restart.rst``
125   inversion_stf  sign-off slack of run 124, swaps       +7.0       0             +15.5      --        0      --            ``hold_restart.rst``
126   rx_port        hot measurement of run 123             --         --            --         --        --     --            ``hold_restart.rst``
127   rx_port        sign-off of run 123                    +16.1      0             +6.8       --        0      9,571         ``hold_restart.rst``
128   inversion_stf  sign-off of run 125                    +8.7       0             +8.4       --        0      7,988         ``hold_restart.rst``
129   rx_port        sign-off, make signoff of 501ec41      +16.1      0             +6.8       --        0      9,571         ``hold_restart.rst``
130   inversion_stf  sign-off, make signoff of 501ec41      +8.7       0             +8.4       --        0      7,988         ``hold_restart.rst``
131   rx_port        hot measurement of run 129             --         --            --         --        --     --            ``hold_restart.rst``
132   inversion_stf  hot measurement of run 130             --         --            --         --        --     --            ``hold_restart.rst``
====  =============  =====================================  =========  ============  =========  ========  =====  ============  ============================

Synthesis slack is the synthesis tool's own estimate of the layout. Runs 1
and 2 give cell area in place of placed area. Run 21 overflowed global
routing along the north edge and was stopped there. The routed top's setup
figures in runs 23 and 24 are the flow's own report; the sign-off timer
passes setup at every corner on the layout of run 23 (see
``inversion_stf_routed.rst``). Runs 25 to 32 are the second pass; runs 26
and 28 to 30 and 32 were trial builds of the top, made in folders of their
own and judged by ``signoff run --only``. Run 33's flow is the one of the
current top layout, and run 27's of the partition. From run 59 on, the
power ECO's runs give the flow's own routed figures, and runs 69 and 76 to 79
also the sign-off command's (``power_1_2.rst``, ``release_1_2.rst``); run
69's figures are sign-off's. Runs 57, 58, 68, 78 and 79 measure power only. Runs 80 to 102 are release 2.0's
first pass (``release_2_0.rst``); runs 90, 91 and 97 to 100 give sign-off's
figures or the swap stage's on sign-off's extraction, and the area of runs 99
and 100 is sign-off's cell area. Runs 103 to 119 are release 2.0's second
pass with the port fixes (``port_fixes.rst``); runs 107, 109, 112, 115, 116
and 117 give sign-off's figures, and the area of runs 116 and 117 is
sign-off's cell area, "met" marks a flow run whose worst slack was not
kept, and its overflow column counts global-route cells over capacity after
repair, which detailed routing cleared.

2. Cell counts
==============

The counts below come from the synthesized netlists of the current RTL, at
the slow corner with registers kept, before scan and repair. The choice of
``ENGINE_COUNT`` is recorded in ``engine_count.rst``.

============  ==============  ============  ============  ================
ENGINE_COUNT  Partition       Flip-flops    Top (own)     Four plus top
============  ==============  ============  ============  ================
1             48,507          12,156        26,026        220,054
2             58,740          13,431        26,026        260,986
3             70,975          14,706        26,026        309,926
4             82,740          15,981        26,026        356,986
============  ==============  ============  ============  ================

No cell is SLVT. The partition holds 4,477 LVT and 54,263 RVT cells and the
top 2,791 LVT and 23,227 RVT cells.

3. Run times
============

The table gives wall times on 8 threads for the current netlists.

==========================  ===========  ===============
Step                        rx_port      inversion_stf
==========================  ===========  ===============
Synthesis                   15 s         8 s
Floorplan, pins, grid       5 s          10 s
Scan swap                   5 s          3 s
Placement and repair        45 s         20 s
Abstract, three corners     27 s         --
Clock trees and repair      77 s         30 s
Early sign-off              6.5 min      5.7 min
==========================  ===========  ===============

4. Early sign-off
=================

``signoff run --early`` was first run on each level's placed DEF of runs 5 and
10. The partition then failed constrained on a pending row that no longer
matched a failure, and the top failed constrained and sdc: ``scan_in`` had no
input delay in the functional mode, the ``rx_clk`` ports had none in the shift
mode, and the banks, which have a typical view only, were derated 5% where 10%
is required. After the constraint fixes, the runs on the placed DEFs of runs 14
and 15 gave SIGNOFF PARTIAL at both levels with lock, placement, exceptions,
constrained (19 of 19 items) and sdc (26 of 26 in the partition, 39 of 39 at
the top) passing. Slack, routing and the rest are not judged by an early run.
