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

This revision closes the layouts. The RTL is frozen (commit dcb769e); every
level is built to GDS by `make handoff` and has had a whole sign-off run on
the revised constraints: iod_slice and iod_drain end SIGNOFF PASS (S16,
S17) and iod_top ends SIGNOFF PASS (S18). `signoff/pending` is empty.
Flat timing across the hierarchy passes in both modes at SS and FF, and the
project's own checks pass on the same layouts. Release 1.0 is not yet
declared: it waits for a `signoff run --release` of each level, which
compares its figures with the runs recorded here.

## Targets and results

Layout figures are from the layouts R9 (partitions) and T18 (top), built at
commit 985219d, and from their whole sign-off runs S16, S17 and S18 of
`runs/signoff.rst` (slow corner SS and fast corner FF, extracted parasitics,
5% OCV). Flat timing (run F3), the clock report and the project's own checks
ran on the hand-off files of the same layouts (`runs/closure.rst`). Testbench
figures are from the same sign-off runs.

| Target | Requirement | Measured | Run | State |
|---|---|---|---|---|
| Throughput, slowest slice | at least 907 descriptors/us | 927 | S16 to S18, bench `test=workload` | met |
| Unheld descriptor latency | at most 5 cycles | 4 | S16 to S18, bench `test=workload`, `test=order` | met |
| Notice to drained event at the slice input register | at most 10 cycles | 8 (end slices), 7 (inner) | specification, bench `test=order` | met |
| Counter update seen by the next update one cycle later | forwarding | both pipelines forward from two stages | `make model` | met in the model and bench |
| Setup and hold, every mode, SS and FF, each level | slack at least 0 | slice +52.6 / +7.6 ps, drain engine +64.3 / +7.8 ps, top +0.0 / +10.0 ps (on the partitions' views; the top's setup is a lockup latch that borrows its time) | S16, S17, S18 | met |
| Flat setup and hold across the hierarchy, both modes, SS and FF | slack at least 0 | +69.8 ps setup and +25.5 ps hold across the partition pins, +7.8 ps hold inside a partition | F3, `make flat-timing` | met |
| Top timing on the views against flat timing | within a few ps | within 5 ps in 288 of 296 pin-group rows, never more than 2.9 ps optimistic | `make timing-compare` on F3 | met |
| Port registers within 5% of the period of the mean clock arrival | 53.3 ps | farthest 17.6 ps (SS) | `make clock-report` on R9 and T18 | met |
| Clock-pin slew at TT | at most 60 ps | 33.6 ps | `make clock-report` on R9 and T18 | met |
| Static IR drop | 1.0% partition, 2.0% top | slice 0.81%, drain engine 0.97%, top 0.98% (VDD), 1.18% (VSS) | S16, S17, S18 | met |
| Routing layers | partitions M1-M6, top to M7, M8-M9 power | as required, no router violation | sign-off `routing` | met |
| DRC and LVS | no class beyond a stock block's | passed at every level | sign-off `drc`, `lvs` | met |
| SLVT share of cells, each level | at most 35% | slice 0.5%, drain engine 2.0%, top 10.5% (own cells), whole unit 2.3% | `make slvt-share` on R9 and T18 | met |
| Plain channels between top partitions | at most 10 um | 5.184 um, all four (bands 12.96 um from the die edge) | `make check-floorplan-routed` on T18 | met |
| Partition utilization at RTL freeze | 52% | 51.9% slice, 51.8% drain engine | `doc/specification.rst`, Floorplan | met |
| Strip aspect | about 6:1 | 664.4 x 110.2 um, 6.03:1 | `runs/outline_52.rst` | met |
| Coverage over all runs | 90% of lines and branches | 100% and 100% at every level | S16 to S18 | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | slice 30/30, 16/20; drain engine 30/30, 20/20; top 30/30, 20/20 | S16 to S18 | met; the slice's four survivors are argued equivalent in `runs/signoff.rst` |
| Scan chains | eight a level, lockup latch at each partition end | every chain of the routed levels shifts its pattern | `make scan-shift` on R9 and T18 | met |
| Control outputs after reset | never unknown | none unknown (RTL and top netlist) | `make xcheck` | met |
| Testbench time | under 40 s for all runs | 24.6 s of simulation for the twelve runs, measured on the final testbench | bench-only sign-off run, `runs/signoff.rst` (Slice mutants) | met |

Closed: the specification, the models, the RTL (frozen), the testbench with
full coverage, constraints with one revised set of partition budgets, and the
whole layout flow to GDS with hand-off views for every level; each level
passes its whole sign-off, and flat timing passes across the hierarchy.
Open, as `runs/closure.rst` says: the top's clock tree is the tree builder's
own, about ten levels deep, where a trunk designed for the strip would cut
insertion and on-chip variation; 2,056 of the top's hold buffers stand on
partition outputs where the final views show no need; and the top's global
route ends with one track over on one gcell edge, which detailed routing
clears. Release 1.0 waits for its `--release` runs.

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
| `make flat-timing` | Flat timing of the whole unit in both modes at SS and FF, from the sign-off runs' files, or the hand-off files with `TIMING_FROM=final` |
| `make view-timing`, `make timing-compare` | The top on the partitions' views, by partition and pin group, set beside flat timing |
| `make hold-classes` | Hold buffers of every level by path class, with what makes each class short |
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
| `runs/README.rst` | Every layout and sign-off run, with its figures; `runs/routing_first_pass.rst` for the first pass to GDS, `runs/closure.rst` for the closure, `runs/signoff.rst` for the whole sign-off runs |
| `tools/README.rst` | Tool versions and which tool runs each step |
