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

This is release 1.4 (commit 5fcd477, tag `v1.4`): release 1.3's 1.0 GHz
grade with two faults of the slice mended and the top laid out again with
its clock matched. The RTL is that of commit 60e0d64. The slice (R15) and the drain
engine (R14, release 1.3's bytes) are laid out by release 1.3's flow on
its outlines, pin order and orientation; the top (T44) by the flow of
commit 1b838b9, which sizes the AXI clock's copies at both corners and
trims the clock on the routed wires. The recorded whole sign-off runs pass
at 1.000 ns (iod_slice S63, iod_drain S64, iod_top S68), flat timing on
their files passes (F20), and so do the project's own checks, the clock
report among them (`runs/slice_faults.rst`). The unit is signed off: the
release run, `make release` in a clean clone of commit 5fcd477, rebuilt
every level to the same bytes and gave SIGNOFF PASS at every level (S69,
S70, S71, with the release bars), and its flat timing (F21) and own checks
passed (`runs/release.rst`). The history below says how to rebuild each
release.

## Release 1.4

Release 1.4 mends two faults of release 1.3's RTL and changes no
other behaviour (`doc/design_review.rst`, F1 and F2):

* A passed descriptor that waited in the match register behind a stalled
  `enqueue_out` was decided again in every cycle, so the next ARM of its
  entry, made for another block, held it, and a later descriptor of the
  same port, D_ID and egress left first. The hold decision is now taken in
  the descriptor's first cycle in the match register and kept while it
  waits.
* `descriptor_in_ready` was high in the first cycle in which a slice's
  reset pin was low, and a descriptor taken then was lost. The top now
  drives each `descriptor_in_ready` as the AND of the slice's ready and the
  register that drives the slice's reset pin. The port stays where it was.

The testbench has a test for each, the hold-wait part of run `order` and
the reset-ready part of run `resets`, and its monitor requires ready low
from F+1 in every run. On release 1.3's RTL both fail; on this RTL every
run passes. The throughput goal is now stated per 1000 `core_clk` cycles,
so that it holds at either grade's period, and the workload prints it. The
documents also state thirteen rules more exactly: `allow_overlap`, the
release wait, the AXI reset's first accept, the throughput margin, store
depth, CANCEL, arming, valid and ready, TIMEOUT below the count, the accept
cycle, a SNAPSHOT at expiry, discarded frames and crosstalk.

The top's layout flow changed in two steps (`doc/specification.rst`, Clock
trunk), and the flat timing of `make signoff` in one:

* The AXI clock's copies were sized to their originals' output at the slow
  corner alone, so the wire behind each copy and the fast corner were
  left unmatched. Each copy now takes the size and threshold-voltage
  flavour at which its loads see the clock when the original's loads do,
  at SS and FF.
* The trunk's inner west pair node drives two leaves and the others one,
  so the partition pins arrive apart on any placement. After routing, a
  clock trim gives each leaf and each AXI copy the threshold-voltage
  flavour (same footprint and pins, no wire change) that brings the pins
  together and the AXI registers to their partners at SS and FF, ahead of
  the hold repair.
* `make signoff` ran flat timing on the hand-off SPEF, the layout tool's
  own extraction, while view timing reads sign-off's, and the two differ
  by up to 68 ps behind weak drivers. Flat timing now runs after the level
  runs, on their extraction, and `make compare-flat-timing` gives the
  views' comparison a flat run on the views' own extraction.

Release 1.3's figures are from its recorded runs S49, S52 and S53 (commit
d28d252), release 1.4's from S63, S64, S68 and F20 on the layouts R15
(slice), R14 (drain engine) and T44 (top), commit 134df48, which its
release run S69 to S71 and F21 repeated.

| Figure | Release 1.3 | Release 1.4 | Run | Commit |
|---|---|---|---|---|
| Setup / hold, worst mode and corner | slice +44.5 / +7.8, drain +44.9 / +7.7, top +91.1 / +8.9 ps | slice +54.0 / +6.1, drain +44.9 / +7.7, top +34.4 / +8.6 ps | S63, S64, S68 | 134df48 |
| Flat timing, func and shift, SS and FF | func +34.1 ps at SS, hold +8.0 ps at FF; across the partition pins +88.4 / +30.9 ps | func +34.4 ps at SS (flip-flops +44.9), hold +6.1 ps at FF; across the partition pins +65.8 / +26.0 ps | F13; F20 | 134df48 |
| Placed cells, each level | 26,795 / 22,437 / 15,297 | 26,771 / 22,437 / 15,081 | S63, S64, S68 | 134df48 |
| Workload power at TT | 254.8 mW; top clock 2.25 mW | 254.6 mW; top clock 2.19 mW | S68 | 134df48 |
| Static IR drop (VDD / VSS) | slice 0.82% / 0.83%, drain engine 0.47% / 0.47%, top 1.04% / 1.18% | slice 0.82% / 0.83%, drain engine 0.47% / 0.47%, top 1.09% / 1.22% | S63, S64, S68 | 134df48 |
| Throughput, slowest slice | 989 descriptors per microsecond at 1.000 ns | 989.2 descriptors per 1000 cycles (927 million a second at 937.5 MHz) | bench `test=workload`; S63, S64, S68 | 134df48 |
| Partition clock pins' spread | 8.7 ps at SS | 4.1 ps at SS, 4.0 at TT, 3.9 at FF | `make clock-report` | 134df48 |
| AXI registers against their core partners | 0.8 ps at SS (5.2 TT, 8.5 FF) | +2.0 ps at SS (+0.2 TT, -1.7 FF) | `make clock-report` | 134df48 |
| Views against flat timing on the views' extraction | every row within 5 ps but one (5.2 ps) | every row within 5 ps but the slices' `descriptor` hold at SS, 10.0 to 10.6 ps pessimistic on the views | `make compare-flat-timing` (F19), `make timing-compare` | 134df48 |
| SLVT share, each level and the unit | 0.6%, 0.8%, 5.8%; 1.1% | 0.9%, 0.8%, 6.7%; 1.5% | `make slvt-share` | 134df48 |

Open:

* The drain engine holds its station outputs to -40 ps (the budget that
  flat timing set), which took 890 hold buffers where the top had held the
  partitions' outputs with 213; the next revision of the budgets should
  move that hold back to the top (`runs/speed_grade.rst`, Hold repair).
* Measured after the revision of release 1.3 (R12, R13 and T39), three pin
  groups read past their revised budgets (the drain engine's
  `drained_event` outputs, a slice's `enqueue_out_ready` and `table_`
  inputs, by 8 to 52 ps). The budgets were not measured on the final
  layouts (`doc/budgets.rst`); in F20 the slices' `enqueue_out_ready`
  crossing has 65.8 ps of setup.
* The slices' views read the `descriptor` inputs' hold 10.0 to 10.6 ps
  pessimistic against flat timing on the same extraction (F19); the cause
  inside the timing model was not found. Against the sign-off runs' flat
  timing (F20) the views read up to 12.1 ps pessimistic, since they are
  written from the layout tool's heavier extraction of the partitions, and
  three of the drain engine's hold rows 5.1 to 5.3 ps optimistic
  (`doc/integration.rst`, Timing in the chip).
* The top's worst setup, +34.4 ps (S68), is a lockup latch's D in the
  functional mode, a scan connection from the drain engine's
  `drained_event` station for `u_slice3`; T43's worst was +60.6 ps.

## Targets and results

Layout figures are from the recorded sign-off runs S63 (slice, R15), S64
(drain engine, R14) and S68 (top, T44) at 1.000 ns (slow corner SS and fast
corner FF, extracted parasitics, 5% OCV). Flat timing (F20) and the
project's own checks ran on the sign-off runs' files of the same build.
Testbench figures are from the same runs. A run name leads to its record
through `runs/README.rst`.

| Target | Requirement | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Throughput, slowest slice | at least 967.5 descriptors per 1000 `core_clk` cycles (907 million a second at 937.5 MHz) | 989.2 per 1000 cycles: 927 million a second at 937.5 MHz, 989 at 1.0 GHz | S68 `goals`, bench `test=workload` | 134df48 | met |
| Unheld descriptor latency | at most 5 cycles | 4 | S63, S64, S68, bench `test=workload`, `test=order` | 134df48 | met |
| Notice to drained event at the slice input register | at most 10 cycles | 8 (end slices), 7 (inner) | specification; S63, S64, S68, bench `test=order` | 134df48 | met |
| Counter update seen by the next update one cycle later | forwarding | both pipelines forward from two stages | `make model` | 05b9645 | met in the model and bench |
| No transfer accepted while the logic behind the port is in reset | `descriptor_in_ready` low while a slice's reset pin is low | low from F+1; a descriptor offered in every cycle across twelve core resets is never taken then | S63, S64, S68, bench `test=resets`, reset-ready part | 134df48 | met |
| Old-path frames leave before new-path ones | in every case | also for a passed descriptor that waits in the match register across a new ARM of its entry | S63, S64, S68, bench `test=order`, hold-wait part | 134df48 | met |
| Setup and hold, every mode, SS and FF, each level | slack at least 0 | slice +54.0 / +6.1 ps, drain engine +44.9 / +7.7 ps, top +34.4 / +8.6 ps (on the partitions' views) | S63, S64, S68 | 134df48 | met |
| Flat setup and hold across the hierarchy, both modes, SS and FF | slack at least 0 | +34.4 ps setup (func at SS, a lockup latch; +44.9 ps flip-flop to flip-flop), +65.8 ps setup and +26.0 ps hold across the partition pins, +6.1 ps hold inside a partition | F20 | 134df48 | met |
| Top timing on the views against flat timing | within a few ps | on the views' own extraction (F19): every row within 5 ps but the slices' `descriptor` hold at SS, 10.0 to 10.6 ps pessimistic on the views; against the sign-off runs' flat timing (F20): up to 12.1 ps pessimistic, three drain engine hold rows 5.1 to 5.3 ps optimistic | `make view-timing`, `make compare-flat-timing`, `make timing-compare` | 134df48 | met but the `descriptor` hold rows (pessimistic) |
| Port registers within 5% of the period of the mean clock arrival | 50 ps | farthest 21.2 ps (SS, a `drained_event` register of the drain engine) | `make clock-report` | 134df48 | met |
| Partition clock pins within 10 ps of each other (own aim) | 10 ps | 4.1 ps at SS, 4.0 at TT, 3.9 at FF | `make clock-report` | 134df48 | met |
| AXI registers within 10 ps of their core partners (own aim) | 10 ps | +2.0 ps at SS, +0.2 at TT, -1.7 at FF | `make clock-report` | 134df48 | met |
| Clock-pin slew at TT | at most 60 ps | 30.7 ps (slices) | `make clock-report` | 134df48 | met |
| Static IR drop | 1.0% partition, 2.0% top | slice 0.82% (VDD) / 0.83% (VSS), drain engine 0.47% / 0.47%, top 1.09% / 1.22% | S63, S64, S68 | 134df48 | met |
| Routing layers | partitions M1-M6, top to M7, M8-M9 power | as required, no router violation | S63, S64, S68, `routing` | 134df48 | met |
| DRC and LVS | no class beyond a stock block's | passed at every level | S63, S64, S68, `drc`, `lvs` | 134df48 | met |
| SLVT share of cells, each level | at most 35% | slice 0.9%, drain engine 0.8%, top 6.7% (own cells), unit 1.5%; the unit's SLVT cells leak 23.2 uW at TT, 23.0 uW more than in RVT | `make slvt-share` | 134df48 | met |
| Plain channels between top partitions | at most 10 um | 5.184 um, all four (bands 12.96 um from the die edge); pin order with no pin moved | `make check-floorplan-routed` | 134df48 | met |
| Partition utilization at RTL freeze | 52% | 51.9% slice, 51.8% drain engine | P14, P15; `doc/specification.rst`, Floorplan | dcb769e | met |
| Strip aspect | about 6:1 | 664.4 x 110.2 um, 6.03:1 | S68 (`runs/outline_52.rst` for the choice) | 134df48 | met |
| Coverage over all runs | 90% of lines and branches | 100% of lines and branches at every level | S63, S64, S68 | 134df48 | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | slice 30/30, 16/20; drain engine 30/30, 20/20; top 30/30, 20/20 | S63, S64, S68 | 134df48 | met |
| Scan chains | eight a level, lockup latch at each partition end | every chain of the routed levels shifts its pattern | `make scan-shift` | 134df48 | met |
| Control outputs after reset | never unknown | none unknown (RTL and top netlist); `descriptor_in_ready` known from F+1 | `make xcheck-netlist`; RTL in CI | 134df48 | met |
| Testbench time | under 40 s for all runs | 10.0 s (top), 9.3 s (slice), 10.2 s (drain engine): the simulator's wall times of the twelve runs, summed, with eight jobs sharing the machine | S68, S63, S64, `bench` | 134df48 | met |

Closed: the specification, the models, the RTL with the two mends, the
testbench with a test for each and full coverage, constraints at 1.0 GHz
with the 937.5 MHz grade from the same files and one revision of the
partition budgets from flat timing at each grade, the whole layout flow to
GDS with hand-off views for every level, the top's clock trunk with its
taps set from their trees and its leaves and AXI copies trimmed on the
routed wires, hold repaired on routed wires, and the ECO stage
for the next functional change. Open: the items listed under Release 1.4.

## Release history

| Release | Commit | Release runs | What it is |
|---|---|---|---|
| 1.4 | 5fcd477 (tag `v1.4`) | S69, S70, S71 SIGNOFF PASS with the release bars, F21 and the own checks (`runs/release.rst`) | Two slice faults mended (hold decision of a waiting descriptor, ready in a slice's reset) and the top laid out again with its clock matched: AXI copies sized at both corners, a clock trim on the routed wires (`runs/slice_faults.rst`) |
| 1.3 | 637f708 (tag `v1.3`) | S57, S58, S59 SIGNOFF PASS with the release bars, F14 and the own checks (`runs/release.rst`) | The 1.0 GHz grade: every level re-implemented on the same outlines, the top's taps set from their trees, hold on routed wires, budgets revised at 1.0 GHz (`runs/speed_grade.rst`) |
| 1.2 | 32bf589 (tag `v1.2`) | S39, S40, S41 SIGNOFF PASS with the release bars, `frozen` at the top, F8 and the own checks (`runs/release.rst`) | The store full error and the register map's revision, as an ECO of release 1.1's routed top (`runs/eco.rst`); partitions as in 1.1 |
| 1.1 | 4128a0f (tag `v1.1`) | S31, S32, S33 SIGNOFF PASS with the release bars, F6 and the own checks (`runs/release.rst`) | The top re-implemented: clock trunk, scan enable tree, repairs at their causes; 14,971 placed cells at the top |
| 1.0 | 074871d (tag `v1.0`) | S19, S21, S22 SIGNOFF PASS with the release bars, F4 and the own checks (`runs/release.rst`) | The first release; the top's tree was the tree builder's own, with 25,228 placed cells |

To rebuild a release, check out its tag in a clean clone and build as
then: `git checkout v1.4 && make release` for 1.4 (commit 5fcd477),
`git checkout v1.3 && make release` for 1.3 (commit 637f708),
`git checkout v1.2 && make release` for 1.2 (commit 32bf589),
`git checkout v1.1 && make release` for 1.1 (4128a0f), or `git checkout
v1.0 && make release` for 1.0 (074871d), each on a build folder of its own
(1 h 40 min for 1.4, 1 h 33 min for 1.3 and about 2 to 3 hours for the others, on fixed threads). Release 1.2's run rebuilds
release 1.1's top as the ECO's start, compares it and the partitions with
the committed digests of release 1.1's hand-off files, and applies the
patch; from release 1.3 the top is built from its RTL again. A release run
compares its figures with the `runs/signoff.csv` of its own commit.
The own limits files of releases 1.0 to 1.3 differ from today's lock,
whose throughput goal is now counted per 1000 `core_clk` cycles
(`bench_min_slice_descriptors_per_kcycle`), so that their `lock` check
fails. Their testbenches print the figure per microsecond, so keep their own
limits files for the rebuild, and read the `lock` check's failure as that
change alone (release 1.0's files also differ in one comment line about the
register files' power). Their testbenches lack the two tests of release
1.4, which fail on their RTL. Release 1.4's limits are today's lock.

The ECO stage (`flow/eco.mk`) made release 1.2 from release 1.1's routed
top at commit 32bf589, where it runs as `runs/eco.rst` records. At this
commit its reverse patch to release 1.1's top RTL was written again for the
mended RTL, and the restored RTL matches release 1.1's 23 digests; the
stage itself was not run again.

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
* The open items under Release 1.4.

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
| `make signoff` | `make handoff`, then the whole sign-off of each level, partitions first, then flat timing on their files, then scan shift, the four-state check, the clock report, the SLVT share, the routed floorplan check (channels, pin order) and the GDS black boxes |
| `make release` | `make signoff` with the release bars: each level's run compares its figures with `runs/signoff.csv` and allows nothing open (`runs/release.rst`) |
| `make flat-timing` | Flat timing of the whole unit in both modes at SS and FF, from the sign-off runs' files, or the hand-off files with `TIMING_FROM=final` |
| `make view-timing`, `make compare-flat-timing`, `make timing-compare` | The top on the partitions' views, by partition and pin group, set beside flat timing with each partition on the extraction its views were written from |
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
| `runs/README.rst` | Every layout and sign-off run, with its figures; `runs/slice_faults.rst` for the two slice faults mended after release 1.3, `runs/speed_grade.rst` for the 1.0 GHz grade of release 1.3, `runs/eco.rst` for the ECO of release 1.2, `runs/routing_first_pass.rst` for the first pass to GDS, `runs/closure.rst` for the closure, `runs/signoff.rst` for the whole sign-off runs, `runs/release.rst` for the release runs, `runs/top_cells.rst` for the top's cells by origin, `runs/clock_trunk.rst` for the top of release 1.1 |
| `tools/README.rst` | Tool versions and which tool runs each step |
