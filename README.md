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

This is release 1.1, a functional ECO on the signed-off layouts of release 1.0. It fixes review rows 24, 28, 29
and 30 ([doc/design_review.rst](doc/design_review.rst)) without a new implementation: the RTL and the flow of
release 1.0 stay as they were, the RTL and testbench changes are patches in `eco/`, and a scripted ECO stage
takes each level's routed release 1.0 database onto the netlist of the patched RTL. `make signoff` builds
release 1.0 and then the ECO from one checkout, and judges the ECO's sign-off configurations
`signoff/rx_port_eco.toml` and `signoff/inversion_stf_eco.toml`, which include the same locked limits and a
`[frozen]` table against the release 1.0 layouts.

Both ECO configurations are signed off. In a clean clone of commit `4894f83` with an empty build folder, `make
signoff SIGNOFF_ARGS=--release` built release 1.0 of both levels and then its ECO, ran `signoff run --release`
on `rx_port_eco` (**SIGNOFF PASS**, 28 checks passed) and on `inversion_stf_eco` (**SIGNOFF PASS**, 30 checks
passed), the frozen check against the release 1.0 layouts among them, and then ran the project's own checks on
the ECO layouts, which all passed: clocks and Gray buses, flat timing of the hierarchy in both modes at SS and
FF, scan shift, the four-state reset check, the release-latency probe, the floorplan check, the routed-results
check and the view check of the hand-off. The command took 89 minutes and exited with status 0. The lock
check had no locked folder beside that clone and passed in the working tree of the same commit. CI passed on
a fresh clone of `9ca62c7` with an empty home folder (9 of 9 steps in 22 minutes), and again on a fresh clone
of the release commit `e99883c` (9 of 9 steps in 20 minutes). The commits after the release change only the
README and one figure in a comment of the top's ECO script. `tb/pending` is empty.

An earlier release 1.1 commit, `0e3660c`, signed off on `8159d77`, left the top's sign-off hold 0.11 ps under
release 1.0's figure, which the ECO's own margin target does not allow. The top's ECO now swaps the threshold
of two buffers on the `egress_ready` input path after routing, which brings hold back over release 1.0 with
setup still above it ([runs/eco_1_1.rst](runs/eco_1_1.rst), run 54). The release commit in the table below
supersedes `0e3660c`.

| Release | Commit | Sign-off |
|---|---|---|
| 1.0 | `a89513a` (built from `e9d8554`) | SIGNOFF PASS at both levels, `make signoff SIGNOFF_ARGS=--release` in a clean clone of `e9d8554` |
| 1.1 | the latest commit "Release 1.1", signed off on `4894f83` | SIGNOFF PASS at both ECO configurations, `make signoff SIGNOFF_ARGS=--release` in a clean clone of `4894f83` |

A clone of this repository holds no tags, so releases are named by commit. `make signoff RELEASE=1.0` judges
the release 1.0 layouts with the release 1.0 configurations.

Every figure below comes from the release 1.1 run, unless its row says otherwise. The sign-off command's lines
are excerpted in [runs/signoff_excerpts_1_1.rst](runs/signoff_excerpts_1_1.rst), the run is recorded in
[runs/release_1_1.rst](runs/release_1_1.rst), and its layouts equal those of runs 54 and 51 of
[runs/](runs/README.rst). The notes for chip integration are in [doc/integration.rst](doc/integration.rst).

| Target | Specification | Measured | Check in the release run |
|---|---|---|---|
| Rounds per bank | at most 64 core cycles per round | 64 | bench `test=workload` (sign-off bench, both levels) |
| Release latency, uncontended | at most 24 core cycles | 20 by the bench's estimate at seed 1; 22 at worst at the deskew pop over seeds 1 to 25; 22 over seeds 1 to 100, where the bench's estimate equals the pop in all 200 runs (before the run) | bench `test=paced_plus`, `test=paced_minus` (sign-off bench); `make check-latency` |
| +/-300 ppm, 12 words of lane skew, no overflow | pass | pass | bench `test=ppm_plus`, `test=ppm_minus` (sign-off bench) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; partition 29/30 and 19/20, top 29/30 and 20/20 | sign-off coverage and mutants, both levels |
| Partition setup and hold, routed | met in both modes at SS, TT and FF; ECO: no lower than release 1.0 (+16.3, +9.3 ps) | setup +19.0 ps, hold +9.3 ps | sign-off slack, partition |
| Top setup and hold, routed | met in both modes at SS, TT and FF; ECO: no lower than release 1.0 (+1.5, +11.1 ps) | setup +1.6 ps, hold +11.2 ps | sign-off slack, top |
| ECO, held layout | ports, pins, pin order, outline, placement and clock trees of release 1.0; no cell moved; nets rerouted at most 16 (partition) | pass at both levels; partition 4 cells added, 2 removed, 15 nets rerouted; top 5 added, 1 removed, 2 resized, 12 nets rerouted; none moved | sign-off frozen and goals, both levels |
| Slew, capacitance, fanout | within limits | pass at both levels | sign-off electrical |
| Static IR drop | 0.5% partition, 2.5% top, fed at the bump sites | partition VDD 0.34%, VSS 0.30%; top VDD 1.94%, VSS 2.06% | sign-off ir |
| Power (workload activity) | reported | 27.5 mW per partition, 167.2 mW at the top with the partitions and banks | sign-off power |
| Cells | about 285,000; 65,000 per partition and 25,000 of the top's own as estimates | 62,959 per partition, 29,983 of the top's own (synthesis of the patched RTL) | sign-off size |
| SLVT share | at most 35% | 2.2% partition, 12.3% top | `make check-clocks` |
| `core_clk` insertion | at most 640 ps | 534.8 ps at SS, flat | `make flat-timing` |
| `core_clk` skew | 120 ps across the hierarchy, 60 ps in a partition | 53.1 ps flat at SS, 36.8 ps in the partition | `make flat-timing` |
| `rx_clk` trees | at most 380 ps, 60 ps skew | at most 350.3 ps from the top's port, skew at most 39.4 ps, flat at SS; 219.3 ps and 39.4 ps in the partition alone | `make flat-timing`, `make check-clocks` |
| Gray buses, 8 per partition | 80 ps skew, 600 ps launch to first flop, both corners | worst 49.7 ps and 202.6 ps (SS), 26.3 ps and 92.6 ps (FF) | `make check-clocks` |
| Flat timing of the hierarchy | met in both modes at SS and FF | functional setup +7.4 ps (SS) and hold +5.9 ps (FF); shift hold +25.5 ps (SS) and +9.8 ps (FF) | `make flat-timing` |
| Shift-mode means, flat | reported | top 1030.0 ps, partitions 852.0 to 900.9 ps (SS); 649.2 ps and 554.4 to 576.6 ps (FF) | `make flat-timing` |
| Scan chains | shift through every chain | 8 partition chains and 40 top chains pass | `make scan-sim` |
| Control outputs after reset | never unknown | none unknown in 600 cycles, patched RTL and ECO netlists | `make xprop-sim` |
| Hand-off views | LEF and Liberty agree with the layout | pass: both LEFs against GDS and database, every partition Liberty arc within 2 ps or 1%; the LEFs equal those of release 1.0 | `make check-views` |
| Routed slack and router rule markers | no miss | router's own extraction: partition hold +9.8 ps, top setup +4.9 ps and hold +13.1 ps; 0 markers at both levels | `make check-flow` |
| Starting utilization, channels | 66% and 62%, at most 12 um | 64.5% and 61.6% in the fixed outlines, 4.32 um; placed 66.9% and 63.5% (release 1.0 placement, which the ECO keeps), 27 of 27 and 34 of 34 checks | `make check-floorplan`, specification |
| Outline | fixed at RTL freeze | 147.744 x 108.000 um partition, 185.328 x 453.600 um top | sign-off goals |
| Protocol models | no error, no deadlock | pass, 743,602 and 146,368 states | `make model` in the same clone, after the release run |

## What changed from release 1.0

Release 1.1 fixes four review rows. The specification ([doc/plan.rst](doc/plan.rst), Framing recovery and
Port states) and [doc/interface.rst](doc/interface.rst) give the fixed behaviour and say where release 1.0
differs.

| Row | Fault in release 1.0 | Release 1.1 | Run that closes it |
|---|---|---|---|
| 28 | a header lost on three lanes after the port's first header dropped its payload silently and cost a unit of ingress space | every flit outside a slice after a well-formed slice is a framing event, and the port goes down | `test=errors`, port 1 |
| 24 | a header-only slice lost on three lanes left no trace | its own header flit is such a flit, so the port goes down; a header lost directly after a malformed header is still dropped with that slice, whose discard shows in DISCARD_COUNT | `test=errors`, port 2 |
| 30 | the specification's framing rules disagreed for a length field that reads 0 | a header's length is trusted only when the header passes the format check, and the flits after a malformed header go with its slice | `test=errors`, length 4 to 0 and port 3 |
| 29 | a PORT_INIT at base judged in the cycle of base's release decision was accepted | the release waits out that command cycle, so the PORT_INIT is judged before the release starts | `test=reinit` |

The release 1.0 bench's gaps are closed too. Its release-latency figure now follows a cycle model of deskew,
the parser, the engines and the write queue, and equals the probe of `make check-latency` in all 200 paced
runs of seeds 1 to 100 (at most 22 cycles). `test=resets` ends with a reset under `test_mode` and `scan_clk`,
which kills the top's mutant 15, and `test=registers` fills one lane buffer to 60 words, which kills the
partition's mutant 30 (the testbench patches `eco/tb_*.patch`, which also bring the bench's own README).

The ECO itself (record [runs/eco_1_1.rst](runs/eco_1_1.rst)):

| Level | Cells added | Removed | Resized | Moved | Nets rerouted | Changed |
|---|---|---|---|---|---|---|
| `rx_port` | 4 | 2 | 0 | 0 | 15 | the parser's `slice_seen` register becomes `absorb`, with one AO32 gate, an inverter and a buffer |
| `inversion_stf` | 5 | 1 | 2 | 0 | 12 | the release decision's last AND gate becomes an OR-AND gate, with four buffers that take its inputs off the port-state nets; two buffers on the `egress_ready` input path change threshold |

The stage copies only the changed registers' fan-in cones from the resynthesized netlist into the release
netlist, because synthesis of the patched RTL numbers and chooses its clock gates anew; it proves the result
against the patched RTL before the layout takes it on. Every released cell stays where it was. The views
that change are the GDS, netlists, SPEF and timing views of both levels; both LEFs and the constraints equal
those of release 1.0 ([doc/integration.rst](doc/integration.rst)).

## What is open

- Flat timing of the hierarchy keeps +5.9 ps of functional hold at FF on `core_clk`, against +13.7 ps in
  release 1.0, on the `egress_data` output budgets. The flat session takes as their reference the register
  nearest the mean clock arrival over every register of the hierarchy. That register moved from the top's
  `u_bankctl1.entry_data[8][62]` to the partition's `u_port0/u_slice_path.u_write_queue.wr_round[14]`, whose
  clock path parts from the egress registers' three buffers sooner, so 8.8 ps less clock reconvergence
  pessimism is credited back ([runs/eco_1_1.rst](runs/eco_1_1.rst), Flat hold at FF). The launch clock and
  data path moved by 0.16 ps. Each level's sign-off picks its reference among its own registers and keeps its
  hold.
- Row 29's fix orders the two events that met in one cycle: a PORT_INIT at base now always comes before the
  release decision. The board then gets the credits that the specification gives any PORT_INIT at base
  accepted just before a release (64 at UP and 8 at the completion), which are also what release 1.0 gave in
  that cycle, so the bench tells the releases apart only by the one-cycle later release.
- A header lost on three or more lanes directly after a malformed header is dropped with that slice without
  a framing event, and costs a unit of ingress space until the next PORT_INIT. It needs two faults in
  consecutive headers, and the first shows in DISCARD_COUNT (specification, Framing recovery).
- The `resets` case under `test_mode` runs `scan_clk` at the `cfg_clk` rate with `scan_en` at 0, which the
  interface allows for each pin but lists in no mode of its table.
- Mutants that the bench does not kill: at the partition, 10 and 93, and at the top, 7, each argued equivalent in [tb/README.rst](tb/README.rst), whose release 1.1 text comes with the testbench patches of `eco/`. The partition's mutant 30 and the top's mutant 15, which release 1.0 left, are killed since release 1.1 by `test=registers` and `test=resets`.
- The protocol models run outside CI, as the requirements place `make model`. They were not changed by the
  ECO, which changes no protocol rule.
- Release 1.0 is rebuilt by `make signoff` (its flow is the first half of the release 1.1 build), and
  `make signoff RELEASE=1.0` judges it with its own configurations; that sign-off was not repeated for release
  1.1.

## Building and testing

The tools are listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step; every
tool-specific command stands in `tools/`. The sign-off command `signoff` is needed as installed on the machine.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | sign-off of sources, bench, coverage and mutants at both levels beside the flow to GDS, then early sign-off, equivalence, the design and bench checks of the ECO configurations, the floorplan check and the routed-results check |
| `make flow` | release 1.0 of both levels from synthesis to GDS (placement, clock trees, routing, repair, fill, extraction, partition views), into `build/flow/` |
| `make eco` | the release 1.1 ECO on the release 1.0 layouts: patched sources, synthesis, cone splice and its proof, netlist update, placement and routing of the edits, fill, extraction, partition views and GDS, into `build/eco/` |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) into `build/handoff/`; see [doc/integration.rst](doc/integration.rst) |
| `make signoff` | the flow and the ECO, `signoff run` on each level's ECO configuration and the project's own checks on the ECO layouts; `SIGNOFF_ARGS=--release` judges the release bars, and `RELEASE=1.0` judges release 1.0 instead |
| `make check-clocks`, `make flat-timing` | clock trees, Gray buses and SLVT share per level; timing of the whole hierarchy |
| `make bench` | every testbench run of the run list in the simulator, on the patched sources; `RUNS="errors reinit"` runs only the named runs, and `RELEASE=1.0` runs the release 1.0 bench on its RTL |
| `make check-latency` | release latency at the deskew pop, with a probe bound into the RTL, in the paced runs at seeds 1 to 25 |
| `make scan-sim`, `make xprop-sim` | shift through every scan chain; control outputs after reset in four states |
| `make check-flow` | routed slack and router markers against `tb/pending`, which fails on a row under which nothing fails |
| `make check-views` | the hand-off LEF against the GDS and layout, and every Liberty arc against the level's own timing |
| `make model` | the two Murphi protocol models (outside CI) |
| `make equiv` | equivalence of both levels' release 1.0 routed netlists with the RTL |
| `make early` | early sign-off on both placed DEFs |
| `make check-floorplan` | utilization, pin sides, macro orientation, channels, layers and scan chains |
| `make pictures` | the routed layout pictures in `doc/img/` |

`build/` holds every output and is not committed; it may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as frozen for release 1.0 |
| `eco/` | the release 1.1 patches of the RTL and the testbench, which make applies to a copy |
| `designs/` | the partition's design description and those of the ECO configurations |
| `sim/` | the SRAM's simulation model with a plain write |
| `tb/` | testbench and reference model |
| `proto/` | Murphi models of the credit messages and the bank pipeline |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library and per-level setup, floorplan, clock and repair files, and the functional ECO's stages (`flow/lib/step_eco_*.tcl`, `eco_splice.py`, `flow/LEVEL/patch.tcl`) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | CI steps, the floorplan, clock, flat timing and routed-results checks |
| `tests/` | scan shift and reset benches of the netlists |
| `doc/` | specification, interface, integration notes, review table and pictures |
| `runs/` | run table and records |
| `tools/` | everything that names a particular tool |
