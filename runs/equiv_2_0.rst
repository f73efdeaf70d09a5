.. ============================================================================
.. equiv_2_0.rst  --  equivalence proofs of release 2.0
.. ============================================================================

==============================
Equivalence of release 2.0
==============================

Release 2.0 gives each of the 64 elastic-buffer words of a lane (34 bits, four
lanes a partition) a clock gate of its own and drops the word write
multiplexers. A word now loads only in the cycle in which its gate opens,
where the words of release 1.x load through an enable multiplexer. The proofs
below were run on commit efce13d, whose RTL holds the words as a packed array
(commit 6586bca), with the proof targets of commit 1738c3e. The checker ran
with 4 threads and a wall budget of 900 s, one proof at a time.

1. Settings
===========

Every proof below holds under the same settings, which the table lists.

==================  ==========================================================
Setting             Value
==================  ==========================================================
Held inputs         scan_en = 0, test_mode = 0 (functional mode only)
Clocks              core_clk, rx_clk_0 to rx_clk_3 (partition), rx_clk_0 to
                    rx_clk_15 and cfg_clk (top), scan_clk
control_rule        off, so pulses on clocks, clears and gated clocks are
                    not looked for
Scan outputs        taken off both sides (scan_out)
Boxes at the top    rx_port (4) and fakeram_256x128 (4), compared at their pins
==================  ==========================================================

2. Netlists of the 2.0 flow
===========================

``make equiv-2.0`` proves each level's synthesized netlist against the 2.0
RTL and the netlist of its newest layout database against the synthesized
one, in build/equiv_2_0. A level without a layout database fails. The flow
had written final.odb at both levels (rx_port synth.v 308d1fa3, top synth.v
0e7c463f, by sha256). The table gives the results of the run at 01:12.

=============  =====================  ==============================  ======  ============
Level          Netlist                Claim                           Time    Verdict
=============  =====================  ==============================  ======  ============
rx_port        synth.v against RTL    replace, registers free         11 s    EQUIVALENT
rx_port        final.odb against      strict, registers paired        3 s     EQUIVALENT
               synth.v
inversion_stf  synth.v against RTL    replace, registers free,        6 s     EQUIVALENT
                                      golden x as don't care
inversion_stf  final.odb against      strict, registers paired        5 s     EQUIVALENT
               synth.v
=============  =====================  ==============================  ======  ============

The layout proofs drop the cells without logic (135,124 at the partition and
73,658 at the top, fill and tap cells). ``make equiv`` of release 1.0 was run
after the targets were made generic and still passed at both levels.

3. Release 2.0 against release 1.2
==================================

Releases 1.1 and 1.2 share one function, that of release 1.0's RTL with the
release 1.1 patches, so that RTL is the golden. The checker takes word-level
cells on the golden side only: with the 2.0 reference as candidate it stopped
with ``REJECTED (exit 3): candidate-unparsable ... parameters on an
instance``. The candidate is therefore the 2.0 RTL written by synthesis as
generic gates before any rewrite, which keeps its registers and its 256
instantiated word gates as written.

The checker reads a library clock gate in one of two ways (key
``clock_gates``). As a cell, its latch counts as a register. As an enable, it
stands for the load enable of the flip-flops that it clocks, and the checker
marks such a pass as one that says less. The table gives the comparisons that
were tried on the whole partition.

================  ===========  ============  ======  ===========================================
Registers         Gates read   control_rule  Time    Verdict
================  ===========  ============  ======  ===========================================
strict, paired    as cells     off           14 s    INCONCLUSIVE (exit 2), the 256 word-gate
                                                     latches have no partner
strict, paired    as enables   on            210 s   INCONCLUSIVE (exit 2), control-hazard on
                                                     u_ebuf0.g_word[63].u_word_gate.u_gate
strict, paired    as enables   off           275 s   EQUIVALENT
replace, free     as cells     off           87 s    EQUIVALENT
================  ===========  ============  ======  ===========================================

``make equiv-2.0-against-1.2`` runs the two comparisons that the checker
decides, and passes only when both exit with 0. The first pairs 14,519
registers one to one from the first frame, with each word gate as the enable
of its 34 flip-flops. The golden holds 14,520 registers and the candidate
14,520 flip-flops and 256 gates, so one register on each side and the gates
stay unpaired. It proves that every register and output of the 2.0
partition takes the same next value as in 1.2 from any common state. The
second reads the gates as latch and AND cells and leaves the registers free,
and proves that every power-up of the 2.0 partition acts as one of 1.2. The
whole partition was decided, so no proof of elastic_buffer alone was needed.

Pulses on the gated word clocks and on every other clock and clear were not
looked for (control_rule off), so the latch timing of the gates rests on the
timing sign-off. The shift mode, in which scan_en opens every word gate, was
not compared. The proof compares synthesis's reading of both RTL sets, not
release 1.2's netlist, and the top was not compared against release 1.2.

4. Failures on bad inputs
=========================

Each new check was run once on a changed copy in build/equiv_2_0/bad, with
the flow or source variables pointed at the copy. The table gives the
results, all of which fail their target.

==========================  =============================================  =========  ======
Check                       Bad input                                      Exit       Time
==========================  =============================================  =========  ======
rx_port synth               inverter _45434_ on wr_data[7] made a buffer   1          37 s
rx_port synth               AND2 _45590_ in the word-gate decode made an   2 (budget  638 s
                            OR2 (netlist before 6586bca)                   spent)
rx_port layout              the same OR2 copy as the synthesized netlist   1          3 s
rx_port layout              flow folder without a database                 fails      --
inversion_stf synth         inverter _30673_ on egress_data[5] made a      1          22 s
                            buffer
inversion_stf layout        the same copy as the synthesized netlist       1          2 s
against 1.2, paired / free  word enable from write_valid in place of       2 / 2      243 /
                            write_enable, so a full buffer is overwritten             95 s
against 1.2, paired / free  ``==`` made ``!=`` in the word select          2 / 2      179 /
                                                                                      107 s
against 1.2, paired / free  ``||`` made ``&&`` in the head_valid update    2 / 2      21 /
                                                                                      104 s
==========================  =============================================  =========  ======

No changed copy gave a counterexample against 1.2. The paired job found the
differing points and named the suspects, then stopped without a verdict
because the gates no longer stand for enables:

.. code-block:: text

   diagnosis: suspect: u_ebuf0.head_valid$_DFF_P_ ($_DFF_P_) net at its data
   diagnosis: 258 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): unmatched-registers _91904_[0]:data differs, with registers that no name pairs

The free job ended with ``no relation between the registers was found``.
Both count as failures.

5. Against the release 1.x sources with the port fixes
=======================================================

The port fixes change the partition's write queue: its stream fields no longer load in the cycle in which
enable falls or the reset begins. Release 2.0 carries them and release 1.2 does not, so after commit
``2065f68`` the partition of 2.0 is no longer equal to release 1.2's RTL. ``make equiv-2.0-against-1.2``
now fails, as it must: the paired job ends ``INCONCLUSIVE (exit 2): unmatched-registers _92072_[0]:data
differs``, and the free job ``no-reset the designs differ from some power-up, but no difference was found
after a reset``. ``make equiv-2.0-against-fixes-1`` runs the same two jobs with the release 1.x sources
and the same fixes (``make fixes-1-source``) as the golden, and both pass (commit ``6070fd0``):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ... clock_gates: as_enables
   equiv: rx_port gated_paired: exit 0 after 310 s
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one) ...
   equiv: rx_port gated_free: exit 0 after 113 s
   equiv: rx_port 2.0 against 1.x with the port fixes: PASS

The top against the 1.x sources is not proved, as before.

6. Open items
=============

The following were not run or are not covered:

- ``equiv-2.0-against-1.2`` and ``equiv-2.0-against-fixes-1`` are not among the CI steps.
- The threshold-swapped layouts in build/flow_2_0/power are not proved
  against the synthesized netlists.
- The paired job against 1.2 took 2 s on the RTL before 6586bca, where the
  word registers kept the golden's names, and 275 s after it, because the
  packed array renames them and the checker pairs them by behaviour.
