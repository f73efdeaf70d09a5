# inversion-stf

inversion-stf is the syndrome receive fabric of a quantum-controller hub ASIC, built in ASAP7 for a 1.35 GHz
core clock. Four port partitions (`rx_port`) each terminate a four-lane link from a controller board: elastic
buffers with marker lock, deskew into 128-bit flits, CRC-32 and header-marked framing, and two decompression
engines that expand raw, sparse and run-length slices into 512-bit bitmaps. The top (`inversion_stf`) holds one
256x128 reorder bank per port, the round barrier with its stall timeout, the 512-bit egress to the decoder, credit
return and an AXI4-Lite register block. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

![Top level after routing](doc/img/inversion_stf_small.png)

The picture shows the routed top: the four partitions in a column against the west edge, each bank east of its
partition with its pins facing east, and the top's logic in the east column.

## Status

The design is **not signed off**. Both levels have been taken through clock trees, routing, routed repair and
GDS, and `signoff run` has been run whole on each level. The figures below come from the layouts built by the
flow of commit `4726cf7` (the fast-corner hold step of `a8a67d8` and the shift-constraint change of `611ca17`
came after the whole runs; the latter was checked by an early sign-off), the bench figures from commit `dab15e2`;
records are in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Rounds per bank | at most 64 core cycles per round | 64 | bench `test=workload` |
| Release latency, uncontended | at most 24 core cycles | 20 (+300 ppm), 21 (-300 ppm) | bench `test=paced_plus`, `test=paced_minus` |
| +/-300 ppm, 12 words of lane skew, no overflow | pass | pass | bench `test=ppm_plus`, `test=ppm_minus` |
| Bench, coverage, mutants | 12 runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 in 20.7 s; 100% lines and branches; top 27/30 and 20/20, partition 26/30 and 18/20 | `signoff run --only design,bench,coverage,mutants` |
| Partition setup, routed | met at SS | sign-off +67.9 ps | partition sign-off run 3 |
| Partition hold, routed | met at SS and FF | functional -6.5 ps at FF on one lane input (20 ends); shift outputs -64.2 ps | partition sign-off run 3 |
| Top setup, routed | met at SS and FF | sign-off passes setup at every corner | top sign-off run 1 |
| Top placed slack, `core_clk` | within 37 ps (5%) | -171.4 ps on one egress output at its pin; met after the clock trees | `inversion_stf_routed.rst` |
| Top hold, routed | met | -45.2 ps at FF (716 ends, `cfg_clk` into `core_clk`); shift outputs -206 ps | top sign-off run 1 |
| IR drop | 0.5% partition, 2.5% top | 0.29% partition; top VDD passes, VSS 2.67% | partition run 3, top run 1 |
| Power (workload activity) | reported | 27.4 mW per partition | partition sign-off run 3 |
| Cells, four partitions and top | about 285,000 | 62,903 per partition, 29,714 top (synthesis) | sign-off size |
| SLVT share | at most 35% | 2.6% partition, 7.9% top | `make check-clocks` |
| `core_clk` insertion | at most 640 ps | 574 ps at SS (flat) | `make check-clocks`, `make flat-timing` |
| `core_clk` skew | 120 ps across the hierarchy, 60 ps in a partition | 104.5 ps flat at SS (133.1 ps counting partitions by their views), 25.3 ps in the partition | `make flat-timing`, `make check-clocks` |
| `rx_clk` trees | at most 380 ps, 60 ps skew | at most 343 ps and 51 ps at the top, 223 ps and 41 ps in the partition | `make check-clocks` |
| Gray buses | 80 ps skew, 600 ps launch to first flop, both corners | worst 50.0 ps and 195.4 ps (SS), 22.6 ps and 89.5 ps (FF) | `make check-clocks` |
| Scan chains | shift through every chain | 8 partition chains and 40 top chains pass | `make scan-sim` |
| Control outputs after reset | never unknown | none unknown in 600 cycles, RTL and netlists | `make xprop-sim` |
| Router rule markers | none | 0 at both levels | `make check-flow` |
| Starting utilization, channels | 66% and 62%, at most 12 um | 66%, 62%, 4.32 um | `make check-floorplan` |
| Protocol models | no error, no deadlock | pass | `make model` |

## What is open

The open items stand in [signoff/pending](signoff/pending) with their figures:

- Top hold: -45.2 ps at FF on `cfg_clk` paths into `core_clk` (the `cfg_clk` root delay is matched at the slow
  corner), -8.2 ps at TT on `lane_valid_0`, and shift-mode output hold of -206 ps on `irq` and 37 more outputs.
  The fast-corner hold step added after the run moved the flow's own fast hold from -33.9 to -17.2 ps.
- Top slew: 185 pins over 0.32 ns at SS, on the `scan_en` tree to the bank controllers' staging; ten partition pins
  are 0.8 ps over the same limit.
- Top IR drop on VSS: 2.67% against the top's 2.5% share, at the south end of the east strip.
- Top crossings: the raw resets reach the partitions' pins; they are now listed as synchronized inside the
  partitions, which no whole run has judged yet. The top's first whole run had not finished gate simulation,
  mutants and DRC when this state landed.
- Partition hold: shift-mode output hold -64.2 ps (the outputs count from `scan_clk`'s mean arrival over all trees),
  -52.3 ps from `scan_in[2]` to its first flip-flop, and -6.5 ps at FF on one lane input.
- The flow's own slow-corner report of the routed top reads -403 ps on lane inputs and -193.8 ps on `core_clk`,
  where the sign-off timer passes setup: at the top the lane inputs count from an ideal clock, because no top
  register is on `rx_clk`, so hold repair pads them by the partitions' insertion.
- `core_clk` skew across the hierarchy is 133.1 ps by the clock script and 104.5 ps in flat timing; flat timing
  itself fails (setup -80.4 ps on lane buffer reads inside the partitions, hold -30.8 ps), and whether the flat
  script applies each partition copy's exceptions is not yet confirmed.
- The locked planned sizes (130,000 cells for the partition, 50,000 for the top) are twice the requirements'
  65,000 and 25,000.
- A header lost in three or more lanes leaks one ingress credit without an event (review row 24).
- Not done yet: RTL freeze with the outline, hand-off views (LEF, Liberty, SDC per mode) as make targets, and
  the top's integration notes.

## Building and testing

The tools are listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step; every
tool-specific command stands in `tools/`. The sign-off command `signoff` is needed as installed on the machine.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | sign-off of sources, bench, coverage and mutants at both levels beside the flow to GDS, then early sign-off, equivalence, the floorplan check and the routed-results check |
| `make flow` | both levels from synthesis to GDS (placement, clock trees, routing, repair, fill, extraction, partition views), into `build/flow/` |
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
| `doc/` | specification, interface, review table and pictures |
| `runs/` | run table and records |
| `tools/` | everything that names a particular tool |
