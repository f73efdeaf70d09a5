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
rows 15 to 19 from a second review of the changed architecture. The findings are listed in the following
table with their severity, their fix and the run that covers them.

=== ======== ============================================ ============================================ ============================================== ========
#   Severity Failing case                                 Fix                                          Covered by                                     Status
=== ======== ============================================ ============================================ ============================================== ========
1   high     Credits counted bank slots only. A raw round Two counters per port, slots owed and        ``test=ppm_plus``, ``test=ppm_minus``,         planned
             is 40 flits in 54 link cycles and a 2-flit   ingress space F = 11, one taken from each    ``test=workload`` with their overflow
             sparse slice costs four writes, so a board   per credit. F and the largest turnaround are assertions. ``proto/credit_messages.m``:
             with 64 credits ran up to about 48 slices    derived in the specification.                ingress overflow, credit conservation.
             ahead of its bank and overflowed the 64-word
             lane buffers within a few rounds.
2   high     A slot credit returned as each slice was     Slot credits return, and base advances, only ``test=stalls`` (long stall inside a readout   planned
             read let a board send round base+8 during a  when the readout of the round completes.     while boards hold credits).
             stalled readout, into the slot still holding                                              ``proto/credit_messages.m``: slot ownership.
             round base.
3   high     Crediting each received slice leaked credits A slot credit returns once, at readout,      ``test=errors`` (CRC and window errors under   planned
             for slices lost in a lane reset, and CRC or  whether or not its slice arrived. A discard  load), ``test=reinit`` (lane reset in
             window discards could loop at full link      returns ingress space only. A lock loss      mid-traffic, then re-initialization).
             rate.                                        takes the port down until it is              ``proto/credit_messages.m``: credit
                                                          re-initialized.                              conservation with loss and discard.
4   high     With the top tree balanced to the            The top balances to the partitions' mean     Flat timing script and clock script on routed  planned
             partitions' clock pins, partition registers  register arrival, pin delay plus the         parasitics at both corners (flow runs, first
             arrived about 300 ps after the top's,        partition's own insertion.                   full pass).
             against 120 ps of skew.
5   medium   With one or two engines, an engine held its  A write queue of two finished slices frees   ``test=workload`` at the chosen                planned
             slice until its words were written, and a    the engine. ``ENGINE_COUNT`` is chosen among ``ENGINE_COUNT``, ``FIGURE round_cycles`` at
             56-index sparse slice takes 10 cycles, so    the values that meet the rate, as tabled in  most 64.
             the round rate was missed.                   the specification.
6   medium   ``release_latency`` taken over every round   Contended rounds are defined, marked and     ``test=paced_plus`` and ``test=paced_minus``,  planned
             included rounds that waited behind an        left out, and a paced run measures the       ``FIGURE release_latency`` at most 24.
             earlier readout, so the 24-cycle bound       figure.
             failed by definition.
7   medium   A two-entry egress skid behind a registered  Skid depth is the reads in flight when the   ``test=stalls`` (single-cycle stalls at every  planned
             ready lost a beat when three reads were in   registered ready falls, plus one, derived    beat and long stalls), skid overflow
             flight.                                      from the read pipeline.                      assertion.
8   medium   A duplicate slice inside the window          The presence bit is checked at word 0, and a ``test=errors`` (duplicate slices, including   planned
             overwrote the first copy.                    duplicate raises its error and is discarded. one directly after the first copy).
                                                                                                       ``proto/bank_pipeline.m``: data.
9   medium   A core reset alone left boards with stale    After a core reset no port sends credits     ``test=resets`` (core and cfg resets alone in  planned
             credits and round numbers, and a ``cfg_clk`` until its start round is set. Control copies mid-traffic, each followed by an access in the
             reset alone changed timed controls in        on ``core_clk`` change only on an            first cycle after it), ``test=reinit``.
             mid-cycle.                                   edge-detected write strobe, and a cfg reset
                                                          leaves them.
10  medium   At sign-off, registers on port paths may lie Port registers within 30 ps of their clock's Sign-off clock check and the clock script      planned
             only 37 ps (5% of the period) from their     mean at both levels. The egress quarters and (flow runs, first full pass).
             clock's mean, while the plan allowed 120 ps  ready flop hang on one branch.
             and 60 ps.
11  medium   At about 2 W/mm2, point feeds at bumps 50 um The M8 and M9 mesh is fed across pad-sized   Sign-off ir at both levels with the planned    planned
             apart dropped about 3.5%, over the whole 3%  areas. The budget is shared as 0.5% in a     feeds (first full pass).
             budget.                                      partition and 2.5% at the top.
12  medium   The supplied SRAM model ORs each write into  The bank wrapper has its own model with a    ``test=workload`` (more than eight rounds) on  planned
             the old word, so the ninth round read round  plain write.                                 RTL and netlists, ``test=wrap``.
             0 OR round 8.
13  low      Counters on ``cfg_clk`` missed one-cycle     Events are counted on ``core_clk``.          ``test=registers`` (back-to-back error events  planned
             core events.                                                                              read through the registers).
14  low      A 185 x 445 um die gives the top 50%         Top utilization is defined in the            Utilization script at the start of placement.  planned
             utilization, not 62%.                        specification. At 62% the east strip is
                                                          about 26 um, with a logic column of about 7
                                                          um beside each bank.
15  high     A late slice of a round released by the      A round is closed from the moment its        ``test=timeout`` (late slices after a timeout  planned
             timeout passed the 3-bit slot check and was  release starts, and every staged write       release). ``proto/bank_pipeline.m``: data,
             stored as data of the round eight later,     rechecks the full 16-bit round number.       round order.
             which shares its slot.
16  high     One bit error in a header's length field     Header flits carry a control code on all     ``test=errors`` (length field and single-lane  planned
             broke framing for the following slices and   four lanes, a slice starts wherever at least header code errors).
             the count of ingress space.                  two lanes show it, and every marked header   ``proto/credit_messages.m``: credit
                                                          yields one slice and one ingress space.      conservation, ingress overflow.
17  medium   Deskew could pair marker k on one lane with  Markers must fall within an acceptance       ``test=ppm_plus`` and ``test=ppm_minus`` (12   planned
             marker k+1 on another.                       window of 24 core cycles, and the marker     words of skew), ``test=reinit`` (re-alignment
                                                          spacing of 256 words is far above twice the  after lock loss).
                                                          window.
18  high     After a port re-initialization the credits   A start round ahead of base is shared with   ``test=reinit``. ``proto/credit_messages.m``:  planned
             given to the board did not match the rounds  the board. Credits are withheld until base   slot ownership and credit conservation across
             in the window.                               reaches it, and a start round already passed re-initialization.
                                                          is rejected.
19  medium   An asynchronously asserted reset reached     Every reset is synchronized in assertion and ``test=resets`` (each reset alone and together planned
             flops in the middle of a cycle, on paths     release, and functional flops take a         at its minimum length, from a random state, in
             that static timing does not see.             synchronous reset.                           each cycle of a crossing). Sign-off crossing
                                                                                                       check.
=== ======== ============================================ ============================================ ============================================== ========


Cover
=====

The ``test=`` names are runs of the top-level testbench, started with ``make bench``, and the ``proto/``
names are the two protocol models run by ``make model``. The message model checks slot ownership, round
order, credit conservation of both counters, ingress overflow and deadlock, and the bank pipeline model
checks data, round order and deadlock cycle by cycle. The flow runs are the project's flat timing, clock and
utilization scripts and the sign-off IR-drop check, which first run on the first full pass of the flow.

A status of planned means that the run is being written and has not yet been run. No finding is closed
until its run passes, and the status column is updated as the runs land.

The review also checked the following and found them sound: the port budgets inside the block (238, 620,
767 and 418 ps), the clock uncertainties, the bank addressing and egress beat mapping, the modular window
across the 16-bit wrap, the partition outline of 150 x 107 um at 66%, the pin counts on the edges, the 40
scan ports, and both levels under the size limit of the sign-off command.
