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
Layout              ``LEVEL.gds``                              ``v2-power-gds-LEVEL``       Routed DEF merged with the kit's cell layouts and, at the
                                                                                            top, with the partition's layout
Abstract            ``LEVEL.lef``                              ``handoff-inversion_stf``,   Abstract of the routed database with its signal and power
                                                               ``v2-power-views``           pins, every layer in use blocked over the whole outline
Timing views        ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``handoff-inversion_stf``,   Timing model of the routed database with extracted
                    ``LEVEL_fast.lib``                         ``v2-power-views``           parasitics, one corner per session, from the functional
                                                                                            constraints without driving cells, with ``scan_clk``
                                                                                            added and ``test_mode`` and ``scan_en`` left free
Netlist             ``LEVEL.v``                                ``v2-power-eco``             Routed netlist, tap and filler cells removed
Parasitics          ``LEVEL.spef``                             ``v2-power-eco``             Extracted from the routed and filled layout
Constraints         ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``    ``handoff-LEVEL``            Copies of the source constraints, which carry the written
                                                                                            reason for every exception
Written constraints ``LEVEL.func.resolved.sdc``,               ``handoff-LEVEL``            Written by the timer after it read the source constraints
                    ``LEVEL.shift.resolved.sdc``                                            on the routed database with its parasitics, at the slow
                                                                                            corner
Manifest            ``manifest.md5``                           ``handoff-LEVEL``            md5 sum of every view above, checked with ``md5sum -c`` in
                                                                                            the level's folder
=================== ========================================== ============================ ==========================================================

The released design is release 2.0, a new implementation of both levels, and ``make handoff`` builds its
views from each level's last stage, the threshold swaps on the routed layout (``build/flow_2_0/power/``).
Its outlines, pin positions, timing views and power differ from those of releases 1.0 to 1.2, which
``make handoff RELEASE=1.2`` (or ``1.1``, ``1.0``) still builds. Those layouts lack the fixes of five
defects at the ports that release 2.0 carries (the interface states the fixed behaviour), so chip
integration takes release 2.0.

The corners are the kit's SS, TT and FF libraries. The source constraints source the sign-off installation's
helper ``sdc.tcl``, which sets each port budget from a register clock pin at the clock's mean arrival. The
written constraints need no helper, because they hold those reference pins and delays as resolved on the
routed layout, but they lose the comments. The source file therefore stays the reference for every exception.
Note that the written constraints give the reference pins with ``-reference_pin``, which not every timer
reads.

The timing views of both levels are written from the functional constraints with ``scan_clk`` added as a
propagated clock, asynchronous to every other clock, and with ``test_mode`` and ``scan_en`` left free. One view
therefore carries the arcs of both modes: ``scan_in`` and ``scan_out`` on ``scan_clk`` for the shift mode and
on the chains' functional clocks for the functional mode, and the ``scan_clk`` pin carries the insertion of
the shift mode's trees. The views leave out the following, which a timer at the chip takes from the source
constraints, the netlist and the parasitics:

* the case analysis of each mode, so the chip's timer sets ``test_mode``, ``scan_en`` and, in the shift mode,
  the ``rx_clk`` pins itself,
* the driving cells and loads of the constraints, and the port budgets of the shift mode,
* every path exception that names an end point inside the level (the 600 ps bounds of the partition's
  crossings and reset synchronizers), so paths through those exceptions read tighter in the views than in the
  level's own timing.

Up to run 33 the hand-off views, and the partition views that the top's sign-off read, were written in the
functional mode alone, and their test pins carried no arcs.

Outline and pins
================

The block is a rectangle of 177.984 x 419.040 um with its origin at the lower left corner, as the abstract's
SIZE gives it. The four partitions stand in a column against the west edge, port 0 northmost, each with its
bank east of it, and the top's logic fills the east strip. The outline was fixed at RTL freeze and is derived in
the specification, Floorplan.

The signal pins lie on the edges listed in the following table. Positions are pin centres along the edge.

======= ====== ================================================== ===================================================
Edge    Layer  Ports                                              Position (um)
======= ====== ================================================== ===================================================
west    M4     ``rx_clk_N``, ``rx_rst_n_N``, ``lane_valid_N``,    y 5.2 to 413.8. Each pin is level with the partition
               ``lane_ctrl_N``, ``lane_data_N``                   pin that it feeds, lanes 4p to 4p+3 beside
                                                                  partition p
east    M4     ``egress_data[128p+127:128p]``,                    beside bank p, from bit 128p+127 in the north to
               ``egress_error[p]``                                ``egress_error[p]`` in the south. Quarter 0 spans
                                                                  y 315.8 to 414.3, quarter 1 212.1 to 310.7,
                                                                  quarter 2 108.4 to 207.0 and quarter 3 4.7 to 103.3
east    M4     ``egress_valid``, ``egress_ready``,                y 205.5 to 213.5 between partitions 1 and 2,
               ``egress_last``, ``egress_beat``, ``egress_round`` among the end pins of quarters 1 and 2
north   M5     ``core_clk``, ``core_rst_n``, ``cfg_clk``,         x 141.1 to 177.8 over the east strip, in this order
               ``cfg_rst_n``, ``credit_return``, ``round_tick``,  from the west
               ``irq``, ``s_axi_*``
south   M5     ``scan_clk``, ``scan_en``, ``test_mode``,          x 4.1 to 176.9, ``scan_in`` from 10.4 to 92.6 and
               ``scan_in``, ``scan_out``                          ``scan_out`` from 94.7 to 176.9
======= ====== ================================================== ===================================================

The router takes M2 to M7 for the top's signals and M4 to M7 for its clock trees, and the power mesh is on M8
and M9. The abstract blocks M1 to M9 over the whole outline, so the chip reaches the block only at its pins and
routes nothing across it.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at the slow corner. Both are pins on M9, vertical
stripes 0.8 um wide over the full height of the block, one pair every 4.32 um with the stripes of a pair
0.6 um apart, so that a 16 um bump pad covers three or four stripes of its rail. Below M9 the top has 1.6 um
M8 straps, one pair every 17.28 um outside the partitions and one strap in each gap between two pins of the
other rail over them. The partitions' M6 power pins meet the M9 stripes through via stacks, and each bank's
M4 rails reach M8 through M5 straps. The grid layers are tabled in the specification, Power grid and IR drop.

The IR-drop figures assume chip bump sites as listed in the following table, as the specification states in
Power grid and IR drop. The feed points are generated from the top's routed layout into its sign-off
configuration, and the table gives their count in the current configuration. Each site is a 16 um pad that
feeds every M9 stripe of its rail under it, at points 4 um apart along the stripe.

======= ========================== ============================ ======= =========================
Rail    Columns, x from west edge  Rows, y from south edge      Sites   Feed points
======= ========================== ============================ ======= =========================
VDD     0, 50, 100 and 150 um      25 to 375 um, every 50 um    32      520
VSS     0, 50, 100 and 150 um      50 to 400 um, every 50 um    32      520
======= ========================== ============================ ======= =========================

The two rails therefore alternate every 25 um along each column. The strip of lane buffers along the west edge
is fed only by the M9 stripes above it, so the chip must place bumps, or a strap of its own, over that edge.
Feeding the stripes less densely than these sites raises the drop above the block's limit.

The static IR-drop limit of 3% per rail (18.9 mV) is shared between the block's levels, 0.5% (3.15 mV) inside a
partition and 2.5% (15.75 mV) at the top, because their drops add. The block therefore takes the whole 3% below
its M9 feed areas. Any drop in the chip's grid, bumps and package above those areas comes on top of it and must
be budgeted by the chip. The measured drops are listed in Results and open items. The specification estimates the block's current at about 290 mA at 0.63 V, with each SRAM counted at
6 mW.

The chip can budget the block's power from the following table, which gives release 2.0's figures from the
sign-off power check with the sustained workload's activity, at TT (25 C) and at SS, 0.63 V, 100 C. Each
SRAM counts at 6 mW on top of its kit model's own figure, as the specification counts it. The SRAM model has
one corner, so its figure is the same at both. The block's total at TT is the top's sign-off figure, which
holds the four partitions by their own run. At SS the top's run counts the partitions by their Liberty alone,
so the total adds four partition figures to it.

============================== ======== ============ ============= =====================
Part                           Corner   Power (mW)   Leakage (mW)  Leakage, release 1.2
============================== ======== ============ ============= =====================
one partition                  TT       16.09        0.026         0.030
one partition                  SS       13.11        0.241         0.259
top's own cells                TT       18.29        0.056         0.083
top's own cells                SS       15.42        0.432         0.593
four SRAMs, model and 6 mW     TT, SS   39.08        0.516         0.516
whole block                    TT       121.73       0.675         0.719
whole block                    SS       106.95       1.910         2.146
============================== ======== ============ ============= =====================

The whole block leaks 1.91 mW at SS, 100 C, of which the SRAM models are 0.52 mW. The figures come from
the sign-off runs 129 and 130 and the hot measurements 131 and 132 of the run table.

Clocks
======

The clocks enter at the pins listed in the following table.

=============================== ================================ =============== ==============================================
Clock                           Pin                              Period          Source and relation
=============================== ================================ =============== ==============================================
``core_clk``                    north, x 141.1                   740.7 ps        chip PLL, 1.35 GHz
``cfg_clk``                     north, x 141.8                   1481.4 ps       ``core_clk`` / 2 from the chip clock
                                                                                 controller, rising edges aligned with
                                                                                 ``core_clk``
``rx_clk_0`` to ``rx_clk_15``   west, beside partition N/4       999.7 ps        PHY clock recovery of lane N, 1.0 GHz
                                                                                 +/-300 ppm, asynchronous to every other clock
``scan_clk``                    south, x 4.1                     10 ns           test pin, shift mode only
=============================== ================================ =============== ==============================================

``core_clk`` and ``cfg_clk`` are one synchronous family, and the crossings of the register block are timed on
their aligned rising edges. The constraints define both clocks at their pins with the first rising edge at 0.
Any skew between the two pins at the chip therefore comes off the margins of those crossings. Each
``rx_clk_N`` clocks only the registers of its own lane inside a partition, which also holds every crossing
between that lane and ``core_clk``. No top register is on an ``rx_clk``. The uncertainties are given in the
specification, Clocks and modes, and the timing views carry the tree delay of every clock at each corner.

The chip delivers each clock to the block's pin, and the block's trees take it from there to the registers.
Every port budget counts from the mean arrival of its clock at the block's registers, which is the clock at
the pin plus the block's own insertion. The chip must therefore balance the registers that it places across
an interface (the decoder's egress registers, the receivers of ``credit_return`` and ``round_tick``, and the
register master) to that point, or charge any difference to the share outside the block. The block's trees
are built to the targets in the following table, and the measured figures are listed in Results and open
items.

=============================== ================================= ===================================================
Clock                           Target inside the block           Note for the chip
=============================== ================================= ===================================================
``core_clk``                    insertion at most 640 ps, skew    balance the interface registers to the pin plus the
                                120 ps across the hierarchy and   insertion of the timing views
                                60 ps within a partition
``cfg_clk``                     registers' mean within 10 ps of   drive edge-aligned with ``core_clk`` and balanced
                                the ``core_clk`` registers' mean  to its pin
``rx_clk_N``                    insertion at most 380 ps, skew    no balance needed, since each lane clock is
                                60 ps                             asynchronous and its budget counts from the
                                                                  partition's registers
``scan_clk``                    legs to every clock mux balanced  drive from the tester pin, shift mode only
                                as one tree
=============================== ================================= ===================================================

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

The resets need no order. Each can be asserted and released alone, at any time, or together with the others.
During each reset the clocks of the domains that it clears must run, as listed in the following table, because
every flip-flop takes its reset synchronously from a synchronizer on its own clock.

================= ========================================================================================
Reset             Clocks that must run while it is asserted
================= ========================================================================================
``core_rst_n``    ``core_clk``, every ``rx_clk_N`` (the lane write sides) and ``cfg_clk`` (the AXI ready
                  outputs)
``cfg_rst_n``     ``cfg_clk``
``rx_rst_n_N``    ``rx_clk_N`` and ``core_clk``
================= ========================================================================================

A lane whose clock was stopped during a core reset must be reset again by its own ``rx_rst_n_N`` once its
clock runs. The register interface accepts transfers once ``cfg_rst_n`` and ``core_rst_n`` have both been
released, and after a core reset software sets BASE, if needed, and writes PORT_INIT for each port. A port
sends its first credit only once its lanes are locked and aligned, so software need not wait for LANE_LOCK
before the PORT_INIT, and a lane reset before then costs nothing. A port whose aligned bit in PORT_STATE
stays 0 receives no credit and raises no interrupt. The specification, Resets, states the effect of each reset alone, and the interface, Resets at the ports, gives
the outputs while each reset is asserted. The constraints bound each reset pin to 600 ps to the first stage of
its synchronizers and set no hold requirement, so the chip need not time the resets against any clock.

Decoder egress
==============

The egress is a 512-bit valid and ready interface on ``core_clk`` with a ready latency of two cycles.
``egress_ready`` is registered on entry, a beat is presented in cycle n only if ``egress_ready`` was 1 in cycle
n-2, and every beat presented must be taken. A decoder that lowers ``egress_ready`` in cycle n therefore still
takes the beats of cycles n and n+1. The latency lets ``egress_ready`` reach one flop only, because the 480 ps
outside leave 238 ps inside, in which a ready that steers the 512 output flops cannot be met. The beats and
the handshake are specified in the interface, Decoder egress.

Port budgets and constraint exceptions
======================================

The constraints give each interface an external share, as maximum and minimum delays outside the block. Every
budget counts from the mean arrival of its clock at the level's registers, not from the clock pin. The clocks
and their uncertainties are those of the specification, Clocks and modes. In the tables below, "max delay, no
hold" stands for a maximum delay with the clock latency ignored together with a hold false path on the same
paths. The following table lists every budget and exception of the top, in the functional mode (func), the
shift mode (shift), both modes (both) and the timing views (views).

===== ====================== ================================== ========================== ====================================================
Mode  Constraint             Objects                            Value                      Reason
===== ====================== ================================== ========================== ====================================================
both  case analysis          ``test_mode``                      0 in func, 1 in shift      Functional roots through the clock muxes, or
                                                                                           ``scan_clk`` at every root
both  case analysis          ``scan_en``                        0 in func, 1 in shift      Scan flip-flops take their functional input, or
                                                                                           their scan input
shift case analysis          ``rx_clk_*``                       0                          The PHY clocks may run while shifting, but each
                                                                                           feeds only a partition clock mux, which selects
                                                                                           ``scan_clk``. The partitions' views still show
                                                                                           ``rx_clk`` as a live clock pin, so the ports are
                                                                                           held at 0 to stand for that selection
both  derate                 every cell and net                 0.95 early, 1.05 late      On-chip variation of 5%
both  derate                 ``fakeram_256x128`` cells          0.90 early, 1.10 late      The bank model has a typical view only, which the
                                                                                           slow and fast corners use, so it carries 10% each
                                                                                           way for the missing corners
both  driving cell           every input, clocks included       BUFx4                      The size of the last repeater of the decoder channel
                                                                                           and of the chip's buffers at the other edges. Left
                                                                                           out when a timing view is written
both  load                   every output                       4.0 fF                     The first repeater of a channel (BUFx4, 0.5 fF)
                                                                                           after about 20 um of M4 to M5 wire at 0.17 fF/um
func  input and output delay ``egress_ready`` in, every other   480 / 0 ps on ``core_clk`` 65% of the period outside, for the unretimed
                             ``egress_*`` out                                              repeater channel to the decoder array
func  output delay           ``credit_return``, ``round_tick``  300 / 0 ps on ``core_clk`` North-edge budget of the specification
func  input and output delay ``s_axi_*``, ``irq``               670 / 0 ps on ``cfg_clk``  North-edge budget of the specification
func  input delay            ``lane_data_N``, ``lane_ctrl_N``,  350 / 0 ps on ``rx_clk_N`` West-edge budget of the specification. No top
                             ``lane_valid_N``                                              register is on an ``rx_clk``, and the sign-off
                                                                                           helper counts no register inside a hardened block,
                                                                                           so the budget counts from the clock at the
                                                                                           partition's ``rx_clk`` pin, and in flat timing from
                                                                                           the partition registers' mean arrival
func  input delay            ``scan_in[8p+3:8p]``               100 / 0 ps on the chain's  ``scan_in`` is static in this mode. Each bit is
                                                                ``rx_clk``                 timed on the clock of the chain that it starts, with
                                                                                           10% of that period outside, so that the first SI pin
                                                                                           of every chain stays checked without a false path
func  input delay            ``scan_in[8p+7:8p+4]``,            74.1 / 0 ps on             As for the lane chains
                             ``scan_in[39:33]``                 ``core_clk``
func  input delay            ``scan_in[32]``                    148.1 / 0 ps on            As for the lane chains
                                                                ``cfg_clk``
func  case analysis          ``scan_clk``                       0                          The tester holds ``scan_clk``, which runs in the
                                                                                           shift mode alone. It reaches the partitions'
                                                                                           ``scan_clk`` pins without a mux at this level
func  output delay           ``scan_out``, bits split as for    50, 37.0 or 74.1 ps / 0    Every ``scan_out`` is held at 0 by its ``scan_en``
                             ``scan_in``                        ps on the chain's clock    gate, but the gates of the partitions' chains lie
                                                                                           inside them, and their timing views carry the arcs
                                                                                           of both modes. Each bit is timed on the clock of the
                                                                                           chain that it ends. The chip takes nothing from a
                                                                                           held output, so 5% of the period is kept outside
both  max delay, no hold     from ``core_rst_n``,               600 ps                     The raw resets may change at any time and reach only
                             ``cfg_rst_n``, ``rx_rst_n_*``                                 the first stages of the top's reset synchronizers
                                                                                           and the reset pins of the partitions, which
                                                                                           synchronize them inside, so they are bounded like
                                                                                           crossings. Asynchronous reset inputs carry no hold
                                                                                           requirement
shift input delay            ``scan_in``, ``scan_en``, lane     3000 / 1000 ps on          The tester pads and the route across the chip take
                             inputs, ``egress_ready``, AXI      ``scan_clk``               30% of the shift period. The tester drives every
                             inputs                                                        input 10% of the period after the shift edge at the
                                                                                           earliest. The functional data ports get the same
                                                                                           budget, because the chains toggle them
shift output delay           every output                       3000 / 0 ps on             As for the inputs. The tester strobes the outputs
                                                                ``scan_clk``               with no hold time
shift false path, hold       every register clock pin to the D                             ``scan_en`` is 1, so every flip-flop takes SI and
                             pin of every edge-triggered                                   none takes D. The functional mode times these paths,
                             register                                                      and ports keep their hold. See below
views clock and case         ``scan_clk``, ``test_mode``,       ``scan_clk`` propagated,   One view serves both modes.
      analysis               ``scan_en``                        10 ns, ``test_mode`` and   ``scan_clk`` is asynchronous to the other clocks
                                                                ``scan_en`` free
===== ====================== ================================== ========================== ====================================================

The following table lists those of the partition.

===== ====================== ================================== ========================== ====================================================
Mode  Constraint             Objects                            Value                      Reason
===== ====================== ================================== ========================== ====================================================
both  case analysis          ``test_mode``                      0 in func, 1 in shift      As at the top
both  case analysis          ``scan_en``                        0 in func, 1 in shift      As at the top
both  derate                 every cell and net                 0.95 early, 1.05 late      On-chip variation of 5%
both  driving cell           every input, clocks included       BUFx4                      The top's west strip buffers the lanes and its logic
                                                                                           column the east-edge ports. Left out when a timing
                                                                                           view is written, because a driving cell on the clock
                                                                                           port would be counted into every arc
both  load                   every output                       3.0 fF                     One buffer or flop input at the top (about 0.6 fF)
                                                                                           after some 10 um of M4 to M5 wire at 0.17 fF/um
func  input delay            ``lane_data_L``, ``lane_ctrl_L``,  350 / 0 ps on ``rx_clk_L`` The top's lane budget, because the west strip adds
                             ``lane_valid_L``                                              only a buffer of a few tens of picoseconds
func  input and output delay ``wr_ready``, ``ctrl_*`` in, other 444.4 / 0 ps on            Registered on both sides. 60% of the period outside
                             ``wr_*`` and ``stat_*`` out        ``core_clk``               holds the route across the bank to the top's flops,
                                                                                           the skew between the levels and the top's setup
func  input delay            ``scan_in[3:0]``                   100 / 0 ps on the chain's  As at the top
                                                                ``rx_clk``
func  input delay            ``scan_in[7:4]``                   74.1 / 0 ps on             As at the top
                                                                ``core_clk``
func  output delay           ``scan_out[3:0]``,                 100 / 0 ps on the chain's  ``scan_out`` is held at 0 by its
                             ``scan_out[7:4]``                  ``rx_clk``, 74.1 / 0 ps on ``scan_en`` gate. The view is written with
                                                                ``core_clk``               ``scan_en`` free, so that it serves the shift mode
                                                                                           too, where each bit leaves on the clock of the chain
                                                                                           that it ends. It gets the scan inputs' budget
both  max delay, no hold     from ``core_rst_n`` and            600 ps                     The raw resets may change at any time and reach only
                             ``rx_rst_n_*`` to the first stages                            those first stages, so each is bounded like a
                             of their reset synchronizers, on                              crossing and has no hold. They stay free while
                             ``core_clk`` and on each                                      shifting, so the shift mode keeps the bound
                             ``rx_clk``
func  max delay, no hold     last stage of the core reset       600 ps                     The synchronized core reset clears each lane's write
                             synchronizer to the first stages                              side through that lane's ``rx_clk`` synchronizer, an
                             of the ``rx_clk`` reset                                       asynchronous crossing
                             synchronizers
func  max delay, no hold     ``write_gray`` of each buffer to   600 ps                     Gray write pointer, one bit changes per write. The
                             its three-stage ``core_clk``                                  bound keeps launch to first stage within the
                             synchronizer                                                  specification's 600 ps
func  max delay, no hold     ``read_gray`` of each buffer to    600 ps                     Gray read pointer, bounded as the write pointer
                             its two-stage ``rx_clk``
                             synchronizer
func  max delay, no hold     ``overflow_toggle`` of each buffer 600 ps                     Flips at most once per ``rx_clk`` cycle and takes
                             to its three-stage ``core_clk``                               the port down on its first change
                             synchronizer
func  max delay, no hold     lock of each lane receiver to its  600 ps                     Lane lock level, bounded as a crossing
                             three-stage ``core_clk``
                             synchronizer
func  max delay, no hold     buffer storage (``entries``) to    600 ps                     A word is read only once the synchronized write
                             the ``core_clk`` head register                                pointer shows it, at least three core cycles after
                             (``head_word``, ``head_marker``)                              its write, so the path is bounded instead of timed
                                                                                           against unrelated edges. The word is stable for
                                                                                           cycles before and after capture
shift input delay            ``scan_in``, ``scan_en``, lane     3000 / 0 ps on             As at the top. The partition's shift inputs come
                             inputs, ``wr_ready``, ``ctrl_*``   ``scan_clk``               from the top and count from 0 ps
shift output delay           every output                       3000 / 0 ps on             As at the top
                                                                ``scan_clk``
shift false path, hold       every register clock pin to the D                             As at the top. See below
                             pin of every edge-triggered
                             register
views clock and case         ``scan_clk``, ``test_mode``,       as at the top              As at the top
      analysis               ``scan_en``
===== ====================== ================================== ========================== ====================================================

The runs recorded up to run 33 were made with views written in the functional mode alone, and the top's
sign-off then found the 32 ``scan_out`` bits that the partitions drive unconstrained.

The shift mode's hold false path into D pins is the only exception that lies inside one clock, ``scan_clk``. It
rests on every flip-flop of the layout being a scan flip-flop whose SE pin is ``scan_en``, so that none
captures D while shifting. The floorplan check (``make check-floorplan``, which CI runs on the placed layout of
each level) holds this with the following checks:

* no flip-flop without scan, which fails on any placed instance of the kit's plain DFF cells,
* every scan flip-flop's SE reaches ``scan_en``, directly or through buffers and an even number of inverters,
  which repair may have inserted,
* every scan flip-flop on exactly one chain, each chain from ``scan_in[b]`` to ``scan_out[b]`` on one clock
  tree.

The scan shift simulation (``make scan-sim``) backs it on the routed netlists: with ``scan_en`` at 1 it shifts
a pattern of its own through every chain and fails on a wrong length or a wrong bit. The functional mode times
every one of the excepted paths into D with its hold requirement. Note that the check finds plain flip-flops by
the kit's DFF cell names. The RTL has no flip-flop with an asynchronous set or clear, so the kit's cells of
that kind, which the check does not look for, are not used.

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
``u_port0``  3.024, 315.360        ``u_bank0.u_ram``   141.264, 324.000      MY
``u_port1``  3.024, 211.680        ``u_bank1.u_ram``   141.264, 220.320      MY
``u_port2``  3.024, 108.000        ``u_bank2.u_ram``   141.264, 116.640      MY
``u_port3``  3.024, 4.320          ``u_bank3.u_ram``   141.264, 12.960       MY
============ ===================== =================== ===================== ==============

The partition is 136.944 x 99.360 um. Its pins lie on the edges listed in the following table. It routes
signals on M2 to M6, and its abstract blocks M1 to M6.

======= ====== ================================================================== ======
Edge    Layer  Ports                                                              Pins
======= ====== ================================================================== ======
west    M4     ``rx_clk_L``, ``rx_rst_n_L``, ``lane_valid_L``, ``lane_ctrl_L``,   144
               ``lane_data_L``, each lane beside its own fence, lane 0 northmost
east    M4     ``core_clk``, ``core_rst_n``, ``wr_*``, ``ctrl_enable``,           184
               ``stat_*``, ``scan_clk``, ``test_mode``, ``scan_en``,
               ``scan_in``, ``scan_out``
core    M6     ``VDD`` and ``VSS``, horizontal straps across the partition
======= ====== ================================================================== ======

The partition's views in ``build/handoff/rx_port/`` are those that the top was built with, and the top's own
views already contain the four copies. The chip needs the partition's views only to time or check the
hierarchy below the top.

The banks are the kit's ``fakeram_256x128`` macros, for which the kit has no layout. The top's GDS holds an
empty cell of that name, which the chip must replace with the memory's layout. The kit models the banks at
the typical corner only, so the constraints derate their delays by 10% each way at the slow and fast corners,
and every figure that includes a bank is an estimate.

Results and open items
======================

Both levels are signed off in every release. Release 2.0, the released design, was signed off in one
``make signoff`` run on the swapped layouts of runs 129 and 130, with their hot measurements 131 and 132.
Release 1.0 was signed off on the layouts of runs 40 and 38, release 1.1 on its ECO layouts in one release
run (runs 55 and 56), and release 1.2 on its power ECO layouts in a release run (runs 76 to 79). Each gave
SIGNOFF PASS at both levels with nothing pending. The views that ``make handoff`` builds come from the current checkout,
and ``make check-views`` compares them with their layouts.

The figures that bear on integration are listed in the following table, with the run that gave each. Runs are
numbered as in the run table, and flat timing and the clock check are the project's own scripts, run on the
layout of the run named.

=============================================== ======================= ===================================== ==========
Figure                                          Target                  Measured                              Run
=============================================== ======================= ===================================== ==========
``core_clk`` insertion at the registers, flat,  at most 640 ps          477.4 ps                              130
SS
``core_clk`` skew across the hierarchy, SS      at most 120 ps          38.2 ps flat, 69.2 ps with the        130
                                                                        partitions by their views
``core_clk`` skew within a partition            at most 60 ps           26.8 ps                               129
``rx_clk`` insertion and skew, flat             at most 380 and 60 ps   351.2 and 39.2 ps                     130
``rx_clk`` insertion and skew, partition        at most 380 and 60 ps   231.4 and 39.2 ps                     129
Static IR drop, partition                       0.5%                    VDD 0.31%, VSS 0.27%                  129
Static IR drop, top, at the bump sites          2.5%                    VDD 1.09%, VSS 1.16%                  130
Setup and hold slack, partition, sign-off       met                     +16.1 and +6.8 ps                     129
Setup and hold slack, top, sign-off             met                     +8.7 and +8.4 ps                      130
Flat timing, both modes, SS and FF              met                     worst setup +7.8 ps, hold +8.0 ps     130
Leakage at SS, 100 C                            the release's goals,    partition 0.241, top 0.947 mW         131, 132
                                                0.259 and 1.108 mW
=============================================== ======================= ===================================== ==========

The items in the following table bear on chip integration.

=========================================== ===========================================================================
Item                                        Effect at the chip
=========================================== ===========================================================================
Bump sites                                  The top's IR drop was judged with the mesh fed at the sites of Power;
                                            fewer or sparser feeds raise the drop.
Banks                                       ``fakeram_256x128`` has no layout in the kit and a typical view only; the
                                            top's GDS holds an empty cell of that name, and figures through the
                                            banks are estimates.
Partition scan paths                        The partitions' views carry the scan paths on ``scan_clk`` as well as the
                                            functional arcs, so the top's sign-off times them in both modes.
Shift-mode clocks                           The top's registers shift after the partitions' (about 97 to 186 ps at
                                            SS, 68 to 105 ps at FF, flat timing of run 130), so a chip that shifts
                                            this block with others must balance to the later of the two.
=========================================== ===========================================================================
