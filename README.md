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

This is release 1.2 of the unit, commit 32bf589 (tagged `v1.2`). It adds
a sticky error bit for a full held store, `ERROR.store_full`, with its
interrupt enable, and the register map's revision in `IDENTITY[15:8]`
(`doc/specification.rst`, Store full error). The RTL freeze was lifted for
that change alone, and the RTL is frozen again as of commit c41de26. The
partitions are release 1.1's, byte for byte, and the top is release 1.1's
routed layout with a functional patch (ECO), not a new layout. `make
release` in a clean clone of 32bf589 rebuilt release 1.1's top from its own
RTL and compared it and the partitions with release 1.1's hand-off files,
applied the patch, and judged every level with `signoff run --release`:
iod_slice, iod_drain and iod_top end SIGNOFF PASS (S39, S40,
S41), with `frozen` in the top's run. Flat timing (F8) and the
project's own checks pass on the same files; the clock report keeps release
1.1's open aim (below). The run took 1 h 56 min on fixed thread counts.
`runs/release.rst` is the record of the release run and `runs/eco.rst` of
the ECO. Later commits add reports and documents and leave every input of
the layouts as it was.

## Release 1.2

The change and its tests are in `doc/specification.rst` (Store full
error), `doc/interface.rst` (Registers) and `tb/README.rst` (the store
error and edge parts of run `test=store`); one reviewer read the
change before the RTL (`doc/design_review.rst`, E1 to E8). The ECO starts
from release 1.1's top (T31) rebuilt from committed files, copies the
changed registers' logic from the new RTL's netlist with every piece proved
equal, places the new cells with every other cell locked and routes the
touched nets again (`runs/eco.rst`, run T34). Release 1.1's figures are from
S33 and its release run, release 1.2's from S38 (`make signoff-iod_top` with
`--record` on T34) and its release run.

| Figure | Release 1.1 | Release 1.2 | Target | Run | Commit |
|---|---|---|---|---|---|
| Start cells moved, removed | - | none moved; 24 removed, each a gate of `access_data[9]`'s old read path that the patch's copy leaves without load, listed in `signoff/iod_top.toml` | none moved, only swept gates removed | S36, S38 | 9fcc7d5 |
| Cells added and resized, nets routed again (`frozen` figures) | - | 40 added (37 gates, 2 scan flops, 1 hold buffer), 0 resized, 204 nets routed again: 131 touched by the patch, 42 new, 24 removed, and 9 that the router moved beside the patch's wires | given | S36, S38; `make eco-rerouted` | 9fcc7d5 |
| Partitions | release 1.1 | DEF, GDS (records), netlists, SPEF, LEF and Liberty views the same as release 1.1's (`make eco-start-compare`, 26 files with the start) | byte for byte | release run | 32bf589 |
| `frozen`, `equiv`, `rtl` at the top | - | PASS (ports, pins, pin order, outline, placement, clock tree; the two new registers are the clock tree's named exceptions) | PASS | S36, S38, S41 | 32bf589 |
| Top setup and hold, worst mode and corner | +75.3 / +11.6 ps (S33) | +75.5 / +11.6 ps; the patch's own paths +339.5 ps setup or more and +11.4 ps hold or more against the layout's 16 ps (`runs/eco.rst`) | at least 0 | S38, T34 | f87bceb |
| Flat timing, func and shift, SS and FF | clean (F6) | clean: func setup +51.6 ps at SS, hold +7.8 ps at FF, the same as F6; crossing setup +86.7 ps (+91.4 in F6, the port budgets' reference register moved) | clean | F7, F8 | 32bf589 |
| Every level, release bars | SIGNOFF PASS (S31, S32, S33) | SIGNOFF PASS (S39, S40, S41; `frozen` and `levels` pass at the top) | SIGNOFF PASS, same constraints | S39, S40, S41 | 32bf589 |
| Own checks | pass, the AXI match open | pass, the AXI match open (11.8 ps at SS) | pass, the AXI match as before | release run | 32bf589 |
| Workload power at TT | 244.7 mW | 244.7 mW | given | S33, S38 | f87bceb |
| Top cell area | 2,399.9 um2 | 2,402.0 um2 | given | S33, S38 | f87bceb |
| Top placed cells | 14,971 | 14,987 | given | S33, S38 | f87bceb |
| Tests of the new bits | - | two new parts of run `test=store`, every run passes; 3 faulty register files each fail it | pass | S38, `make bench` | f87bceb |
| Coverage, mutants | 100% / 100%; 30/30, 20/20 | 100% of 852 lines and 317 branches; 30/30, 20/20 (6 drawn in `iod_register_file`, all caught) | 90%; 85% and 70% | S38 | f87bceb |
| Full-flow trial of the new RTL (not released) | - | 14,829 placed cells, setup +114.6 ps, hold +11.8 ps, 2 min 26 s of layout; the ECO: 4 min 26 s with its derivation | given | T35, S37 | 9fcc7d5 |

Open, as in release 1.1 (this release changes no layout outside the patch):

* The AXI registers arrive 11.8 ps before the core registers that they
  exchange data with at SS, against the 10 ps aim (`signoff/pending`,
  `runs/clock_trunk.rst`); the clock report keeps the miss open.
* The top's own registers spread over 59.1 ps between their mean arrivals
  at SS, and their mean lies 17 ps after the unit's, so a timing run over
  the partitions' views reads the top-port paths into the partitions 14 to
  17 ps pessimistic in setup and 13 to 14 ps optimistic in hold
  (`doc/integration.rst`, Timing in the chip); flat timing passes.
* 175 of the top's 291 hold-buffer chains of release 1.1 would meet the
  margin without their buffers (`runs/hold_buffers.rst`).
* The patch of `access_data[9]` copies its cone (30 gates for 24 swept): no
  smaller form of the searched kinds was proved (`runs/eco.rst`).

## Targets and results

Layout figures are from the release runs S39, S40 and S41 on the layouts of
`make release` at commit 32bf589 (slow corner SS and fast corner FF,
extracted parasitics, 5% OCV). The partitions' layouts are byte for byte
those of R9 (release 1.0), and the top's those of T34, release 1.1's T31 with
the patch, whose sign-off run S38 recorded the same figures (`runs/eco.rst`). Flat timing and the
project's own checks ran on the hand-off files of the release build, and the
clock report on the release runs' own extraction. Testbench figures are from
the release runs too. A run name leads to its record through
`runs/README.rst`.

| Target | Requirement | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Throughput, slowest slice | at least 907 descriptors/us | 927 | S39, S40, S41, bench `test=workload` | 32bf589 | met |
| Unheld descriptor latency | at most 5 cycles | 4 | S39, S40, S41, bench `test=workload`, `test=order` | 32bf589 | met |
| Notice to drained event at the slice input register | at most 10 cycles | 8 (end slices), 7 (inner) | specification; S39, S40, S41, bench `test=order` | 32bf589 | met |
| Counter update seen by the next update one cycle later | forwarding | both pipelines forward from two stages | `make model` | 05b9645 | met in the model and bench |
| Setup and hold, every mode, SS and FF, each level | slack at least 0 | slice +52.6 / +7.6 ps, drain engine +64.3 / +7.8 ps, top +75.5 / +11.6 ps (on the partitions' views) | S39, S40, S41 | 32bf589 | met |
| Flat setup and hold across the hierarchy, both modes, SS and FF | slack at least 0 | +51.6 ps setup (func at SS, flip-flop to flip-flop too), +86.7 ps setup and +16.9 ps hold across the partition pins, +7.8 ps hold inside a partition | F8, `make release` | 32bf589 | met |
| Top timing on the views against flat timing | within a few ps | station and partition-output pin groups within 5 ps; top-port inputs into the partitions 14 to 17 ps pessimistic in setup and 13 to 14 ps optimistic in hold at SS (the views count budgets from the top's own mean); the drain engine's reset hold up to 20.7 ps pessimistic | `make view-timing`, `make timing-compare` on T31's hand-off files and F5 (the same layouts; T34 keeps them outside the patch) | ea8928e | met across station paths; the port rows' offset is listed under open items |
| Port registers within 5% of the period of the mean clock arrival | 53.3 ps | farthest 15.7 ps (SS, the top's core reset register) | `make clock-report` in `make release` | 32bf589 | met |
| Clock-pin slew at TT | at most 60 ps | 30.3 ps (slices) | `make clock-report` in `make release` | 32bf589 | met |
| Static IR drop | 1.0% partition, 2.0% top | slice 0.81%, drain engine 0.97%, top 1.05% (VDD), 1.14% (VSS) | S39, S40, S41 | 32bf589 | met |
| Routing layers | partitions M1-M6, top to M7, M8-M9 power | as required, no router violation | S39, S40, S41, `routing` | 32bf589 | met |
| DRC and LVS | no class beyond a stock block's | passed at every level | S39, S40, S41, `drc`, `lvs` | 32bf589 | met |
| SLVT share of cells, each level | at most 35% | slice 0.5%, drain engine 2.0%, top 3.0% (own cells), whole unit 1.0% | `make slvt-share` in `make release` | 32bf589 | met |
| Plain channels between top partitions | at most 10 um | 5.184 um, all four (bands 12.96 um from the die edge) | `make check-floorplan-routed` in `make release` | 32bf589 | met |
| Partition utilization at RTL freeze | 52% | 51.9% slice, 51.8% drain engine | P14, P15; `doc/specification.rst`, Floorplan | dcb769e | met |
| Strip aspect | about 6:1 | 664.4 x 110.2 um, 6.03:1 | S41 (`runs/outline_52.rst` for the choice) | 32bf589 | met |
| Coverage over all runs | 90% of lines and branches | 100% and 100% at every level | S39, S40, S41 | 32bf589 | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | slice 30/30, 16/20; drain engine 30/30, 20/20; top 30/30, 20/20 | S39, S40, S41 | 32bf589 | met; the slice's four survivors are argued equivalent in `runs/signoff.rst` |
| Scan chains | eight a level, lockup latch at each partition end | every chain of the routed levels shifts its pattern | `make scan-shift` in `make release` | 32bf589 | met |
| Control outputs after reset | never unknown | none unknown (RTL and top netlist) | `make xcheck-netlist` in `make release`; RTL in CI | 32bf589 | met |
| Testbench time | under 40 s for all runs | 26.3 s (top), 30.2 s (slice), 27.3 s (drain engine) of simulation for the twelve runs, with eight jobs sharing the machine | S39, S40, S41, `bench` | 32bf589 | met |

Closed: the specification, the models, the RTL (frozen again at c41de26),
the testbench with full coverage, constraints with one revised set of
partition budgets, the whole layout flow to GDS with hand-off views for
every level, the top's clock trunk, scan enable tree and repairs of release
1.1, and the functional ECO of release 1.2; each level passes its release
run, and flat timing passes across the hierarchy. Open: the AXI match and
the other items listed under Release 1.2.

## Release history

| Release | Commit | Release runs | What it is |
|---|---|---|---|
| 1.2 | 32bf589 (tag `v1.2`) | S39, S40, S41 SIGNOFF PASS with the release bars, `frozen` at the top, F8 and the own checks (`runs/release.rst`) | The store full error and the register map's revision, as an ECO of release 1.1's routed top (`runs/eco.rst`); partitions as in 1.1 |
| 1.1 | 4128a0f (tag `v1.1`) | S31, S32, S33 SIGNOFF PASS with the release bars, F6 and the own checks (`runs/release.rst`) | The top re-implemented: clock trunk, scan enable tree, repairs at their causes; 14,971 placed cells at the top |
| 1.0 | 074871d (tag `v1.0`) | S19, S21, S22 SIGNOFF PASS with the release bars, F4 and the own checks (`runs/release.rst`) | The first release; the top's tree was the tree builder's own, with 25,228 placed cells |

To rebuild a release, check out its commit in a clean clone and build as
then: `git checkout 32bf589 && make release` for 1.2, `git checkout 4128a0f
&& make release` for 1.1, or `git checkout 074871d && make release` for 1.0
(about 3 hours each on four threads). Release 1.2's run also rebuilds
release 1.1's top as the ECO's start and compares it, with the partitions,
against the committed digests of release 1.1's hand-off files. A release
run compares its figures with the `runs/signoff.csv` of its own commit. Release 1.0's limits files differ from today's lock in one comment
line about the register files' power, so that its `lock` check fails: copy
the current `signoff/*.limits.toml` over the checked-out ones first, which
changes no limit. Release 1.0's testbench is the same as the locked one.

`make handoff` writes, for every level, `build/LEVEL/final/` (for the top,
the ECO's result, with its start in `build/iod_top/start/final/`): the GDS (with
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
* The open items under Release 1.2; the AXI match is the one missed aim.

## Using the repository

You need the machine's EDA tools (see `tools/README.rst` for the four that
synthesize, place, simulate and prove, and their versions), z3 for the
ECO's proofs, and the `signoff` command, which is the sign-off of this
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
| `make eco-iod_top` | Release 1.1's top rebuilt as the start (`build/iod_top/start`), the patch derived from the new RTL's netlist and applied to it (`runs/eco.rst`) |
| `make eco-start-compare` | The start and the partitions against the digests of release 1.1's hand-off files |
| `make trial-iod_top` | The new RTL through the whole top flow into `build/iod_top/trial`, as a cross-check of the ECO |
| `make picture-eco`, `make eco-rerouted` | The patched region's picture, and the nets that the ECO routed again, by cause |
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
| `runs/README.rst` | Every layout and sign-off run, with its figures; `runs/eco.rst` for the ECO of release 1.2, `runs/routing_first_pass.rst` for the first pass to GDS, `runs/closure.rst` for the closure, `runs/signoff.rst` for the whole sign-off runs, `runs/release.rst` for the release runs, `runs/top_cells.rst` for the top's cells by origin, `runs/clock_trunk.rst` for the top of release 1.1 |
| `tools/README.rst` | Tool versions and which tool runs each step |
