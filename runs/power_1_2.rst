.. ============================================================================
.. power_1_2.rst  --  runs 57 to 75, the release 1.2 power ECO
.. ============================================================================

=====================
Release 1.2 power ECO
=====================

Release 1.1 left its power known as one figure per level, and the threshold mix where timing repair had put
it. Release 1.2 measures the power of the release 1.1 layouts by group and flavour, at TT and at SS, 100 C,
and then recovers leakage by threshold swaps on the held layouts. The ECO is a scripted stage on each level's
release 1.1 routed database (``flow/lib/step_power.tcl`` with ``flow/LEVEL/power.tcl``), and its sign-off
configurations ``signoff/LEVEL_power.toml`` keep ports, pins, pin order, outline, placement, clock trees and
logic of release 1.1. The rules and the guard band are derived in the specification, section Power.

1. Breakdown of release 1.1
===========================

The TT figures come from the release 1.1 run (runs 55 and 56 of ``release_1_1.rst``). The SS figures come
from the hot configurations run with ``-D layout=build/eco`` on the same layouts in the release 1.1 clone
(runs 57 and 58). ``scripts/power_breakdown.py`` sums the sign-off command's ``power/instances.tsv`` by the
groups that the ECO stage writes from its start layout (``power_groups.tsv``). The partition's table follows.

======  ========  =====  =======  ========  =========  ======
corner  group     cells  leakage  internal  switching  total
======  ========  =====  =======  ========  =========  ======
TT      clock     725    0.0171   2.592     5.492      8.101
TT      register  14519  0.0052   16.455    0.332      16.792
TT      logic     54284  0.0179   0.732     1.870      2.620
SS      clock     725    0.1054   2.379     4.244      6.728
SS      register  14519  0.0579   13.004    0.258      13.319
SS      logic     54284  0.1618   0.615     1.459      2.236
======  ========  =====  =======  ========  =========  ======

The top's own cells are listed in the next table. The macro row holds the four SRAM models' own figures,
to which the sign-off command adds 6 mW each; the partitions count by their own runs.

======  ========  =====  =======  ========  =========  ======
corner  group     cells  leakage  internal  switching  total
======  ========  =====  =======  ========  =========  ======
TT      clock     2098   0.0209   3.919     4.970      8.910
TT      register  12278  0.0120   6.697     0.242      6.951
TT      logic     32646  0.0815   1.077     1.071      2.229
TT      SRAMs     4      0.5156   14.526    0.035      15.077
SS      clock     2098   0.1421   3.626     3.833      7.602
SS      register  12278  0.0940   5.385     0.189      5.668
SS      logic     32646  0.5344   0.913     0.844      2.291
SS      SRAMs     4      0.5156   14.526    0.034      15.076
======  ========  =====  =======  ========  =========  ======

All figures are in mW. The cells of each flavour, with the clock network apart, are listed in the following
table, with leakage in uW.

===============  =======  =====  ========  ==========  ==========
Level            flavour  cells  area_um2  leakage TT  leakage SS
===============  =======  =====  ========  ==========  ==========
rx_port clock    SL       530    126.5     16.58       100.39
rx_port clock    L        176    47.1      0.51        4.93
rx_port clock    R        19     3.3       0.00        0.05
rx_port other    SL       970    87.0      10.21       62.67
rx_port other    L        3283   373.7     3.97        38.54
rx_port other    R        64550  10106.3   8.90        118.46
top clock        SL       552    112.3     18.43       116.89
top clock        L        613    172.7     2.14        20.78
top clock        R        933    254.8     0.33        4.47
top other        SL       5223   552.4     81.86       497.39
top other        L        4317   632.2     5.66        54.51
top other        R        35384  6285.2    5.96        76.54
===============  =======  =====  ========  ==========  ==========

The setup slack of the cells that a swap could take, below RVT and outside the band, is listed in the next
table, in ps above the level's limit in the flow's timer (+26.327 ps in the partition, +11.454 ps at the top),
with their leakage at SS in uW. The last two columns give the cells above the smallest drive outside the
band, which downsizing could take.

====================  ==============  ==============  ==============  ==============
Setup above limit     rx_port swaps   top swaps       rx_port sizes   top sizes
====================  ==============  ==============  ==============  ==============
0 to 10 ps            3, 0.02         145, 7.16       5, 0.02         155, 6.01
10 to 25 ps           17, 0.34        189, 15.98      17, 0.31        186, 13.71
25 to 50 ps           431, 7.66       661, 40.96      369, 5.70       539, 30.67
50 to 100 ps          2430, 51.54     2160, 102.46    4086, 37.28     1867, 71.63
100 to 200 ps         1013, 30.17     1241, 74.33     5825, 26.27     2720, 70.96
200 ps and more       61, 1.79        2565, 220.51    4919, 11.89     13616, 237.52
====================  ==============  ==============  ==============  ==============

The specification (section Power) takes from these tables the estimates and the ECO's targets: a leakage at
SS of at most 0.28 mW per partition and 1.05 mW for the top's own cells and SRAM models.

2. Swap stage
=============

Run 59 swapped the partition in batches and backed out a whole batch whenever the worst setup or hold slack
fell. Nearly every batch of 1,000 or more cells went back, and only 156 cells changed. Run 60 halved such
batches down to eight cells and changed 2,781 cells, but 273 groups of eight stayed, and inside some of them
the worst setup had fallen to -2.8 ps: a batch whose swaps took one long path under the limit counted as a
floor move, although that path had nothing to do with the floor. From run 61 on, the cells on any path that a
batch takes under the limit go back first, those of the newest batch before older ones, and only then is the
floor judged, with halving of a batch that still moves it. Run 61 changed 2,473 partition cells and run 62
5,796 top cells, with no floor moved.

The top's flow report of run 62 showed ``u_status.irq_status[5]``, a path within the band, at +8.3 ps against
+8.6 ps before. No cell of the path had changed. The slew at ``_34581_`` (OA331) had risen from 22.9 to
23.7 ps, because the timer carries the slowest transition of any of a cell's inputs to its output, and a
swapped cell drove another input of it. From run 63 on, the drivers of every input of a cell on a path within
the band stay too, and a batch goes back if any endpoint that stood within the band loses slack. Runs 63 and
64 changed 2,453 and 5,654 cells, with every such endpoint unmoved.

The project's flat timing of run 64 then failed: functional setup at SS was -29.0 ps on eight
``egress_data`` and ``egress_error`` outputs, where release 1.1 had passed with +7.4 ps.

::

    u_egress.egress_data[129]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)   582.26
    _30798_/Y (INVx1_ASAP7_75t_R)                                      652.96
    output3926/Y (BUFx2_ASAP7_75t_R)                                   722.19
    u_port1/u_slice_path.g_engine[0].u_engine.buffer[2][39]$_DFFE_PP_/CLK   1173.57
    output external delay                                              -480.00
    slack (VIOLATED)                                                    -29.04

The inverter and the output buffer had gone from SLVT to RVT on +76.6 ps in the top's own timing, keeping
+19.5 ps there. The flat session refers the output budget to a partition register's clock, so it reads these
paths about 48 ps lower than the top alone, which the 10 ps band does not cover. Run 65 kept every port's cone
at the top (3,174 cells changed). Run 66 keeps only the cones of the budgeted ports of the east and north
edges (``egress_*``, ``s_axi_*``, ``irq``, ``credit_*``, ``round_tick``), whose budgets flat timing refers to
a register of its own choice, and lets the lanes' buffers change; it changed 4,811 cells, and flat timing
passed in both modes at SS and FF.

The partition of run 63 was signed off in the working tree (run 67, SIGNOFF PASS, 28 checks, setup +19.9 ps
and hold +9.3 ps), and measured at SS, 100 C (run 68, leakage 0.259 mW). The top of run 66 failed sign-off
(run 69) on setup at SS, with 6 endpoints under zero.

::

    fail setup/func/SS: -0.026245 ns (at least 0), scan_in[13] to u_port1/scan_in[5]; 6 of 27262 endpoints miss
    -0.0262 scan_in[13]                           u_port1
    -0.0148 scan_in[7]                            u_port0
    -0.0046 u_status.slice_count[19]$_SDFF_PP0_   u_regs.s_axi_rdata[19]$_DFFE_PP_
    -0.0021 u_status.irq_enable[6]$_SDFFE_PP0P_   u_regs.s_axi_rdata[6]$_DFFE_PP_

The stage had kept these paths above the limit in its own timer: the ``scan_in[13]`` path at +19.9 ps and the
register read into ``s_axi_rdata[19]`` at +11.7 ps. Timed on the same release 1.1 layout with the sign-off
command's own parasitics instead of the flow's extraction, the scan path reads +56.6 ps where it read +88.6 ps,
the read path +41.9 ps, and the worst setup +3.3 ps against sign-off's +1.6 ps. The flow's extraction reads
the top's long nets faster than sign-off's, which the band, derived from the worst paths alone, did not
cover. Run 70 gave the flow's extraction the kit's via resistances from its RC settings, but its parasitics
and swaps came out the same. From run 71 on, the stage first runs the sign-off command's parasitics check on
the release 1.1 configuration of its level (``signoff run signoff/LEVEL_eco.toml --only parasitics``, about
4 minutes) and times every batch on its SS and FF extraction, and the top keeps the cones of all its ports,
whose budgets each session refers to a register of its own choice. Run 71 changed 2,696 partition cells and
run 72 3,397 top cells. Sign-off's slack check on these layouts read setup +19.9 ps and hold +9.3 ps in the
partition and setup +1.6 ps and hold +11.2 ps at the top, release 1.1's figures.

The release run on these layouts (run 73) was stopped when the project's flat timing failed functional setup
at SS at -12.9 ps on 20 endpoints, such as ``u_regs.write_data[16]`` to ``u_status.irq_status[16]``, and the
top's flow report read the same. Flat timing, the flow's reports and the partitions' timing views read the
flow's own extraction, which on these paths gives less slack than sign-off's, where on the scan paths it
gave more. From run 74 on, the stage times every batch on four corners, SS and FF on each of the two
extractions, and a swap keeps its paths clear of the band on both. Run 74 changed 2,446 partition cells and
run 75 3,099 top cells.

The swaps of runs 74 and 75, which the release keeps, are listed in the following table. The partition's 11
registers are the only registers that changed.

================  =========  =========  =========  =========  ===========  ===============
Level             SLVT to    SLVT to    LVT to     Total      Candidates   Worst setup and
                  LVT        RVT        RVT                                hold before
================  =========  =========  =========  =========  ===========  ===============
rx_port           539        343        1,564      2,446      3,937        +21.195, +9.297
inversion_stf     1,116      1,041      942        3,099      5,120        +3.417, +11.567
================  =========  =========  =========  =========  ===========  ===============

The worst slacks are the least over the stage's four corners, in ps, and they did not move. The stage takes
about 4 minutes for the parasitics check and 8 minutes on 8 threads for the swaps in the partition, and 4
for the swaps at the top.

3. Sign-off
===========

The release run (``release_1_2.rst``) signed off both power configurations on these layouts. Their figures
against release 1.1 are listed in the following table. The top's figures at TT hold the four partitions and
the SRAMs; at SS they hold its own cells and the SRAM models only (section 4).

==========================  ==================  ==================  ==================  ==================
Figure                      rx_port 1.1         rx_port 1.2         inversion_stf 1.1   inversion_stf 1.2
==========================  ==================  ==================  ==================  ==================
setup slack, SS             +18.966 ps          +19.865 ps          +1.584 ps           +1.584 ps
hold slack                  +9.329 ps           +9.329 ps           +11.206 ps          +11.206 ps
power, TT                   27.514 mW           27.481 mW           167.221 mW          167.036 mW
leakage, TT                 0.0402 mW           0.0300 mW           0.630 mW            0.599 mW
power, SS, 100 C            22.284 mW           22.182 mW           54.637 mW           54.426 mW
leakage, SS, 100 C          0.325 mW            0.259 mW            1.286 mW            1.108 mW
==========================  ==================  ==================  ==================  ==================

The worst setup and hold of both levels equal release 1.1's or exceed them (the partition's setup rose by
0.9 ps), and so stand above release 1.0's floors. The leakage at SS fell by 20% in the partition and by 23% in
the top's own cells.

The partition's groups after the ECO are listed in the following table, in mW. The clock network did not
change, and nearly all of the recovery is in the logic.

======  ========  =====  =======  ========  =========  ======
corner  group     cells  leakage  internal  switching  total
======  ========  =====  =======  ========  =========  ======
TT      clock     725    0.0171   2.592     5.492      8.101
TT      register  14519  0.0051   16.453    0.332      16.790
TT      logic     54284  0.0078   0.714     1.868      2.590
SS      clock     725    0.1054   2.379     4.244      6.728
SS      register  14519  0.0575   13.002    0.257      13.317
SS      logic     54284  0.0963   0.583     1.458      2.137
======  ========  =====  =======  ========  =========  ======

The top's groups after the ECO are listed in the following table, in mW.

======  ========  =====  =======  ========  =========  ======
corner  group     cells  leakage  internal  switching  total
======  ========  =====  =======  ========  =========  ======
TT      clock     2098   0.0209   3.919     4.970      8.910
TT      register  12278  0.0120   6.697     0.241      6.951
TT      logic     32646  0.0504   1.053     1.070      2.173
TT      SRAMs     4      0.5156   14.526    0.035      15.077
SS      clock     2098   0.1421   3.627     3.833      7.602
SS      register  12278  0.0940   5.385     0.189      5.668
SS      logic     32646  0.3567   0.880     0.843      2.080
SS      SRAMs     4      0.5156   14.526    0.034      15.076
======  ========  =====  =======  ========  =========  ======

The logic's SLVT cells off the clock network fell from 5,223 to 3,066 at the top and from 970 to 88 in the
partition, and their leakage at SS from 497.4 to 310.4 uW and from 62.7 to 6.9 uW.

4. Not done or not checked
==========================

- No cell was downsized. At the partition it would reroute every net whose pins move, and at the top no net
  may be rerouted. The breakdown above estimates what downsizing could take.
- Of the stage's runs before the release, only the layouts of runs 63 and 66 were signed off whole (runs 67
  and 69). The others were judged by the flow's reports, the project's flat timing and, for runs 72, 74 and
  75, sign-off's slack and frozen checks.
- The clock network, the registers at the top and the cells within the band stay as they were, so a third of
  the partition's and about a fifth of the top's leakage at SS stays in the clock trees (specification,
  Power, Recovery by a new implementation).
- The hot configurations are measurements. With the partition's hot run partial, the top's hot run counts the
  partitions by their Liberty alone, so its figure holds only the top's own cells and the SRAMs.
- The swap stage judges slack with the flow's timer on two extractions, the sign-off command's and the
  flow's. The sign-off timer itself was not run inside the stage; its figures on the final layouts are in
  section 3.

5. Flat functional setup, release 1.1 against 1.2
=================================================

The release run's flat timing read functional setup at SS of +6.3 ps on the power ECO layouts, where release
1.1 had read +7.4 ps. Both figures were timed again in the release 1.2 clone at commit ``daa8510`` on its
``build/eco`` and ``build/power`` layouts, on 4 threads. ``make flat-timing-func-slow RELEASE=1.1`` read
+7.4 ps again, and a session that reads the same netlists, parasitics and constraints as the check, with the
clock paths expanded, read +7.422 and +6.288 ps. Its scripts and reports are in the clone's ``build/trace``.
The two worst paths at SS in func mode are listed in the following table, in both releases.

=========================  ================================================  ================================================
Item                       Release 1.1                                       Release 1.2
=========================  ================================================  ================================================
worst path, start          ``u_regs.write_data[8]$_DFFE_PP_``                ``egress_ready`` (480 ps budget)
worst path, end            ``u_port_control.command_distance[12]$_DFF_P_``   ``u_egress.ready_q$_SDFF_PP0_``
clocks                     cfg_clk to core_clk                               core_clk
worst setup slack          +7.42 ps                                          +6.29 ps
core_clk reference         ``u_bankctl2.entry_data[7][8]$_DFFE_PP_``         ``u_port1/u_slice_path.g_engine[0].u_engine.buffer[2][39]$_DFFE_PP_``
reference arrival          435.76 ps early, 507.87 ps late                   433.71 ps early, 509.92 ps late
write_data[8] path         +7.42 ps                                          +7.42 ps
egress_ready path          +8.35 ps                                          +6.29 ps
=========================  ================================================  ================================================

No cell of either path changed. The register path has the same slack in both releases, and the egress_ready
path has the same cells, the same data delay (147.80 ps) and the same capture clock (1184.19 ps). It lost
2.06 ps on its launch side alone, where the input budget starts at the clock pin of the reference register.

::

    1.1  clockgate$_1114/GCLK (ICGx2_ASAP7_75t_R)                                   507.691
         u_bankctl2.entry_data[7][8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)              507.866
         input external delay                                                       987.866
         slack (MET)                                                                  8.345
    1.2  u_port1/clockgate$_261/GCLK (ICGx1_ASAP7_75t_SL)                            509.572
         u_port1/u_slice_path.g_engine[0].u_engine.buffer[2][39]$_DFFE_PP_/CLK       509.923
         input external delay                                                       989.923
         slack (MET)                                                                  6.288

The top's constraints place the core_clk budgets at the register whose arrival, midway between early and
late, lies nearest the mean of all core_clk registers. In flat timing that mean takes in the partitions'
registers too (34,107 sinks). In release 1.2, 856 of them (214 in each partition) arrive 0.009 to 0.092 ps
earlier. They sit on the six leaf nets that clock the 11 partition registers swapped to RVT, whose clock pin is
lighter (SDFHx1, 0.462 fF in LVT and 0.448 fF in RVT at SS). The mean moved from 471.8151 to 471.8145 ps, and
the nearest register moved from the top's bank controller into ``u_port1``.

::

    1.1  gap 0.0001  mid 471.8149  u_bankctl2.entry_data[7][8]$_DFFE_PP_/CLK
         gap 0.0008  mid 471.8142  u_port1/u_slice_path.g_engine[0].u_engine.buffer[2][39]$_DFFE_PP_/CLK
    1.2  gap 0.0003  mid 471.8142  u_port1/u_slice_path.g_engine[0].u_engine.buffer[2][39]$_DFFE_PP_/CLK
         gap 0.0004  mid 471.8149  u_bankctl2.entry_data[7][8]$_DFFE_PP_/CLK

Neither register's own arrival changed. Their midpoints differ by 0.0007 ps, but their late arrivals differ by
2.06 ps, because the partition's register has the wider spread between early and late. The 1.1 ps that the
figure lost is therefore the change of reference register, which the clock pin load of the 11 swapped
partition registers set off. No swapped cell lies on either path.

The same change moves every core_clk port budget of the flat session. The worst core_clk hold fell from
+31.1 to +26.1 ps and is now the ``egress_data[397]`` output, at +52.16 ps in 1.1 and +26.12 ps in 1.2,
because the new reference shares less of the clock path with ``u_egress``, which cut the clock reconvergence
credit from 45.4 to 21.5 ps. The worst cfg_clk setup fell from +50.8 to +25.6 ps for another reason. The swaps
took ``_42072_``, ``_42075_``, ``_42080_`` and ``_42081_`` from SLVT to LVT on the read of
``u_status.discard_count[44]`` into ``u_regs.s_axi_rdata[12]``, which fell from +60.67 to +25.62 ps. The
sign-off figures of section 3 did not move.

Only the slow corner in func mode was traced. The fast corner and the shift mode were not compared, and no
constraint or layout was changed. Because the reference register is chosen among registers whose midpoints
lie within 0.001 ps of each other, any later change of clock pin load can move these port budgets again in flat
timing, here by 2.06 ps of setup and 26.0 ps of hold.
