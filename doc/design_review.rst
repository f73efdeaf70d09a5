.. ============================================================================
.. design_review.rst  --  faults found in the plan and their cover
.. ============================================================================

=============================
inversion-stf design review
=============================

.. sectnum::
   :suffix: .

Findings
========

Before design work the plan was worked through, case by case, against the customer requirements, and every
fault that could be shown with a failing case was fixed in the plan. Rows 1 to 14 come from that review, and
rows 15 to 19 from a second review of the changed architecture. Rows 20 to 27 come from the two protocol
models, whose counterexamples are given at full size in Protocol models, Findings and decisions. Rows 28 and
29 were found by reading the RTL after its freeze, row 30 by a testbench probe of row 28, and rows 31 and 32 by
a probe of the release latency in the paced runs. The findings
are listed in the following table with their severity, their fix and the runs that cover them.

=== ======== ============================================ ============================================ ============================================== =============
No. Severity Failing case                                 Fix                                          Covered by                                     Status
=== ======== ============================================ ============================================ ============================================== =============
1   high     Credits counted bank slots only. A raw round Two counters per port, slots owed and        ``test=ppm_plus``, ``test=ppm_minus``,         model passes,
             is 40 flits in 54 link cycles and a 2-flit   ingress space F = 11, one taken from each    ``test=workload`` with their overflow          bench passes
             sparse slice costs four writes, so a board   per credit. F and the largest turnaround are assertions. ``proto/credit_messages.m``:
             with 64 credits ran up to about 48 slices    derived in the specification.                ingress overflow, credit conservation.
             ahead of its bank and overflowed the 64-word
             lane buffers within a few rounds.
2   high     A slot credit returned as each slice was     Slot credits return, and base advances, only ``test=stalls`` (long stall inside a readout   model passes,
             read let a board send round base+8 during a  when the readout of the round completes.     while boards hold credits).                    bench passes
             stalled readout, into the slot still holding                                              ``proto/credit_messages.m``: slot ownership.
             round base.
3   high     Crediting each received slice leaked credits A slot credit returns once, at readout,      ``test=errors`` (CRC and window errors under   model passes,
             for slices lost in a lane reset, and CRC or  whether or not its slice arrived. A discard  load), ``test=reinit`` (lane reset in          bench passes
             window discards could loop at full link      returns ingress space only. A lock loss      mid-traffic, then re-initialization).
             rate.                                        takes the port down until it is              ``proto/credit_messages.m``: credit
                                                          re-initialized.                              conservation with discards and lane resets.
4   high     With the top tree balanced to the            The top balances to the partitions' mean     Flat timing script and clock script on routed  flow run
             partitions' clock pins, partition registers  register arrival, pin delay plus the         parasitics at both corners (flow runs, first   passes
             arrived about 300 ps after the top's,        partition's own insertion.                   full pass).
             against 120 ps of skew.
5   medium   With one or two engines, an engine held its  A write queue of two finished slices frees   ``test=workload`` at the chosen                bench passes
             slice until its words were written, and a    the engine. ``ENGINE_COUNT`` is chosen among ``ENGINE_COUNT``, ``FIGURE round_cycles`` at
             56-index sparse slice takes 10 cycles, so    the values that meet the rate, as tabled in  most 64.
             the round rate was missed.                   the specification.
6   medium   ``release_latency`` taken over every round   Contended rounds are defined, marked and     ``test=paced_plus`` and ``test=paced_minus``,  bench passes
             included rounds that waited behind an        left out, and a paced run measures the       ``FIGURE release_latency`` at most 24.
             earlier readout, so the 24-cycle bound       figure.
             failed by definition.
7   medium   A two-entry egress skid behind a registered  The egress has a ready latency of two        ``test=stalls`` (ready low for one cycle at    bench passes
             ready lost a beat when three reads were in   cycles. The skid holds the reads in flight   every beat, while a readout starts and for
             flight.                                      when the registered ready falls, plus one,   500 cycles), skid overflow assertion.
                                                          derived from the read pipeline.
8   medium   A duplicate slice inside the window          The presence bit is checked at word 0, and a ``test=errors`` (duplicate slices, including   model passes,
             overwrote the first copy.                    duplicate raises its error and is discarded. one directly after the first copy).            bench passes
                                                                                                       ``proto/bank_pipeline.m``: data.
9   medium   A core reset alone left boards with stale    After a core reset no port sends credits     ``test=resets`` (core and cfg resets alone in  bench passes
             credits and round numbers, and a ``cfg_clk`` until its start round is set. Control copies mid-traffic, each followed by an access in the
             reset alone changed timed controls in        on ``core_clk`` change only on an            first cycle after it), ``test=reinit``.
             mid-cycle.                                   edge-detected write strobe, and a cfg reset
                                                          leaves them.
10  medium   At sign-off, registers on port paths may lie Port registers within 30 ps of their clock's Sign-off clock check and the clock script      flow run
             only 37 ps (5% of the period) from their     mean at both levels. The egress quarters and (flow runs, first full pass).                  passes
             clock's mean, while the plan allowed 120 ps  ready flop hang on one branch.
             and 60 ps.
11  medium   At about 2 W/mm2, point feeds at bumps 50 um The M8 and M9 mesh is fed across pad-sized   Sign-off IR-drop check at both levels with the flow run
             apart dropped about 3.5%, over the whole 3%  areas. The budget is shared as 0.5% in a     planned feeds (first full pass).               passes at both
             budget.                                      partition and 2.5% at the top.                                                              levels
12  medium   The supplied SRAM model ORs each write into  The bank wrapper has its own model with a    ``test=workload`` (more than eight rounds) on  bench passes
             the old word, so the ninth round read round  plain write.                                 RTL and netlists, ``test=wrap``.
             0 OR round 8.
13  low      Counters on ``cfg_clk`` missed one-cycle     Events are counted on ``core_clk``.          ``test=registers`` (back-to-back error events  bench passes
             core events.                                                                              read through the registers).
14  low      A 185 x 445 um die gives the top 50%         Top utilization is defined in the            Utilization script at the start of placement.  flow run
             utilization, not 62%.                        specification. At 62% the east strip is                                                     passes
                                                          about 26 um, with a logic column of about 7
                                                          um beside each bank.
15  high     A late slice of a round released by the      A round is closed from the moment its        ``test=timeout`` (word 0 before a timeout      model passes,
             timeout passed the 3-bit slot check and was  release starts, and every staged write       release and words 1 to 3 during the readout,   bench passes
             stored as data of the round eight later,     rechecks the full 16-bit round number.       with ``egress_ready`` high and with it low for
             which shares its slot. The bank pipeline                                                  several beats). ``proto/bank_pipeline.m``:
             model repeats it without the recheck: word 0                                              data, round order.
             is written as round r is released, words 1
             to 3 wait out the readout and mark the slice
             present in round r+8. With a decoder stall
             they land in the slot under readout.
16  high     One bit error in a header's length field     Header flits carry a control code on all     ``test=errors`` (length field and single-lane  bench passes
             broke framing for the following slices and   four lanes, a slice starts wherever at least header code errors). The models leave out the
             the count of ingress space.                  two lanes show it, and every recognized      flit level.
                                                          header yields one slice and one unit of
                                                          ingress space.
17  medium   Deskew could pair marker k on one lane with  Markers must fall within an acceptance       ``test=ppm_plus`` and ``test=ppm_minus`` (12   bench passes
             marker k+1 on another.                       window of 24 core cycles, and the marker     words of skew), ``test=reinit`` (re-alignment
                                                          spacing of 256 words is far above twice the  after lock loss).
                                                          window.
18  high     After a port re-initialization the credits   A start round ahead of base is shared with   ``test=reinit``. ``proto/credit_messages.m``:  model passes,
             given to the board did not match the rounds  the board. Credits are withheld until base   slot ownership, credit conservation.           bench passes
             in the window. In the message model, a port  reaches it, and a start round already passed
             brought up at PORT_INIT with S = base + 1    is rejected.
             was credited one round beyond the window.
19  medium   An asynchronously asserted reset reached     Every reset is synchronized in assertion and ``test=resets`` (each reset alone and together bench passes
             flops in the middle of a cycle, on paths     release, and functional flops take a         at its minimum length, from a random state, in
             that static timing does not see.             synchronous reset.                           each cycle of a crossing). Sign-off crossing
                                                                                                       check.
20  high     Port 0 sent round R and was taken down by a  A start round equal to base counts as passed ``test=reinit`` (this case).                   model passes,
             lane reset. Round R was released by the      once the release of base has started, and    ``proto/credit_messages.m``: slot ownership,   bench passes
             timeout, and PORT_INIT for port 0 with S = R such a PORT_INIT is rejected with            credit conservation.
             was written during its stalled readout. The  ``init_reject``.
             port came up at once with 64 slot credits,
             the completion added 8, and the board held
             credits one round beyond the window.
21  high     PORT_INIT for an UP port 0 with S = R, after An accepted PORT_INIT clears the port's      ``test=reinit`` (rounds R to R+7 must come     model passes,
             it had written rounds R to R+7, reloaded 64  presence bits in every slot except the one   from the resent copies).                       bench passes
             slot credits while its presence bits were    under readout and drops its words waiting    ``proto/credit_messages.m``: slot ownership,
             still set. Each of those readouts added 8    for the bank. The resent rounds raise no     credit conservation.
             again, and the board fell two rounds behind  duplicate error.
             base.
22  medium   A PORT_INIT that met a readout completion    S is compared with base after a completion   ``test=reinit`` (PORT_INIT in the cycle of a   model passes,
             compared S with the old base. Base could     in the same cycle, and the port goes UP in   completion). ``proto/credit_messages.m``:      bench passes
             then pass S, and the port waited in PENDING  that cycle, also at the PORT_INIT itself     credit conservation, liveness.
             for a full wrap of the round number.         when S equals base. The board is restarted
                                                          with S before PORT_INIT is written.
23  medium   A header lost on three lanes left its        A framing event takes an UP port down, and   ``proto/credit_messages.m``: credit            model passes,
             payload flits outside any slice. They were   software re-initializes it.                  conservation, with every loss tied to a port-  bench passes
             dropped as framing events, the slice never                                                down event. ``test=errors``, port 0 (header
             returned its ingress space, and after F such                                              code lost on three lanes of the port's first
             losses the port got no credit while nothing                                               slice after a PORT_INIT), since release 1.1.
             showed why.
24  low      A header-only slice whose header code is     Release 1.1: the lost header flit is itself  ``test=errors``, port 2: a header-only slice   closed in
             lost on three or more lanes raises no event  a flit outside a slice, so it is a framing   loses its header code on three lanes, and the  1.1, bench
             and leaks one unit of ingress space until    event and the port goes down (row 28's fix). port must go DOWN and come back by PORT_INIT.  passes
             the next PORT_INIT.                          A header lost directly after a malformed
                                                          header is still dropped with that slice, and
                                                          the discard of that slice shows in
                                                          DISCARD_COUNT_p.
25  medium   The plan counted three registers in the      Four registers in the loop. ``wr_ready`` is  ``test=stalls`` and ``test=workload`` with a   model passes,
             ``wr_ready`` loop and left out the top's     1 only while the fill after the cycle is at  staging overflow assertion.                    bench passes
             input register. The bank pipeline model      most 5, and the staging holds 10 words.      ``proto/bank_pipeline.m``: staging overflow,
             overflows its staging when ready is 1 at one                                              at model size only.
             word more of fill than the loop allows.
26  low      A board that held its credits while its      The slot counter is 10 bits wide and         ``test=timeout`` (a board that holds its       bench passes
             rounds were released by the timeout drove    saturates at 1023, which counts a lag of up  credits through several timed-out rounds). Not
             its slot counter past 64, by 8 per round,    to 119 rounds exactly and beyond that        covered by the models.
             and the plan gave the counter no width.      withholds credits.
27  medium   With no port UP, base stopped moving, and a  While no other port is UP, the start round   ``test=reinit`` (every port down, then         model passes,
             port given a start round ahead of base       must equal base, and the port then goes UP   bring-up at base).                             bench passes
             stayed PENDING for ever.                     at the PORT_INIT.                            ``proto/credit_messages.m``: liveness, which
                                                                                                       holds because such a PORT_INIT is always
                                                                                                       possible.
28  medium   Found by reading the frozen RTL: a payload   Release 1.1: every flit outside a slice      ``test=errors``, port 1: a raw slice loses its closed in
             flit outside any slice raises a framing      after a well-formed slice is a framing       header code on three lanes after 19 slices,    1.1, bench
             event only until the port's first header     event, not only those ahead of the port's    and the port must go DOWN. The case fails on   passes
             after it was enabled. A header lost on three first header (specification, Framing         release 1.0.
             or more lanes later leaves its payload       recovery).
             dropped silently, the port UP and one unit
             of ingress space lost, as in row 23.
29  medium   Found by reading the frozen RTL: the base    Release 1.1: the release of base waits out   ``test=reinit``: PORT_INIT at S = base from    closed in
             slot is marked closed at the end of the      the command cycle of a PORT_INIT at base, so two cycles before to two after the release     1.1, bench
             cycle in which its release is decided, so a  such a PORT_INIT is judged before the        decision, with TIMEOUT at 48; beat 0 comes one passes
             PORT_INIT with S = base judged in that cycle release starts and is accepted, and a later  cycle later at the decision cycle only. The
             is accepted and the port goes UP with 64     one is rejected. The bench sees the same     case fails on release 1.0.
             slot credits, and the readout completion     credits in both releases (64 at UP, 8 at the
             then adds 8 more (the case of row 20).       completion): they are those of any PORT_INIT
                                                          at base accepted just before a release,
                                                          which the specification allows.
30  medium   Found by a testbench probe of row 28: the    Release 1.1 decides: a header's length is    ``test=errors``: the length 4 to 0 case, and   closed in
             specification says both that a bit error in  trusted only when the header passes the      port 3 sends a raw slice whose length reads 0, 1.1, bench
             a header's length field costs at most that   format check, and the flits after a          which must leave the port UP and return its    passes
             slice and the next, and that every payload   malformed header go with its discarded       ingress credit.
             flit outside a slice is a framing event that slice. A single bit error in encoding,
             takes the port down. A raw slice whose       length or count then costs only its own
             length reads 0 leaves four such flits, so    slice.
             the two rules disagree, and a parser that
             fixes row 28 takes the port down.
31  low      Found by a probe of the paced runs: the      None in the RTL, whose latency stays within  ``make check-latency``, seeds 1 to 25 (1 to    text fixed,
             specification lets slices enter the write    24 cycles. The specification now gives the   100 once): at most 22 cycles.                  check passes
             queue in the order in which they finish, but dispatch order.
             the RTL hands them over in dispatch order. A
             short slice 7 then waits 4 to 5 cycles
             behind a 56-index slice 6, which gives the
             worst measured release latency of 22 cycles.
32  medium   Found by a probe of the paced runs: the      ``make check-latency`` measures at the pop   ``make check-latency`` against the bench's     closed in
             bench places the deskew pop from the lane    with a probe bound into the RTL. Release     figure, seeds 1 to 100 of ``test=paced_plus``  1.1, check
             pins with the specification's ingress        1.1's bench steps a cycle model of deskew,   and ``test=paced_minus``: equal in all 200     passes
             registers (2 lane cycles, then 4 to 5 core   the parser, the engines and the write queue  runs, at most 22 cycles.
             cycles), but the RTL pops 4 to 5 core edges  from the edge at which each word is written,
             after the pins, and deskew holds flits while and its figure stays an estimate.
             both engines are busy. The figure lies 3
             below to 6 above the latency at the pop, and
             reads 25 and 26 at seeds 2, 37 and 45, where
             the pop gives 22, 20 and 20.
=== ======== ============================================ ============================================ ============================================== =============

Release 1.1 ECO
===============

The plan for the functional ECO after release 1.0 was worked through against the requirements, the sign-off
command's documentation and the released repository in the same way. Its faults are listed in the following
table with the fix in the work and the run or check that covers it.

=== ============================================ ============================================ ==============================================
No. Failing case                                 Fix                                          Covered by
=== ============================================ ============================================ ==============================================
E1  Fixing the RTL and the release's own ECO     Release 1.0's RTL and scripts stay as they   ``make signoff`` builds release 1.0 and then
    file in place changes release 1.0's build,   are. The RTL and test changes are patches in the ECO from one checkout, and ``RELEASE=1.0``
    and a clone holds no tag to rebuild it from. eco/ that make applies to a copy, and the    judges the release 1.0 layouts as before.
                                                 ECO is a stage of its own on the routed
                                                 release 1.0 database, with its own sign-off
                                                 configuration per level. Releases are named
                                                 by commit.
E2  New bench runs for the fixed rows and two    New cases join existing runs, and no case    The sign-off bench check of both ECO
    mutants would take the run list past the     leaves sign-off.                             configurations, twelve runs.
    sign-off bench's limit of twelve.
E3  A sign-off bench figure measured at the      The bench figure stays an estimate, brought  ``make check-latency`` against the bench's
    deskew pop cannot exist, because the bench   closer, with its error against the probe     estimate, seeds 1 to 100, in the testbench.
    sees only the ports.                         over seeds 1 to 100.
E4  Repairing only the touched paths cannot hold Every path that the ECO takes below its 1.0  Sign-off slack of both ECO configurations
    the top's +1.5 ps on ``egress_ready``, whose figure is repaired and named.                against release 1.0's figures
    reference register follows the clock tree.                                                (the ECO run record).
E5  Moving ``make model`` into CI contradicts    The models stay outside CI.                  ``make model``.
    the requirements.
E6  A level implemented anew after three failed  That level's frozen table would keep only    Not needed: both levels took the patch on
    ECO attempts can never pass a frozen table   ports, pins, pin order and outline.          their release 1.0 layouts, and the frozen
    that keeps placement and clock trees.                                                     check keeps placement and clock trees.
=== ============================================ ============================================ ==============================================

Release 1.2 power ECO
=====================

The plan for the power breakdown and leakage recovery after release 1.1 was worked through against the
requirements, the sign-off command's documentation, the kit's Liberty and the released repository in the same
way. Its faults are listed in the following table with the fix in the work and the run or check that covers it.

=== ============================================ ============================================ ==============================================
No. Failing case                                 Fix                                          Covered by
=== ============================================ ============================================ ==============================================
P1  A guard band of 10 ps counted from zero lets The band counts above the level's floor, the Sign-off slack of both power configurations
    a swap take the partition's worst path from  release 1.0 sign-off slack (specification,   against the floors (the power ECO run record).
    +19.0 to about +10 ps, under its +16.3 ps    Power).
    floor.
P2  Moving the SLVT clock trees to LVT takes     The clock network stays out of the ECO, and  The project's clock and Gray-bus script on the
    ``rx_clk`` insertion from about 350 to 390   its leakage is listed as recoverable only by  routed parasitics of both corners, and flat
    ps, over 380, and shifts the partitions'     a new implementation.                        timing in both modes at SS and FF, on the
    insertion differently at SS and FF under a                                                power ECO layouts.
    frozen top tree.
P3  The top's setup and hold stand within 0.13   At the top only threshold swaps of           Sign-off slack of ``inversion_stf_power``, and
    ps of their floors, and rerouted nets or     non-register cells, outside the              its frozen check, which allows no net
    changed register clock-pin loads move them.  ``egress_ready`` cone and clock branch, with rerouted.
                                                 no net rerouted; every batch re-timed and
                                                 backed out if it moves a floor path.
P4  A ``power_mw`` goal at TT barely moves with  Hot configurations at SS, 100 C, with a       The runs of ``rx_port_power_hot`` and
    leakage, which is 6 to 14 times lower there  ``leakage_power_mw`` goal; ``power_mw`` at   ``inversion_stf_power_hot``.
    than at SS, 100 C.                           TT bounded by release 1.1's.
P5  Replacing ``signoff/pending`` by             The commit that moves the rows repoints the  CI, and ``make check-flow`` with
    ``tb/pending`` stops the routed-results      check.                                       ``RELEASE=1.0`` and ``RELEASE=1.1``; the check
    check, which reads the old list, in CI and                                                fails on the old list's path.
    in ``make signoff`` of every release.
=== ============================================ ============================================ ==============================================

Release 2.0 new implementation
==============================

The plan for clock-gated elastic-buffer words in a new implementation of both levels, after release 1.2, was
worked through against the requirements, the sign-off command's and the synthesis tool's documentation, the
locked limits and testbench, and the released repository in the same way. Its faults are listed in the
following table with the fix in the work and the run or check that covers it.

=== ============================================ ============================================ ==============================================
No. Failing case                                 Fix                                          Covered by
=== ============================================ ============================================ ==============================================
G1  About 8,700 multiplexers leave each          Both outlines are derived anew from the 2.0  The 2.0 floorplan stage (65.2% in the
    partition, so the kept outline starts near   netlists at 66% and 62% in the release 1.0   partition, 61.8% at the top) and the
    58%, under 66%: the floorplan stage stops    arrangement, and fixed at 2.0's RTL freeze   floorplan check of 2.0 (the 2.0 run record).
    more than 2 points from its target and the   (specification, Release 2.0).
    floorplan check fails.
G2  Every release builds from the same files. A  2.0 has its own RTL (``rtl_2_0``), level     A rebuild of release 1.2 from the 2.0 checkout
    2.0 change to synthesis settings,            settings (``flow/*_2_0``), design files,     that gives the hand-off sums recorded before
    constraints, level files or ``eco/*.patch``  sign-off configurations and build folder;    any shared file changed; the locked bench on
    rebuilds 1.0 to 1.2 differently, and the     the shared flow library only gains settings  the 2.0 RTL.
    flow's ``rtl/`` lacks the 1.1 framing fix    that 1.x does not set.
    that the locked bench tests.
G3  A bench miss, a missed goal or a new         A bench miss is a regression fixed in the    The locked bench on the 2.0 RTL and netlists,
    surviving mutant listed as pending cannot    design. A goal missed after three            and the equivalence proof of the 2.0
    coexist with ``--release``, and a bench miss well-founded attempts leaves the release     partition against release 1.2.
    changes the function.                        open, and the README says so.
G4  Gates add a stage for 96% of a lane's        Each tree is planned before its run          The project's clock script, flat timing in
    registers, while flat shift hold at FF       (specification, Release 2.0, Clock plan),    both modes at SS and FF, and the sign-off
    stands at +9.8 ps and functional setup at    and the top's ``core_clk`` and ``scan_clk``  clocks check of both levels.
    +6.3 ps, and port registers must lie within  trees are built anew, balanced to the new
    30 ps of their clock's mean.                 partitions' views at SS and FF.
G5  CI took 39 to 40 minutes building the 1.x    CI judges 2.0 alone, from its own sources;   CI time on the 2.0 commits.
    chain, and building 2.0 beside it only adds  the earlier releases are judged by ``make
    time.                                        signoff RELEASE=1.2``, ``1.1`` and ``1.0``.
=== ============================================ ============================================ ==============================================

Port fixes
==========

The fixes of four defects at the block's and the partitions' ports (a PORT_INIT against the next release
decision, the ingress count of a re-initialized port, credits before the lanes are aligned, and the write
stream's fields while the partition is disabled) were worked through cycle by cycle against the requirements,
the specification and the RTL, with short simulations of the port control, credit, barrier and egress units.
The faults found are listed in the following table with the fix in the work and what covers it.

=== ============================================ ============================================ ==============================================
No. Failing case                                 Fix                                          Covered by
=== ============================================ ============================================ ==============================================
F1  A PORT_INIT of an UP port that waits for     Every PORT_INIT accepted for an UP port      The testbench cases of the port fixes
    its lanes starts no hold, so its 11 credits  starts the 128-cycle hold from its own       (``test=reinit``); the interface, Board
    can come four cycles after the command       command cycle, also inside the hold of an    obligations.
    cycle, before software has told the          earlier one. A software sequence that parks
    restarted board to count them.               the port PENDING first is given for software
                                                 that cannot answer within 128 cycles.
F2  Three sentences still said that a PORT_INIT  The sentences give both outcomes: a          The specification, Port states, and the
    at base delays the release of base by one    timed-out base leaves one cycle later, a     interface, Port commands and Requests that
    cycle, which holds only for a timed-out      complete base waits for the resent slices    meet.
    round.                                       or the stall timeout.
F3  "Beat 0 four cycles after the release        The sentence adds "and no sooner than 32     The interface, Port commands.
    decision" fails while the write window       cycles after beat 31 of the round before
    after the previous readout runs.             it".
F4  The specification took a waiting port down   The term is removed (F5), and the            The specification, Port states; the
    on a lane reset at once, the interface and   documents agree that a waiting port stays    testbench cases of the port fixes
    the RTL only after the hold.                 UP.                                          (``test=resets``).
F5  A lane reset after an early PORT_INIT, as    A waiting port is no longer taken down by a  The testbench cases of the port fixes; the
    the integration notes ask for a lane whose   lane reset: with no credit given, nothing    integration notes, Resets.
    clock was stopped, took the port DOWN        is lost.
    although no credit had been sent.
F6  No obligation made a board send words        Board obligation 4 asks for words on every   The interface, Board obligations; the
    before its first credit, and without them    lane from the restart, and the integration   integration notes, Resets.
    the port never aligns, gets no credit and    notes say that such a port gets no credit
    raises no event.                             and no interrupt.
=== ============================================ ============================================ ==============================================

Cover
=====

The ``test=`` names are runs of the top-level testbench, which the sign-off command's bench check runs, and the ``proto/``
names are the two protocol models, run by ``make model``. Each model cover in the table names a group of the
model's properties, and the groups are listed in the following table.

=================== =================================================== ==============================================
Group               ``proto/credit_messages.m``                         ``proto/bank_pipeline.m``
=================== =================================================== ==============================================
slot ownership      slot holds its own round, board at most one round
                    behind base, pending start ahead of base, credit
                    beyond the window, credit for a slot owned by
                    another round, slot counter past the window
data                released data of another round                      released round read another round's word,
                                                                        word written into a slot under readout, word
                                                                        written into a slot of another round
round order         rounds released out of order                        presence only for open rounds, presence set
                                                                        for a closed round
credit conservation slot credits conserved, ingress credits conserved
ingress overflow    ingress overflow, ingress within F
staging overflow                                                        write staging overflow
liveness            base can advance                                    readout can complete
=================== =================================================== ==============================================

The checker also reports a deadlock in either model as an error. Both models pass at the size given in
Protocol models, Model size, and what each of them leaves out is given in Protocol models, Models. The flow runs are the
project's flat timing, clock and utilization scripts and the sign-off IR-drop check, which first run on the
first full pass of the flow.

The status column gives the state of each cover. "Model passes" means that the model cover of the row
exists and passes now. "Bench passes" and "bench fails" give the result of the named testbench runs on the
RTL of the current release, where one failing run fails the row. "Flow run passes" and "fails" give the result
of the named flow runs on the current layouts. "Closed in 1.1" marks the rows that release 1.1 fixes; their
runs fail on the release 1.0 RTL and pass on the patched RTL. No finding is closed until its runs pass.
Release 1.0 had no bench run for row 23's three-lane case or for rows 24, 28 and 29. The runs
``late_framing`` and ``init_at_release`` came after it as listed misses, and release 1.1 folds their cases
into ``test=errors`` and ``test=reinit``.

The review also checked the following and found them sound: the port budgets inside the block (238, 620,
767 and 418 ps), the clock uncertainties, the bank addressing and egress beat mapping, the modular window
across the 16-bit wrap, the partition outline of 150 x 107 um at 66%, the pin counts on the edges, the 40
scan ports, and both levels under the size limit of the sign-off command.
