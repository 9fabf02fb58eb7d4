# Bhola-IOD

Bhola-IOD is the in-order delivery unit of a 64-port 64GFC Fibre Channel
director. It passes frame descriptors from 32 ingress ports to the central
buffer manager, one descriptor a cycle for each group of eight ports. When the
route processor moves a destination to a new egress port, the unit holds the
destination's new-path descriptors, port by port, until every frame that the
port had already queued toward the old egress port has left the switch. It is
built in ASAP7 at 937.5 MHz as a strip of four ingress slices and a drain
engine under one top level, with 20 `fakeregfile_128x64` memories.

![Routed top level](doc/images/iod_top_routed.jpg)

This is release 1.1 of the unit, commit 4128a0f (tagged `v1.1`). The RTL is
frozen (commit dcb769e), and so is the testbench, which is part of the locked
files. `make release` in a clean clone of 4128a0f built every level to GDS
from the committed files and judged each with `signoff run --release`:
iod_slice, iod_drain and iod_top end SIGNOFF PASS (S31, S32, S33), each
run's figures within 2% of the recorded runs (S16 and S17 for the
partitions, S30 for the top). Flat timing across the hierarchy (F6) and the
project's own checks pass on the same files; the clock report keeps one aim
of release 1.1 open (below). The run took 2 h 25 min on fixed thread counts;
`runs/release.rst` is its record. Later commits add reports and documents
and leave every input of the layouts as it was.

## Release 1.1

Release 1.1 re-implements the top level alone: a clock trunk designed for
the strip, and the top's surplus buffers taken away at their causes. The
RTL, the constraints and the partitions' layouts are those of release 1.0
(the partitions' DEF and netlists are the same bytes). `runs/clock_trunk.rst`
is the record of the top's runs, and `runs/release.rst` of the release run.
Figures of release 1.0 are from T18 and its runs S22 and F3/F4; those of
release 1.1 are from T31 (layout inputs at commit e2f7099) and the release
runs, which rebuilt T31 byte for byte. The clock figures of both come from
`make clock-report` in each release run, on sign-off's own extraction; the
figures on the layout flow's extraction, which the aims of release 1.1 were
first set against, are given beside them.

| Figure | Release 1.0 | Release 1.1 | Aim | Run | Commit |
|---|---|---|---|---|---|
| Top placed standard cells (`make cell-classes`) | 25,228 | 14,971 | at most 16,000 | T31, S33 | 4128a0f |
| Top logic after repairs | 10,257 | 10,197 | unchanged RTL | T31 | 4128a0f |
| Top hold buffers (`make hold-classes`) | 2,504 | 431 | at most 700 | T31 | 4128a0f |
| Top electrical repair buffers | 8,164 | 362 | only where limits or long runs ask | T31 | 4128a0f |
| Buffers on `scan_en` | 684 | 127 (15 of its own tree) | a designed distribution | T31 | 4128a0f |
| Partition clock pins, spread at SS (`make clock-report`) | 11.5 ps | 3.9 ps (4.2 ps on T31's own extraction) | at most 10 ps | clock report in the release run | 4128a0f |
| Mean clock arrival at SS | 407.4 ps (403.0 ps on T18's own extraction) | 336.4 ps (337.1 ps on T31's) | within 10% of the derivation (333 ps), at most 403.0 ps | clock report in the release run | 4128a0f |
| AXI registers against their core partners | -16.2 ps at SS (-21.8 at TT, -23.1 at FF), by a loop of up to 12 delay buffers | -12.3 ps at SS (-17.7 at TT, -21.3 at FF), by copies of the core paths, no loop (-13.6, -18.7, -21.7 on T31's own extraction) | within 10 ps: **open** (`signoff/pending`) | clock report in the release run | 4128a0f |
| Skew between the registers' mean arrivals, SS | 43.2 ps | 61.9 ps (the top's own registers spread; open) | given | clock report in the release run | 4128a0f |
| Port registers from the mean, SS | 17.2 ps | 15.8 ps | at most 53.3 ps | clock report in the release run | 4128a0f |
| Clock-pin slew, worst at TT | 31.4 ps | 30.3 ps | at most 60 ps | clock report in the release run | 4128a0f |
| Clock part of the worst flat path's OCV | 39.6 ps (437 and 355 ps of clock, F3) | 33.6 ps (360 and 312 ps, F5), of which 27.8 ps reconverge | smaller | F5 | e2f7099 |
| Top's clock power at the workload, TT | 1.95 mW (S22) | 2.18 mW (the trunk's 39 cells and its wires at twice the width) | given | S33 | 4128a0f |
| Workload power at TT, top cell area | 244.6 mW, 3,306.9 um2 (S22) | 244.7 mW, 2,399.9 um2 | given | S33 | 4128a0f |
| Top setup and hold, worst mode and corner (flip-flop to flip-flop setup on the views) | 0.0 ps (a lockup latch borrows), +10.0 ps (+104.0 ps) | +75.3 ps, +11.6 ps (+125.1 ps) | at least 0 | S33; `make view-timing` | 4128a0f |
| Flat setup, worst and flip-flop to flip-flop, func at SS | 0.0 ps, +64.3 ps (F4) | +51.6 ps, +51.6 ps | at least 0 | F6 | 4128a0f |
| Flat timing, func and shift, SS and FF | clean (F4) | clean | clean | F6 | 4128a0f |
| Top static IR drop, VDD and VSS | 0.98%, 1.18% | 1.05%, 1.14% | at most 2.0% | S33 | 4128a0f |
| Every level, whole sign-off with the release bars | SIGNOFF PASS (S19, S21, S22) | SIGNOFF PASS (S31, S32, S33) | SIGNOFF PASS, same constraints | S31, S32, S33 | 4128a0f |
| Own checks: scan shift, four-state reset, clock report, SLVT, routed floorplan, GDS black boxes | pass | pass, but the clock report's AXI match (open) | pass | release run | 4128a0f |

Release 1.1 takes away three of release 1.0's open items: the electrical
repair buffers (the layout tool's coupling cures are off at the top and
only runs of 150 um or more get repeaters), the tree builder's own clock
tree (a trunk designed for the strip, derived in the specification's Clock
trunk section and reviewed in `doc/design_review.rst`, K1 to K6), and the
surplus hold buffers (hold is repaired after global routing and on the
routed wires, without the repair's own padding). Still open:

* The AXI registers arrive 12.3 ps before the core registers that they
  exchange data with at SS (13.6 ps on T31's own extraction), against the
  10 ps aim, after three attempts (`signoff/pending`,
  `runs/clock_trunk.rst`); the clock report keeps the miss open. Release 1.0
  stood at 16.2 ps. The crossings' slack covers it in every run.
* The top's own registers spread over 59.1 ps between their mean arrivals
  at SS, since the delay stages ahead of the station taps are fixed while
  the builder's trees below them are not; the port registers lie within
  15.8 ps of the mean. Their mean lies 16.9 ps after the unit's at SS (353.3
  against 336.4 ps), and a timing run over the partitions' views, which sees only
  the top's registers, counts the port budgets from it. On the views the
  top-port paths into the partitions therefore read 14 to 17 ps less setup
  and 13 to 14 ps more hold than flat timing does at SS (`doc/integration.rst`, Timing in the
  chip); flat timing counts from the unit's mean and passes.
* 175 of the 291 hold-buffer chains at the top would meet the margin without
  their buffers (`runs/hold_buffers.rst`).

## Targets and results

Layout figures are from the release runs S31, S32 and S33 on the layouts of
`make release` at commit 4128a0f (slow corner SS and fast corner FF,
extracted parasitics, 5% OCV). The partitions' layouts are byte for byte
those of R9 (release 1.0), and the top's those of T31, whose sign-off run S30
recorded the same figures (`runs/clock_trunk.rst`). Flat timing and the
project's own checks ran on the hand-off files of the release build, and the
clock report on the release runs' own extraction. Testbench figures are from
the release runs too. A run name leads to its record through
`runs/README.rst`.

| Target | Requirement | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Throughput, slowest slice | at least 907 descriptors/us | 927 | S31, S32, S33, bench `test=workload` | 4128a0f | met |
| Unheld descriptor latency | at most 5 cycles | 4 | S31, S32, S33, bench `test=workload`, `test=order` | 4128a0f | met |
| Notice to drained event at the slice input register | at most 10 cycles | 8 (end slices), 7 (inner) | specification; S31, S32, S33, bench `test=order` | 4128a0f | met |
| Counter update seen by the next update one cycle later | forwarding | both pipelines forward from two stages | `make model` | 05b9645 | met in the model and bench |
| Setup and hold, every mode, SS and FF, each level | slack at least 0 | slice +52.6 / +7.6 ps, drain engine +64.3 / +7.8 ps, top +75.3 / +11.6 ps (on the partitions' views) | S31, S32, S33 | 4128a0f | met |
| Flat setup and hold across the hierarchy, both modes, SS and FF | slack at least 0 | +51.6 ps setup (func at SS, flip-flop to flip-flop too), +91.4 ps setup and +16.9 ps hold across the partition pins, +7.8 ps hold inside a partition | F6, `make release` | 4128a0f | met |
| Top timing on the views against flat timing | within a few ps | station and partition-output pin groups within 5 ps; top-port inputs into the partitions 14 to 17 ps pessimistic in setup and 13 to 14 ps optimistic in hold at SS (the views count budgets from the top's own mean); the drain engine's reset hold up to 20.7 ps pessimistic | `make view-timing`, `make timing-compare` on T31's hand-off files and F5 (the same layouts) | ea8928e | met across station paths; the port rows' offset is listed under open items |
| Port registers within 5% of the period of the mean clock arrival | 53.3 ps | farthest 15.8 ps (SS, the top's core reset register) | `make clock-report` in `make release` | 4128a0f | met |
| Clock-pin slew at TT | at most 60 ps | 30.3 ps (slices) | `make clock-report` in `make release` | 4128a0f | met |
| Static IR drop | 1.0% partition, 2.0% top | slice 0.81%, drain engine 0.97%, top 1.05% (VDD), 1.14% (VSS) | S31, S32, S33 | 4128a0f | met |
| Routing layers | partitions M1-M6, top to M7, M8-M9 power | as required, no router violation | S31, S32, S33, `routing` | 4128a0f | met |
| DRC and LVS | no class beyond a stock block's | passed at every level | S31, S32, S33, `drc`, `lvs` | 4128a0f | met |
| SLVT share of cells, each level | at most 35% | slice 0.5%, drain engine 2.0%, top 3.0% (own cells), whole unit 1.0% | `make slvt-share` in `make release` | 4128a0f | met |
| Plain channels between top partitions | at most 10 um | 5.184 um, all four (bands 12.96 um from the die edge) | `make check-floorplan-routed` in `make release` | 4128a0f | met |
| Partition utilization at RTL freeze | 52% | 51.9% slice, 51.8% drain engine | P14, P15; `doc/specification.rst`, Floorplan | dcb769e | met |
| Strip aspect | about 6:1 | 664.4 x 110.2 um, 6.03:1 | S33 (`runs/outline_52.rst` for the choice) | 4128a0f | met |
| Coverage over all runs | 90% of lines and branches | 100% and 100% at every level | S31, S32, S33 | 4128a0f | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | slice 30/30, 16/20; drain engine 30/30, 20/20; top 30/30, 20/20 | S31, S32, S33 | 4128a0f | met; the slice's four survivors are argued equivalent in `runs/signoff.rst` |
| Scan chains | eight a level, lockup latch at each partition end | every chain of the routed levels shifts its pattern | `make scan-shift` in `make release` | 4128a0f | met |
| Control outputs after reset | never unknown | none unknown (RTL and top netlist) | `make xcheck-netlist` in `make release`; RTL in CI | 4128a0f | met |
| Testbench time | under 40 s for all runs | 22.2 s (top), 23.5 s (slice), 22.5 s (drain engine) of simulation for the twelve runs | S31, S32, S33, `bench` | 4128a0f | met |

Closed: the specification, the models, the RTL (frozen), the testbench with
full coverage (locked), constraints with one revised set of partition
budgets, the whole layout flow to GDS with hand-off views for every level,
the top's clock trunk, scan enable tree and repairs of release 1.1; each
level passes its release run, and flat timing passes across the hierarchy.
Open: the AXI match and the other items listed under Release 1.1.

## Release history

| Release | Commit | Release runs | What it is |
|---|---|---|---|
| 1.1 | 4128a0f (tag `v1.1`) | S31, S32, S33 SIGNOFF PASS with the release bars, F6 and the own checks (`runs/release.rst`) | The top re-implemented: clock trunk, scan enable tree, repairs at their causes; 14,971 placed cells at the top |
| 1.0 | 074871d (tag `v1.0`) | S19, S21, S22 SIGNOFF PASS with the release bars, F4 and the own checks (`runs/release.rst`) | The first release; the top's tree was the tree builder's own, with 25,228 placed cells |

To rebuild a release, check out its commit in a clean clone and build as
then: `git checkout 4128a0f && make release` for 1.1, or `git checkout
074871d && make release` for 1.0 (about 3 hours each on four threads). A
release run compares its figures with the `runs/signoff.csv` of its own
commit. Release 1.0's limits files differ from today's lock in one comment
line about the register files' power, so that its `lock` check fails: copy
the current `signoff/*.limits.toml` over the checked-out ones first, which
changes no limit. Release 1.0's testbench is the same as the locked one.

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
* The open items under Release 1.1; the AXI match is the one missed aim.

## Using the repository

You need the machine's EDA tools (see `tools/README.rst` for the four that
synthesize, place, simulate and prove, and their versions) and the `signoff`
command, which is the sign-off of this project and is required. The build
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
| `make release` | `make signoff` with the release bars: each level's run compares its figures with `runs/signoff.csv` and allows nothing open (the runs of releases 1.0 and 1.1, `runs/release.rst`) |
| `make flat-timing` | Flat timing of the whole unit in both modes at SS and FF, from the sign-off runs' files, or the hand-off files with `TIMING_FROM=final` |
| `make view-timing`, `make timing-compare` | The top on the partitions' views, by partition and pin group, set beside flat timing |
| `make hold-classes` | Hold buffers of every level by path class, with what makes each class short |
| `make cell-classes` | The cells of every routed level by origin, and the inserted buffers by net tree (`runs/top_cells.rst`) |
| `make gds-blackboxes` | The cells of each hand-off GDS that hold no layout (the register files alone) |
| `make flat-excerpt` | The worst flat slack of every partition and pin group into `runs/flat_timing.rst` |
| `make clock-report` | Clock insertion, skew at the port registers and clock-pin slew at every corner |
| `make check` | Floorplan check, scan shift through every chain, four-state reset check |
| `make check-floorplan-routed` | Floorplan check on the routed DEFs, with the top's channels and its ports against `views/pin_order/iod_top.pins` |
| `make build-compare COMPARE_BUILD=DIR` | The hand-off files of this build against another build's, by content (GDS records without their date stamps) |
| `make pin-order` | Pin order of every level from its routed DEF into `views/pin_order` |
| `bash .ci/run` | Everything that CI runs |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The design: route change sequence, pipelines cycle by cycle, resets, sizes, floorplan |
| `doc/interface.rst` | Ports, bus layouts and registers |
| `doc/budgets.rst` | Port budgets of the partitions, first and revised, with the flat paths that moved them |
| `doc/integration.rst` | The integrator's guide to the hard block: outline, pins, supplies, clocks, resets, scan, budgets, views |
| `doc/design_review.rst` | Review findings and the tests that cover them |
| `model/README.rst` | What the Murphi models check and leave out |
| `runs/README.rst` | Every layout and sign-off run, with its figures; `runs/routing_first_pass.rst` for the first pass to GDS, `runs/closure.rst` for the closure, `runs/signoff.rst` for the whole sign-off runs, `runs/release.rst` for the release runs, `runs/top_cells.rst` for the top's cells by origin, `runs/clock_trunk.rst` for the top of release 1.1 |
| `tools/README.rst` | Tool versions and which tool runs each step |
