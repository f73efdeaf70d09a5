# inversion-stf

inversion-stf is the syndrome receive fabric of a quantum-controller hub ASIC, built in ASAP7 for a 1.35 GHz
core clock. Four port partitions (`rx_port`) each terminate a four-lane link from a controller board: elastic
buffers with marker lock, deskew into 128-bit flits, CRC-32 and header-marked framing, and two decompression
engines that expand raw, sparse and run-length slices into 512-bit bitmaps. The top (`inversion_stf`) holds one
256x128 reorder bank per port, the round barrier with its stall timeout, the 512-bit egress to the decoder, credit
return and an AXI4-Lite register block. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

![Top level after placement](doc/img/inversion_stf_small.png)

The picture shows the top after placement: the four partitions in a column against the west edge, each bank east
of its partition with its pins facing east, and the top's logic in the east column.

## Status

The figures below come from the RTL, constraints and flow of commit `d29a34f` (the bench figures from `91a5aa3`) and the runs named in each row (records in [runs/](runs/README.rst)).
The design is not signed off: the layout stops at placement, and no whole `signoff run` has been made yet.
Excerpts of the sign-off reports are in [runs/signoff_excerpts.rst](runs/signoff_excerpts.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Rounds per bank | at most 64 core cycles per round | 64 | bench `test=workload` |
| Release latency, uncontended | at most 24 core cycles | 20 (+300 ppm), 21 (-300 ppm) | bench `test=paced_plus`, `test=paced_minus` |
| +/-300 ppm, 12 words of lane skew, no overflow | pass | pass | bench `test=ppm_plus`, `test=ppm_minus` |
| Bench runs | 12 of 12 pass | 12 of 12, 11 s together | `signoff run --only lock,design,bench` |
| Partition placed slack, `core_clk`, SS | within 5% of 740.7 ps (-37 ps) | 0.0 ps, hold +11.3 ps | run 15 |
| Top placed slack, `core_clk`, SS | within 5% of 740.7 ps (-37 ps) | -88.6 ps (125 endpoints) | run 14 |
| Cells, four partitions and top | about 285,000 | 279,281 (62,654 per partition, 28,665 top) | synthesis, `ENGINE_COUNT` = 2 |
| SLVT share | at most 35% | 0% | synthesis |
| Starting utilization | 66% partition, 62% top | 66%, 62% (67.4% and 64.1% after placement) | runs 15 and 14, `make check-floorplan` |
| Channels between partitions | at most 12 um | 4.32 um | run 14, `make check-floorplan` |
| Early sign-off (constraints, taps) | PARTIAL, nothing failing | PARTIAL at both levels | runs 14 and 15 |
| Equivalence, placed netlist against RTL | proved | proved in two steps (placed against synthesized, synthesized against RTL) | `make equiv` |
| Protocol models | no error, no deadlock | pass, 743,602 and 146,368 states | `make model` |
| Gray bus skew, clock trees, IR drop, DRC, LVS | as specified | not run (no clock trees or routing yet) | |

## What is open

- The top misses `core_clk` at placement by 88.6 ps after three RTL fixes (from -333.5 ps). The remaining paths
  are the stall-timer compare, the write recheck's epoch bit to the southmost bank controller and the raw core
  reset into the partitions' lane reset synchronizers. The causes and next fixes are in
  [runs/inversion_stf_timing.rst](runs/inversion_stf_timing.rst).
- Mutants are not yet in CI. The mutants check first runs the bench on the RTL as Yosys reads it, and there
  `test=workload` fails (port 1 data zero at round 0 beat 1) while the same bench passes on the RTL in Verilator
  and the synthesized netlists are proved equal to the RTL. The zero words were traced to the partition's write
  queue: words 1 to 3 of the first slice leave it as zero in that reading. Rewriting its two-entry array as two
  registers did not change the result, so the cause is still open. It may also concern gate-level simulation,
  which has not been run.
- The locked planned sizes (130,000 cells for the partition, 50,000 for the top) are twice the requirements'
  65,000 and 25,000. Both are listed in `signoff/pending`.
- A header lost in three or more lanes leaks one ingress credit without an event (review row 24).
- Clock trees, routing, GDS, the clock and Gray bus scripts, IR drop, hand-off views and a whole sign-off run
  are the next phase.

## Building and testing

The tools are listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step; every
tool-specific command stands in `tools/`. The sign-off command `signoff` is needed as installed on the machine.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | sign-off of sources and bench at both levels, the flow through placement, early sign-off, equivalence and the floorplan check |
| `make flow` | synthesis, floorplan, scan, placement and partition views at both levels, into `build/flow/` |
| `make model` | the two Murphi protocol models (outside CI) |
| `make equiv` | equivalence of both levels' placed netlists with the RTL |
| `make early` | early sign-off on both placed DEFs |
| `make check-floorplan` | utilization, pin sides, macro orientation, channels, layers and scan chains |
| `make pictures` | the layout pictures in `doc/img/` |

`build/` holds every output and is not committed; it may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | the SRAM's simulation model with a plain write |
| `tb/` | testbench and reference model |
| `proto/` | Murphi models of the credit messages and the bank pipeline |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library and per-level setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | CI steps and the floorplan check |
| `doc/` | specification, interface, review table and pictures |
| `runs/` | run table and records |
| `tools/` | everything that names a particular tool |
