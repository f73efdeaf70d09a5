=======================================
Choice of ENGINE_COUNT from cell counts
=======================================

The number of decompression engines per port was set from the first synthesis of the partition at the
slow corner, with registers kept, on the RTL of this commit's parent. Each count is the synthesized
partition with the given ``ENGINE_COUNT`` (cells after mapping, buffers included), taken from the
synthesis log's summary line. The top's own logic is counted from its estimate of 25,000 cells until its
first synthesis.

The table lists the partition counts and the total of four partitions and the top.

============  ================  ===============  ================  ====================
ENGINE_COUNT  Partition cells   Of them flops    Total (4 + top)   Meets the round rate
============  ================  ===============  ================  ====================
1             49,214            12,156           221,856           no
2             60,999            13,431           268,996           yes
3             74,898            14,706           324,592           yes
4             85,371            15,981           366,484           yes
============  ================  ===============  ================  ====================

Among the values that meet the round rate, 2 brings the total nearest to 285,000 cells (16,004 under it;
3 is 39,592 over it). ``ENGINE_COUNT`` is therefore set to 2 in ``rx_port``. The top's own count replaces
its estimate at its first synthesis, and this choice stands unless that count exceeds about 57,000 cells.
