.. ============================================================================
.. release_1_2.rst  --  runs 76 to 79, the release 1.2 sign-off
.. ============================================================================

=====================
Release 1.2 sign-off
=====================

Release 1.2 was signed off in a clean clone of commit ``967c9da`` with an empty build folder, beside a copy
of the locked folder, so that the lock check ran. ``make signoff SIGNOFF_ARGS=--release`` built release 1.0 of
both levels, the release 1.1 ECO and the power ECO (runs 74 and 75 repeated; both DEFs equal the working
tree's), signed off the partition's power configuration (run 76) and ran the project's own checks on the
power ECO layouts, which all passed. The disk of the machine then filled: the top's run (77) stopped in its
DRC check with ``No space left on device``, and both hot measurements failed for the same cause. After space
was freed, the top's power configuration was run again with ``--release`` in the same clone, and both hot
measurements with the checks that ``make signoff`` gives them (runs 77 to 79). The clone had by then been
brought to commit ``daa8510``, which changes only the make files' measurement list, the hot configurations'
comments and the top's leakage goal (``power_1_2.rst``), and no file that a layout is built from.

1. Results
==========

The sign-off verdicts were as follows.

==================  ==============  ======  ===============================================================
Configuration       Verdict         Passed  Not applicable
==================  ==============  ======  ===============================================================
rx_port_power       SIGNOFF PASS    29      macros, antenna, rebuilt, levels, faults
inversion_stf_power SIGNOFF PASS    31      antenna, rebuilt, faults
==================  ==============  ======  ===============================================================

The lock check passed at both levels (2 of 2 items: no locked file missing or changed, no pending row beyond
the locked list). The frozen check passed against the release 1.1 routed DEFs and equiv against the release
1.1 routed netlists. The main figures are given in the following table, beside release 1.1's.

==========================  ==================  ==================  ==================  ==================
Figure                      rx_port 1.1         rx_port 1.2         inversion_stf 1.1   inversion_stf 1.2
==========================  ==================  ==================  ==================  ==================
setup slack, SS             +18.966 ps          +19.865 ps          +1.584 ps           +1.584 ps
hold slack                  +9.329 ps           +9.329 ps           +11.206 ps          +11.206 ps
power, TT                   27.514 mW           27.481 mW           167.221 mW          167.036 mW
leakage, TT                 0.040 mW            0.030 mW            0.630 mW            0.599 mW
IR drop, worst rail         0.34%               0.34%               2.06% (VSS)         2.06% (VSS)
mutants caught              29/30, 19/20        29/30, 19/20        29/30, 20/20        29/30, 20/20
cells resized               --                  2,446               --                  3,099
cells moved, nets rerouted  --                  0, 0                --                  0, 0
==========================  ==================  ==================  ==================  ==================

The project's checks passed on the same layouts: CLOCKS, FLAT (both modes at SS and FF), SCAN, XPROP,
LATENCY (50 runs, worst 22 cycles at the pop), the floorplan check (27 of 27 and 34 of 34), the
routed-results check and VIEWS, which built the hand-off views with their manifest and compared them.

2. Hot measurements
===================

The hot configurations ran with ``--only power,ir,placement,frozen,goals``, and the top's with ``bench``
too. Both passed every check that they ran, their leakage goals among them, with the verdict PARTIAL that a
measurement has. Their figures at SS, 0.63 V, 100 C are listed in the following table, beside the same
configurations run on the release 1.1 layouts in the release 1.1 clone (runs 57 and 58).

==========================  ==================  ==================  ==================  ==================
Figure                      rx_port 1.1         rx_port 1.2         inversion_stf 1.1   inversion_stf 1.2
==========================  ==================  ==================  ==================  ==================
power                       22.284 mW           22.182 mW           54.637 mW           54.426 mW
leakage                     0.325 mW            0.259 mW            1.286 mW            1.108 mW
leakage goal                --                  at most 0.28 mW     --                  at most 1.14 mW
IR drop, worst rail         0.34%               0.34%               2.27%               2.26%
==========================  ==================  ==================  ==================  ==================

The top's figures hold its own cells and the SRAM models (0.516 mW of leakage); the command counted the
partitions by their Liberty alone, because the partition's hot run is partial.

3. Not run
==========

The protocol models are not part of ``make signoff`` and no protocol rule changed; ``make model`` was not run
for release 1.2. ``make signoff RELEASE=1.1`` and ``RELEASE=1.0`` were not run whole; their routed-results
checks, which read the moved pending list, passed in the working tree. CI passed on a fresh clone of
``967c9da`` with an empty home folder, 9 of 9 steps in 40 minutes beside the release run.
