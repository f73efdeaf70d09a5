=======================================
Choice of ENGINE_COUNT from cell counts
=======================================

The number of decompression engines per port was set from the first synthesis of both levels at the slow
corner, with registers kept and before scan and repair. Each partition count is the synthesized partition
with the given ``ENGINE_COUNT``; the top's own logic, with the partitions as hardened blocks, is 26,026 cells
(11,086 flip-flops). The counts are the summary line of the synthesis log of each run (``make synth-rx_port``
with the parameter changed, and ``make synth-inversion_stf``).

The table lists the partition counts and the total of four partitions and the top.

============  ================  ===============  ================  ====================
ENGINE_COUNT  Partition cells   Of them flops    Total (4 + top)   Meets the round rate
============  ================  ===============  ================  ====================
1             48,507            12,156           220,054           no
2             58,740            13,431           260,986           yes
3             70,975            14,706           309,926           yes
4             82,740            15,981           356,986           yes
============  ================  ===============  ================  ====================

Among the values that meet the round rate, 2 brings the total nearest to 285,000 cells: 24,014 under it,
against 24,926 over it for 3. ``ENGINE_COUNT`` is therefore set to 2 in ``rx_port``. The margin between the
two is under 1,000 cells, so the choice was checked again after the top's first synthesis, which replaced the
earlier estimate of 25,000 cells for the top. A first count with a 25,000-cell estimate for the top gave the
same choice (268,996 against 324,592).

The partition is near its planned 65,000 cells with three engines and below it with two. The requirements
accept 1 to 4 engines and ask for the value nearest the total, so the partition is sized by that rule and not
by its own estimate.

After the timing and framing fixes of the trial netlist, the partition synthesizes to 62,654 cells (14,519
flip-flops) and the top to 28,665, a total of 279,281 cells with two engines. With three engines the total
would be about 328,200, taking the difference of 12,235 cells per partition between two and three engines
from the first synthesis (this count was not synthesized again). Two engines remain nearest.
