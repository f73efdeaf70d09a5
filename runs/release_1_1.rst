.. ============================================================================
.. release_1_1.rst  --  runs 52, 53, 55 and 56, the release 1.1 sign-off
.. ============================================================================

=====================
Release 1.1 sign-off
=====================

Release 1.1 was signed off in one run of ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
``4894f83``, with an empty build folder. It built release 1.0 of both levels from synthesis to GDS and then
the ECO of both levels on those layouts, in 15 minutes on 8 layout threads (runs 55 and 56). It then ran
``signoff run --release`` on the partition's and the top's ECO configuration with 6 jobs each, and the
project's own checks on the ECO layouts. The whole command took 89 minutes and exited with status 0.

An earlier run of the same command, on commit ``8159d77`` (runs 52 and 53), also passed, but its top held
0.11 ps less hold than release 1.0. The top's ECO now swaps the threshold of two buffers on the
``egress_ready`` input path (run 54 of ``eco_1_1.rst``), and the run below replaces that one.

1. Results
==========

The layouts equal those of runs 54 and 51, DEF for DEF, and the release 1.0 layouts that the clean clone
built first equal those of the release 1.0 run. The sign-off verdicts were as follows.

==================  ==============  ======  ===============================================================
Configuration       Verdict         Passed  Not applicable
==================  ==============  ======  ===============================================================
rx_port_eco         SIGNOFF PASS    28      lock, macros, antenna, rebuilt, levels, faults
inversion_stf_eco   SIGNOFF PASS    30      lock, antenna, rebuilt, faults
==================  ==============  ======  ===============================================================

The lock check had nothing to compare in the clone, which stood outside the folder that holds the locked
files. In the working tree of the same commit it passed (1 of 1 item). The frozen check passed at both levels
against the release 1.0 routed DEFs, and the record check passed at both (17 of 17 items). The main figures
are given in the following table, beside those of release 1.0.

==========================  ==================  ==================  ==================  ==================
Figure                      rx_port 1.0         rx_port 1.1         inversion_stf 1.0   inversion_stf 1.1
==========================  ==================  ==================  ==================  ==================
setup slack, SS             +16.3 ps            +19.0 ps            +1.5 ps             +1.6 ps
hold slack                  +9.3 ps             +9.3 ps             +11.1 ps            +11.2 ps
IR drop, worst rail         0.34%               0.34%               2.06% (VSS)         2.06% (VSS)
power                       27.5 mW             27.5 mW             167.2 mW            167.2 mW
synthesized cells           62,948              62,959              29,984              29,983
mutants caught              28/30, 19/20        29/30, 19/20        28/30, 20/20        29/30, 20/20
cells added, removed        --                  4, 2                --                  5, 1
cells resized, moved        --                  0, 0                --                  2, 0
nets rerouted               --                  15                  --                  12
==========================  ==================  ==================  ==================  ==================

The top's exact figures are +0.001584 ns of setup and +0.011206 ns of hold, against release 1.0's +0.001454
and +0.011078 ns, both on the ``egress_ready`` budget. The two resized cells are the threshold swaps.

The project's checks passed on the same layouts: CLOCKS, FLAT (both modes, SS and FF), SCAN, XPROP on the
patched RTL and the ECO netlists, LATENCY (50 runs, worst 22 cycles at the pop), the floorplan check (27 of 27
and 34 of 34, on the release 1.0 placement that the ECO keeps), the routed-results check and VIEWS. Against
release 1.0, flat functional hold at FF fell from +13.7 ps to +5.9 ps on the ``egress_data`` output budgets,
because the flat reference register moved (``eco_1_1.rst``, Flat hold at FF); the README lists it as open.

2. Not run
==========

The protocol models are not part of ``make signoff``, and the ECO changes no protocol rule. ``make model``
passed both models in the same clone after the run (743,602 and 146,368 states). The release 1.0 configurations were not
judged again; their layouts are rebuilt by the same command and equal those that release 1.0 signed off.
CI passed on a fresh clone of ``9ca62c7`` with an empty home folder, 9 of 9 steps in 22 minutes, the design and
bench checks of both ECO configurations among them.
