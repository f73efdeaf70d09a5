==========================================
Port fixes and release 2.0's second pass
==========================================

Four defects at the block's and the partitions' ports were fixed in both source sets, the fixes were
reviewed cycle by cycle, and release 2.0 was laid out again with them. This record gives the tests and their
results before and after the fixes, the credit loop measurement that corrected the specification, and the
layout runs 103 to 119 with the causes of each change and the sign-off.

1. Defects and fixes
====================

The four defects and their causes are listed in the following table. Each fix is in ``rtl_2_0/`` and, as the
same lines, in ``eco/port_fixes/rtl_port_fixes.patch`` for the release 1.x sources.

=== ============================================ ============================================ ==========================================
No. Defect at the ports                          Cause                                        Fix
=== ============================================ ============================================ ==========================================
1   A PORT_INIT accepted in the cycle before a   The clear reaches the presence bits one      ``round_barrier``: no completion in the
    completion decision: the round left with     cycle after the command cycle, while the     cycle of a pending clear; a timed-out
    the port's quarter missing as a completion,  decision read ``base_presence``, which       round may leave then and counts as a
    and ``a_slot_bound`` fired at its readout    still held the old bits                      timeout
2   A re-initialized UP port's ingress counter   ``slice_left`` counted the word 3 in the     ``bank_controller``: nothing counted in
    reached 12 (``a_space_bound``)               input register that the flush dropped        the flush cycle
3   Credits given while the lanes searched for   ``ctrl_enable`` and the credits followed     ``port_control``: enable waits for the
    markers, and the slices sent on them lost    the UP state alone                           aligned status; an alignment lost while
    without an event                                                                          enabled takes the port DOWN
4   Write-stream fields nonzero while            The field register loaded on a send in the   ``write_queue``: loads only while
    ``wr_valid`` is 0                            cycle in which enable fell or the reset      enabled and out of reset
                                                 began
=== ============================================ ============================================ ==========================================

A review of the fixes, with short simulations of the port control, credit, barrier and egress units,
found six faults (the design review, section Port fixes). Two changed the RTL: a PORT_INIT of an UP port
that waits for alignment now starts the 128-cycle hold, and the term that took such a port DOWN on a lane
reset was removed, since no credit is lost then. The other four changed documents. The core reset case of
defect 4 was found by the probe check of section 2 on the first fixed RTL.

2. Tests
========

The testbench patch ``eco/port_fixes/tb_port_fixes.patch`` adds five cases to ``reinit`` and ``resets``,
written from the specification and the defect reports. The bench may not
reach inside the design, so defect 4 is checked by ``make check-idle-fields``, a probe bound into the top
that watches the four partitions' write streams. Each was run at seed 1 on the RTL before the fixes (release
2.0 at ``38406e5``; release 1.x as ``make eco-source`` writes it) and after them. A case on the RTL before
the fixes was run alone, with the cases ahead of it skipped in a scratch copy of the bench that is not
committed.

============================== ========= ==================== ==================== ===========================
Case                           Run       Before, 2.0 and 1.x  After, 2.0 and 1.x   Message before the fix
============================== ========= ==================== ==================== ===========================
PORT_INIT at S = b in the      reinit    fail                 pass                 round 007b left without
release decision of b                                                              the slices of port 2
PORT_INIT at S = b + 2 a cycle reinit    fail                 pass                 TIMEOUT_COUNT reads 100,
ahead of the decision of b                                                         expected 101
PORT_INIT of a busy UP port    reinit    fail                 pass                 port 0 credit 12 over the
at base                                                                            ingress limit 11
PENDING port with a lane in    resets    fail                 pass                 credit to port 2 ahead of
reset until base passes S                                                          a read that shows it
                                                                                   unaligned (b00f)
PORT_INIT of every port right  resets    fail                 pass                 credit to port 0 ahead of
after the resets                                                                   a read that shows it
                                                                                   unaligned (000f)
Fields while ``wr_valid`` is 0 probe     fail: resets 5,      pass: 0 cycles, 18   port 0 wr_valid 0 with
                                         errors 2, wrap 3     slices cut           round 460a slice 4 word 2
                                         cycles
============================== ========= ==================== ==================== ===========================

The twelve runs of the patched bench pass on the fixed release 2.0 RTL (``make bench``) and on the fixed 1.x
sources (``make bench-fixes-1``), and the probe check passes on both (on 1.x with
``DESIGN_JSON=designs/inversion_stf_fixes_1.json``). The new cases add about 14% to ``reinit``'s simulated
cycles and 16% to ``resets``'.

The defect reports' random case of a port re-initialized soon after going DOWN was not added as a case,
since it meets the same cause as the first case, which reaches it deterministically.
3. Credit loop measurement
==========================

The specification's credit loop (Credits) gave about 40 core cycles inside the block and 36 cycles as the
largest board turnaround at which one round per 64 cycles holds. The testbench's ``ppm_plus`` and
``ppm_minus`` runs were run at seed 1 with ``+turnaround=N`` on a copy of the bench whose ``run_ppm`` task
releases 100 rounds instead of 32 and prints the mean interval between the first beats of rounds 4 to 99.
That copy was made for this measurement only and is not committed; the bench itself is unchanged. In these
runs every port is at +300 or -300 ppm, each port has one lane 12 words behind another and the rest at
random skews, raw slices are sent whenever a credit is held, and ``egress_ready`` stays 1. The RTL was
release 2.0's with the port fixes.

The mean round period is listed in the following table, in core cycles.

============ ============ ============
Turnaround   -300 ppm     +300 ppm
============ ============ ============
20           64.000       --
24           64.000       --
25           64.000       --
26           64.000       64.000
27           64.011       64.032
28           64.042       64.053
29           64.137       64.126
30           64.221       64.200
31           64.400       64.453
33           65.126       65.105
36           66.368       66.379
============ ============ ============

One round per 64 cycles holds up to a turnaround of 26 core cycles, so the loop inside the block is about
64 + 4 x (F - 8) - 26 = 50 cycles, ten more than the parts listed in the specification add up to. The
difference was not broken down by part. The specification now gives the measured figures, and the bench's
boards, at 20 cycles, stay within them.

4. Release 2.0 layouts of the second pass
=========================================

Runs 103 to 115 laid both levels out again with the fixed RTL, from synthesis, in the outlines of the 2.0
freeze. Each change below came from a path, a report line or a cell count of the run before it. The
figures are the flow's own unless they are marked as sign-off's, which come from the swap stage's start
run (``signoff run --only parasitics,slack`` on the routed layout) or from the hot measurements.

The partition's first-pass miss was ``wr_ready``, whose register stood 55 um inside its east-edge pin
behind the input buffer, its reset gate and three hold buffers. Run 103 placed the registers of
``wr_ready`` and ``ctrl_enable`` at their pins and the other cells again around them, as the top does
with its egress registers, and barred SLVT clock gates, since the first pass had resized 250 of the 256
word gates to SLVT ``ICGx8DC``. Sign-off setup went from -2.8 to +37.6 ps, and no gate is SLVT (they are
LVT and RVT). Its hold in the shift mode at FF was -9.9 ps on 21 input-port paths (``scan_in[6]``,
``wr_ready``, ``ctrl_enable``, lane 0's data), where the flow's own extraction read +8.2 ps; a session
with sign-off's FF parasitics read -8.2 ps, so the difference lies in the extraction. Run 108 asks 20 ps
more hold of the input ports in the shift repair alone, which left sign-off at setup +10.4 ps and hold
+6.7 ps (run 109).

At the top, run 104 put 11,441 hold buffers in, 3,898 of them SLVT, because the level barred every other
hold buffer for the sake of the ``egress_ready`` input. Run 105 repairs hold with the usual buffers first,
with that input's path held, and with SLVT only for that path and what is left: 2,687 SLVT cells against
6,175. Its clock log then showed ``cfg_clk mean 194.1 ps against core_clk -inf ps after 0 root
buffers``: the partitions' ``scan_clk`` pins count among ``core_clk``'s register clock pins in their
two-mode timing views with an arrival of -INF, so the mean was infinite and ``cfg_clk`` got no root delay
(runs 104 and 105; the first pass ran the same code, but its logs are no longer at hand). Run 106 takes the mean over finite
arrivals in the top's clock file: 11 root buffers, ``cfg_clk`` at 432.2 ps against 431.4 ps. The hold
buffers that remain (about 5,000) serve the lane inputs, whose worst hold before repair was -135.7 ps at
``u_port2/lane_data_1[29]``, and whose budget counts from the partitions' ``rx_clk`` insertion. Runs 110
and 111 carry the RTL of the review, and run 111 also leaves the design itself out of the held nets, which
the cone search had returned under an empty name with all 628 output nets. Its sign-off setup is +7.5 ps
on ``egress_ready`` and hold +16.9 ps (run 112).

The runs are compared with the first pass in the following table.

========================================== ================= ================= =================
Item                                       First pass        Runs 103 to 107   Runs 108 to 115
========================================== ================= ================= =================
partition setup, sign-off                  -2.775 ps         +37.6 ps          +10.4 ps
partition hold, sign-off                   +6.781 ps         -9.9 ps (shift)   +6.7 ps
partition SLVT clock gates                 250               0                 0
partition leakage at SS, 100 C             0.396 mW          --                0.241 mW
top setup, sign-off                        +9.8 ps           --                +7.5 ps
top hold, sign-off                         +5.7 ps           --                +16.9 ps
top SLVT cells, routed                     6,175 (run 104)   2,687             2,628
top own leakage with SRAMs at SS, 100 C    1.246 mW          --                0.916 mW
IR drop at SS, 100 C                       0.34%, 1.25%      --                0.36%, 1.38%
========================================== ================= ================= =================

The first pass's column gives that pass's sign-off, apart from the top's SLVT count, which is run 104's
with the first pass's hold settings. Both leakage goals (0.259 and 1.108 mW, release 1.2's figures) are met
in runs 113 and 114 after the swap stage, whose floors were each layout's own sign-off slack. Run 115,
a whole sign-off of the swapped partition of run 109, passed every check but the record, whose power figure
had moved (16.219 against 16.685 mW).

5. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of ``12617c6`` with an empty build folder. It
built both levels from synthesis to the swapped layouts and their views, and the project's checks passed,
but the partition's sign-off found no bench copy, because the checks beside it made that copy while it ran
(bench, coverage, mutants, gatesim, power and ir checks errored). The make files were fixed so that the
copy comes first (``15c45e7``, no other file changed), the clone was brought to that commit, and
``make signoff SIGNOFF_ARGS=--record`` was run again in it. It rebuilt nothing, since every stage's inputs
were the same, and ran every sign-off and check. Its results:

The verdicts and main figures of the second run are listed in the following table.

========================== ================== ================== ==================== ============
Configuration              Verdict            Setup, hold (ps)   Power (mW)           IR drop
========================== ================== ================== ==================== ============
``rx_port_2_0``            SIGNOFF PASS, 27   +17.956, +6.749    15.988 at TT         0.38%
``inversion_stf_2_0``      SIGNOFF PASS, 29   +24.947, +7.450    120.800 at TT        1.24%
``rx_port_2_0_hot``        goals failed       --                 leakage 0.25948      0.37%
``inversion_stf_2_0_hot``  goals met          --                 leakage 0.855        1.34%
========================== ================== ================== ==================== ============

The sign-off command's last lines of the two level runs:

.. code-block:: text

   figures: bench_round_cycles=64 bench_release_latency=20 synth_cells=45559 ... power_mw=15.988
            period_ns=0.7407 setup_slack_ns=0.017956 hold_slack_ns=0.006749
   SIGNOFF PASS rx_port_2_0: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: bench_round_cycles=64 bench_release_latency=20 synth_cells=29888 ... power_mw=120.8
            period_ns=0.7407 setup_slack_ns=0.024947 hold_slack_ns=0.00745
   SIGNOFF PASS inversion_stf_2_0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's worst hold is the ``egress_ready`` path at FF (+7.45 ps), which the swap stage's SLVT move cost
about 6 ps. The partition's hot measurement missed its leakage goal, release 1.2's 0.259 mW, by 0.5 uW
(``fail leakage_power_mw: 0.25948 (at most 0.259)``). Run 113 had met it at 0.241 mW on the layout before the
write stream's reset term, which adds 217 cells in synthesis, and the final layout's swap stage changed 2,622
cells under its own floors. The miss stands in ``tb/pending``.


The project's checks passed in that run: clocks and Gray buses at both levels and corners (worst Gray bus
skew 41.2 ps and launch to first flop 167.3 ps at SS), flat timing in both modes at SS and FF (functional
setup +12.0 ps at SS, hold +4.0 ps at FF; shift hold +21.8 and +8.1 ps; flat ``rx_clk`` at most 367.3 ps
with 31.0 ps of skew, ``core_clk`` 482.0 ps with 71.1 ps of skew), the scan shift of 8 and 40 chains, the
four-state reset check, the release latency probe (worst 22 cycles in 50 paced runs), the write-stream
probe (18 slices cut), the floorplan check (27 of 27 and 34 of 34), the routed-results check and the views.
CI passed 8 of 8 steps on a fresh clone of ``12617c6`` with an empty home folder, in 34.7 minutes beside
the first of those runs.

6. Not done
===========

- The partition's shift repair asks 20 ps more hold of its input ports because sign-off's extraction reads
  those paths up to 18 ps worse than the flow's own. The cause of the difference was not found.
- The ``egress_ready`` input meets flat timing only with its input buffer and reset gate in SLVT, which
  costs the top alone about 6 ps of hold at FF on that path. The top's own registers arrive some 60 ps
  before the partitions' in flat timing (skew 71.1 ps against the 120 ps allowed); the top tree was not
  balanced closer.
- The release 1.x top runs the same ``cfg_clk`` balance with two-mode partition views, so it may have met
  the same infinite mean. This was found by reasoning and was not checked on a 1.x build.
- Surviving mutants were not answered: at the partition 4, 11 and 93, at the top 5, 6 and 12, in the sign-off run and in CI.
