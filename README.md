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

Release 2.0, which carries the port fixes (section Port fixes), had its second pass (section Release 2.0).
Both of its levels are signed off: in a clean clone, `make signoff SIGNOFF_ARGS=--record` gave
**SIGNOFF PASS** at `rx_port_2_0` (27 checks passed) and at `inversion_stf_2_0` (29 checks passed), and every
project check passed. Its hot measurement of the partition missed the leakage goal by 0.5 uW (`tb/pending`),
so release 2.0 is not yet released. Release 1.2, described next, remains the released design. It carries the
four port defects, whose fixes exist for its sources as a patch that its layouts do not take.

Release 1.2 is the released design: a power ECO on the signed-off layouts of release 1.1. It measures the power of both
levels by group and threshold flavour at TT and at SS, 100 C, and then swaps cells with slack to a higher
threshold flavour on the held layouts, so that leakage falls with no cell moved and no net rerouted. The
release 1.0 RTL and flow and the release 1.1 patches stay as they were: `make signoff RELEASE=1.2` builds
release 1.0, then the release 1.1 ECO, then the power ECO, and judges the power ECO's configurations
`signoff/rx_port_power.toml` and `signoff/inversion_stf_power.toml`, which include the same locked limits, a
`[frozen]` table against the release 1.1 layouts and equivalence with the release 1.1 netlists. The hot
configurations `signoff/rx_port_power_hot.toml` and `signoff/inversion_stf_power_hot.toml` measure the same
layouts at SS, 100 C.

Both power configurations are signed off. In a clean clone of commit `967c9da` with an empty build folder and
a copy of the locked folder beside it, `make signoff SIGNOFF_ARGS=--release` built release 1.0, the release
1.1 ECO and the power ECO, and gave **SIGNOFF PASS** at `rx_port_power` (29 checks passed), with the lock,
frozen, equiv and record checks among them. The project's own checks passed on the power ECO layouts:
clocks and Gray buses, flat timing in both modes at SS and FF, scan shift, the four-state reset check, the
release-latency probe, the floorplan check, the routed-results check and the hand-off views with their
manifest. The machine's disk then filled, and the top's run and both hot measurements stopped with "No space
left on device". After space was freed, the same clone, brought to `daa8510` (make files, hot configurations
and the top's leakage goal only; no file that a layout is built from), ran the top's power configuration
with `--release`, which gave **SIGNOFF PASS** at `inversion_stf_power` (31 checks passed, lock, levels,
frozen, equiv and record among them), and both hot measurements, which passed their checks and goals
(verdict PARTIAL, as a measurement's is). The whole `make signoff` run itself therefore did not end with
status 0. CI passed on a fresh clone of `967c9da` with an empty home folder (9 of 9 steps in 40 minutes,
beside the release run), and again on a fresh clone of the release commit `78733a0` (9 of 9 steps in 39
minutes, alone). Since release 2.0, CI judges release 2.0 alone, and the 1.x releases are judged by
`make signoff RELEASE=1.2`, `1.1` and `1.0`. CI passed on a fresh clone of `12617c6` with an empty home
folder, 8 of 8 steps in 34.7 minutes (2,082 s) beside a `make signoff` run.

| Release | Commit | Sign-off |
|---|---|---|
| 1.0 | `a89513a` (built from `e9d8554`) | SIGNOFF PASS at both levels, `make signoff SIGNOFF_ARGS=--release` in a clean clone of `e9d8554` |
| 1.1 | `e99883c` "Release 1.1", signed off on `4894f83` | SIGNOFF PASS at both ECO configurations, `make signoff SIGNOFF_ARGS=--release` in a clean clone of `4894f83` |
| 1.2 | the latest commit "Release 1.2", signed off on `967c9da` | SIGNOFF PASS at both power configurations in a clean clone of `967c9da` with the lock check passing; the top's run and the hot measurements repeated in that clone after the disk filled ([runs/release_1_2.rst](runs/release_1_2.rst)) |

A clone of this repository holds no tags, so releases are named by commit. `make signoff RELEASE=1.1` judges
the release 1.1 layouts with their configurations, and `RELEASE=1.0` those of release 1.0. Release 2.0, a new
implementation with clock-gated elastic-buffer words, is signed off at both levels in its second pass but
not released; it is the default of `make` and the subject of CI (section Release 2.0 below).

Every figure below comes from the release 1.2 run, unless its row says otherwise. The sign-off command's lines
are excerpted in [runs/signoff_excerpts_1_2.rst](runs/signoff_excerpts_1_2.rst), the run is recorded in
[runs/release_1_2.rst](runs/release_1_2.rst), and the power ECO in [runs/power_1_2.rst](runs/power_1_2.rst).
The notes for chip integration, with the power table that the chip budgets from, are in
[doc/integration.rst](doc/integration.rst).

| Target | Specification | Measured | Check in the release run |
|---|---|---|---|
| Rounds per bank | at most 64 core cycles per round | 64 | bench `test=workload` (sign-off bench, both levels) |
| Release latency, uncontended | at most 24 core cycles | 20 by the bench's estimate at seed 1; 22 at worst at the deskew pop over seeds 1 to 25 | bench `test=paced_plus`, `test=paced_minus` (sign-off bench); `make check-latency` |
| +/-300 ppm, 12 words of lane skew, no overflow | pass | pass | bench `test=ppm_plus`, `test=ppm_minus` (sign-off bench) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; partition 29/30 and 19/20, top 29/30 and 20/20 | sign-off coverage and mutants, both levels |
| Partition setup and hold, routed | met in both modes at SS, TT and FF; ECO: no lower than release 1.0 (+16.327, +9.329 ps) | setup +19.865 ps, hold +9.329 ps | sign-off slack, partition |
| Top setup and hold, routed | met in both modes at SS, TT and FF; ECO: no lower than release 1.0 (+1.454, +11.078 ps) | setup +1.584 ps, hold +11.206 ps (release 1.1: +1.584 and +11.206) | sign-off slack, top |
| Power ECO, held layout | ports, pins, pin order, outline, placement, clock trees and logic of release 1.1; no cell moved; no net rerouted | pass at both levels; partition 2,446 cells resized, top 3,099; none added, removed or moved; no net rerouted | sign-off frozen and goals, both levels |
| Equivalence with release 1.1 | the routed netlists prove equal | pass at both levels | sign-off equiv |
| Workload power at TT | no higher than release 1.1 (27.5135 and 167.221 mW) | partition 27.481 mW, top 167.036 mW with the partitions and SRAMs | sign-off power |
| Leakage at SS, 100 C | the ECO's goals: at most 0.28 mW per partition, 1.14 mW for the top's own cells and SRAM models | partition 0.259 mW (release 1.1: 0.325), top 1.108 mW with 0.516 mW of SRAM models (release 1.1: 1.286); both goals met | hot measurements |
| Slew, capacitance, fanout | within limits | pass at both levels | sign-off electrical |
| Static IR drop | 0.5% partition, 2.5% top, fed at the bump sites | partition VDD 0.34%, VSS 0.30%; top VDD 1.93%, VSS 2.06% | sign-off ir |
| Cells | about 285,000; 65,000 per partition and 25,000 of the top's own as estimates | 62,959 per partition and 29,983 of the top's own in synthesis of the patched RTL (release 1.1); the power ECO adds and removes none | release 1.1 sign-off size, frozen |
| SLVT share | at most 35% | 0.9% partition, 7.7% top (release 1.1: 2.2% and 12.3%) | `make check-clocks` |
| `core_clk` insertion | at most 640 ps | 534.8 ps at SS, flat | `make flat-timing` |
| `core_clk` skew | 120 ps across the hierarchy, 60 ps in a partition | 53.1 ps flat at SS, 36.8 ps in the partition | `make flat-timing` |
| `rx_clk` trees | at most 380 ps, 60 ps skew | at most 350.3 ps from the top's port, flat at SS | `make flat-timing`, `make check-clocks` |
| Gray buses, 8 per partition | 80 ps skew, 600 ps launch to first flop, both corners | worst 50.1 ps and 202.6 ps | `make check-clocks` |
| Flat timing of the hierarchy | met in both modes at SS and FF | functional setup +6.3 ps (SS) and hold +9.4 ps (FF); shift hold +25.5 ps (SS) and +9.8 ps (FF) | `make flat-timing` |
| Scan chains | shift through every chain | 8 partition chains and 40 top chains pass | `make scan-sim` |
| Control outputs after reset | never unknown | none unknown in 600 cycles | `make xprop-sim` |
| Hand-off views | LEF and Liberty agree with the layout | pass; both LEFs equal those of release 1.0 | `make check-views` |
| Routed slack and router rule markers | no miss | pass at both levels on the flow's own extraction; 0 markers | `make check-flow` |
| Starting utilization, channels | 66% and 62%, at most 12 um | 27 of 27 and 34 of 34 checks, on the release 1.0 placement that both ECOs keep | `make check-floorplan` |
| Outline | fixed at RTL freeze | 147.744 x 108.000 um partition, 185.328 x 453.600 um top | sign-off goals |

## Release 2.0

Release 2.0 is a new implementation of both levels with the function of release 1.2 and the port fixes
(section Port fixes). Each elastic-buffer word has its own clock gate on its lane's `rx_clk`, open only in the
cycle that writes the word, and the 8,704 word multiplexers of a partition go. Synthesis had inferred no
`rx_clk` gate because the bounded storage read starts at every word, and an enable on a path under a timing
exception keeps its multiplexer; the gates are therefore written in the RTL, one `clock_gate` wrapper per word
with `scan_en` on its test enable (specification, section Release 2.0). Release 2.0 builds from its own sources
(`rtl_2_0/`), level settings (`flow/rx_port_2_0/`, `flow/inversion_stf_2_0/`), design descriptions and
sign-off configurations (`signoff/*_2_0*.toml`, with the locked `*_2_0.limits.toml`) into `build/flow_2_0/`,
and is the default of `make`. Its outlines are derived anew from the 2.0 netlists and fixed at its RTL freeze.
The first pass is recorded in [runs/release_2_0.rst](runs/release_2_0.rst), the second, with the port fixes, in
[runs/port_fixes.rst](runs/port_fixes.rst), and the equivalence proofs in [runs/equiv_2_0.rst](runs/equiv_2_0.rst).

![Release 2.0 partition, lane 0's gated rx_clk tree](doc/img/rx_port_2_0_rx_clk_0.png)

The picture shows lane 0's fence of the routed 2.0 partition with its `rx_clk` tree highlighted: the clock
mux, the buffers and the 64 word gates, each at the centre of its word's 34 flip-flops. The whole layouts are
in [doc/img/rx_port_2_0_routed.png](doc/img/rx_port_2_0_routed.png) and
[doc/img/inversion_stf_2_0_routed.png](doc/img/inversion_stf_2_0_routed.png).

The second pass changed the layout flow where the first pass's runs showed a cause
([runs/port_fixes.rst](runs/port_fixes.rst), section 4). In the partition, the `wr_ready` and `ctrl_enable`
registers stand at their pins, the clock gates may not be SLVT, and the shift repair asks 20 ps more hold of
the input ports, whose hold sign-off's extraction reads worse than the flow's. At the top, hold repair takes
RVT buffers first and keeps SLVT ones for the `egress_ready` path, `cfg_clk` is balanced to `core_clk` again
(an infinite arrival of the partitions' `scan_clk` pins had prevented it), and the swap stage moves the
`egress_ready` input buffer and reset gate to SLVT for flat timing of the hierarchy.

The sign-off run is described here, and its figures fill the following table unless a row says otherwise. A
clean clone of `12617c6` with an empty build folder ran `make signoff SIGNOFF_ARGS=--record`, which built
both levels from synthesis to the swapped layouts and their views. Its partition sign-off found no bench
copy, which the project's checks beside it were making at the time. After the make files were fixed to make
that copy first (`15c45e7`, no other file changed), `make signoff SIGNOFF_ARGS=--record` was run again in
the same clone. It rebuilt nothing, since every stage's inputs were the same, ran every sign-off and check,
and gave **SIGNOFF PASS** at `rx_port_2_0` (27 checks passed) and at `inversion_stf_2_0` (29 checks passed,
the level check among them). The run ended with status 1, because the partition's hot measurement missed
its leakage goal. The record rows are in `runs/signoff.csv`, and the run is recorded in
[runs/port_fixes.rst](runs/port_fixes.rst), section 5. Later commits changed documents, records, pictures
and `tb/pending` only.

| Item | Release 1.2 | Release 2.0 | Check or run |
|---|---|---|---|
| Partition cells, synthesis | 62,959 | 45,559 (256 word gates, 438 inferred gates, 14,519 registers) | synthesis; sign-off size |
| Total cells, synthesis | 281,819 (estimate about 285,000) | 212,132 (four partitions and 29,896 of the top's own); 259,739 with three engines at the first pass | synthesis |
| Partition outline, starting utilization | 147.744 x 108.000 um, 64.5% | 136.944 x 99.360 um, 65.5% | floorplan stage; `make v2-check-floorplan` |
| Top outline, starting utilization | 185.328 x 453.600 um, 61.6% | 177.984 x 419.040 um, 61.8% | floorplan stage; `make v2-check-floorplan` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed; IR drop 0.38% | `signoff run signoff/rx_port_2_0.toml` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; IR drop 1.24% | `signoff run signoff/inversion_stf_2_0.toml` |
| Partition setup and hold, sign-off | +19.865 ps, +9.329 ps | +17.956 ps, +6.749 ps | sign-off slack |
| Top setup and hold, sign-off | +1.584 ps, +11.206 ps | +24.947 ps, +7.450 ps (hold on `egress_ready` at FF) | sign-off slack |
| Workload power at TT, partition | 27.481 mW (clock 8.10, registers 16.79, logic 2.59) | 15.988 mW (clock 5.63, registers 7.80, logic 2.56); goal at most 20.0 met | sign-off power and goals |
| Workload power at TT, top with partitions and SRAMs | 167.036 mW | 120.800 mW; goal at most 137.2 met | sign-off power and goals |
| Leakage at SS, 100 C | partition 0.259 mW, top 1.108 mW | partition 0.25948 mW, missing its goal by 0.5 uW (`tb/pending`; 0.241 mW on the layout before the write-stream reset term, run 113); top 0.855 mW with its own cells and SRAM models, goal 1.108 met | hot measurements |
| `rx_clk` trees, flat at SS | at most 350.3 ps, skew 39.4 ps | at most 367.3 ps, skew at most 31.0 ps (limit 380 and 60) | `make flat-timing` |
| `core_clk`, flat at SS | 534.8 ps, skew 53.1 ps | 482.0 ps, skew 71.1 ps (limit 640 and 120) | `make flat-timing` |
| Gray buses, worst at SS | 50.1 ps skew, 202.6 ps launch to first flop | 41.2 ps, 167.3 ps (limit 80 and 600) | `make check-clocks` |
| Flat timing | func setup +6.3 (SS), hold +9.4 (FF); shift hold +25.5, +9.8 | func setup +12.0, hold +4.0; shift hold +21.8, +8.1 | `make flat-timing` |
| SLVT share | 0.9% partition, 7.7% top | 0.6% partition, 2.8% top | `make check-clocks` |
| Scan, reset, latency, views, routed results, floorplan | pass | pass: 8 and 40 chains shift; no control output unknown after reset; worst release latency 22 cycles in 50 paced runs; views; routed results; 27 of 27 and 34 of 34 floorplan checks | `make scan-sim`, `make xprop-sim`, `make check-latency`, `make check-views`, `make check-flow`, `make v2-check-floorplan` |
| Write-stream fields while `wr_valid` is 0 | not checked | pass, 18 slices cut by a fall of `ctrl_enable` in four runs | `make check-idle-fields` |
| Locked testbench with the port fixes' cases | passes on 1.1/1.2 RTL without the new cases | passes on the 2.0 RTL and netlists with the new cases: bench 19 of 19 and gatesim 24 of 24 at the partition, 32 and 24 at the top; mutants caught 93.3% and 90.0% | sign-off bench and gatesim |
| Equivalence | netlists equal to RTL | both levels' netlists equal to the 2.0 RTL (`equiv-2.0`, CI); the 2.0 partition equal to the release 1.x sources with the port fixes, and no longer to release 1.2's RTL ([runs/equiv_2_0.rst](runs/equiv_2_0.rst)) | sign-off equiv; `make equiv-2.0`, `make equiv-2.0-against-fixes-1` |

What is open in release 2.0:

- The partition leaks 0.25948 mW at SS, 100 C against its goal of 0.259 mW, release 1.2's figure, so 0.5 uW
  over (`tb/pending`). The layout before the write stream's reset term met it at 0.241 mW (run 113); the
  final one has 217 more cells in synthesis and a swap stage bounded by its own floors.
- Surviving mutants of the 2.0 RTL are not answered by tests or argued: at the partition 4 and 11 (the clock
  input of a word gate or of a clock mux inverted) and 93 (a lane reset left out of the deskew restart), at the
  top 5 (a Gray-to-binary XOR inverted in one lane's read pointer), 6 (a port's UP state stuck at 1 in the clear of its slot counter) and 12 (a word gate's clock input inverted at another gate's pin).
- The partition's shift repair asks 20 ps more hold of its input ports, because sign-off's extraction reads
  those paths up to 18 ps worse at FF than the flow's own; the cause of the difference was not found.
- Flat timing refers each port budget to a register near the mean arrival of all registers, which the
  partitions set about 60 ps after the top's own (flat `core_clk` skew 71.1 ps, limit 120). The
  `egress_ready` input meets it only with its input buffer and reset gate in SLVT, set by the swap stage,
  which costs the top alone about 6 ps of hold at FF on that path. The top tree was not balanced closer.
- Flat functional hold at FF is +4.0 ps, within the 4 to 6 ps by which hold inside a block reads worse in
  flat timing than alone.
- The equivalence of the 2.0 partition with the release 1.x sources that carry the port fixes is proved on
  the RTL with the word gates read as enables; the clock pulses and the shift mode are not proved, nor the
  top against 1.x ([runs/equiv_2_0.rst](runs/equiv_2_0.rst)).
- The credit loop was measured with a copy of the bench that prints the round period and is not committed,
  and the difference between the loop's listed parts (about 40 cycles) and the measured loop (about 50) is
  not broken down ([runs/port_fixes.rst](runs/port_fixes.rst), section 3).

## Port fixes

Four defects at the block's and the partitions' ports, seen in simulation with input that the interface
allows, were fixed at their causes in both source sets. Release 2.0 carries the fixes in `rtl_2_0/`; the
release 1.x sources take the same lines as the patch `eco/port_fixes/rtl_port_fixes.patch`, applied by
`make fixes-1-source` on top of the release 1.1 patches in a copy of its own. The released 1.x layouts do
not carry them: `make bench-fixes-1` runs the testbench on the fixed 1.x sources, and releases 1.0 to 1.2
build as before.

| Defect | Cause | Fix |
|---|---|---|
| A PORT_INIT accepted in the cycle before a completion decision lost the port's slices of that round as a completion, uncounted by TIMEOUT_COUNT, and `a_slot_bound` fired | the clear reaches the presence bits one cycle after the command cycle, while the release decision still read the old bits | no completion is taken in that cycle; a timed-out round may leave then, with the cleared bits, and counts as a timeout |
| A re-initialized UP port counted a word 3 of its old session into its new ingress counter, and `a_space_bound` fired | the bank controller counted a word that the flush dropped | nothing is counted in the flush cycle |
| Credits were given while the port's lanes were still searching for markers, and the slices sent on them were lost without an event | the partition enable and the credits followed the UP state alone | the partition is enabled, and credits given, only while the lanes are locked and aligned; an alignment lost while enabled takes the port DOWN |
| `wr_round`, `wr_slice`, `wr_word` and `wr_data` held a word of a cut slice while `wr_valid` was 0 | the write queue's field register loaded on a send in the cycle in which enable fell or the reset began | it loads only while enabled and out of reset |

Each fix has a test that fails on the RTL before it, in both source sets, and passes after it
([runs/port_fixes.rst](runs/port_fixes.rst), section 2). The testbench patch
`eco/port_fixes/tb_port_fixes.patch` adds five cases to the runs `reinit` and `resets`. The sign-off
command's bench may not reach inside the design, and the top drops the words of a cut slice, so the last
rule is checked by `make check-idle-fields`, a probe bound into the design, which CI and `make signoff` run.

A cycle-by-cycle review of the fixes against the documents found six more faults, fixed as listed in
[doc/design_review.rst](doc/design_review.rst), section Port fixes: a PORT_INIT of an UP port that waits for
alignment now starts the 128-cycle hold, a lane reset no longer takes down a port that waits, and the
documents state the release, beat 0 and credit timing as the RTL does. The specification
([doc/plan.rst](doc/plan.rst), Credits and Port states) and the interface
([doc/interface.rst](doc/interface.rst), Slices and credits, Board obligations, Port commands and Requests
that meet) give the fixed behaviour.

## What changed from release 1.1

Release 1.2 changes threshold flavours only. The breakdown of release 1.1 showed that leakage is small against
the workload power (0.15% at TT and 1.5% at SS, 100 C in a partition), that the SLVT cells off the clock
network held a fifth of a partition's leakage at SS and two thirds of the top's own, and that the clock
network, whose buffers are all SLVT, held a third of a partition's. The ECO swaps cells off the clock network whose every
path keeps 10 ps above release 1.0's sign-off slack, timed on the sign-off command's own extraction at SS for
setup and FF for hold. It keeps the cells on paths within that band, the loads and drivers of their nets, the
registers on their clock leaf nets, every register and every port cone at the top, and the clock network at
both levels (specification, section Power).

The power ECO's figures are given in the following table, from the release runs of 1.1 and 1.2 (power in mW;
the top's row at SS holds its own cells and the SRAM models, as its hot run counts the partitions by their
Liberty alone). The record is [runs/power_1_2.rst](runs/power_1_2.rst).

| Level | Cells swapped (SLVT to LVT, SLVT to RVT, LVT to RVT) | Corner | Leakage 1.1 | Leakage 1.2 | Power 1.1 | Power 1.2 |
|---|---|---|---|---|---|---|
| `rx_port` | 2,446 (539, 343, 1,564) | TT | 0.040 | 0.030 | 27.514 | 27.481 |
| `rx_port` | | SS, 100 C | 0.325 | 0.259 | 22.284 | 22.182 |
| `inversion_stf` | 3,099 (1,116, 1,041, 942) | TT | 0.630 | 0.599 | 167.221 | 167.036 |
| `inversion_stf` | | SS, 100 C | 1.286 | 1.108 | 54.637 | 54.426 |

Leakage at SS, 100 C falls by 20% in a partition and by 23% in the top's own cells (0.770 to 0.593 mW), and
by 17% over the whole block (2.59 to 2.15 mW). The workload power moves by about 0.1%, since leakage is so
small a part of it. The clock network, which the ECO keeps, now holds 41% of a partition's leakage at SS.
No wire was drawn again and no cell moved; the LEFs and constraints equal those of release 1.1, and the
netlists, GDS, SPEF and timing views change only in cell flavours.

What a new implementation could still recover is estimated in the specification, section Power: above all a
clock gate on each elastic buffer word, about 9 mW of a partition's 27.5 mW at TT, and LVT clock trees, about
0.085 mW of a partition's leakage at SS, which would take `rx_clk` insertion over its 380 ps limit with the
present trees.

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

- Flat timing of the hierarchy passes, but its functional setup at SS fell from +7.4 ps in release 1.1 to
  +6.3 ps. The cause is traced in [runs/power_1_2.rst](runs/power_1_2.rst), section 5: no swapped cell lies
  on either worst path; the flat session moved the reference register of the `core_clk` port budgets into a
  partition when the 11 swapped partition registers lightened their clock nets, and the `egress_ready` path
  lost 2.06 ps at its launch. Each level's sign-off keeps its own figures.
- Release 1.2 swaps threshold flavours only. No cell was downsized, because a smaller cell moves its pins and
  its nets must be routed again, and the top may reroute none. The clock network, every register and every
  port cone at the top, and the cells within 10 ps of a level's floor stay as they were. The specification
  estimates what downsizing and a new implementation could still recover (section Power).
- The hot configurations are measurements, whose verdict is PARTIAL. With the partition's hot run partial, the
  top's hot run counts the partitions by their Liberty alone, so its SS figure holds the top's own cells and
  the SRAMs, and the chip's SS total adds four partition figures ([doc/integration.rst](doc/integration.rst)).
- The power ECO's stage runs the sign-off command's parasitics check on the release 1.1 layout and times every
  swap on that extraction and on the flow's own, because the two differ on the top's long nets by up to 32 ps
  either way ([runs/power_1_2.rst](runs/power_1_2.rst)). The flow's reports, flat timing and the partition's
  timing views use the flow's extraction, as in the earlier releases.
- Release 1.2's layouts carry the four port defects. Their fixes for the 1.x sources are the patch
  `eco/port_fixes/rtl_port_fixes.patch`, which `make bench-fixes-1` and `make check-idle-fields` with
  `DESIGN_JSON=designs/inversion_stf_fixes_1.json` check; no 1.x layout takes them.
- The release 1.x top balances `cfg_clk` to `core_clk` with the same code and two-mode partition views as
  release 2.0 did, whose partitions' `scan_clk` pins read an infinite arrival and left `cfg_clk` without its
  root delay. Whether the 1.x build met the same was found by reasoning only and not checked; its signed-off
  layouts stay as they are.
- A header lost on three or more lanes directly after a malformed header is dropped with that slice without
  a framing event, and costs a unit of ingress space until the next PORT_INIT. It needs two faults in
  consecutive headers, and the first shows in DISCARD_COUNT (specification, Framing recovery).
- The `resets` case under `test_mode` runs `scan_clk` at the `cfg_clk` rate with `scan_en` at 0, which the
  interface allows for each pin but lists in no mode of its table.
- Mutants that the bench does not kill: at the partition, 10 and 93, and at the top, 7, each argued equivalent in [tb/README.rst](tb/README.rst), whose release 1.1 text comes with the testbench patches of `eco/`. The partition's mutant 30 and the top's mutant 15, which release 1.0 left, are killed since release 1.1 by `test=registers` and `test=resets`.
- The protocol models run outside CI, as the requirements place `make model`. No release after 1.0 changed a
  protocol rule.
- `make signoff RELEASE=1.1` and `RELEASE=1.0` were not run whole again for release 1.2. Their routed-results
  check, which now reads `tb/pending`, was run and passed on both (`make check-flow RELEASE=1.1` and
  `RELEASE=1.0`). Release 1.2 itself was rebuilt twice from later checkouts with the same hand-off sums
  ([runs/release_1_2.rst](runs/release_1_2.rst), section 4).

## Building and testing

The tools are listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step; every
tool-specific command stands in `tools/`. The sign-off command `signoff` is needed as installed on the machine.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | release 2.0 alone: sign-off of sources, bench, coverage and mutants at both levels beside the 2.0 flow to routed and extracted layouts, then early sign-off and the equivalence proofs of both levels, then the floorplan check, the routed-results check and the write-stream probe |
| `make v2-flow`, `make v2-power-eco v2-power-views` | release 2.0 of both levels from synthesis to GDS with partition views into `build/flow_2_0/`, and the threshold swaps, each level's last stage, into `build/flow_2_0/power/` |
| `make flow` | release 1.0 of both levels from synthesis to GDS (placement, clock trees, routing, repair, fill, extraction, partition views), into `build/flow/` |
| `make eco` | the release 1.1 ECO on the release 1.0 layouts: patched sources, synthesis, cone splice and its proof, netlist update, placement and routing of the edits, fill, extraction, partition views and GDS, into `build/eco/` |
| `make power-eco power-views` | the release 1.2 power ECO on the release 1.1 layouts: the sign-off command's extraction of the start layout, threshold swaps by slack, extraction, partition views and GDS, into `build/power/` |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) into `build/handoff/`; see [doc/integration.rst](doc/integration.rst) |
| `make signoff` | release 2.0 (the default): its flow and swaps, `signoff run` on `rx_port_2_0` and `inversion_stf_2_0`, the hot measurements and the project's own checks on the swapped layouts; `RELEASE=1.2` builds release 1.0, both ECOs and judges the power configurations, and `RELEASE=1.1` or `RELEASE=1.0` judges that release; `SIGNOFF_ARGS=--release` judges the release bars |
| `make check-clocks`, `make flat-timing` | clock trees, Gray buses and SLVT share per level; timing of the whole hierarchy |
| `make bench` | every testbench run of the run list in the simulator, on the patched sources; `RUNS="errors reinit"` runs only the named runs, and `RELEASE=1.0` runs the release 1.0 bench on its RTL |
| `make bench-fixes-1` | the testbench with the port fixes' tests on the release 1.x sources with the port fixes (`make fixes-1-source` writes them into `build/fixes_1/src`) |
| `make check-idle-fields` | the partitions' write-stream fields while `wr_valid` is 0, with a probe bound into the design, in the runs `reinit`, `resets`, `errors` and `wrap` |
| `make check-latency` | release latency at the deskew pop, with a probe bound into the RTL, in the paced runs at seeds 1 to 25 |
| `make scan-sim`, `make xprop-sim` | shift through every scan chain; control outputs after reset in four states |
| `make check-flow` | routed slack and router markers against `tb/pending`, which fails on a row under which nothing fails |
| `make check-views` | the hand-off LEF against the GDS and layout, and every Liberty arc against the level's own timing |
| `python3 scripts/power_breakdown.py` | the sign-off power table (`power/instances.tsv`) summed by group and threshold flavour, with the groups that the power ECO's stage writes (`build/power/LEVEL/power_groups.tsv`) |
| `make model` | the two Murphi protocol models (outside CI) |
| `make equiv` | equivalence of both levels' release 1.0 routed netlists with the RTL; `make equiv-2.0` the same for release 2.0, `make equiv-2.0-against-fixes-1` the 2.0 partition against the release 1.x sources with the port fixes, and `make equiv-2.0-against-1.2` against release 1.2's RTL, which the port fixes now make fail |
| `make early`, `make v2-early` | early sign-off on both placed DEFs of release 1.0 or 2.0 |
| `make check-floorplan`, `make v2-check-floorplan` | utilization, pin sides, macro orientation, channels, layers and scan chains, release 1.0 or 2.0 |
| `make pictures`, `make v2-pictures` | the routed layout pictures in `doc/img/`; 2.0's also lane 0's gated clock tree |

`build/` holds every output and is not committed; it may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as frozen for release 1.0 |
| `rtl_2_0/` | the release 2.0 RTL: release 1.0's with the release 1.1 fixes and the clock-gated buffer words |
| `eco/` | the release 1.1 patches of the RTL and the testbench, which make applies to a copy; `eco/port_fixes/` the port fixes for the release 1.x sources and their testbench cases, which release 2.0's bench takes too |
| `designs/` | the partition's design description and those of the ECO and release 2.0 configurations |
| `sim/` | the SRAM's simulation model with a plain write |
| `tb/` | testbench and reference model, locked, and the list of open items (`tb/pending`) |
| `proto/` | Murphi models of the credit messages and the bank pipeline |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library and per-level setup, floorplan, clock and repair files, the functional ECO's stages (`flow/lib/step_eco_*.tcl`, `eco_splice.py`, `flow/LEVEL/patch.tcl`) and the power ECO's (`flow/lib/step_power.tcl`, `flow/LEVEL/power.tcl`); release 2.0's level files in `flow/LEVEL_2_0/` |
| `signoff/` | sign-off configurations of each release and the locked limits |
| `scripts/` | CI steps, the floorplan, clock, flat timing and routed-results checks, and the power breakdown |
| `tests/` | scan shift and reset benches of the netlists, and the release-latency and write-stream probes |
| `doc/` | specification, interface, integration notes, review table and pictures |
| `runs/` | run table and records |
| `tools/` | everything that names a particular tool |
