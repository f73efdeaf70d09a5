=====================
Release 1.0 sign-off
=====================

Release 1.0 was signed off in one run of ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit
``e9d8554``, with an empty build folder. It built both levels from synthesis to GDS in 13 minutes on 8 layout
threads (runs 42 and 43), ran ``signoff run --release`` on the partition and then on the top with 6 jobs each,
and ran the project's own checks. The whole command took 86 minutes and exited with status 0.

1. Before the run
=================

The pending list of the previous closure held one row, the top's routed setup as the router's own extraction
read it (-1.8 ps on ``egress_ready``). A release run allows no open item, so the row had to go. The cause lay
in the flow's report step, which read the constraints before the parasitics, and is described in the closure
record, section Order of parasitics and constraints in the final reports. With the order changed the same
layout reads +4.7 ps, and the pending list is empty.

2. Results
==========

Both layouts equal those of runs 40 and 41, DEF for DEF, since the flow repeats exactly with pinned thread
counts. The GDS files differ from the earlier ones only in their time stamps. The sign-off verdicts were as
follows.

=============  ==============  ======  ===============================================================
Level          Verdict         Passed  Not applicable
=============  ==============  ======  ===============================================================
rx_port        SIGNOFF PASS    28      frozen, macros, antenna, rebuilt, levels, faults
inversion_stf  SIGNOFF PASS    30      frozen, antenna, rebuilt, faults
=============  ==============  ======  ===============================================================

The lock and record checks, which the earlier whole runs from a separate checkout reported as not applicable,
passed at both levels (2 of 2 and 17 of 17 items). The main figures are given in the following table.

==========================  ==============  ================
Figure                      rx_port         inversion_stf
==========================  ==============  ================
setup slack, SS             +16.3 ps        +1.5 ps
hold slack                  +9.3 ps         +11.1 ps
IR drop, worst rail         0.34%           2.06% (VSS)
power                       27.5 mW         167.2 mW
synthesized cells           62,948          29,984
mutants caught              28/30, 19/20    28/30, 20/20
==========================  ==============  ================

The project's checks passed on the same layouts: CLOCKS, FLAT (both modes, SS and FF), SCAN, XPROP, the
floorplan check (27 of 27 and 34 of 34), the routed-results check and VIEWS. The excerpts of all these
reports are in the sign-off report excerpts.

3. Not run
==========

The protocol models are not part of ``make signoff``. ``make model`` was run in the same clone after the
release run and passed both models in 19 s. CI, which runs the flow and the sign-off of sources, bench,
coverage and mutants, passed on a fresh clone of ``e9d8554`` (7 of 7 steps in 37 minutes) before the release
commit, and on a fresh clone of the release commit ``a89513a`` with an empty home folder (7 of 7 steps in 27
minutes).
