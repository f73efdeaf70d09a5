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

This is release 1.0. The RTL is frozen, and the outline with it (specification, section Floorplan). Both levels
are signed off: in a clean clone of commit `e9d8554`, `make signoff SIGNOFF_ARGS=--release` built both levels
from synthesis to GDS, ran `signoff run --release` on the partition `rx_port` (**SIGNOFF PASS**, 28 checks
passed) and on the top `inversion_stf` (**SIGNOFF PASS**, 30 checks passed), and then ran the project's own
checks, which all passed: clocks and Gray buses, flat timing of the hierarchy in both modes at SS and FF, scan
shift, the four-state reset check, the floorplan check, the routed-results check and the view check. The
command took 86 minutes and exited with status 0. The release commit `a89513a`, tagged `v1.0`, adds only
documents and records to `e9d8554`. `signoff/pending` is empty. The commits after the release add `make bench`,
two bench runs of open review rows, which fail as listed misses and stay out of the sign-off's run list, a
testbench fix that gives a seed the same stimulus in every simulator, and `make check-latency`, which `make
signoff` now runs too. The RTL, the constraints and the flow are those of the release. CI passed on a fresh
clone of the release commit, of `277ffcf` after the testbench fix and of `cb0465b` with `make check-latency` (7
of 7 steps each); the commits after `cb0465b` change documents only.

Every figure below comes from that run, the release run, unless its row says otherwise. The sign-off command's lines are excerpted in
[runs/signoff_excerpts.rst](runs/signoff_excerpts.rst), and the layouts equal those of flow runs 40 and 41 of
[runs/](runs/README.rst). The notes for chip integration are in [doc/integration.rst](doc/integration.rst).

| Target | Specification | Measured | Check in the release run |
|---|---|---|---|
| Rounds per bank | at most 64 core cycles per round | 64 | bench `test=workload` (sign-off bench, both levels) |
| Release latency, uncontended | at most 24 core cycles | 20 by the bench's estimate at seed 1; 22 at worst at the deskew pop over seeds 1 to 100 (after the release) | bench `test=paced_plus`, `test=paced_minus` (sign-off bench); `make check-latency` |
| +/-300 ppm, 12 words of lane skew, no overflow | pass | pass | bench `test=ppm_plus`, `test=ppm_minus` (sign-off bench) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; partition 28/30 and 19/20, top 28/30 and 20/20 | sign-off coverage and mutants, both levels |
| Partition setup and hold, routed | met in both modes at SS, TT and FF | setup +16.3 ps, hold +9.3 ps | sign-off slack, partition |
| Top setup and hold, routed | met in both modes at SS, TT and FF | setup +1.5 ps, hold +11.1 ps | sign-off slack, top |
| Slew, capacitance, fanout | within limits | pass at both levels | sign-off electrical |
| Static IR drop | 0.5% partition, 2.5% top, fed at the bump sites | 0.34% partition; top VDD 1.94%, VSS 2.06% | sign-off ir |
| Power (workload activity) | reported | 27.5 mW per partition, 167.2 mW at the top with the partitions and banks | sign-off power |
| Cells | about 285,000; 65,000 per partition and 25,000 of the top's own as estimates | 62,948 per partition, 29,984 of the top's own (synthesis) | sign-off size |
| SLVT share | at most 35% | 2.2% partition, 12.3% top | `make check-clocks` |
| `core_clk` insertion | at most 640 ps | 534.6 ps at SS, flat | `make flat-timing` |
| `core_clk` skew | 120 ps across the hierarchy, 60 ps in a partition | 53.1 ps flat at SS, 36.8 ps in the partition | `make flat-timing` |
| `rx_clk` trees | at most 380 ps, 60 ps skew | at most 350.3 ps from the top's port, skew at most 39.4 ps, flat at SS; 219.3 ps and 39.4 ps in the partition alone | `make flat-timing`, `make check-clocks` |
| Gray buses, 8 per partition | 80 ps skew, 600 ps launch to first flop, both corners | worst 49.7 ps and 202.6 ps (SS), 26.2 ps and 92.6 ps (FF) | `make check-clocks` |
| Flat timing of the hierarchy | met in both modes at SS and FF | functional setup +7.4 ps and hold +13.7 ps; shift hold +25.5 ps (SS) and +9.8 ps (FF) | `make flat-timing` |
| Shift-mode means, flat | reported | top 1029.7 ps, partitions 852.0 to 900.9 ps (SS); 649.0 ps and 554.4 to 576.5 ps (FF) | `make flat-timing` |
| Scan chains | shift through every chain | 8 partition chains and 40 top chains pass | `make scan-sim` |
| Control outputs after reset | never unknown | none unknown in 600 cycles, RTL and netlists | `make xprop-sim` |
| Hand-off views | LEF and Liberty agree with the layout | pass: both LEFs against GDS and database, every partition Liberty arc within 2 ps or 1% | `make check-views` |
| Routed slack and router rule markers | no miss | router's own extraction: top setup +4.7 ps, hold +13.4 ps; 0 markers at both levels | `make check-flow` |
| Starting utilization, channels | 66% and 62%, at most 12 um | 64.5% and 61.6% in the fixed outlines, 4.32 um | `make check-floorplan`, specification |
| Outline | fixed at RTL freeze | 147.744 x 108.000 um partition, 185.328 x 453.600 um top | sign-off goals |
| Protocol models | no error, no deadlock | pass, 743,602 and 146,368 states in 19 s | `make model` in the same clone, after the release run |

The Gray buses are measured on the partition's own routed layout, which all four copies share, so its 8 buses
stand for the block's 32. The sign-off size ceiling `cells` in each level's locked limits is set at twice that
level's estimate (130,000 and 50,000), on purpose, because synthesis settings alone move a count by half. The
planned sizes are the requirements' estimates, against which the measured counts are held above; the
specification gives the top's measured count as its planned size. The SRAM banks have a typical timing view
only, so the sign-off command marks paths through them, their power and the IR figures that include them as
estimates.

## What is open

- Review rows 28, 29 and 30 have no fix ([doc/design_review.rst](doc/design_review.rst)). Rows 28 and 29
  have bench runs since the release, `late_framing` and `init_at_release`, which fail on the design as listed
  misses (`make bench RUNS="late_framing init_at_release"`):
  - a header lost on three or more lanes after the port's first header drops its payload silently and loses
    one unit of ingress space (row 28);
  - a PORT_INIT at the base round in the cycle of its release decision is accepted one cycle too early (row 29);
  - the specification's framing recovery says both that a length-field error costs at most two slices and that
    every payload flit outside a slice takes the port down, and `test=errors` passes its length case only
    because of row 28's fault (row 30).
- The bench's release-latency figure places the deskew pop from the lane pins, as the specification's
  section Release latency described at the release, but the RTL writes its buffers one lane cycle sooner and deskew holds
  flits while both engines are busy. The figure lies 3 cycles below to 6 above the latency at the pop, and the
  bench's own limit fails the paced runs at seeds 2, 37 and 45 (25 and 26), which sign-off does not run. `make
  check-latency`, added after the release, measures at the pop with a probe bound into the RTL and finds at
  most 22 cycles over seeds 1 to 100, with no round contended (review row 32). The bench figure is unchanged.
- The specification said that slices enter the write queue in the order in which they finish, but the RTL
  hands them over in dispatch order, so a short slice waits behind a dense sparse one. That wait sets the
  worst measured latency of 22 cycles (review row 31). The specification now gives dispatch order and the
  measured stage times, and its section Release latency measures at the pop.
- Row 24 (a header-only slice whose header code is lost on three lanes leaks one unit of ingress space without
  an event) stays open without a fix and without a bench run.
- Release 1.0's testbench left three orders open that simulators take differently (two random draws in one
  expression and a feeder that sampled a flag on the edge where it was set), so four runs took other stimulus
  in Verilator than in the simulator of `make bench`. The bench after the release draws in separate statements
  and samples on the other edge, and both simulators then print the same lines ([tb/README.rst](tb/README.rst)).
- The balance of the top's `core_clk` tree against the partitions' registers moved by some 35 ps between two
  builds of different flow scripts (runs 37 and 38). The flow repeats exactly with pinned thread counts, and flat
  timing keeps +13.7 ps of hold at FF on this layout.
- Mutants that the bench does not kill: at the partition, 10 and 93 are argued equivalent in
  [tb/README.rst](tb/README.rst) and 30 is equivalent by an estimate only; at the top, 7 is argued equivalent in
  [tb/README.rst](tb/README.rst). The top's mutant 15 acts only in the shift mode, where the RTL has no scan
  chains, so no RTL bench run can see it.
- The protocol models run outside CI, as the requirements place `make model`.

## Building and testing

The tools are listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step; every
tool-specific command stands in `tools/`. The sign-off command `signoff` is needed as installed on the machine.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | sign-off of sources, bench, coverage and mutants at both levels beside the flow to GDS, then early sign-off, equivalence, the floorplan check and the routed-results check |
| `make flow` | both levels from synthesis to GDS (placement, clock trees, routing, repair, fill, extraction, partition views), into `build/flow/` |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) into `build/handoff/`; see [doc/integration.rst](doc/integration.rst) |
| `make signoff` | the flow, `signoff run` on each level and the project's own checks; `SIGNOFF_ARGS=--release` judges the release bars |
| `make check-clocks`, `make flat-timing` | clock trees, Gray buses and SLVT share per level; timing of the whole hierarchy |
| `make bench` | every testbench run of the run list in the simulator; `make bench RUNS="late_framing init_at_release"` runs only the named runs, here the two listed misses |
| `make check-latency` | release latency at the deskew pop, with a probe bound into the RTL, in the paced runs at seeds 1 to 25 |
| `make scan-sim`, `make xprop-sim` | shift through every scan chain; control outputs after reset in four states |
| `make check-flow` | routed slack and router markers against `signoff/pending`, which fails on a row under which nothing fails |
| `make check-views` | the hand-off LEF against the GDS and layout, and every Liberty arc against the level's own timing |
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
