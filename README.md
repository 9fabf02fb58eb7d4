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

This is release 1.0 of the unit, commit 074871d (tagged `v1.0`). The RTL is
frozen (commit dcb769e). `make release` in a clean clone of 074871d built
every level to GDS from the committed files and judged each with
`signoff run --release`: iod_slice, iod_drain and iod_top end SIGNOFF PASS
(S19, S21, S22) with nothing open (`signoff/pending` is empty), each run's
figures within 2% of the recorded runs S16 to S18. Flat timing across the
hierarchy (F4) and the project's own checks pass on the same files. The run
took 2 h 51 min on fixed thread counts; `runs/release.rst` is its record.
Commits up to 2c81388 add reports and documents and leave every input of
the layouts as it was; later ones re-implement the top for release 1.1.

## Release 1.1, in progress

Release 1.1 re-implements the top level alone; the RTL, the constraints and
the partitions' layouts are those of release 1.0. Its layout T31 (commit
e2f7099) is recorded by the whole sign-off run S30, and the project's own
checks and flat timing (F5) ran on its hand-off files. Its release run,
`make release` in a clean clone, has not been run yet, so release 1.0 below
stays the current release. `runs/clock_trunk.rst` is the record.

| Figure | Release 1.0 (T18, S22, F3/F4) | Release 1.1 (T31, S30, F5) | Aim |
|---|---|---|---|
| Top placed standard cells | 25,228 | 14,971 | at most 16,000 |
| Top logic after repairs | 10,257 | 10,197 | unchanged RTL |
| Top hold buffers (`make hold-classes`) | 2,504 | 431 | at most 700 |
| Top electrical repair buffers | 8,164 | 362 | only where limits or long runs ask |
| Buffers on `scan_en` | 684 | 127 (15 of its own tree) | a designed distribution |
| Partition clock pins, spread at SS (`make clock-report`) | 11.5 ps | 4.2 ps | at most 10 ps |
| Mean clock arrival at SS | 403.0 ps | 337.1 ps | within 10% of the derivation (333 ps), at most 403.0 ps |
| AXI registers against their core partners, SS | -16.2 ps, by a loop of up to 12 delay buffers | -13.6 ps (-18.7 at TT, -21.7 at FF), by copies of the core paths, no loop | within 10 ps: open (`signoff/pending`) |
| Clock part of the worst flat path's OCV | 39.6 ps (437 and 355 ps of clock, F3) | 33.6 ps (360 and 312 ps, F5), of which 27.8 ps reconverge | smaller |
| Top's clock power at the workload, TT | 1.95 mW (S22) | 2.18 mW (the trunk's 39 cells and its wires at twice the width) | given |
| Workload power at TT, top cell area | 244.6 mW, 3,306.9 um2 (S22) | 244.7 mW, 2,399.9 um2 | given |
| Top setup and hold, worst mode and corner (flip-flop to flip-flop setup on the views) | 0.0 ps (a lockup latch borrows), +10.0 ps (+104.0 ps) | +75.3 ps, +11.6 ps (+125.1 ps) | at least 0 |
| Flat setup, worst and flip-flop to flip-flop, func at SS | 0.0 ps, +64.3 ps (F4) | +51.6 ps, +51.6 ps (F5) | at least 0 |
| Top static IR drop, VDD and VSS | 0.98%, 1.18% | 1.05%, 1.14% | at most 2.0% |
| Top, whole sign-off | SIGNOFF PASS (S22) | SIGNOFF PASS, 29 passed (S30) | SIGNOFF PASS |

Release 1.1 takes away three of release 1.0's open items: the electrical
repair buffers (the layout tool's coupling cures are off at the top and
only runs of 150 um or more get repeaters), the tree builder's own clock
tree (a trunk designed for the strip, derived in the specification's Clock
trunk section and reviewed in `doc/design_review.rst`, K1 to K6), and the
surplus hold buffers (hold is repaired after global routing and on the
routed wires, without the repair's own padding). Still open:

* The AXI registers arrive 13.6 ps before the core registers that they
  exchange data with at SS (`signoff/pending`), against a 10 ps aim; the
  clock report keeps the miss open. Release 1.0 stood at 16.2 ps.
* The top's own registers spread over 55.6 ps between their mean arrivals,
  since the delay stages ahead of the station taps are fixed while the
  builder's trees below them are not; the port registers lie within 13.5 ps
  of the mean.
* 175 of the 291 hold-buffer chains at the top would meet the margin without
  their buffers (`runs/hold_buffers.rst`).
* The release run of 1.1 (`make release` in a clean clone) is still to come.

## Targets and results

Layout figures are from the release runs S19, S21 and S22 on the layouts of
`make release` at commit 074871d (slow corner SS and fast corner FF,
extracted parasitics, 5% OCV). These layouts are byte for byte those of R9
(partitions) and T18 (top), built at commit 985219d, whose sign-off runs S16
to S18 recorded the same figures (`runs/signoff.rst`). Flat timing and the
project's own checks ran on the hand-off files of the release build, and the
clock report on the release runs' own extraction. Testbench figures are from the release runs too. A run name
leads to its record through `runs/README.rst`.

| Target | Requirement | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Throughput, slowest slice | at least 907 descriptors/us | 927 | S19, S21, S22, bench `test=workload` | 074871d | met |
| Unheld descriptor latency | at most 5 cycles | 4 | S19, S21, S22, bench `test=workload`, `test=order` | 074871d | met |
| Notice to drained event at the slice input register | at most 10 cycles | 8 (end slices), 7 (inner) | specification; S19, S21, S22, bench `test=order` | 074871d | met |
| Counter update seen by the next update one cycle later | forwarding | both pipelines forward from two stages | `make model` | 05b9645 | met in the model and bench |
| Setup and hold, every mode, SS and FF, each level | slack at least 0 | slice +52.6 / +7.6 ps, drain engine +64.3 / +7.8 ps, top +0.0 / +10.0 ps (on the partitions' views; the top's setup is a lockup latch that borrows its time) | S19, S21, S22 | 074871d | met |
| Flat setup and hold across the hierarchy, both modes, SS and FF | slack at least 0 | +69.8 ps setup and +25.5 ps hold across the partition pins, +7.8 ps hold inside a partition | F4, `make release` | 074871d | met |
| Top timing on the views against flat timing | within a few ps | within 5 ps in 288 of 296 pin-group rows, never more than 2.9 ps optimistic | `make timing-compare` on F3 (same layouts) | 985219d | met |
| Port registers within 5% of the period of the mean clock arrival | 53.3 ps | farthest 17.2 ps (SS, u_slice2) | `make clock-report` in `make release` | 074871d | met |
| Clock-pin slew at TT | at most 60 ps | 31.4 ps (top) | `make clock-report` in `make release` | 074871d | met |
| Static IR drop | 1.0% partition, 2.0% top | slice 0.81%, drain engine 0.97%, top 0.98% (VDD), 1.18% (VSS) | S19, S21, S22 | 074871d | met |
| Routing layers | partitions M1-M6, top to M7, M8-M9 power | as required, no router violation | S19, S21, S22, `routing` | 074871d | met |
| DRC and LVS | no class beyond a stock block's | passed at every level | S19, S21, S22, `drc`, `lvs` | 074871d | met |
| SLVT share of cells, each level | at most 35% | slice 0.5%, drain engine 2.0%, top 10.5% (own cells), whole unit 2.3% | `make slvt-share` in `make release` | 074871d | met |
| Plain channels between top partitions | at most 10 um | 5.184 um, all four (bands 12.96 um from the die edge) | `make check-floorplan-routed` in `make release` | 074871d | met |
| Partition utilization at RTL freeze | 52% | 51.9% slice, 51.8% drain engine | P14, P15; `doc/specification.rst`, Floorplan | dcb769e | met |
| Strip aspect | about 6:1 | 664.4 x 110.2 um, 6.03:1 | S22 (`runs/outline_52.rst` for the choice) | 074871d | met |
| Coverage over all runs | 90% of lines and branches | 100% and 100% at every level | S19, S21, S22 | 074871d | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | slice 30/30, 16/20; drain engine 30/30, 20/20; top 30/30, 20/20 | S19, S21, S22 | 074871d | met; the slice's four survivors are argued equivalent in `runs/signoff.rst` |
| Scan chains | eight a level, lockup latch at each partition end | every chain of the routed levels shifts its pattern | `make scan-shift` in `make release` | 074871d | met |
| Control outputs after reset | never unknown | none unknown (RTL and top netlist) | `make xcheck-netlist` in `make release`; RTL in CI | 074871d | met |
| Testbench time | under 40 s for all runs | 23.5 s (top), 27.2 s (slice), 23.9 s (drain engine) of simulation for the twelve runs | S19, S21, S22, `bench` | 074871d | met |

Closed: the specification, the models, the RTL (frozen), the testbench with
full coverage, constraints with one revised set of partition budgets, and the
whole layout flow to GDS with hand-off views for every level; each level
passes its release run, and flat timing passes across the hierarchy.
Open, none of them a missed target (`runs/closure.rst`, `runs/top_cells.rst`):

* 8,164 of the top's 25,228 placed cells are buffers of the electrical repair
  after global routing, which no limit asked for. Trial T19 without that
  repair has 17,513 cells and 17% less cell area, and its whole sign-off
  run S23 passes every check but `record` (a trial has no recorded row),
  with setup +69.5 ps; it is left to the next revision, since it changes
  the top's layout.
* The top's clock tree is the tree builder's own, about ten levels deep,
  where a trunk designed for the strip would cut insertion and on-chip
  variation.
* 2,056 of the top's hold buffers stand on partition outputs where the final
  views show no need, until hold is repaired after global routing only.
* The top's global route ends with one track over on one gcell edge, which
  detailed routing clears.

## Release 1.0

| Item | Value |
|---|---|
| Commit | 074871d (tag `v1.0`); RTL frozen at dcb769e |
| Release runs | `make release` in a clean clone: S19 iod_slice, S21 iod_drain, S22 iod_top, each SIGNOFF PASS with the release bars; flat timing F4 and the own checks pass (`runs/release.rst`) |
| Recorded runs | S16, S17, S18 at commit 985219d, whose figures (`runs/signoff.csv`) the release runs met within 2%; the layouts are the same bytes |
| Hand-off views | `make handoff`, from committed files in about 9 minutes on four threads |
| Integration | `doc/integration.rst`: outline, pins, supplies and bumps, clocks, resets, scan, neighbours, budgets, views and how to time the unit in the chip |

To rebuild release 1.0, check out its tag and build as then:
`git checkout v1.0 && make release` (about 3 hours on four threads). Its
limits files differ from today's lock in one comment line about the
register files' power, so that run's `lock` check fails; copy the current
`signoff/*.limits.toml` over the checked-out ones first, which changes no
limit.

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
the port budgets are in `doc/budgets.rst`.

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
* The open items above: the top's electrical repair buffers, its clock tree
  and its surplus hold buffers; none misses a target.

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
| `make release` | `make signoff` with the release bars: each level's run compares its figures with `runs/signoff.csv` and allows nothing open (the run of release 1.0, `runs/release.rst`) |
| `make flat-timing` | Flat timing of the whole unit in both modes at SS and FF, from the sign-off runs' files, or the hand-off files with `TIMING_FROM=final` |
| `make view-timing`, `make timing-compare` | The top on the partitions' views, by partition and pin group, set beside flat timing |
| `make hold-classes` | Hold buffers of every level by path class, with what makes each class short |
| `make cell-classes` | The cells of every routed level by origin, and the inserted buffers by net tree (`runs/top_cells.rst`) |
| `make gds-blackboxes` | The cells of each hand-off GDS that hold no layout (the register files alone) |
| `make flat-excerpt` | The worst flat slack of every partition and pin group into `runs/flat_timing.rst` |
| `make clock-report` | Clock insertion, skew at the port registers and clock-pin slew at every corner |
| `make check` | Floorplan check, scan shift through every chain, four-state reset check |
| `make check-floorplan-routed` | Floorplan check on the routed DEFs, with the top's channels and its ports against `views/pin_order/iod_top.pins` |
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
| `runs/README.rst` | Every layout and sign-off run, with its figures; `runs/routing_first_pass.rst` for the first pass to GDS, `runs/closure.rst` for the closure, `runs/signoff.rst` for the whole sign-off runs, `runs/release.rst` for the release run, `runs/top_cells.rst` for the top's cells by origin |
| `tools/README.rst` | Tool versions and which tool runs each step |
