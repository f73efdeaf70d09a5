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

===================  ==============  ======  ===============================================================
Configuration        Verdict         Passed  Not applicable
===================  ==============  ======  ===============================================================
rx_port_power        SIGNOFF PASS    29      macros, antenna, rebuilt, levels, faults
inversion_stf_power  SIGNOFF PASS    31      antenna, rebuilt, faults
===================  ==============  ======  ===============================================================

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

4. Hand-off sums
================

Before release 2.0 changed any file that releases 1.0 to 1.2 share, release 1.2 was built again from a clean
clone of ``9efda99`` with an empty build folder: ``make handoff RELEASE=1.2``, which builds release 1.0, the
release 1.1 ECO and the power ECO and writes each level's hand-off views with their manifest (25.6 minutes
on 8 threads). The sums of that build's manifests are listed in the following table. Every view but the two
GDS files has the same sum as in the release run. A GDS stream carries the date of its writing in its
library and structure headers, so its file sum differs from build to build. The last column is the sum of
the stream with those dates set to zero (``scripts/gds_sum.py``), which is the same for the release run and
this build at both levels. A rebuild of release 1.2 from a later checkout is judged against these sums.

================================  ================================  ================================
View                              md5 of the file                   md5 without time stamps
================================  ================================  ================================
rx_port.gds                       c3b6ac0fe5e4d2b87b78c9a1680bd1ba  b27522d9ec3101a11daa54ee2b7a2d36
rx_port.lef                       62b7edf6e2cb1395657f01d453881156  --
rx_port_slow.lib                  c62d42e55403db58278d67cf4b2393c8  --
rx_port_typical.lib               1589627eb9ef95aad3c69ce79a1309cb  --
rx_port_fast.lib                  849b521c7d50316e09f0e9953ccdab4c  --
rx_port.v                         8b5a5459618fddede5a60fe8abd964c8  --
rx_port.spef                      545af7aef5884f971aa6f8e679de8522  --
rx_port.func.sdc                  a73a4bd1bfba855d24718dec50bf19cd  --
rx_port.shift.sdc                 999262b0ea1d643f37608d2a80cb3a96  --
rx_port.func.resolved.sdc         d73eb1045793ca38a6320602473224c6  --
rx_port.shift.resolved.sdc        f6a7a2e7ae49838c4d09c9c2d0060682  --
inversion_stf.gds                 f71855c38e31f0ce5b9f9b146531d7d8  e3131ea073bcdeb7cb1dc6b36d698c37
inversion_stf.lef                 115cd212ee690f73903454fc2949f892  --
inversion_stf_slow.lib            8709ff9410b4b81b2e4dc02d857356e8  --
inversion_stf_typical.lib         4c088d3cbee0487a0ffc09745aa3726f  --
inversion_stf_fast.lib            76265aab52b6e5620897a022c10f3280  --
inversion_stf.v                   a358ecf00216de0f051c8f4d9c829a4f  --
inversion_stf.spef                5aeb905384e95f47611fe81f250c72aa  --
inversion_stf.func.sdc            227ae00866e7bf594a1604aa79cb47cf  --
inversion_stf.shift.sdc           f032f926d230427458f9c0cffab11365  --
inversion_stf.func.resolved.sdc   4b63e95901a96c6fbe30f62f5e83be3d  --
inversion_stf.shift.resolved.sdc  c2c73a1c5f44cb692b955fd2d619c62c  --
================================  ================================  ================================

Release 1.2 was built twice more in the same way after release 2.0 changed shared files: from a clean clone of
``efce13d``, after the flow library had gained the level-folder setting and the re-placement around port
registers, and from a clean clone of ``c573fa1``, after every shared change of release 2.0's first pass
(21.2 minutes on 8 threads). Both builds gave the sums of the table above for all 20 views other than the GDS
files, and the same sums without time stamps for both GDS files, so release 2.0 left release 1.2's build as
it was. Release 2.0's second pass changed shared files again (the flow library's hold repair, shift step and
swap stage gained settings that only release 2.0 sets, and the make files new targets). A clean clone of
``12617c6`` built release 1.2 with ``make handoff RELEASE=1.2`` in 36.6 minutes on 8 threads, beside a
sign-off run, and gave the same sums for all 22 views, the GDS files without time stamps.
