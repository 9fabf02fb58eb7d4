# Bhola-IOD

Bhola-IOD is the in-order delivery unit of a 64-port 64GFC Fibre Channel
director. It passes frame descriptors from 32 ingress ports to the central
buffer manager, one descriptor a cycle for each group of eight ports. When the
route processor moves a destination to a new egress port, the unit holds the
destination's new-path descriptors, port by port, until every frame that the
port had already queued toward the old egress port has left the switch. It is
built in ASAP7 at 937.5 MHz as a strip of four ingress slices and a drain
engine under one top level, with 20 `fakeregfile_128x64` memories.

![Placed top level](doc/images/iod_top_placed.png)

The design is not signed off. This revision is the trial netlist: the whole
RTL at full size, placed on its designed floorplan at every level. Routing,
clock trees and the full sign-off come next.

## Targets and results

Figures are from commit a978cf6: layout runs P14, P15 and T9 in
`runs/README.rst` (placed, ideal clocks, wires estimated from the placement,
memory timing from its typical view with a 10% derate, so estimates), and the
testbench runs of commit d4bf720. Nothing below has been through routing or the full
sign-off yet.

| Target | Requirement | Measured | Source | State |
|---|---|---|---|---|
| Throughput, slowest slice | at least 907 descriptors/us | 927 | bench `test=workload` | met |
| Unheld descriptor latency | at most 5 cycles | 4 | bench `test=workload`, `test=order` | met |
| Notice to drained event at the slice input register | at most 10 cycles | 8 (end slices), 7 (inner) | specification, bench `test=order` (release 11 and 10 cycles after the notice) | met |
| Counter update seen by the next update one cycle later | forwarding | both pipelines forward from two stages | `make model` (pipeline variants) | met in the model and bench |
| Setup at SS, 1.066667 ns | slack at least 0 after routing | +56 ps slice, +60 ps drain, -2 ps top (placed) | runs P15, P14, T9 | open: not routed |
| Hold at FF, setup and hold with extracted parasitics | slack at least 0 | not run | | open |
| Partition utilization at RTL freeze | 52% | 52.1% slice, 51.7% drain | runs P15, P14 | slice 0.1 point over |
| Strip aspect | about 6:1 | 664.4 x 110.2 um, 6.03:1 | `runs/outline_52.rst` | met |
| Plain channels at the top | at most 10 um | 5.184 um | `make check-floorplan-iod_top` | met |
| SLVT share | at most 35% of cells | 0.8% slice, 1.7% drain, 3.6% top | runs P15, P14, T9 | met at placement |
| Routing layers | partitions M1-M6, top to M7 | set in the flow, held by the floorplan check | `make check-floorplan` | not routed |
| Static IR drop | 1.0% partition, 2.0% top | not run | | open |
| Global-route overflow | 0 | 0 at every level | runs P15, P14, T9 | met at placement |
| Cells | 22,000 / 20,000 / 10,000 planned | 23,094 / 16,876 / 10,224 synthesized | `runs/sizing.rst` | recorded |
| Scan chains | eight a level, lockup latch at each partition end | every chain shifts its pattern | `make scan-shift` | met |
| Control outputs after reset | never unknown | none unknown | `make xcheck` | met |
| Equivalence of the placed slice | proved | proved | `make ci-equivalence` | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | both bars met (survivors of the first draw answered by the release and timers runs) | `make test` | met |
| Testbench time | under 40 s for all runs | 32 s for twelve runs | `make bench` | met |

Closed: the specification, the models, the RTL at full size with
`TABLE_ENTRIES` = 16, the testbench, the constraints and first budgets, and
placement of every level on its designed floorplan. Open: clock trees,
routing, GDS, the partition timing views from routed layouts, flat timing,
the rebudget, IR drop, coverage and the whole sign-off of every level.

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
| `make check` | Floorplan check, scan shift through every chain, four-state reset check |
| `bash .ci/run` | Everything that CI runs |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The design: route change sequence, pipelines cycle by cycle, resets, sizes, floorplan |
| `doc/interface.rst` | Ports, bus layouts and registers |
| `doc/budgets.rst` | Port budgets of the partitions |
| `doc/design_review.rst` | Review findings and the tests that cover them |
| `model/README.rst` | What the Murphi models check and leave out |
| `runs/README.rst` | Every layout run, with its figures |
| `tools/README.rst` | Tool versions and which tool runs each step |
