===============================================================
Hold restart of a second PORT_INIT and release 2.0's third pass
===============================================================

A second PORT_INIT of an UP port inside the 128-cycle hold of a first did not restart the hold, so a board
that follows the interface's board obligations could lose its credits. The hold now restarts on every
PORT_INIT accepted for an UP port, in both source sets, with a test that fails before the mend. Release 2.0
was laid out again with the mend, and the partition's clock trees took smaller root buffers, which met the
partition's leakage goal. This record gives the test results, runs 120 to 132 and the sign-off that made
release 2.0 the released design.

1. Defect and mend
==================

The interface, Board obligations, item 3, has a restarted board count no credit pulse until software,
having read ``init_reject`` clear after the PORT_INIT, tells it to, and puts the new session's first
credit at least 128 cycles after the command cycle. In ``port_control`` the hold counter restarted on a
PORT_INIT only through ``rehold = selected && (state[port] == UP) && (quiet == '0)``, which covers an UP
port that waits for its lanes after its hold has ended. A PORT_INIT accepted while the hold still counted
left it to end 128 cycles after the partition was last enabled. With the second command 50 cycles after the
first, the 11 credits of the new session pulsed 80 cycles after the second command, before software told
the board to count, and the port stayed UP without credits.

The mend drops the ``quiet == '0`` term, so that every PORT_INIT accepted for an UP port loads the hold
counter in its command cycle. The same line changes in ``rtl_2_0/port_control.sv`` and in
``eco/port_fixes/rtl_port_fixes.patch`` for the release 1.x sources. The interface (Slices and credits,
Requests that meet), the specification (Port states) and the review row F1 state the new rule.

2. Test
=======

The testbench patch ``eco/port_fixes/tb_second_init.patch`` makes each board's counting switchable and adds
a case at the end of ``reinit``. Every port sends with TIMEOUT at 2048, board 0 stops, and PORT_INIT of
port 0 with S = base is written. The board is restarted, a second PORT_INIT with the same S is judged 50
cycles after the first (110 cycles in a second trial), software reads ``init_reject`` clear, and the board
is told to count 120 cycles after the second command. The case fails on a credit earlier than 128 cycles
after the second command, on a board that does not receive its 11 credits, and on rounds base and base + 1
that do not leave. Each check was seen to fail once on a scratch copy of the bench that breaks it.

The case was run at seed 1 with the file list and options of ``make bench``, as the following table lists.

=============================================== ============ ========
Sources                                         ``reinit``   Time
=============================================== ============ ========
release 2.0 before the mend (``595b2cf``)       BENCH FAIL   32 s
release 1.x with the port fixes, before it      BENCH FAIL   25 s
release 2.0 after the mend                      BENCH PASS   31 s
release 1.x with the port fixes, after it       BENCH PASS   22 s
=============================================== ============ ========

The message before the mend, on both source sets:

.. code-block:: text

   BENCH FAIL test=reinit t=24799.377ns cycle=33480: credit to port 0 80 cycles after a second PORT_INIT
   judged 50 cycles after the first, at least 128 expected, and 11 pulses came before board 0 was told to count

After the mend both trials give the first credit 130 cycles after the second command, with no pulse before
the board counts. The twelve runs pass on both fixed source sets at seed 1. The case adds 2,350 core cycles
to ``reinit``. Only the gaps of 50 and 110 cycles are run, not every cycle of the hold.

3. Layout runs
==============

The mend changes the top alone, so run 120 laid out the top again on the partition of the second pass
(run 109), and its swap stage (run 121) started from sign-off slack of +18.240 ps setup and +8.124 ps hold.

The partition still missed its leakage goal by 0.5 uW (0.25948 against 0.259 mW at SS, 100 C, second
pass). Its power table from that measurement, summed by cell, showed the clock network's SLVT buffers as
the largest part, and among them 49 BUFx24 root buffers. The tree builder puts its root buffer on every
gated clock net as well as on the five clock roots, and there a BUFx24 drives a few leaf buffers. The
leakage of the partition's clock buffers at SS, 100 C is listed in the following table, in uW.

=================== ================================ ================================
Buffer              Second pass (root BUFx24)        Run 122 (root BUFx12f)
=================== ================================ ================================
BUFx24, SLVT        49 cells, 44.64                  none
BUFx12f, SLVT       73 cells, 20.45                  169 cells, 57.67
BUFx8, SLVT         75 cells, 14.50                  31 cells, 5.05
BUFx4, SLVT         38 cells, 3.32                   41 cells, 3.93
total               82.91                            66.65
partition leakage   259.48                           240.75
=================== ================================ ================================

Run 122 builds the partition's trees with a BUFx12f root buffer. The trees came out shorter, since a
smaller root loads the stage before it less: ``core_clk`` 225.5 to 246.5 ps in the tree builder's report
against 241.0 to 268.4 ps, with 21.0 ps of skew against 27.4 ps. Sign-off slack of the routed layout was
+16.109 ps setup and +6.826 ps hold, which bounded its swaps (run 123). The top was laid out again on that
partition (run 124), and its swaps started from +7.045 ps setup and +15.523 ps hold (run 125). The hot
measurement of run 123 gave 0.24075 mW (run 126), and the leakage row left ``tb/pending``.

The project's clock and flat timing checks on runs 123 and 125 are compared with the second pass in the
following table.

========================================== ================= =================
Item                                       Second pass       Runs 123 and 125
========================================== ================= =================
partition ``core_clk``, tree builder       241.0 to 268.4 ps 225.5 to 246.5 ps
``rx_clk`` insertion, flat, SS             at most 367.3 ps  at most 351.2 ps
``core_clk``, flat, SS                     482.0 ps, 71.1    477.4 ps, 38.2
flat functional setup (SS), hold (FF)      +12.0, +4.0 ps    +7.8, +8.0 ps
flat shift hold, SS and FF                 +21.8, +8.1 ps    +21.9, +8.1 ps
partition leakage at SS, 100 C             0.25948 mW        0.24075 mW
========================================== ================= =================

Runs 127 and 128 were whole sign-offs of runs 123 and 125 in a scratch build. The partition gave SIGNOFF PASS
(28 checks passed, the record check among them; setup +16.112 ps, hold +6.826 ps, 16.090 mW at TT, IR drop
0.31%). The top passed 29 checks and failed its record check alone, because its setup slack had moved from the
recorded +24.947 ps to +8.655 ps (hold +8.391 ps, 121.728 mW at TT, IR drop 1.16%). The flows are
deterministic: the partition built with 6 and with 7 threads gave the same routed DEF.

4. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of ``501ec41`` with an empty build folder. It
built both levels from synthesis to the swapped layouts and their views, ran the sign-off of both levels,
the two hot measurements and the project's checks, and ended with status 0. The layouts equal those of
runs 123 and 125: both routed DEFs have the same md5 sums.

The verdicts and main figures are listed in the following table.

========================== ================== ================== ==================== ================
Configuration              Verdict            Setup, hold (ps)   Power (mW)           IR drop
========================== ================== ================== ==================== ================
``rx_port_2_0``            SIGNOFF PASS, 27   +16.112, +6.826    16.090 at TT         0.31%, 0.27%
``inversion_stf_2_0``      SIGNOFF PASS, 29   +8.655, +8.391     121.728 at TT        1.09%, 1.16%
``rx_port_2_0_hot``        goals met          --                 leakage 0.24075      0.31%, 0.27%
``inversion_stf_2_0_hot``  goals met          --                 leakage 0.94718      1.16%, 1.43%
========================== ================== ================== ==================== ================

The sign-off command's last lines of the two level runs:

.. code-block:: text

   figures: bench_round_cycles=64 bench_release_latency=20 synth_cells=45559 ... power_mw=16.09
            period_ns=0.7407 setup_slack_ns=0.016112 hold_slack_ns=0.006826
   SIGNOFF PASS rx_port_2_0: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: bench_round_cycles=64 bench_release_latency=20 synth_cells=30142 ... power_mw=121.73
            period_ns=0.7407 setup_slack_ns=0.008655 hold_slack_ns=0.008391
   SIGNOFF PASS inversion_stf_2_0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PARTIAL rx_port_2_0_hot (not signed off): 4 passed; ...  (goals: leakage_power_mw 0.24075, at most 0.259)
   SIGNOFF PARTIAL inversion_stf_2_0_hot (not signed off): 5 passed; ...  (goals: leakage_power_mw 0.94718, at most 1.108)
   signoff: levels, measurements and checks finished with status 0

The top's setup slack fell from +24.947 ps in the second pass to +8.655 ps, which made run 128 fail its record
check (``fail setup_slack_ns: 0.008655, recorded as 0.024947 (within 0.0148)``); the release run recorded the
new figures with ``--record``. The top's worst setup is now a functional-mode path from partition 3's
``scan_out[0]`` to the top's ``scan_out[24]`` pin (+8.655 ps at SS), which was not looked into further, and
its worst hold is still the ``egress_ready`` input at FF (+8.391 ps). At the partition the surviving mutants
are 4, 11 and 93 as before; at the top 5 and 12 survive, and mutant 6 of the second pass is now caught.

The project's checks passed: clocks and Gray buses at both levels and corners (worst Gray bus skew 45.0 ps and
launch to first flop 166.2 ps at SS), flat timing in both modes at SS and FF (functional setup +7.8 ps at SS
and hold +8.0 ps at FF, shift hold +21.9 and +8.1 ps; flat ``rx_clk`` at most 351.2 ps with 39.2 ps of skew,
``core_clk`` 477.4 ps with 38.2 ps of skew), the scan shift of 8 and 40 chains, the four-state reset check,
the release latency probe (worst 22 cycles in 50 paced runs), the write-stream probe (18 slices cut), the
floorplan check (27 of 27 and 34 of 34), the routed-results check and the views. CI passed 8 of 8 steps on a
fresh clone of ``501ec41`` with an empty home folder, in 28.9 minutes (1,734 s) beside that run, with 4 layout
threads and 3 sign-off jobs a step.

5. Not done
===========

- The partition's shift repair still asks 20 ps more hold of its input ports for an extraction difference
  whose cause was not found, and the ``egress_ready`` input still needs its two SLVT cells.
- Surviving mutants were not answered: at the partition 4, 11 and 93, at the top 5 (a Gray-to-binary XOR
  inverted in one lane's read pointer) and 12 (a word gate's clock input inverted at another gate's pin).
- The test runs the second PORT_INIT at two positions in the hold, not at every cycle.