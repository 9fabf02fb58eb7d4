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

This revision is the first pass to GDS. The RTL is frozen (commit dcb769e),
every level is placed, clock-tree built, routed, filled and streamed to GDS,
and each level has had a whole sign-off run. Both partitions are signed off;
the top is not, and `signoff/pending` lists what is open.

## Targets and results

Layout figures are from the layouts that `make handoff` builds at commit
f112305 and from the sign-off runs S4, S5 and S6 of `runs/signoff.rst` (slow
corner SS and fast corner FF, extracted parasitics, 5% OCV). Flat timing and
the clock report are `make flat-timing` and `make clock-report` on the
folders of those runs. The testbench figures are from the same runs.

| Target | Requirement | Measured | Source | State |
|---|---|---|---|---|
| Throughput, slowest slice | at least 907 descriptors/us | 927 | bench `test=workload` | met |
| Unheld descriptor latency | at most 5 cycles | 4 | bench `test=workload`, `test=order` | met |
| Notice to drained event at the slice input register | at most 10 cycles | 8 (end slices), 7 (inner) | specification, bench `test=order` | met |
| Counter update seen by the next update one cycle later | forwarding | both pipelines forward from two stages | `make model` | met in the model and bench |
| Setup and hold, every mode, SS and FF, each level | slack at least 0 | slice +55.9 / +9.9 ps, drain +54.3 / +9.3 ps, top +2.2 / +12.4 ps (on the partitions' views) | S4, S5, S6 | met at each level |
| Flat setup and hold across the hierarchy | slack at least 0 | setup -22.6 ps at SS into `u_slice3`; hold -0.8 ps at FF into `u_slice1` | `make flat-timing` on S4 to S6 | open: drives the rebudget, `doc/budgets.rst` |
| Port registers within 5% of the period of the mean clock arrival | 53.3 ps | farthest 51.9 ps (top, SS), partitions at most 21.5 ps | `make clock-report`, sign-off `clocks` | met |
| Clock-pin slew at TT | at most 60 ps | 29.4 ps (drain), 30.6 ps (slice), 30.2 ps (top) | `make clock-report` | met |
| Static IR drop | 1.0% partition, 2.0% top | slice 0.81%, drain 0.97%, top 7.22% (VDD), 8.61% (VSS) | S4, S5, S6 | open at the top |
| Routing layers | partitions M1-M6, top to M7, M8-M9 power | as required, no router violation | sign-off `routing` | met |
| DRC and LVS | no class beyond a stock block's | passed at every level | sign-off `drc`, `lvs` | met |
| SLVT share of cells, each level | at most 35% | slice 0.8%, drain 1.8%, top 10.5% (own cells), whole unit 2.6% | `make slvt-share` on the routed netlists at commit 1674ff4 | met |
| Plain channels between top partitions | at most 10 um | 5.184 um, all four (bands 12.96 um from the die edge) | `make check-floorplan-routed` on the routed top at commit 1674ff4 | met |
| Partition utilization at RTL freeze | 52% | 51.9% slice, 51.8% drain | `doc/specification.rst`, Floorplan | met |
| Strip aspect | about 6:1 | 664.4 x 110.2 um, 6.03:1 | `runs/outline_52.rst` | met |
| Coverage over all runs | 90% of lines and branches | 100% and 100% at every level | sign-off `coverage` | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | slice 29/30, 14/20; drain 30/30, 20/20; top 30/30, 20/20 | sign-off `mutants` | met, with survivors listed in `runs/signoff.rst` |
| Scan chains | eight a level, lockup latch at each partition end | every chain of the routed levels shifts its pattern | `make scan-shift` on the routed netlists | met |
| Control outputs after reset | never unknown | none unknown (RTL and top netlist) | `make xcheck` | met |
| Testbench time | under 40 s for all runs | 31 s for twelve runs in sign-off; 40 s in `make bench` on a loaded machine | sign-off `bench`, `make bench` | met, no margin under load |

Closed: the specification, the models, the RTL (frozen), the testbench with
full coverage, constraints, and the whole layout flow to GDS with hand-off
views for every level. Both partitions pass their whole sign-off. Open, as
`signoff/pending` and `runs/signoff.rst` say: the top's static IR drop, and flat timing across the partition pins (22.6 ps of setup into `u_slice3`, 0.8 ps of hold into `u_slice1`), which drive the rebudget. Run S6 of the top ended FAIL on IR alone; its row in `signoff/pending` was written after that run, so the next whole run of the top should end OPEN. The slice's mutant survivors in `runs/signoff.rst` still need better tests.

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
