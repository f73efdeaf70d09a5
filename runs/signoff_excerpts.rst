=========================
Sign-off report excerpts
=========================

The lines below are copied from the sign-off command's output. The early runs judged the placed DEFs of runs 14
(top) and 15 (partition) of the run table, with the constraints of commit ``fdfbf0e``. The function run judged the
sources and bench of commit ``e99cc35`` in a fresh clone, as CI runs it.

1. Early runs
=============

The partition's early run printed these lines.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 18 s
   PASS  exceptions   3 of 3 items passed, 439 s
   PASS  constrained  19 of 19 items passed, 440 s
   PASS  sdc          26 of 26 items passed, 440 s
   figures: timed_endpoints=59200 exceptions=18 excepted_endpoints=436 max_delays_ns=0.6
   SIGNOFF PARTIAL rx_port (not signed off): 5 passed

The top's early run printed these lines.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 12 s
   PASS  exceptions   3 of 3 items passed, 441 s
   PASS  constrained  19 of 19 items passed, 441 s
   PASS  sdc          39 of 39 items passed, 442 s
   figures: timed_endpoints=55312 exceptions=9 excepted_endpoints=88 max_delays_ns=0.6
   SIGNOFF PARTIAL inversion_stf (not signed off): 5 passed

2. Sources and bench
====================

The partition's run of lock, design and bench (the bench stands at the top and tests all four partitions)
printed these lines.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        19 of 19 items passed, 180 s
   figures: bench_round_cycles=64 bench_release_latency=20
   SIGNOFF PARTIAL rx_port (not signed off): 3 passed

No whole sign-off run has been made. Slack with parasitics, clock trees, routing, power, IR drop, DRC, LVS,
coverage, mutants and gate-level simulation are not judged by these runs.
