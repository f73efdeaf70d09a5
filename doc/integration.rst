.. ============================================================================
.. integration.rst  --  integration notes of the inversion-stf top
.. ============================================================================

=====================================
inversion-stf integration notes
=====================================

.. sectnum::
   :suffix: .

inversion-stf is the syndrome receive fabric of a quantum-controller hub ASIC, built in ASAP7 for a 1.35 GHz
core clock. It is handed to chip integration as one hardened block, ``inversion_stf``, which contains four
hardened port partitions (``rx_port``) and four 256x128 SRAM banks. The PHY lanes enter at its west edge and
the decoder egress leaves at its east edge. The registers, the core and register clocks and their resets sit at
its north edge, and the test ports at its south edge. The ports and registers are specified in the
*inversion-stf interface*, and the function, floorplan and clocking in the *inversion-stf specification*.

Hand-off views
==============

``make handoff`` builds the views of both levels into ``build/handoff/rx_port/`` and
``build/handoff/inversion_stf/``, and first runs whatever part of the flow is out of date. ``make
handoff-rx_port`` and ``make handoff-inversion_stf`` build one level each. The views of a level are listed in
the following table, where LEVEL is ``rx_port`` or ``inversion_stf`` and each row names the make target that
produces the view or its source.

=================== ========================================== ============================ ==========================================================
View                File                                       Make target                  How it is made
=================== ========================================== ============================ ==========================================================
Layout              ``LEVEL.gds``                              ``gds-LEVEL``                Routed DEF merged with the kit's cell layouts and, at the
                                                                                            top, with the partition's layout
Abstract            ``LEVEL.lef``                              ``handoff-inversion_stf``,   Abstract of the routed database with its signal and power
                                                               the flow for the partition   pins, every layer in use blocked over the whole outline
Timing views        ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``handoff-inversion_stf``,   Timing model of the routed database with extracted
                    ``LEVEL_fast.lib``                         the flow for the partition   parasitics in the functional mode, one corner per session,
                                                                                            from the functional constraints without driving cells
Netlist             ``LEVEL.v``                                ``final-LEVEL``              Routed netlist, tap and filler cells removed
Parasitics          ``LEVEL.spef``                             ``final-LEVEL``              Extracted from the routed and filled layout
Constraints         ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``    ``handoff-LEVEL``            Copies of the source constraints, which carry the written
                                                                                            reason for every exception
Written constraints ``LEVEL.func.resolved.sdc``,               ``handoff-LEVEL``            Written by the timer after it read the source constraints
                    ``LEVEL.shift.resolved.sdc``                                            on the routed database with its parasitics, at the slow
                                                                                            corner
Manifest            ``manifest.md5``                           ``handoff-LEVEL``            md5 sum of every view above, checked with ``md5sum -c`` in
                                                                                            the level's folder
=================== ========================================== ============================ ==========================================================

The corners are the kit's SS, TT and FF libraries. The source constraints source the sign-off installation's
helper ``sdc.tcl``, which sets each port budget from a register clock pin at the clock's mean arrival. The
written constraints need no helper, because they hold those reference pins and delays as resolved on the
routed layout, but they lose the comments. The source file therefore stays the reference for every exception.
Note that the written constraints give the reference pins with ``-reference_pin``, which not every timer
reads.

The top's timing views are written in the functional mode. Their test pins (``scan_clk``, ``scan_en``,
``test_mode`` and ``scan_out``) carry no arcs, so shift-mode timing at the chip uses the netlist, the
parasitics and the shift constraints. The partition's views leave out its path exceptions that name an end
point, and paths through those exceptions read tighter in the views than in the partition's own timing.

Outline and pins
================

The block is a rectangle of 185.328 x 453.600 um with its origin at the lower left corner, as the abstract's
SIZE gives it. The four partitions stand in a column against the west edge, port 0 northmost, each with its
bank east of it, and the top's logic fills the east strip. The outline was fixed at RTL freeze and is derived in
the specification, Floorplan.

The signal pins lie on the edges listed in the following table. Positions are pin centres along the edge.

======= ====== ================================================== ===================================================
Edge    Layer  Ports                                              Position (um)
======= ====== ================================================== ===================================================
west    M4     ``rx_clk_N``, ``rx_rst_n_N``, ``lane_valid_N``,    y 5.2 to 448.4. Each pin is level with the partition
               ``lane_ctrl_N``, ``lane_data_N``                   pin that it feeds, lanes 4p to 4p+3 beside
                                                                  partition p
east    M4     ``egress_data[128p+127:128p]``,                    beside bank p, from bit 128p+127 in the north to
               ``egress_error[p]``                                ``egress_error[p]`` in the south. Quarter 0 spans
                                                                  y 341.7 to 448.9, quarter 1 229.3 to 336.5,
                                                                  quarter 2 117.0 to 224.2 and quarter 3 4.7 to 111.9
east    M4     ``egress_valid``, ``egress_ready``,                y 222.8 to 230.8 between partitions 1 and 2,
               ``egress_last``, ``egress_beat``, ``egress_round`` among the end pins of quarters 1 and 2
north   M5     ``core_clk``, ``core_rst_n``, ``cfg_clk``,         x 151.9 to 185.2 over the east strip, in this order
               ``cfg_rst_n``, ``credit_return``, ``round_tick``,  from the west
               ``irq``, ``s_axi_*``
south   M5     ``scan_clk``, ``scan_en``, ``test_mode``,          x 4.1 to 184.2, ``scan_in`` from 10.7 to 96.4 and
               ``scan_in``, ``scan_out``                          ``scan_out`` from 98.6 to 184.2
======= ====== ================================================== ===================================================

The router takes M2 to M7 for the top's signals and M4 to M7 for its clock trees, and the power mesh is on M8
and M9. The abstract blocks M1 to M9 over the whole outline, so the chip reaches the block only at its pins and
routes nothing across it.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at the slow corner. Both are pins on M9, vertical
stripes 0.8 um wide over the full height of the block, one pair every 8.64 um with the stripes of a pair
0.6 um apart, so that a 16 um bump pad covers two stripes of its rail. Below M9 the top has 1.6 um M8 straps
outside the partitions. The partitions' M6 power pins meet the M9 stripes through via stacks, and each bank's
M4 rails reach M8 through M5 straps. The grid layers are tabled in the specification, Power grid and IR drop.

The grid was checked with the mesh fed at assumed chip bump sites, 16 um pads on a 50 um grid for each rail
with columns at x = 0, 50, 100 and 150 um from the block's west edge, VDD rows from y = 25 um and VSS rows from
y = 50 um, as the specification states in Power grid and IR drop. The strip of lane buffers along the west
edge is fed only by the M9 stripes above it, so the chip must place bumps, or a strap of its own, over that
edge. Feeding the stripes less densely than these sites raises the drop above the block's limit.

The static IR-drop limit of 3% per rail is shared between the block's levels, 0.5% inside a partition and 2.5%
at the top, because their drops add. The block therefore takes the whole 3% below its M9 feed areas. Any drop
in the chip's grid, bumps and package above those areas comes on top of it and must be budgeted by the chip.
The specification estimates the block's current at about 290 mA at 0.63 V, with each SRAM counted at 6 mW.

Clocks
======

The clocks enter at the pins listed in the following table.

=============================== ================================ =============== ==============================================
Clock                           Pin                              Period          Source and relation
=============================== ================================ =============== ==============================================
``core_clk``                    north, x 151.9                   740.7 ps        chip PLL, 1.35 GHz
``cfg_clk``                     north, x 152.5                   1481.4 ps       ``core_clk`` / 2 from the chip clock
                                                                                 controller, rising edges aligned with
                                                                                 ``core_clk``
``rx_clk_0`` to ``rx_clk_15``   west, beside partition N/4       999.7 ps        PHY clock recovery of lane N, 1.0 GHz
                                                                                 +/-300 ppm, asynchronous to every other clock
``scan_clk``                    south, x 4.1                     10 ns           test pin, shift mode only
=============================== ================================ =============== ==============================================

``core_clk`` and ``cfg_clk`` are one synchronous family, and the crossings of the register block are timed on
their aligned rising edges. The constraints define both clocks at their pins with the first rising edge at 0.
Any skew between the two pins at the chip therefore comes off the margins of those crossings. Each ``rx_clk_N`` clocks only the registers of its own
lane inside a partition, which also holds every crossing between that lane and ``core_clk``. No top register
is on an ``rx_clk``. The uncertainties and clock tree targets are given in the specification, Clocks and
modes, and the timing views carry the tree delay of every clock at each corner.

Resets
======

The resets are active low and asynchronous to every clock. Their minimum lengths, taken from the derivation
in the specification, Resets, are listed in the following table.

================= ============== ================================== ========================
Reset             Pin            Resets                             Minimum length
================= ============== ================================== ========================
``core_rst_n``    north          core logic of both levels          16 ``core_clk`` cycles
``cfg_rst_n``     north          register block                     4 ``cfg_clk`` cycles
``rx_rst_n_N``    west           lane N                             8 ``rx_clk_N`` cycles
================= ============== ================================== ========================

The specification, Resets, also states the effect of each reset alone and which clocks must run during it, and
the interface, Resets at the ports, gives the outputs while each reset is asserted. The constraints bound each
reset pin to 600 ps to the first stage of its synchronizers and set no hold requirement, so the chip need not
time the resets against any clock.

Port budgets
============

The constraints give each interface the external share in the following table, as maximum and minimum
delays outside the block. Every budget counts from the mean arrival of its clock at the block's registers,
not from the clock pin. The lanes reach only the partitions, so with the partitions as hardened blocks their
budget counts from the clock at the partition's ``rx_clk`` pin, and in flat timing from the partition
registers' mean.

============================== ===================================================== ============= ======= ================ ================
Interface                      Ports                                                 Clock         Edge    Input delay      Output delay
============================== ===================================================== ============= ======= ================ ================
Decoder egress                 ``egress_ready`` in, every other ``egress_*`` out     ``core_clk``  east    480 / 0 ps       480 / 0 ps
Flow control                   ``credit_return``, ``round_tick``                     ``core_clk``  north                    300 / 0 ps
Registers                      ``s_axi_*``, ``irq``                                  ``cfg_clk``   north   670 / 0 ps       670 / 0 ps
PHY lanes                      ``lane_data_N``, ``lane_ctrl_N``, ``lane_valid_N``    ``rx_clk_N``  west    350 / 0 ps
Scan inputs, functional mode   ``scan_in``, each on the clock of its chain           chain clock   south   10% of period
Shift mode                     ``scan_in``, ``scan_en``, the lane, egress and AXI    ``scan_clk``  all     3000 / 1000 ps   3000 / 0 ps
                               inputs, every output
============================== ===================================================== ============= ======= ================ ================

In the functional mode ``scan_in`` is static, and each bit is timed only so that the first flip-flop of
every chain stays checked. Its 10% of the period is 100 ps on the lane chains, 74.1 ps on ``core_clk`` and
148.1 ps for ``scan_in[32]`` on ``cfg_clk``. The resets keep their 600 ps bound in both modes. In the
constraints every input is driven by a BUFx4, the size of the chip's last repeater or buffer at each edge, and
every output drives 4.0 fF, the first repeater of a channel after about 20 um of wire. In the shift mode the
tester drives every input 1 ns after the shift edge at the earliest. The egress takes 65% of
the period outside, because the decoder array sits across the die behind an unretimed repeater channel.

Test mode and scan
==================

``test_mode`` at 1 replaces the root of every clock tree at both levels by ``scan_clk``, and ``scan_en`` at 1
selects the scan input of every flip-flop and the test enable of every clock gate. Both are static in each
mode. In the functional mode both must be held at 0, and ``scan_out`` is then held low by a gate on
``scan_en``. The ``rx_clk`` inputs may keep running while shifting, because each feeds only a clock mux that
selects ``scan_clk``.

The block has 40 chains, listed in the following table. ``scan_in[8p+7:8p]`` and ``scan_out[8p+7:8p]`` belong
to partition p, and bits 39 to 32 to the top. The lengths are those that the placement step stitched in the
current build, as its placement log of each level gives them.

============== ============== ================================ ===================
Chains         Level          Clock tree                       Flip-flops each
============== ============== ================================ ===================
8p to 8p+3     partition p    ``rx_clk`` of lanes 4p to 4p+3   2,259
8p+4 to 8p+7   partition p    ``core_clk``                     1,370 to 1,371
32             top            ``cfg_clk``                      107
33 to 39       top            ``core_clk``                     1,738 to 1,739
============== ============== ================================ ===================

Each chain stays on one clock tree, so no chain needs a lockup latch. The lane chains are the longest and
take about 22.6 us to load at 100 MHz. ``make scan-sim`` shifts through every chain of the routed netlists.

Partitions
==========

The top contains ``rx_port`` four times, as ``u_port0`` to ``u_port3``, and every copy is placed R0. The
placement of the partitions and banks is given in the following table, as the top's floorplan log of the
current build reports it.

============ ===================== =================== ===================== ==============
Partition    Origin (um)           Bank                Origin (um)           Orientation
============ ===================== =================== ===================== ==============
``u_port0``  3.024, 341.280        ``u_bank0.u_ram``   152.064, 354.240      MY
``u_port1``  3.024, 228.960        ``u_bank1.u_ram``   152.064, 241.920      MY
``u_port2``  3.024, 116.640        ``u_bank2.u_ram``   152.064, 129.600      MY
``u_port3``  3.024, 4.320          ``u_bank3.u_ram``   152.064, 17.280       MY
============ ===================== =================== ===================== ==============

The partition is 147.744 x 108.000 um. It has 144 signal pins on M4 at its west edge (the lanes) and 184 on
M4 at its east edge, and its ``VDD`` and ``VSS`` pins are horizontal M6 straps. It routes signals on M2 to M6,
and its abstract blocks M1 to M6. The partition's views in ``build/handoff/rx_port/`` are those that the top
was built with, and the top's own views already contain the four copies. The chip needs the partition's views
only to time or check the hierarchy below the top.

The banks are the kit's ``fakeram_256x128`` macros, for which the kit has no layout. The top's GDS holds an
empty cell of that name, which the chip must replace with the memory's layout. The kit models the banks at
the typical corner only, so the constraints derate their delays by 10% each way at the slow and fast corners,
and every figure that includes a bank is an estimate.

Results and open items
======================

The partition is signed off: its fourth whole sign-off run gave SIGNOFF PASS on the layout that the top holds.
The top's results, and every item still open, are listed in the Status table of the README with the run that
gave each figure, and the open items of sign-off stand with their figures in the pending list of the sign-off
configuration. The views that ``make handoff`` builds come from the current checkout.

The items in the following table bear on chip integration.

=========================================== ===========================================================================
Item                                        Effect at the chip
=========================================== ===========================================================================
Bump sites                                  The top's IR drop was judged with the mesh fed at the sites of Power;
                                            fewer or sparser feeds raise the drop.
Banks                                       ``fakeram_256x128`` has no layout in the kit and a typical view only; the
                                            top's GDS holds an empty cell of that name, and figures through the
                                            banks are estimates.
Partition scan paths                        The top's sign-off times each partition by its functional view, which
                                            carries no scan path; flat timing of the hierarchy covers those paths in
                                            the shift mode.
=========================================== ===========================================================================
