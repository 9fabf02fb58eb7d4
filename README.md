# Bhola-IOD

Bhola-IOD is the in-order delivery unit of a 64-port 64GFC Fibre Channel
director. It passes frame descriptors from 32 ingress ports to the central
buffer manager, one descriptor a cycle for each group of eight ports. When the
route processor moves a destination to a new egress port, the unit holds the
destination's new-path descriptors, port by port, until every frame that the
port had already queued toward the old egress port has left the switch. It is
built in ASAP7 at 1.0 GHz, which also serves the 937.5 MHz part, as a strip
of four ingress slices and a drain engine under one top level, with 20
`fakeregfile_128x64` memories.

![Routed top level](doc/images/iod_top_routed.jpg)

This is release 1.3 of the unit, the 1.0 GHz grade: commit 637f708 (tag
`v1.3`), with layout inputs of commit d28d252 and runs recorded at commit
3df1029. Every level was re-implemented on release 1.2's outlines, pin
order and orientation from the RTL of commit c41de26. The recorded whole
sign-off runs pass at 1.000 ns (iod_slice S49, iod_drain S52, iod_top S53),
and the release run, `make release` in a clean clone of 637f708, rebuilt
the three layouts to the same bytes and ended SIGNOFF PASS at every level
with the release bars (S57, S58, S59), with flat timing (F14) and the
project's own checks passing on the same hand-off files
(`runs/release.rst`). The history below says how to rebuild each release.

## Release 1.3

Release 1.3 is the director's faster grade: `core_clk` at 1.000 ns and
`axi_clk` at 2.000 ns, still synchronous at half rate, with every level
re-implemented on release 1.2's outlines, pin order and orientation from
the frozen RTL of commit c41de26. The same layouts sign off at 1.066667 ns,
so one set of views serves both grades (`doc/integration.rst`, Speed
grades). A trial placed every level at 1.000 ns and sorted its paths into
classes; no class needed an RTL change (`runs/speed_grade.rst`). The work
went into the top's clock trunk, whose taps now take their delay from the
trees built below them, the top's hold repair, which now buys buffers on
the routed wires alone, and one revision of the partition budgets from
flat timing (`doc/budgets.rst`).

Release 1.2's figures are from its release runs (S39 to S41, F8) and
release 1.3's from the recorded runs on the layouts R12 (slice), R14
(drain engine) and T41 (top), built from commit d28d252 and recorded in
`runs/signoff.csv` at commit 3df1029. The release runs S57 to S59 and F14
at commit 637f708 gave the same figures on the same bytes.

| Figure | Release 1.2 | Release 1.3 | Run | Commit |
|---|---|---|---|---|
| Core and AXI periods in every functional constraint set (`period_ns`) | 1.066667 / 2.133334 ns | 1.000 / 2.000 ns, from one variable that also gives 1.066667 ns | S49, S52, S53 | 984d30b |
| Setup / hold, worst mode and corner | slice +52.6 / +7.6, drain +64.3 / +7.8, top +75.5 / +11.6 ps | slice +44.5 / +7.8, drain +44.9 / +7.7, top +91.1 / +8.9 ps | S49, S52, S53 | d28d252 |
| Flat timing, func and shift, SS and FF | clean (F8) | clean at 1.000 ns: func +34.1 ps at SS, hold +8.0 ps at FF; across the partition pins +88.4 ps setup, +30.9 ps hold | F13 | d28d252 |
| Port budgets | revised once from flat (F2) | 937.5 MHz's revised set as the derived set, revised once from flat at 1.0 GHz (F10), closed again (F11, F13); one slice set for all four positions (`doc/budgets.rst`) | F10, F11, F13 | 7385007 |
| The same layouts at 1.066667 ns (`--only slack`) | - | slice +111.2 / +7.8, drain +111.6 / +7.7, top +136.4 / +8.9 ps | S54, S55, S56 | d28d252 |
| Every level, release bars | SIGNOFF PASS | SIGNOFF PASS at 1.000 ns with the release bars, record within 2% of S49, S52, S53 | S57, S58, S59 | 637f708 |
| Outlines, pin order, orientation | release 1.2 | the same; no pin moved (`make check-floorplan-routed`) | own checks | d28d252 |
| SLVT share, each level and the unit | 0.5%, 2.0%, 3.0%; 1.0% | slice 0.6%, drain engine 0.8%, top 5.8% (own cells), unit 1.1%; the unit's SLVT cells leak 21.3 uW at TT, 21.1 uW more than in RVT | `make slvt-share` | d28d252 |
| Placed cells, each level | 26,821 / 20,977 / 14,987 | 26,795 / 22,437 / 15,297, by class in `runs/speed_grade.rst` | S49, S52, S53; `make cell-classes` | d28d252 |
| Workload power at TT; top clock power | 244.7 mW; 2.18 mW | 254.8 mW, of which about 9.5 mW is the 6.7% higher clock rate (dynamic power less the register files' fixed 5 mW each); top clock 2.25 mW | S49, S52, S53 | d28d252 |
| Static IR drop | 0.81%, 0.97%, 1.05% / 1.14% | slice 0.82% (VDD) / 0.83% (VSS), drain engine 0.47% / 0.47%, top 1.04% / 1.18% | S49, S52, S53 | d28d252 |
| Top's own registers' spread at SS; views against flat, top-port rows | 59.1 ps; 14 to 17 ps setup, 13 to 14 ps hold | 14.2 ps, mean 1.8 ps after the unit's; top-port rows within 1.9 ps of flat at SS, 5.2 ps at most at FF (departure setup, pessimistic) | `make clock-report`, `make timing-compare` | d28d252 |
| Top hold-buffer chains that need no buffer | 175 of 291 | 2 of 60 (3.3%) | `make hold-classes` on T41 | d28d252 |
| Partition clock pins' spread at SS | 3.9 ps | 8.7 ps (5.7 at FF); unit mean 334.5 ps at SS | `make clock-report` | d28d252 |
| AXI match at SS | 11.8 ps (pending) | 0.8 ps (5.2 at TT, 8.5 at FF): met, off the pending list | `make clock-report` | d28d252 |
| Latency and throughput, locked testbench | 4 cycles; 8 / 7 cycles; 927 descriptors/us | 4 cycles; 8 / 7 cycles; 989 descriptors/us at 1.0 GHz; every run passes unchanged | S49, S52, S53 | d28d252 |
| Coverage, mutants | 100%; bars held | 100% of lines and branches at every level; mutants slice 30/30, 16/20, drain engine 30/30, 20/20, top 30/30, 20/20 | S49, S52, S53 | d28d252 |

Open:

* The drain engine holds its station outputs to -40 ps (the budget that
  flat timing set), which took 890 hold buffers where the top had held the
  partitions' outputs with 213; the next revision of the budgets should
  move that hold back to the top (`runs/speed_grade.rst`, Hold repair).
* Measured again after the revision (R12, R13 and T39), three pin groups
  read past their revised budgets (the drain engine's `drained_event`
  outputs, a slice's `enqueue_out_ready` and `table_` inputs, by 8 to
  52 ps); flat timing gives those groups 109 ps or more of setup, so the
  partitions' own slack covers them. The budgets were not measured on the
  final layouts (`doc/budgets.rst`).
* The views read the drain engine's departure setup at FF 5.2 ps below flat
  timing (pessimistic); every other compared row is within 5 ps.


## Targets and results

Layout figures are from the recorded sign-off runs S49 (slice, R12), S52
(drain engine, R14) and S53 (top, T41) at 1.000 ns (slow corner SS and fast
corner FF, extracted parasitics, 5% OCV). Flat timing (F13) and the
project's own checks ran on the hand-off files of the same build. The
release runs S57 to S59 and F14 (commit 637f708) rebuilt the same bytes and
gave the same figures. Testbench figures are from the same runs. A run name leads to its record
through `runs/README.rst`.

| Target | Requirement | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Throughput, slowest slice | at least 907 descriptors/us | 989 at 1.0 GHz (927 at 937.5 MHz) | S49, S52, S53, bench `test=workload` | d28d252 | met |
| Unheld descriptor latency | at most 5 cycles | 4 | S49, S52, S53, bench `test=workload`, `test=order` | d28d252 | met |
| Notice to drained event at the slice input register | at most 10 cycles | 8 (end slices), 7 (inner) | specification; S49, S52, S53, bench `test=order` | d28d252 | met |
| Counter update seen by the next update one cycle later | forwarding | both pipelines forward from two stages | `make model` | 05b9645 | met in the model and bench |
| Setup and hold, every mode, SS and FF, each level | slack at least 0 | slice +44.5 / +7.8 ps, drain engine +44.9 / +7.7 ps, top +91.1 / +8.9 ps (on the partitions' views) | S49, S52, S53 | d28d252 | met |
| Flat setup and hold across the hierarchy, both modes, SS and FF | slack at least 0 | +34.1 ps setup (func at SS, flip-flop to flip-flop too), +88.4 ps setup and +30.9 ps hold across the partition pins, +8.0 ps hold inside a partition | F13 | d28d252 | met |
| Top timing on the views against flat timing | within a few ps | top-port rows within 1.9 ps at SS; every compared row within 5 ps but the drain engine's departure setup at FF, 5.2 ps pessimistic on the views | `make view-timing`, `make timing-compare` | d28d252 | met |
| Port registers within 5% of the period of the mean clock arrival | 50 ps | farthest 17.6 ps (SS, a `drained_event` register of the drain engine) | `make clock-report` | d28d252 | met |
| Clock-pin slew at TT | at most 60 ps | 31.4 ps (slices) | `make clock-report` | d28d252 | met |
| Static IR drop | 1.0% partition, 2.0% top | slice 0.82% (VDD) / 0.83% (VSS), drain engine 0.47% / 0.47%, top 1.04% / 1.18% | S49, S52, S53 | d28d252 | met |
| Routing layers | partitions M1-M6, top to M7, M8-M9 power | as required, no router violation | S49, S52, S53, `routing` | d28d252 | met |
| DRC and LVS | no class beyond a stock block's | passed at every level | S49, S52, S53, `drc`, `lvs` | d28d252 | met |
| SLVT share of cells, each level | at most 35% | slice 0.6%, drain engine 0.8%, top 5.8% (own cells), unit 1.1%; the unit's SLVT cells leak 21.3 uW at TT, 21.1 uW more than in RVT | `make slvt-share` | d28d252 | met |
| Plain channels between top partitions | at most 10 um | 5.184 um, all four (bands 12.96 um from the die edge) | `make check-floorplan-routed` | d28d252 | met |
| Partition utilization at RTL freeze | 52% | 51.9% slice, 51.8% drain engine | P14, P15; `doc/specification.rst`, Floorplan | dcb769e | met |
| Strip aspect | about 6:1 | 664.4 x 110.2 um, 6.03:1 | S53 (`runs/outline_52.rst` for the choice) | d28d252 | met |
| Coverage over all runs | 90% of lines and branches | 100% of lines and branches at every level; mutants slice 30/30, 16/20, drain engine 30/30, 20/20, top 30/30, 20/20 | S49, S52, S53 | d28d252 | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | slice 30/30, 16/20; drain engine 30/30, 20/20; top 30/30, 20/20 | S49, S52, S53 | d28d252 | met |
| Scan chains | eight a level, lockup latch at each partition end | every chain of the routed levels shifts its pattern | `make scan-shift` | d28d252 | met |
| Control outputs after reset | never unknown | none unknown (RTL and top netlist) | `make xcheck-netlist`; RTL in CI | d28d252 | met |
| Testbench time | under 40 s for all runs | 23.5 s (top), 26.5 s (slice), 25.8 s (drain engine): the simulator's wall times of the twelve runs, summed, with eight jobs sharing the machine | S59, S57, S58, `bench` | 637f708 | met |

Closed: the specification, the models, the RTL (frozen at c41de26), the
testbench (locked from release 1.2) with full coverage, constraints at
1.0 GHz with the 937.5 MHz grade from the same files and one revision of
the partition budgets from flat timing at each grade, the whole layout flow
to GDS with hand-off views for every level, the top's clock trunk with its
taps set from their trees, hold repaired on routed wires, and the ECO stage
for the next functional change, and release 1.3's release run. Open: the
items listed under Release 1.3.

## Release history

| Release | Commit | Release runs | What it is |
|---|---|---|---|
| 1.3 | 637f708 (tag `v1.3`) | S57, S58, S59 SIGNOFF PASS with the release bars, F14 and the own checks (`runs/release.rst`) | The 1.0 GHz grade: every level re-implemented on the same outlines, the top's taps set from their trees, hold on routed wires, budgets revised at 1.0 GHz (`runs/speed_grade.rst`) |
| 1.2 | 32bf589 (tag `v1.2`) | S39, S40, S41 SIGNOFF PASS with the release bars, `frozen` at the top, F8 and the own checks (`runs/release.rst`) | The store full error and the register map's revision, as an ECO of release 1.1's routed top (`runs/eco.rst`); partitions as in 1.1 |
| 1.1 | 4128a0f (tag `v1.1`) | S31, S32, S33 SIGNOFF PASS with the release bars, F6 and the own checks (`runs/release.rst`) | The top re-implemented: clock trunk, scan enable tree, repairs at their causes; 14,971 placed cells at the top |
| 1.0 | 074871d (tag `v1.0`) | S19, S21, S22 SIGNOFF PASS with the release bars, F4 and the own checks (`runs/release.rst`) | The first release; the top's tree was the tree builder's own, with 25,228 placed cells |

To rebuild a release, check out its tag in a clean clone and build as
then: `git checkout v1.3 && make release` for 1.3 (commit 637f708),
`git checkout v1.2 && make release` for 1.2 (commit 32bf589),
`git checkout v1.1 && make release` for 1.1 (4128a0f), or `git checkout
v1.0 && make release` for 1.0 (074871d), each on a build folder of its own
(1 h 33 min for 1.3 and about 2 to 3 hours for the others, on fixed threads). Release 1.2's run rebuilds
release 1.1's top as the ECO's start, compares it and the partitions with
the committed digests of release 1.1's hand-off files, and applies the
patch; from release 1.3 the top is built from its RTL again. A release run
compares its figures with the `runs/signoff.csv` of its own commit.
Release 1.0's limits files differ from today's lock in one comment line
about the register files' power, so that its `lock` check fails: copy the
current `signoff/*.limits.toml` over the checked-out ones first, which
changes no limit. The testbench of every release is the same as the
locked one.

`make handoff` writes, for every level, `build/LEVEL/final/`: the GDS (with
the register files as the only cells without layout, listed in
`LEVEL.blackboxes` by `make gds-blackboxes`), the DEF, the netlist, the SPEF
as `LEVEL_ss.spef`, `LEVEL_tt.spef` and `LEVEL_ff.spef` (the kit has one set
of extraction rules, so the three hold the same extraction), and the SDC of
each mode (`func.sdc`, `shift.sdc`). For iod_slice and iod_drain it also
writes `build/LEVEL/views/`: the LEF abstract and the Liberty timing views
at SS, TT and FF, each corner written in a session of its own from
constraints without driving cells. The pin order of every level is
committed in `views/pin_order/` with its generator (`make pin-order`), and
the port budgets are in `doc/budgets.rst`. `doc/integration.rst` is the
integrator's guide: outline, pins, supplies and bumps, clocks, resets,
scan, neighbours, budgets, views and how to time the unit in the chip.

Known limits:

* The register files' model is the kit's, at the typical corner only and
  without layout: every slack through a register file, the register files'
  power and their part of the IR drop are estimates
  (`doc/integration.rst`, Estimates). Sign-off counts each register file at
  the specification's 5 mW added to the power of its Liberty model (5.18 mW
  at the workload), about 10.2 mW in all, so the power and IR-drop figures
  are conservative against the specification's 5 mW per register file. Time
  and check the unit again with the real memory's views before the chip is
  signed off.
* ASAP7 has no antenna rules, so sign-off's `antenna` check does not apply.
* The IR drop holds for bumps fed at the pitch of
  `signoff/iod_top.bumps.toml` (each rail every 50 um along the strip).
* No timing run counts crosstalk, and the top's layout was not repaired for
  it. Time the block's nets with coupling in the chip's sign-off
  (`doc/integration.rst`, Timing in the chip).
* The open items under Release 1.3.

## Using the repository

You need the machine's EDA tools (see `tools/README.rst` for the four that
synthesize, place, simulate and prove, and their versions), z3 for the
ECO stage's proofs, and the `signoff` command, which is the sign-off of this
project and is required. The build
folder `build/` may be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make test` | Sign-off of the lock, the design files and the testbench (the test command of CI) |
| `make bench` | Every testbench run in Verilator, with its result |
| `make model` | Model checking of the protocol and the counter pipelines (outside CI) |
| `make synth` | Synthesis of every level |
| `make place` | Floorplan, power grid, scan and placement of every level, with pictures |
| `make early` | Early sign-off of every level's constraints |
| `make handoff` | Every level to GDS, with the hand-off views (GDS, DEF, netlist, SPEF under each corner's name, SDC of each mode, and the partitions' LEF and Liberty for SS, TT and FF) in `build/LEVEL/final` and `build/LEVEL/views` |
| `make signoff` | `make handoff`, then the whole sign-off of each level, partitions first, with flat timing on the hand-off files beside them, then scan shift, the four-state check, the clock report, the SLVT share and the routed floorplan check (channels, pin order) |
| `make release` | `make signoff` with the release bars: each level's run compares its figures with `runs/signoff.csv` and allows nothing open (`runs/release.rst`) |
| `make flat-timing` | Flat timing of the whole unit in both modes at SS and FF, from the sign-off runs' files, or the hand-off files with `TIMING_FROM=final` |
| `make view-timing`, `make timing-compare` | The top on the partitions' views, by partition and pin group, set beside flat timing |
| `make hold-classes` | Hold buffers of every level by path class, with what makes each class short |
| `make cell-classes` | The cells of every routed level by origin, and the inserted buffers by net tree (`runs/top_cells.rst`) |
| `make gds-blackboxes` | The cells of each hand-off GDS that hold no layout (the register files alone) |
| `make flat-excerpt` | The worst flat slack of every partition and pin group into `runs/flat_timing.rst` |
| `make clock-report` | Clock insertion, skew at the port registers and clock-pin slew at every corner |
| `make check` | Floorplan check, scan shift through every chain, four-state reset check |
| `make check-floorplan-routed` | Floorplan check on the routed DEFs, with the top's channels and its ports against `views/pin_order/iod_top.pins` |
| `make eco-iod_top` | The ECO stage for a functional change: a released top rebuilt as the start (`build/iod_top/start`, release 1.1's as committed), the patch derived from the new RTL's netlist and applied to it, into `build/iod_top/eco/final` (`runs/eco.rst`) |
| `make eco-start-compare` | The start and the partitions against the digests of the released hand-off files |
| `make path-classes` | The worst setup paths of every level at one stage (`PATHS_STAGE`, placement by default), sorted into classes, with each class's worst path and its stages (`runs/speed_grade.rst`) |
| `make pin-budgets` | Every partition pin group measured in flat timing as the budget it would need (`doc/budgets.rst`) |
| `make picture-eco`, `make eco-rerouted` | The patched region's picture, and the nets that the ECO routed again, by cause |
| `make build-compare COMPARE_BUILD=DIR` | The hand-off files of this build against another build's, by content (GDS records without their date stamps) |
| `make pin-order` | Pin order of every level from its routed DEF into `views/pin_order` |
| `bash .ci/run` | Everything that CI runs |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The design: route change sequence, pipelines cycle by cycle, resets, sizes, floorplan |
| `doc/interface.rst` | Ports, bus layouts and registers |
| `doc/budgets.rst` | Port budgets of the partitions for both grades, derived and revised, with the flat measurements that moved them |
| `doc/integration.rst` | The integrator's guide to the hard block: outline, pins, supplies, clocks, resets, scan, budgets, views |
| `doc/design_review.rst` | Review findings and the tests that cover them |
| `model/README.rst` | What the Murphi models check and leave out |
| `runs/README.rst` | Every layout and sign-off run, with its figures; `runs/speed_grade.rst` for the 1.0 GHz grade of release 1.3, `runs/eco.rst` for the ECO of release 1.2, `runs/routing_first_pass.rst` for the first pass to GDS, `runs/closure.rst` for the closure, `runs/signoff.rst` for the whole sign-off runs, `runs/release.rst` for the release runs, `runs/top_cells.rst` for the top's cells by origin, `runs/clock_trunk.rst` for the top of release 1.1 |
| `tools/README.rst` | Tool versions and which tool runs each step |
