# inversion-stf

inversion-stf is the syndrome receive fabric of a quantum-controller hub ASIC, built in ASAP7 for a 1.35 GHz
core clock. Four port partitions (`rx_port`) each terminate a four-lane link from a controller board: elastic
buffers with marker lock, deskew into 128-bit flits, CRC-32 and header-marked framing, and two decompression
engines that expand raw, sparse and run-length slices into 512-bit bitmaps. The top (`inversion_stf`) holds
one 256x128 reorder bank per port, the round barrier with its stall timeout, the 512-bit egress to the
decoder, credit return and an AXI4-Lite register block. The specification is [doc/plan.rst](doc/plan.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and the tools and the step each one runs are in
[tools/README.rst](tools/README.rst).

![Top level after routing](doc/img/inversion_stf_small.png)

The picture shows the routed top of release 2.0: the four partitions in a column against the west edge, each
bank east of its partition with its pins facing east, and the top's logic in the east column.

## Status

Release 2.0 is the released design. It is a new implementation of both levels with clock-gated elastic-buffer
words (section Release 2.0), and it carries the fixes of five defects at the ports that the release 1.x
layouts do not carry (section Port fixes). In a clean clone of `501ec41` with an empty build folder, `make
signoff SIGNOFF_ARGS=--record` built both levels from synthesis to the swapped layouts and their views and
gave **SIGNOFF PASS** at `rx_port_2_0` (27 checks passed) and at `inversion_stf_2_0` (29 checks passed, the
level check among them). Both hot measurements met their leakage goals, every project check passed, and the
run ended with status 0. Nothing stands in `tb/pending`. CI passed 8 of 8 steps on a fresh clone of `501ec41`
with an empty home folder, in 28.9 minutes (1,734 s) beside that run, with 4 layout threads and 3 sign-off
jobs a step. Every figure in this README comes from that run unless its row names another. The run is recorded
in [runs/hold_restart.rst](runs/hold_restart.rst), and its record rows are in `runs/signoff.csv`.

The releases are listed in the following table. A clone of this repository holds no tags, so releases are
named by commit.

| Release | Commit | Sign-off |
|---|---|---|
| 2.0 | `501ec41` and the later commit that records its run | SIGNOFF PASS at both levels and every project check, `make signoff SIGNOFF_ARGS=--record` in a clean clone of `501ec41` |
| 1.2 | `78733a0` "Release 1.2", signed off on `967c9da` | SIGNOFF PASS at both power configurations in a clean clone of `967c9da` ([runs/release_1_2.rst](runs/release_1_2.rst)) |
| 1.1 | `e99883c` "Release 1.1", signed off on `4894f83` | SIGNOFF PASS at both ECO configurations, `make signoff SIGNOFF_ARGS=--release` in a clean clone of `4894f83` |
| 1.0 | `a89513a` (built from `e9d8554`) | SIGNOFF PASS at both levels, `make signoff SIGNOFF_ARGS=--release` in a clean clone of `e9d8554` |

Release 1.2's layouts carry the port defects, so chip integration takes release 2.0
([doc/integration.rst](doc/integration.rst)). The sources, patches, ECO scripts and configurations of
releases 1.0 to 1.2 stay in the tree but are outside the default build and CI: `make`, `make signoff` and CI
build and judge release 2.0 alone, and `make signoff RELEASE=1.2`, `1.1` or `1.0` builds an earlier release
(section Earlier releases). They were last run at `12617c6`, where release 1.2 was rebuilt from a clean clone
with every one of its 22 hand-off views equal to its recorded md5 sum
([runs/release_1_2.rst](runs/release_1_2.rst), section 4). Since then no source, flow script or
setting of releases 1.0 to 1.2 has changed.

The targets are listed against release 2.0's results in the following table.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Rounds per bank | at most 64 core cycles per round | 64 | bench `test=workload` (sign-off bench, both levels) |
| Release latency, uncontended | at most 24 core cycles | 20 by the bench's estimate at seed 1; 22 at worst at the deskew pop over seeds 1 to 25 | bench `test=paced_plus`, `test=paced_minus`; `make check-latency` |
| +/-300 ppm, 12 words of lane skew, no overflow | pass | pass | bench `test=ppm_plus`, `test=ppm_minus` |
| Coverage, mutants | 90% lines and branches; 85% of all mutants and 70% of control mutants caught | 100% and 100%; partition 28 of 30 and 19 of 20 (one more proved equivalent), top 28 of 30 (one set aside) and 20 of 20 | sign-off coverage and mutants, both levels |
| Partition setup and hold, routed | met in both modes at SS, TT and FF | setup +16.112 ps, hold +6.826 ps | sign-off slack, partition |
| Top setup and hold, routed | met in both modes at SS, TT and FF | setup +8.655 ps, hold +8.391 ps | sign-off slack, top |
| Flat timing of the hierarchy | met in both modes at SS and FF | functional setup +7.8 ps (SS), hold +8.0 ps (FF); shift hold +21.9 ps (SS), +8.1 ps (FF) | `make flat-timing` |
| Workload power at TT | the release's goals: at most 20.0 mW per partition, 137.2 mW for the top with its partitions and SRAMs | partition 16.090 mW, top 121.728 mW | sign-off power and goals |
| Leakage at SS, 100 C | the release's goals: at most 0.259 mW per partition and 1.108 mW for the top's own cells and SRAM models (release 1.2's figures) | partition 0.24075 mW, top 0.94718 mW | hot measurements |
| Slew, capacitance, fanout | within limits | pass at both levels | sign-off electrical |
| Static IR drop | 0.5% partition, 2.5% top, fed at the bump sites | partition VDD 0.31%, VSS 0.27%, top VDD 1.09%, VSS 1.16% | sign-off ir |
| Cells | about 285,000; 65,000 per partition and 25,000 of the top's own as estimates | 212,378 in synthesis: 45,559 per partition and 30,142 of the top's own | synthesis; sign-off size |
| SLVT share | at most 35% | 0.6% partition, 3.5% top | `make check-clocks` |
| `core_clk` insertion | at most 640 ps | 477.4 ps flat at SS | `make flat-timing` |
| `core_clk` skew | 120 ps across the hierarchy, 60 ps in a partition | 38.2 ps flat across the hierarchy at SS, 26.8 ps in the partition | `make flat-timing`, `make check-clocks` |
| `rx_clk` trees | at most 380 ps, 60 ps skew | at most 351.2 ps flat from the top's port, skew at most 39.2 ps | `make flat-timing`, `make check-clocks` |
| Gray buses, 8 per partition | 80 ps skew, 600 ps launch to first flop, both corners | worst 45.0 ps skew and 166.2 ps launch to first flop, at SS | `make check-clocks` |
| Scan chains | shift through every chain | 8 partition chains and 40 top chains pass | `make scan-sim` |
| Control outputs after reset | never unknown | none unknown in 600 cycles | `make xprop-sim` |
| Write-stream fields while `wr_valid` is 0 | zero (interface, Partition ports) | pass, 18 slices cut by a fall of `ctrl_enable` in four runs | `make check-idle-fields` |
| Hand-off views | LEF and Liberty agree with the layout | pass | `make check-views` |
| Routed slack and router rule markers | no miss | pass at both levels on the flow's own extraction; 0 markers | `make check-flow` |
| Starting utilization, channels | 66% and 62%, at most 12 um | 27 of 27 and 34 of 34 checks | `make v2-check-floorplan` |
| Outline | fixed at RTL freeze | 136.944 x 99.360 um partition, 177.984 x 419.040 um top | sign-off goals |
| Equivalence | the routed netlists prove equal to the RTL | pass at both levels | sign-off equiv; `make equiv-2.0` (CI) |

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
Each level's last stage swaps cells with slack to a higher threshold flavour on the routed layout, bounded
by that layout's own sign-off slack, as release 1.2's power ECO did.

The layouts were built in three passes. The first is recorded in [runs/release_2_0.rst](runs/release_2_0.rst),
the second, with the port fixes, in [runs/port_fixes.rst](runs/port_fixes.rst), the third, with the hold
restart of a PORT_INIT and the partition's clock root buffers, in
[runs/hold_restart.rst](runs/hold_restart.rst), and the equivalence proofs in
[runs/equiv_2_0.rst](runs/equiv_2_0.rst). The second pass placed the partition's `wr_ready` and `ctrl_enable`
registers at their pins, kept the clock gates out of SLVT, asked 20 ps more hold of the partition's input
ports in the shift repair, had the top repair hold with RVT buffers first, balanced `cfg_clk` to `core_clk`
again, and moved the `egress_ready` input buffer and reset gate to SLVT. In the third pass the partition's
clock trees take BUFx12f root buffers in place of BUFx24, which the tree builder had put at the root of 49
clock nets, most of them behind clock gates. That cut the partition's leakage at SS, 100 C from 0.25948 to
0.24075 mW, under its goal, and shortened its trees.

Release 2.0 is compared with release 1.2 in the following table.

| Item | Release 1.2 | Release 2.0 |
|---|---|---|
| Partition cells, synthesis | 62,959 | 45,559 (256 word gates, 438 inferred gates, 14,519 registers) |
| Total cells, synthesis | 281,819 | 212,378 (four partitions and 30,142 of the top's own) |
| Partition outline, starting utilization | 147.744 x 108.000 um, 64.5% | 136.944 x 99.360 um, 65.5% |
| Top outline, starting utilization | 185.328 x 453.600 um, 61.6% | 177.984 x 419.040 um, 61.8% |
| Workload power at TT, partition | 27.481 mW | 16.090 mW |
| Workload power at TT, top with partitions and SRAMs | 167.036 mW | 121.728 mW |
| Leakage at SS, 100 C | partition 0.259 mW, top 1.108 mW | partition 0.24075 mW, top 0.94718 mW |
| Partition setup and hold, sign-off | +19.865 ps, +9.329 ps | +16.112 ps, +6.826 ps |
| Top setup and hold, sign-off | +1.584 ps, +11.206 ps | +8.655 ps, +8.391 ps |
| Flat timing | func setup +6.3 (SS), hold +9.4 (FF); shift hold +25.5, +9.8 | func setup +7.8, hold +8.0; shift hold +21.9, +8.1 |
| `core_clk`, flat at SS | 534.8 ps, skew 53.1 ps | 477.4 ps, skew 38.2 ps |
| `rx_clk` trees, flat at SS | at most 350.3 ps, skew 39.4 ps | at most 351.2 ps, skew 39.2 ps |

![Release 2.0 partition, lane 0's gated rx_clk tree](doc/img/rx_port_2_0_rx_clk_0.png)

The picture shows lane 0's fence of the routed 2.0 partition with its `rx_clk` tree highlighted: the clock
mux, the buffers and the 64 word gates, each at the centre of its word's 34 flip-flops. The whole layouts are
in [doc/img/rx_port_2_0_routed.png](doc/img/rx_port_2_0_routed.png) and
[doc/img/inversion_stf_2_0_routed.png](doc/img/inversion_stf_2_0_routed.png).

## Port fixes

Five defects at the block's and the partitions' ports, seen in simulation with input that the interface
allows, were fixed at their causes in both source sets. Release 2.0 carries the fixes in `rtl_2_0/`. The
release 1.x sources take the same lines as the patch `eco/port_fixes/rtl_port_fixes.patch`, which
`make fixes-1-source` applies on top of the release 1.1 patches in a copy of its own, and `make bench-fixes-1`
runs the testbench on that copy. No release 1.x layout takes them.

| Defect | Cause | Fix |
|---|---|---|
| A PORT_INIT accepted in the cycle before a completion decision lost the port's slices of that round as a completion, uncounted by TIMEOUT_COUNT, and `a_slot_bound` fired | the clear reaches the presence bits one cycle after the command cycle, while the release decision still read the old bits | no completion is taken in that cycle; a timed-out round may leave then, with the cleared bits, and counts as a timeout |
| A re-initialized UP port counted a word 3 of its old session into its new ingress counter, and `a_space_bound` fired | the bank controller counted a word that the flush dropped | nothing is counted in the flush cycle |
| Credits were given while the port's lanes were still searching for markers, and the slices sent on them were lost without an event | the partition enable and the credits followed the UP state alone | the partition is enabled, and credits given, only while the lanes are locked and aligned; an alignment lost while enabled takes the port DOWN |
| `wr_round`, `wr_slice`, `wr_word` and `wr_data` held a word of a cut slice while `wr_valid` was 0 | the write queue's field register loaded on a send in the cycle in which enable fell or the reset began | it loads only while enabled and out of reset |
| A second PORT_INIT of an UP port inside the 128-cycle hold of a first let the new session's credits pulse before software had told the restarted board to count them, and the port stayed UP without credits | the hold restarted on a PORT_INIT only for an UP port whose hold had ended | every PORT_INIT accepted for an UP port starts the hold again from its command cycle |

Each fix has a test that fails on the RTL before it, in both source sets, and passes after it
([runs/port_fixes.rst](runs/port_fixes.rst), section 2, and [runs/hold_restart.rst](runs/hold_restart.rst),
section 2). The testbench patches `eco/port_fixes/tb_port_fixes.patch` and `eco/port_fixes/tb_second_init.patch`
add six cases to the runs `reinit` and `resets`. The sign-off command's bench may not reach inside the design,
and the top drops the words of a cut slice, so the fourth rule is checked by `make check-idle-fields`, a probe
bound into the design, which CI and `make signoff` run.

A cycle-by-cycle review of the first four fixes against the documents found six more faults, fixed as listed
in [doc/design_review.rst](doc/design_review.rst), section Port fixes. The specification
([doc/plan.rst](doc/plan.rst), Credits and Port states) and the interface
([doc/interface.rst](doc/interface.rst), Slices and credits, Board obligations, Port commands and Requests
that meet) give the fixed behaviour.

## What is open

- Surviving mutants of the 2.0 RTL are not answered by tests or argued: at the partition 4 and 11 (the clock
  input of a word gate or of a clock mux inverted) and 93 (a lane reset left out of the deskew restart), at
  the top 5 (a Gray-to-binary XOR inverted in one lane's read pointer) and 12 (a word gate's clock input
  inverted at another gate's pin).
- The partition's shift repair asks 20 ps more hold of its input ports, because sign-off's extraction reads
  those paths up to 18 ps worse at FF than the flow's own; the cause of the difference was not found.
- The `egress_ready` input meets flat timing of the hierarchy only with its input buffer and reset gate in
  SLVT, which the swap stage sets, and which costs the top alone about 6 ps of hold at FF on that path.
- The new test of a second PORT_INIT inside the hold places the second command 50 and 110 cycles after the
  first, not at every cycle of the hold.
- The equivalence of the 2.0 partition with the release 1.x sources that carry the port fixes is proved on the
  RTL with the word gates read as enables; the clock pulses and the shift mode are not proved, nor the top
  against 1.x ([runs/equiv_2_0.rst](runs/equiv_2_0.rst)).
- The credit loop was measured with a copy of the bench that prints the round period and is not committed, and
  the difference between the loop's listed parts (about 40 cycles) and the measured loop (about 50) is not
  broken down ([runs/port_fixes.rst](runs/port_fixes.rst), section 3).
- A header lost on three or more lanes directly after a malformed header is dropped with that slice without a
  framing event, and costs a unit of ingress space until the next PORT_INIT. It needs two faults in
  consecutive headers, and the first shows in DISCARD_COUNT (specification, Framing recovery).
- The `resets` case under `test_mode` runs `scan_clk` at the `cfg_clk` rate with `scan_en` at 0, which the
  interface allows for each pin but lists in no mode of its table.
- The testbench's README, as the release 1.1 bench patch writes it, says that no run takes more than 6 s in
  the simulator; on this machine `reinit` and `timeout` take 30 to 45 s each.
- The protocol models run outside CI, as the requirements place `make model`. No release after 1.0 changed a
  protocol rule.
- Release 1.x: its layouts carry the port defects, and its top balances `cfg_clk` with the same code and
  two-mode partition views as release 2.0 did before the fix of its own clock file, whose partitions' `scan_clk`
  pins read an infinite arrival; whether the 1.x build met the same was found by reasoning only and not
  checked. `make signoff RELEASE=1.1` and `RELEASE=1.0` were not run whole again after release 1.2.

## Earlier releases

Release 1.0 was the first implementation. Release 1.1 is a functional ECO on its signed-off layouts, and
release 1.2 a power ECO on those of release 1.1. The release 1.0 RTL and flow, the release 1.1 patches in
`eco/` and both ECOs' stages stay as they were, so that `make signoff RELEASE=1.2` builds release 1.0, then
the release 1.1 ECO, then the power ECO, and judges the power ECO's configurations
`signoff/rx_port_power.toml` and `signoff/inversion_stf_power.toml`, which include the same locked limits, a
`[frozen]` table against the release 1.1 layouts and equivalence with the release 1.1 netlists. The hot
configurations `signoff/rx_port_power_hot.toml` and `signoff/inversion_stf_power_hot.toml` measure the same
layouts at SS, 100 C. `make signoff RELEASE=1.1` judges the release 1.1 layouts with their configurations,
and `RELEASE=1.0` those of release 1.0.

Release 1.2 was signed off in a clean clone of `967c9da`: `make signoff SIGNOFF_ARGS=--release` gave
**SIGNOFF PASS** at `rx_port_power` (29 checks passed) and, after the machine's disk had filled and space was
freed, at `inversion_stf_power` (31 checks passed) in the same clone at `daa8510`, which changed make files,
hot configurations and the top's leakage goal only. Both hot measurements met their goals. The sign-off
command's lines are excerpted in [runs/signoff_excerpts_1_2.rst](runs/signoff_excerpts_1_2.rst), and the run
is recorded in [runs/release_1_2.rst](runs/release_1_2.rst).

### Release 1.2: what changed from release 1.1

Release 1.2 changes threshold flavours only. The breakdown of release 1.1 showed that leakage is small against
the workload power (0.15% at TT and 1.5% at SS, 100 C in a partition), that the SLVT cells off the clock
network held a fifth of a partition's leakage at SS and two thirds of the top's own, and that the clock
network, whose buffers are all SLVT, held a third of a partition's. The ECO swaps cells off the clock network
whose every path keeps 10 ps above release 1.0's sign-off slack, timed on the sign-off command's own
extraction at SS for setup and FF for hold. It keeps the cells on paths within that band, the loads and
drivers of their nets, the registers on their clock leaf nets, every register and every port cone at the top,
and the clock network at both levels (specification, section Power).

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

### Release 1.1: what changed from release 1.0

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

### Open in release 1.x

- Flat timing of the hierarchy passes, but its functional setup at SS fell from +7.4 ps in release 1.1 to +6.3
  ps. The cause is traced in [runs/power_1_2.rst](runs/power_1_2.rst), section 5: no swapped cell lies on
  either worst path; the flat session moved the reference register of the `core_clk` port budgets into a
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
- Mutants that the bench does not kill: at the partition, 10 and 93, and at the top, 7, each argued equivalent
  in [tb/README.rst](tb/README.rst), whose release 1.1 text comes with the testbench patches of `eco/`. The
  partition's mutant 30 and the top's mutant 15, which release 1.0 left, are killed since release 1.1 by
  `test=registers` and `test=resets`.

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
