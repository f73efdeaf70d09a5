# inversion-stf

inversion-stf is the syndrome receive fabric of a quantum-controller hub ASIC, built in ASAP7 for a 1.35 GHz
core clock. Four port partitions (`rx_port`) each terminate a four-lane link from a controller board: elastic
buffers with marker lock, deskew into 128-bit flits, CRC-32 and header-marked framing, and two decompression
engines that expand raw, sparse and run-length slices into 512-bit bitmaps. The top (`inversion_stf`) holds one
256x128 reorder bank per port, the round barrier with its stall timeout, the 512-bit egress to the decoder, credit
return and an AXI4-Lite register block. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and the tools and the step each one runs are in
[tools/README.rst](tools/README.rst).

![Top level after routing](doc/img/inversion_stf_small.png)

The picture shows the routed top: the four partitions in a column against the west edge, each bank east of its
partition with its pins facing east, and the top's logic in the east column.

## Status

The RTL is frozen, and the outline with it (specification, section Floorplan). The partition `rx_port` is
**signed off**: its fourth whole `signoff run` gave SIGNOFF PASS. The top `inversion_stf` is **not signed off**:
its second whole run gave SIGNOFF OPEN, with 27 checks passed and ir and constrained open, on the pending list.
A third whole run, on the final layout, gave the same verdict; the figures below are from it (top run 3).

The partition's layout comes from the flow of commit `c092e97` and its timing views from commit `6f981b7`
(the hold step changed between them in a setting that the partition does not use); the top's layout comes from
the flow of commit `6f981b7`. The bench figures are those of the partition's whole run on the frozen RTL.
Records are in [runs/](runs/README.rst), and the notes for chip integration in
[doc/integration.rst](doc/integration.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Rounds per bank | at most 64 core cycles per round | 64 | bench `test=workload`, partition run 4 |
| Release latency, uncontended | at most 24 core cycles | 20 to 21 | bench `test=paced_plus`, `test=paced_minus` |
| +/-300 ppm, 12 words of lane skew, no overflow | pass | pass | bench `test=ppm_plus`, `test=ppm_minus` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; partition 26/30 and 18/20, top 27/30 and 20/20 | partition run 4, top run 3 |
| Partition setup and hold, routed | met in both modes at SS, TT and FF | setup +39.7 ps, hold +10.6 ps | partition run 4 |
| Top setup and hold, routed | met in both modes at SS, TT and FF | setup +11.7 ps, hold +4.1 ps | top run 3 |
| Top placed slack, `core_clk` | within 37 ps (5%) | -158.2 ps (`scan_in[4]` into `u_port0`); met after the clock trees | run 32 |
| Slew, capacitance, fanout | within limits | pass at both levels | partition run 4, top run 3 |
| Static IR drop | 0.5% partition, 2.5% top, fed at the bump sites | 0.37% partition; top VDD 2.90%, VSS 3.16% | partition run 4, top run 3 |
| Power (workload activity) | reported | 27.4 mW per partition, 166.6 mW at the top with the partitions and banks | partition run 4, top run 3 |
| Cells, four partitions and top | about 285,000 | 62,948 per partition, 29,714 top (synthesis) | sign-off size |
| SLVT share | at most 35% | 2.1% partition, 5.1% top | `make check-clocks` |
| `core_clk` insertion | at most 640 ps | 491.1 ps at SS, flat | `make flat-timing` |
| `core_clk` skew | 120 ps across the hierarchy, 60 ps in a partition | 51.0 ps flat at SS (53.5 ps counting the partitions by their views), 23.6 ps in the partition | `make flat-timing`, `make check-clocks` |
| `rx_clk` trees | at most 380 ps, 60 ps skew | at most 344.0 ps and 49.8 ps at the top, 224.3 ps and 40.2 ps in the partition | `make check-clocks` |
| Gray buses | 80 ps skew, 600 ps launch to first flop, both corners | worst 77.3 ps and 189.1 ps (SS), 32.7 ps and 86.4 ps (FF) | `make check-clocks` |
| Flat timing of the hierarchy | met in both modes at SS and FF | met, but for shift-mode hold at FF: -24.3 ps on 472 top outputs | `make flat-timing` |
| Scan chains | shift through every chain | 8 partition chains and 40 top chains pass | `make scan-sim` |
| Control outputs after reset | never unknown | none unknown in 600 cycles, RTL and netlists | `make xprop-sim` |
| Router rule markers | none | 0 at both levels | `make check-flow` |
| Starting utilization, channels | 66% and 62%, at most 12 um | 64.5% and 61.6% in the fixed outlines, 4.32 um | `make check-floorplan`, specification |
| Outline | fixed at RTL freeze | 147.744 x 108.000 um partition, 185.328 x 453.600 um top | sign-off goals |
| Protocol models | no error, no deadlock | pass | `make model` |

## What is open

The open items stand in [signoff/pending](signoff/pending) with their figures:

- Top IR drop: VDD 2.90% and VSS 3.16% against the top's 2.5% share, with the mesh fed at the bump sites of the
  specification. The worst points are partition power pins mid-way between two bump columns, where M8 cannot
  cross the partitions and only their own M6 pins carry current sideways. Three grid changes (bank keep-outs off
  the rails, an M9 pair every 8.64 um, M5 straps every 3.24 um) took the drop from 11.0% and 6.9%; the next step
  is M8 across the partitions, clear of the via stacks from their M6 pins.
- Flat timing of the hierarchy fails shift-mode hold at FF by 24.3 ps on 472 top outputs: the partitions' registers,
  which set the mean `scan_clk` arrival there, shift about 80 ps after the top's own at FF, since the `scan_clk`
  tree is balanced at SS. The top's own sign-off, which counts the partitions by their views, meets it.
- The top's placed slack misses the 5% target before the clock trees (-158.2 ps); every path meets after them.
- The locked planned sizes (130,000 cells for the partition, 50,000 for the top) are twice the requirements'
  65,000 and 25,000.
- A header lost in three or more lanes leaks one ingress credit without an event (review row 24).
- Top constrained: the partition's functional timing view holds its scan outputs constant, so the 32 top scan
  outputs that the partitions drive have no timed path at the top; flat timing times them in the shift mode.
- CI was last run from a fresh clone at commit `3897a87` (all 7 steps passed); the later commits, which change
  the top's grid, repair corners and partition views, have not been through CI.

## Building and testing

The tools are listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step; every
tool-specific command stands in `tools/`. The sign-off command `signoff` is needed as installed on the machine.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | sign-off of sources, bench, coverage and mutants at both levels beside the flow to GDS, then early sign-off, equivalence, the floorplan check and the routed-results check |
| `make flow` | both levels from synthesis to GDS (placement, clock trees, routing, repair, fill, extraction, partition views), into `build/flow/` |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) into `build/handoff/`; see [doc/integration.rst](doc/integration.rst) |
| `make signoff` | the flow, `signoff run` on each level and the project's own checks |
| `make check-clocks`, `make flat-timing` | clock trees, Gray buses and SLVT share per level; timing of the whole hierarchy |
| `make scan-sim`, `make xprop-sim` | shift through every scan chain; control outputs after reset in four states |
| `make check-flow` | routed slack and router markers against `signoff/pending` |
| `make model` | the two Murphi protocol models (outside CI) |
| `make equiv` | equivalence of both levels' routed netlists with the RTL |
| `make early` | early sign-off on both placed DEFs |
| `make check-floorplan` | utilization, pin sides, macro orientation, channels, layers and scan chains |
| `make pictures` | the routed layout pictures in `doc/img/` |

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
| `scripts/` | CI steps, the floorplan, clock, flat timing and routed-results checks |
| `tests/` | scan shift and reset benches of the netlists |
| `doc/` | specification, interface, integration notes, review table and pictures |
| `runs/` | run table and records |
| `tools/` | everything that names a particular tool |
