Integrating the unit
====================

The in-order delivery unit is handed over as one hard block, ``iod_top``. It
holds the top's own logic (AXI4-Lite slave, registers, sequencer, hold
timers and stations) and five hardened partitions: the ingress slice
``iod_slice``, placed four times, and the drain engine ``iod_drain``, placed
once. The partitions hold the unit's 20 register files
(``fakeregfile_128x64``), three in each slice and eight in the drain engine.
This guide gives what you need to place the block in the chip, connect it,
feed it and time it. The ports and registers are described in
``doc/interface.rst`` and the behaviour in ``doc/specification.rst``.

This guide describes release 1.4 (commit 5fcd477, tag ``v1.4``), which
mends two faults of release 1.3's slice and lays the top out again with its
clock matched (``runs/slice_faults.rst``): a passed descriptor that waited
in the match register could be held by a later ARM of its entry, and
``descriptor_in_ready`` was high in the first cycle of a slice's reset.
Its layouts were built from the RTL of commit 60e0d64 on release 1.3's
outlines, pin order and orientation: the slice of run R15 and the drain
engine of run R14 (release 1.3's, rebuilt to the same bytes) by release
1.3's flow, and the top of run T44 by the flow of commit 1b838b9, which
matches the AXI clock's copies at both corners and trims the clock on the
routed wires. The recorded sign-off runs S63, S64 and S68 judge them, and
flat timing (run F20) and the clock report were taken on the sign-off
runs' files. Its release run rebuilt the three layouts to the same bytes
and passed (S69 to S71, F21 and the own checks, ``runs/release.rst``), as
release 1.3's had (S57 to S59, F14). Release 1.3's figures are given in parentheses or in
the earlier rows of the tables below, and earlier runs are given here where
these have no figure of their own.

.. image:: images/iod_top_routed.jpg
   :alt: Routed top level, west end on the left

What release 1.4 changes
------------------------

Release 1.4 keeps release 1.3's outline, pins, pin order, orientation,
supply pins and bump pitch, so the chip's floorplan takes the new views
unchanged. You see three things:

* ``descriptor_in_ready`` is low from the first cycle in which a slice's
  reset pin is low, F+1, where release 1.3 could take a descriptor in that
  cycle and lose it (``doc/interface.rst``, Partition ports).
* A passed descriptor that waits behind a stalled ``enqueue_out`` keeps its
  decision, so it no longer waits for a later use of its entry.
* The top's clock: the partition pins arrive within 4.1 ps of each other
  and the AXI registers within 2.0 ps of their core partners at every
  corner (Clocks). The slices' timing views are new (R15).

What release 1.3 changes
------------------------

Release 1.3 changes nothing that you see at the ports or in the registers.
It runs ``core_clk`` at 1.000 ns and ``axi_clk`` at 2.000 ns, and the same
layouts also meet the 937.5 MHz grade of releases 1.0 to 1.2 (see Speed
grades). The block keeps release 1.2's outline, pins, pin order,
orientation, supply pins and bump pitch, so the chip's floorplan takes the
new views unchanged, and no pin moved. Three things inside the block
differ from release 1.2, and you see them in timing alone:

* The top's clock trunk sets the delay ahead of each station and control
  tap from the tree built below it, so the top's own registers now arrive
  with the partitions' (Clocks).
* The top repairs hold on its routed wires alone, and the partitions hold
  their station outputs past the mean arrival (Port budgets).
* The partition budgets were revised once from flat timing at 1.0 GHz
  (``doc/budgets.rst``).

Release 1.2 added ``ERROR.store_full`` (bit 9) with its enable in
IRQ_ENABLE, and the register map's revision in ``IDENTITY[15:8]`` (1);
software written for revision 0 that writes all ones to IRQ_ENABLE enables
bit 9 too (``doc/interface.rst``, Registers).

Speed grades
~~~~~~~~~~~~

One layout of each level serves both grades. The constraint files take
the core period from one variable, and the views of the partitions are
timing models with no period in them.

==============  ============  ===========  =======================================  ======================
Grade           ``core_clk``  ``axi_clk``  Constraints                              Sign-off
==============  ============  ===========  =======================================  ======================
1.0 GHz         1.000 ns      2.000 ns     ``func.sdc`` and ``shift.sdc`` as they   S49, S52, S53
                                           are
937.5 MHz       1.066667 ns   2.133333 ns  the same files with ``CORE_PERIOD_PS``   S54 to S56 (slack)
                                           set to 1066.667 (environment or Tcl)
==============  ============  ===========  =======================================  ======================

Read the constraints with the variable unset for the 1.0 GHz grade, and
set it before you read them for the 937.5 MHz grade. The AXI period, the
reset's budget (half the period) and the scan ports' functional share
(30%) follow from it, and every other budget is a time that both grades
share. The sign-off configurations pass it as ``-D core_period_ps=1066.667``.
Use the same GDS, DEF, netlists, SPEF, LEF and Liberty files for both.

Sign-off
--------

=========  ====  ===========  ===================================================================
Level      Run   Verdict      Checks
=========  ====  ===========  ===================================================================
iod_slice  S16   PASS         28 passed; frozen, antenna, rebuilt, levels, faults and record
                              not applicable
iod_drain  S17   PASS         28 passed; frozen, antenna, rebuilt, levels, faults and record
                              not applicable
iod_top    S18   PASS         29 passed; frozen, antenna, rebuilt, faults and record not
                              applicable
iod_slice  S19   PASS         release 1.0: 29 passed, record within 2% of S16
iod_drain  S21   PASS         release 1.0: 29 passed, record within 2% of S17
iod_top    S22   PASS         release 1.0: 30 passed, record within 2% of S18
flat       F3    PASS         every session, func and shift at SS and FF
flat       F4    PASS         the same, on the release build
iod_top    S30   PASS         release 1.1's top (T31): 29 passed, recorded; setup +75.3 ps,
                              hold +11.6 ps, 14,971 placed cells, IR 1.05% / 1.14%
flat       F5    PASS         every session on T31 and the partitions of R9
iod_slice  S31   PASS         release 1.1: 29 passed, record within 2% of S16
iod_drain  S32   PASS         release 1.1: 29 passed, record within 2% of S17
iod_top    S33   PASS         release 1.1: 30 passed, record within 2% of S30
flat       F6    PASS         every session, on the release build of 1.1
iod_top    S38   FAIL         release 1.2's top (T34): 29 passed, recorded; ``levels`` failed
                              on partition runs older than the RTL commit; frozen, equiv, rtl
                              pass; setup +75.5 ps, hold +11.6 ps, 14,987 placed cells
flat       F7    PASS         every session on T34 and the partitions of R9
iod_slice  S39   PASS         release 1.2: 29 passed, record within 2% of S16
iod_drain  S40   PASS         release 1.2: 29 passed, record within 2% of S17
iod_top    S41   PASS         release 1.2: 31 passed, frozen and levels among them, record
                              within 2% of S38
flat       F8    PASS         every session, on the release build of 1.2
iod_slice  S49   PASS         release 1.3's slice (R12) at 1.000 ns: 28 passed, recorded
iod_drain  S50   FAIL         R13 at 1.000 ns: ``ir`` alone, 1.0009% on VDD; R14 adds M5 straps
flat       F12   PASS         every session at 1.000 ns, on R12, R13 and T40
iod_drain  S52   PASS         release 1.3's drain engine (R14) at 1.000 ns: 28 passed, recorded
iod_top    S53   PASS         release 1.3's top (T41) at 1.000 ns: 29 passed, recorded
flat       F13   PASS         every session at 1.000 ns, on R12, R14 and T41
iod_slice  S57   PASS         release 1.3: 29 passed, record within 2% of S49
iod_drain  S58   PASS         release 1.3: 29 passed, record within 2% of S52
iod_top    S59   PASS         release 1.3: 30 passed, levels among them, record within 2% of S53
flat       F14   PASS         every session at 1.000 ns, on the release build of 1.3
flat       F15   PASS         every session at 1.000 ns, on R15, R14 and T42
iod_slice  S63   PASS         the mended slice (R15): 28 passed, recorded
iod_drain  S64   PASS         release 1.3's drain engine rebuilt (R14): 28 passed, recorded
iod_top    S65   PASS         T42: 29 passed, recorded; replaced, four ports off the pin order
flat       F16   PASS         every session at 1.000 ns, on R15, R14 and T43
iod_top    S67   PASS         the top with the ready gates (T43): 29 passed, recorded; replaced,
                              two clock aims missed
iod_top    S68   PASS         the top with its clock matched (T44): 29 passed, recorded
flat       F20   PASS         every session at 1.000 ns, on S63, S64 and S68's files
iod_slice  S69   PASS         release 1.4: 29 passed, record within 2% of S63
iod_drain  S70   PASS         release 1.4: 29 passed, record within 2% of S64
iod_top    S71   PASS         release 1.4: 30 passed, levels among them, record within 2% of S68
flat       F21   PASS         every session at 1.000 ns, on the release build of 1.4
=========  ====  ===========  ===================================================================

The figures below are this revision's at 1.000 ns, from the recorded runs.
Release 1.3's are given after each, from S49, S52 and S53.

==================================  ==================  ==================  ==================
Figure                              iod_slice           iod_drain           iod_top
==================================  ==================  ==================  ==================
Run                                 S63 (S49)           S64 (S52)           S68 (S53)
Setup slack, worst mode and corner  +54.0 (+44.5) ps    +44.9 (+44.9) ps    +34.4 (+91.1) ps
Hold slack, worst mode and corner   +6.1 (+7.8) ps      +7.7 (+7.7) ps      +8.6 (+8.9) ps
Power, workload at TT               39.9 (40.0) mW      89.6 (89.6) mW      254.6 (254.8) mW
Static IR drop, VDD                 0.82% (0.82%)       0.47% (0.47%)       1.09% (1.04%)
Static IR drop, VSS                 0.83% (0.83%)       0.47% (0.47%)       1.22% (1.18%)
Die area                            9,862.1 um2         10,626.4 um2        73,192.1 um2
Synthesized cells                   23,107 (23,127)     17,231 (17,231)     10,665 (10,827)
Placed cells                        26,771 (26,795)     22,437 (22,437)     15,081 (15,297)
Registers                           5,475 (5,474)       3,458               3,434
Mean clock arrival, level alone     193.0 ps at SS      210.3 ps at SS      330.9 ps at SS
Clock skew, level alone             13.3 ps             14.1 ps             35.5 ps
==================================  ==================  ==================  ==================

A partition's setup slack is that of the functional mode at SS, and its hold
slack that of both modes at FF, where the layout repairs hold to about 8 ps.
Its power counts each register file at the specification's 5 mW added to the
power of the register file's Liberty model, which is 5.18 mW at the workload,
so about 10.2 mW a register file: 30.5 mW for a slice's three and 81.5 mW for
the drain engine's eight. The power and IR-drop figures of every level are
therefore conservative against the specification's 5 mW per register file.
The top's slack is timed on the partitions' views, and its power counts each
partition with the power of its own run. The top's placed cells, registers,
clock arrival and skew are those of its own cells, with the partitions'
clock pins as the tree's sinks. Release 1.1's top had 14,971 placed cells,
10,197 of them its logic and the rest buffers that the layout flow
inserted, 431 of them for hold (``runs/clock_trunk.rst``, Cells of the
top); release 1.2's patch added 37 gates, 2 registers and 1 hold buffer and
swept 24 gates (``runs/eco.rst``). Release 1.0's top (S18,
S22) had 25,228 placed cells, setup 0.0 ps at a lockup latch that borrows,
hold +10.0 ps, 244.6 mW, IR 0.98% and 1.18%, and its own registers'
mean arrival at 410.5 ps with 48.2 ps of skew.

A first attempt at a release run, ``make signoff`` in a clean clone of commit
8846109, built the layouts of R8 and T17 and stopped at the slice's run S15. S15 failed
``sdc`` alone, in both modes. The check allows no minimum input delay above
0, and R8 held the partitions' station-driven inputs from 25 ps:

.. code-block:: text

   fail input_delay/func: core_rst_n, drained_event[0], drained_event[100] and 194 more:
        [0.025, 0.1] ns against the mean clock arrival at SS (min at most 0, max at least 0.1)
   SIGNOFF FAIL iod_slice (not signed off): 26 passed; failed: sdc; not applicable: lock,
        frozen, antenna, rebuilt, levels, faults, record

R9 and T18 hold those pins from 0 again (see Partition pins). Release 1.0
is the run of ``make release`` in a clean clone of commit 074871d (S19, S21
and S22), release 1.1 that of commit 4128a0f (S31, S32 and S33), and
release 1.2 that of commit 32bf589 (S39, S40 and S41), and release 1.3
that of commit 637f708 (S57, S58 and S59); all four are recorded in
``runs/release.rst``.

Outline
-------

The block is a strip of 664.416 x 110.16 um (73,192.1 um2), drawn north up
(R0). Its north edge faces the ingress route lookup and its south edge the
buffer manager. The core stands 2.16 um in from every edge. The partitions
stand in one row, 5.184 um apart, every instance in R0. The floorplan fixes
the positions below, which are the lower left corners of the instances in
the final DEF of T31 (the same as in T18).

========  =========  =======  ======  ===============
Instance  Cell       x (um)   y (um)  Size (um)
========  =========  =======  ======  ===============
u_slice0  iod_slice  47.088   12.960  117.072 x 84.24
u_slice1  iod_slice  169.344  12.960  117.072 x 84.24
u_drain   iod_drain  291.600  12.960  126.144 x 84.24
u_slice2  iod_slice  422.928  12.960  117.072 x 84.24
u_slice3  iod_slice  545.184  12.960  117.072 x 84.24
========  =========  =======  ======  ===============

The top's own cells lie in a control region at the west end (x 2 to 44 um)
and in a band of about 10 um along each of the north and south edges, where
the stations and the east-west buses run. The partitions route on M2 to M6.
The top routes its signals on M2 to M7 and shares M7 with its supply straps.
M8 and M9 carry the supply grid alone, over the whole strip.

Pins
----

Every signal pin stands on the die edge. The north and south pins are M5
shapes of 0.024 x 0.192 um, and the west and east pins M4 shapes of
0.192 x 0.024 um.

=====  =====  ====  ========================================  ======================================
Edge   Layer  Pins  Ports                                     Position along the edge
=====  =====  ====  ========================================  ======================================
North  M5     395   ``descriptor_in_*`` (392), ``core_clk``,  Each slice's descriptor pins above it
                    ``axi_clk``, ``core_rst_n``               (x 87.3 to 627.0 um), clocks and reset
                                                              together at x 354.0 to 355.4 um
South  M5     528   ``enqueue_out_*`` (392),                  Enqueue pins below their slices
                    ``departure_*`` (136)                     (x 66.2 to 586.1 um), departure pins
                                                              below u_drain (x 313.7 to 397.5 um)
West   M4     117   ``axi_*`` (108), ``scan_en``,             AXI at y 15.3 to 95.6 um, ``scan_in``
                    ``scan_in`` (8)                           every 10 um from y 20.1 to 90.1 um,
                                                              ``scan_en`` at y 98.0 um
East   M4     8     ``scan_out`` (8)                          Opposite their ``scan_in`` pins
=====  =====  ====  ========================================  ======================================

That makes 1,048 signal pins, and the supply pins VDD and VSS come on top
(see Supply).

Bit 0 of ``axi_bresp`` and of ``axi_rresp`` is always 0, because the slave
answers only OKAY and SLVERR, and ``axi_wdata[31:24]`` is not read. Every
other port apart from the clocks meets one port buffer of the top (1,036 in
T18 and T31). The layout keeps these buffers through its repairs, which
would otherwise remove some of them. The descriptor, enqueue and departure
ports reach the partitions' own port registers through that buffer and a short
wire in the band, with no register of the top between. The AXI, reset and scan
ports meet registers of the top.

The partitions' abstracts follow the same pattern, with their signal pins on
M5 on the north and south edges and on M4 on the west and east edges (the
``scan_in`` and ``scan_out`` pins). A slice has its descriptor, table,
snapshot and status pins on the north edge and its enqueue and
``drained_event`` pins on the south edge. The drain engine has its table,
snapshot and status pins on the north edge and its departure and
``drained_event`` pins on the south edge. Both have their clock, reset and
``scan_en`` pins on the north edge, and their supply pins on M6 (see
Supply).

=========  =========  =========  ========  ========  ===
Level      North, M5  South, M5  West, M4  East, M4  All
=========  =========  =========  ========  ========  ===
iod_slice  258        226        8         8         500
iod_drain  299        648        8         8         963
=========  =========  =========  ========  ========  ===

Pin order
~~~~~~~~~

The order and position of every signal pin of each level are kept in the
repository as ``views/pin_order/LEVEL.pins``, one line a pin with its edge,
layer, position along the edge and order. ``make pin-order`` writes these
files from the levels' final DEF files. ``make check-floorplan-routed``, which
``make signoff`` runs after the sign-off runs, holds the top's final DEF to
``views/pin_order/iod_top.pins``. It fails on a pin that is missing or added,
on another edge or layer, or out of order, and reports a move along the edge
without failing. Take the chip's pin order from that file and the exact
positions from the final DEF. The final DEF files of R9 and T31 hold every pin
of every level exactly where its pin-order file has it.

Supply
------

VDD and VSS are pins of the block on M9 alone. Each net has 53 straps, 2 um
wide on a 12.5 um pitch, over the whole height of the block (y 2.15 to
108.01 um). The VSS straps stand at x = 8.16 um plus multiples of 12.5 um,
and each VDD strap 3 um east of a VSS strap. The top's grid below them is
that of the specification (Power grid), with every pitch per rail:

======  ===================================  ============================================
Layer   Top                                  Partition
======  ===================================  ============================================
M1, M2  followpins                           followpins
M5      0.12 um at 5.4 um                    0.12 um at 5.4 um
M6      one pair of 0.288 um in each band    0.288 um at 5.4 um, the supply pins
M7      0.544 um at 5.4 um over a partition  none
        and at 10.8 um elsewhere
M8      2.0 um at 10.08 um                   none
M9      2.0 um at 12.5 um, the supply pins   none
======  ===================================  ============================================

A partition's supply pins are its M6 stripes (15 of each net), cut into
pieces 5.2 um long with 0.2 um between them, 330 pieces a rail in a slice and
360 in the drain engine. Each piece is centred on one of the top's M7 straps.
The top draws those straps from each partition's own origin, the first VSS
strap centred 2.0 um in and the first VDD strap 0.672 um further, at 5.4 um,
so that every placement of the slice meets its straps at the same crossings
(``flow/scripts/partition_straps.tcl``).

The pieces matter to the drop analysis. It takes a hardened block's current
in at the middle of each of its pin shapes, and with whole 123 um stripes as
pins all of the drain engine's current entered at its centre column. The top
then read 7.22% on VDD and 8.61% on VSS (S6). If you analyse the drop of the
chip with the partitions as hard blocks, keep their pins in pieces.

The static IR drop allowed from a bump to any cell is 3% of the supply on
each rail. It is shared as 2.0% for the top's grid and 1.0% for the grid
inside a partition, and the sign-off limits of each level hold its share
(``signoff/*.limits.toml``).

=========  =====  ======  ======  ==========================================  =============================
Level      Share  VDD     VSS     Worst place                                 Run
=========  =====  ======  ======  ==========================================  =============================
iod_slice  1.0%   0.80%   0.81%   register file of ``u_counter``              S4, whole stripes
iod_slice  1.0%   0.80%   0.81%   register file of ``u_counter``              S16, pins cut
iod_drain  1.0%   0.97%   0.97%   register file of ``g_bank[1]``              S5, whole stripes
iod_drain  1.0%   0.97%   0.97%   register file of ``g_bank[1]``              S8, pins cut, drop alone
iod_drain  1.0%   0.97%   0.97%   register files of ``g_bank[1]``, ``[3]``    S17, pins cut
iod_top    2.0%   1.08%   1.17%   cells of the south band under ``u_drain``   S7, drop alone
iod_top    2.0%   0.98%   1.18%   clock buffers in the bands by ``u_drain``    S18
iod_top    2.0%   1.05%   1.14%   clock trunk's station tap by ``u_drain``    S33
iod_top    2.0%   1.05%   1.14%   clock trunk's station tap by ``u_drain``    S38, S41
=========  =====  ======  ======  ==========================================  =============================

The worst drop of each partition lies at its own register files, in the
partition's grid, so cutting the pins left it as it was. S7 checked the
top's drop alone, with the partitions' power of S4 and S5, which S16 and S17
repeat within 0.4 mW. The specification's estimate for the top is 1.6%.

The IR check feeds the M9 straps at the bump points of
``signoff/iod_top.bumps.toml``, which ``make bumps`` writes from the final
DEF with ``flow/scripts/bump_sources.py``. The bumps of each rail are 50 um
apart along the strip, and the other rail's bumps stand halfway between, so
VDD and VSS bumps alternate 25 um apart. There are two rows 50 um apart,
centred on the strip's height (y = 30.08 and 80.08 um), and each bump feeds
its strap at three points 7 um apart. That gives 28 VDD bumps, at x = 11.16
um plus multiples of 50 um, and 26 VSS bumps, at x = 33.16 um plus
multiples of 50 um. The measured drop holds only if the chip's bumps feed
the straps at least that densely.

The testbench workload drew 246.1 mW at TT in the first pass (S6), counting
38.7 mW for each slice (S4) and 86.3 mW for the drain engine (S5), with each
register file at its model's power plus 5 mW. In the final runs a slice draws
38.3 mW (S16) and the drain engine 86.3 mW (S17).

Clocks
------

========  ===============  ===========  ==========  =======================================
Clock     Pin              Period       Frequency   Source
========  ===============  ===========  ==========  =======================================
core_clk  ``core_clk``     1.000 ns     1.0 GHz     The chip's core clock (1.066667 ns,
                                                    937.5 MHz, in the slower grade)
axi_clk   ``axi_clk``      2.000 ns     500 MHz     ``core_clk`` divided by 2, rising with
                                                    every other rising edge of ``core_clk``
scan_clk  Both clock pins  10 ns        100 MHz     The tester, in the shift mode
========  ===============  ===========  ==========  =======================================

Every clock has 32 ps of setup and 8 ps of hold uncertainty, and cells and
wires have 5% of on-chip variation. Every level repairs hold to 8 ps of slack
beyond that uncertainty, which covers the 4 to 6 ps by which hold inside a
partition reads worse flat than alone. Drive ``axi_clk`` from ``core_clk``
through a divider, so that both rise together at the block's pins. The
constraints derive ``axi_clk`` from the ``core_clk`` pin with no offset, and
the crossings between the two clocks are timed paths (a four-phase handshake
that works in either phase of ``axi_clk``). Any skew that the chip leaves
between the two pins therefore comes out of the crossings' slack. The two
pins stand 0.67 um apart on the north edge.

The table gives the arrival of ``core_clk`` behind its pin in the functional
mode, from the clock report across the hierarchy (``make clock-report``): the
mean late arrival over every register, the skew between the registers' mean
arrivals, the port register farthest from the unit's mean and the worst
clock-pin slew. The port registers of every level must lie within 50 ps, 5%
of the period (53.3 ps in the slower grade), of the unit's mean at every
corner, and the clock-pin slew limit is 60 ps at TT.

======  ===========  =========  =========  ======================  ===============
Corner  Runs         Mean (ps)  Skew (ps)  Farthest port register  Worst clock-pin
                                           from the mean (ps)      slew (ps)
======  ===========  =========  =========  ======================  ===============
SS      S4 to S6     481.3      80.9       51.9                    46.3
TT      S4 to S6     352.0      57.0       32.6                    30.6
FF      S4 to S6     276.9      45.9       24.9                    28.0
SS      R9, T18      403.0      39.7       17.6                    50.1
TT      R9, T18      294.7      21.3       9.5                     33.6
FF      R9, T18      232.5      23.9       10.4                    25.9
SS      release 1.0  407.4      43.2       17.2                    47.3
TT      release 1.0  299.3      25.7       10.7                    31.4
FF      release 1.0  236.8      27.0       10.2                    24.5
SS      R9, T31      337.1      57.7       13.5                    -
SS      release 1.1  336.4      61.9       15.8                    44.1
TT      release 1.1  251.1      50.3       15.3                    30.3
FF      release 1.1  203.2      45.6       13.7                    24.5
SS      release 1.2  336.4      61.7       15.7                    44.1
TT      release 1.2  251.1      50.2       15.2                    30.3
FF      release 1.2  203.2      45.5       13.6                    24.5
SS      1.3 (S53)    334.5      28.2       17.6                    43.2
TT      1.3 (S53)    251.2      23.2       13.0                    31.4
FF      1.3 (S53)    204.0      23.5       10.6                    26.4
SS      T44 (S68)    327.4      31.1       21.2                    43.6
TT      T44 (S68)    246.5      24.2       16.0                    30.7
FF      T44 (S68)    201.3      21.8       13.1                    25.5
======  ===========  =========  =========  ======================  ===============

The rows of R9 with T18 or T31 read the hand-off SPEF of the layout flow's
extraction; the release rows, from the runs S19, S21 and S22 of release 1.0
S31, S32 and S33 of release 1.1 and S39, S40 and S41 of release 1.2, read
sign-off's own extraction, as ``make release`` does. In releases 1.1 and
1.2 the partitions' clock pins arrive within 3.9 ps of each other at SS
(3.4 at TT, 3.3 at FF). Release 1.2's patch put two registers on existing
leaves and changed no clock cell.

In R9 and T18 the top's own registers arrive within 11 ps of the
partitions' means at SS (404.2 ps against 395.4 to 413.4 ps), where the
first pass had them 39 to 59 ps apart. In release 1.1 the partitions' means
lie within 4 ps of each other (332.3 to 336.3 ps at SS) and the top's own
registers at 353.3 ps, 17 ps after the unit's mean, spread over 59.1 ps:
the station taps stand behind delay stages of fixed length, while the
builder's trees below them differ in depth. The top's port registers lie
within 15.8 ps of the unit's mean.

In release 1.3 the top's own registers arrive within 14.2 ps of each other
at SS, their mean 1.8 ps after the unit's (336.3 ps against 334.5 ps), the
partitions' clock pins within 8.7 ps, and the AXI registers 0.8 ps from
their core partners (5.2 ps at TT, 8.5 ps at FF). Release 1.3's rows are
from the recorded runs' extraction.

On T44 the top's own registers arrive within 17.2 ps of each other at SS,
their mean 3.4 ps after the unit's (330.8 ps against 327.4 ps). The
partitions' clock pins arrive within 4.1 ps of each other at SS (4.0 ps at
TT, 3.9 ps at FF), and the AXI registers 2.0 ps after their core partners
at SS (0.2 ps at TT, 1.7 ps before at FF), both within the clock
report's 10 ps. The port registers stay within 21.2 ps of the unit's mean
at SS, against the budgets' 50 ps. Align the
chip's ``axi_clk`` and ``core_clk`` pins as below; the crossings' slack in
flat timing is what covers any skew between them.

Balance the chip's tree to the ``core_clk`` pin with the mean as the block's
insertion delay, because the port budgets count from that mean (see Port
budgets).

In release 1.0 (T18) the top's tree was the tree builder's own, about ten
levels deep, and a step after it added delay buffers at the ``axi_clk`` pin
until the AXI registers' mean arrival came within 10 ps of the core
clock's. From release 1.1 (T31) ``core_clk`` runs from its pin along the
north band on a designed trunk (specification, Clock trunk): a binary tree
of equal branches that brings it to the five partition pins at one arrival
and hangs the top's stations and control region on taps. The tree builder
makes the trees below the taps. In releases 1.1 and 1.2 each station tap
stood behind two delay stages, which left the AXI registers 12 to 21 ps
before their core partners and the top's own registers 59.1 ps apart.
From release 1.3 the delay ahead of each tap is chosen after the tree from
the tree below it, so the top's registers arrive with the partitions'.
``axi_clk`` reaches its registers through copies of the core clock's cells
down to each of their leaf buffers, the tap's delay stages included, with
no delay buffers of its own. From T44 each copy is sized and given its
threshold-voltage flavour against its original's loads at SS and FF, and a
step on the routed wires trims the flavours of the trunk's leaves and of
the copies, which brings the partition pins and the AXI registers within
about 4 ps. The figures are in the table above and in the README.

Resets
------

Both resets are synchronous and active low, and must arrive synchronized to
their own clock. Below, R is the first edge of the reset's clock that
samples it high.

==============  ========  =====================  ================================  ==========================================
Reset           Clock     Minimum low            Clears                            After release
==============  ========  =====================  ================================  ==========================================
``core_rst_n``  core_clk  2 ``core_clk`` cycles  Partitions and the top's core     ``STATUS.ready`` in R+132, ``axi_awready``
                          (2.13 ns)              side, then the counter and bank   and ``axi_arready`` from R+133 or R+134,
                                                 memories are swept in 128 cycles  ``descriptor_in_ready`` from R+135
``axi_rst_n``   axi_clk   1 ``axi_clk`` cycle    The AXI slave alone               Requests taken again from the first
                          (2.13 ns)                                                ``axi_clk`` edge that samples it high,
                                                                                   except as the specification gives for
                                                                                   a dropped response
==============  ========  =====================  ================================  ==========================================

Apply both resets at power-up, and release ``axi_rst_n`` no earlier than
``core_rst_n``. A core reset loses every descriptor that has not transferred
on ``enqueue_out`` before the first edge F that samples ``core_rst_n`` low,
among them any taken on ``descriptor_in`` in F-1 and F. From F+1, while
each slice's reset pin is low and until the sweep has ended,
``descriptor_in_ready`` is low. What the buffer manager must do around a core
reset is given under Neighbours.

Scan
----

Each level has eight chains, and the top joins them into eight chains of the
whole block. Chain k runs from ``scan_in[k]`` on the west edge through the
top's AXI flops, a lockup latch, the top's core flops and a second lockup
latch into ``u_slice0``. It then passes ``u_slice0``, ``u_slice1``,
``u_drain``, ``u_slice2`` and ``u_slice3``, each of which ends its chain in a
lockup latch, and last the stations beside ``u_slice3``, whose rising-edge
flop drives ``scan_out[k]`` on the east edge.

==========================  ==================================================  =========================
Item                        Value                                               Source
==========================  ==================================================  =========================
Chains                      8                                                   ``doc/interface.rst``
Ports                       ``scan_in[7:0]`` and ``scan_en`` on the west edge,  ``views/pin_order``
                            ``scan_out[7:0]`` on the east edge, all on M4
Lockup latches in a chain   7, two of the top and one at the end of each        Final netlists
                            partition's chain
Flops                       28,786 in all (top 3,432, each slice 5,474, drain   Clock report on R9 and
                            engine 3,458), about 3,600 a chain                  T18, shift mode
Shift clock                 ``scan_clk``, 10 ns, on ``core_clk`` and            ``shift.sdc``
                            ``axi_clk``
Port budget while shifting  3,000 ps in and out, 30% of the shift period        ``shift.sdc``
Flat shift timing           Setup +4388.5 ps at SS, hold +7.8 ps at FF          F3
Flat shift timing, 1.1      Setup +4610.0 ps at SS, hold +7.8 ps at FF          F5, F6
==========================  ==================================================  =========================

From release 1.1 ``scan_en`` reaches its 3,508 ends over a tree of its own:
a spine of BUFx12f cells along the north band from the port, with a branch at
each partition's ``scan_en`` pin, which also drives that column's own scan
flops and clock gates, and one for the control region
(``flow/scripts/scan_enable_tree.tcl``). The repairs leave the spine as it
is. It carries 127 buffers in all, against 684 in release 1.0.

Hold ``scan_en`` at 0 in the functional mode, as the functional constraints
assume. ``make scan-shift``, which ``make signoff`` runs after the sign-off
runs, shifts a pattern through every chain of the routed netlists and writes
each chain's length and polarity to ``build/checks/scan/iod_top/chains.txt``.

Neighbours
----------

The unit keeps frames in order only while its neighbours keep to the
following, as the specification states them.

* The frames of one pair (ingress port, egress port) depart in the order in
  which they were enqueued.
* Fewer than 2^15 frames of one pair are in flight between enqueue and
  departure, because the counts are 16 bits and a remaining count is their
  difference taken as a signed number.
* Each departure link is idle in at least one cycle of every 32, so that
  the arming of a snapshot ends within about 512 cycles of its last beat.
* The route processor follows the route change sequence, and writes SNAPSHOT
  t only after the slices have accepted the last descriptor routed by t's
  old route.
* The buffer manager gives one departure notice for every frame that the
  unit enqueued, a frame that it discards included. Without it the pair's
  departure count stays short, and every later route change away from that
  egress port holds until its timeout.
* The buffer manager and the route lookup are reset with ``core_rst_n``. The
  buffer manager holds ``enqueue_out_ready`` low from F until the cycle after
  it first samples ``core_rst_n`` high.

The chip must also supply ``axi_clk`` as described under Clocks and hold
``scan_en`` at 0 outside the shift mode.

Port budgets
------------

The block's functional constraints (``constraints/iod_top/func.sdc``) give
each port an input or output delay that counts from the mean arrival of its
clock at the unit's registers, not from the clock pin. An input delay is the
latest time after that arrival at which the signal may reach the pin. An
output delay is the time that the receiving side needs after the pin,
before the next edge at the same mean arrival. Every minimum delay of the
block is 0, so an input must not change before the mean arrival, and the
receiving side of an output must need no hold time after it. Every input is
driven by a BUFx4_ASAP7_75t_R in the constraints, and every output drives
4 fF.

===============================================  ===  ========  =========  =========  =================
Ports                                            Dir  Clock     Max delay  Min delay  Set by
===============================================  ===  ========  =========  =========  =================
``descriptor_in_valid``, ``descriptor_in_data``  in   core_clk  430 ps     0          Top limits
``descriptor_in_ready``                          out  core_clk  430 ps     0          Top limits
``enqueue_out_valid``, ``enqueue_out_data``      out  core_clk  430 ps     0          Top limits
``enqueue_out_ready``                            in   core_clk  430 ps     0          Top limits
``departure_valid``, ``departure_data``          in   core_clk  530 ps     0          Top limits
``core_rst_n``                                   in   core_clk  500.0 ps   0          Top configuration
``scan_en``, ``scan_in``                         in   core_clk  300.0 ps   0          Top configuration
``scan_out``                                     out  core_clk  300.0 ps   0          Top configuration
``axi_rst_n`` and the AXI inputs                 in   axi_clk   1000.0 ps  0          Top limits
AXI outputs, ``axi_irq`` included                out  axi_clk   1000.0 ps  0          Top limits
===============================================  ===  ========  =========  =========  =================

The descriptor, enqueue, departure and AXI budgets are the chip's
requirements of the unit, and stand in the top's sign-off limits
(``signoff/iod_top.limits.toml``). The AXI ports get half the ``axi_clk``
period. The reset and scan budgets are the unit's own choice, set in the
top's sign-off configuration (``signoff/iod_top.toml``): half the
``core_clk`` period for the reset, which comes from the chip's synchronizer,
and the shift rule of 30% of the period for the scan ports. In the shift
mode every port has 3,000 ps. Closure left the top's budgets as they were.
The table gives the 1.0 GHz grade. At the 937.5 MHz grade the reset has
533.3 ps, the scan ports 320.0 ps and the AXI ports 1066.7 ps, and the
other budgets are the same.

The constraint files take the mean arrival from a procedure of the sign-off
installation. If you read them elsewhere, supply that procedure or set the
mean arrivals under Clocks as the clock latency of the budgets.

Partition pins
~~~~~~~~~~~~~~

The top meets each partition's own budgets inside the block
(``constraints/iod_slice`` and ``constraints/iod_drain``). They count from
the same mean arrival, and you need them only to time a partition alone or
to read its sign-off. ``doc/budgets.rst`` derives them and gives each
revision from flat timing: run F2 for the 937.5 MHz grade and run F10 for
the 1.0 GHz grade, whose set the table gives. The same budgets serve both
grades, since none depends on the period.

A descriptor or ``enqueue_out_ready`` pin of a slice, or a departure pin of
the drain engine, reaches its top port through a port buffer and a short
wire, and may change 20 ps before the mean arrival. The partition holds
those paths itself, so that the top's hold buffers stay off the descriptor
inputs, whose setup is the tightest at the top. The station-driven inputs
are held from 0, since the sign-off's ``sdc`` check allows no minimum input
delay above 0. The station pins' maximum budgets are the arrivals that flat
timing measured, with the station buses' repeaters and the top's hold
buffers, and the station outputs' negative minimum budgets make each
partition hold its outputs past the mean arrival as long as the stations
need.

=========  ======================================================  ===  =======  =======
Level      Pins                                                    Dir  Max      Min
=========  ======================================================  ===  =======  =======
iod_slice  ``descriptor_in_valid``, ``descriptor_in_data``         in   520 ps   -20 ps
iod_slice  ``enqueue_out_ready``                                   in   500 ps   -20 ps
iod_slice  ``descriptor_in_ready``, ``enqueue_out_valid``,         out  510 ps   0
           ``enqueue_out_data``
iod_slice  ``table_*``                                             in   240 ps   0
iod_slice  ``drained_event``                                       in   250 ps   0
iod_slice  ``core_rst_n``                                          in   190 ps   0
iod_slice  ``snapshot_*``                                          out  130 ps   -30 ps
iod_slice  ``status_*``                                            out  350 ps   -30 ps
iod_drain  ``departure_valid``, ``departure_data``                 in   660 ps   -20 ps
iod_drain  ``table_*``, ``core_rst_n``                             in   220 ps   0
iod_drain  ``snapshot_*``                                          in   570 ps   0
iod_drain  ``drained_event``                                       out  360 ps   -40 ps
iod_drain  ``status_*``                                            out  100 ps   -40 ps
both       ``scan_en``, ``scan_in``                                in   100 ps   0
both       ``scan_out``                                            out  100 ps   0
=========  ======================================================  ===  =======  =======

In the shift mode every partition port has 3,000 ps and a minimum of 0.

Hand-off views
--------------

``make handoff`` takes every level to GDS and writes its views, and
``make signoff`` starts with it. The top has no abstract and no timing model
of its own. Take its outline, pins and blockages from its DEF, and time it as
the next section shows.

======================================  ==========  ======================  =====================================================
File                                    Levels      Folder                  Contents
======================================  ==========  ======================  =====================================================
``LEVEL.gds``                           every       ``build/LEVEL/final``   Layout. The top's includes the partitions', with the
                                                                            register files as empty cells
``LEVEL.def``                           every       ``build/LEVEL/final``   Routed layout with pins, supply and fill
``LEVEL.v``                             every       ``build/LEVEL/final``   Netlist after layout, with clock tree, scan chains
                                                                            and hold buffers
``LEVEL_ss.spef``, ``LEVEL_tt.spef``,   every       ``build/LEVEL/final``   Parasitics of the layout's extraction, one file under
``LEVEL_ff.spef``                                                           each corner's name (``LEVEL.spef`` holds the same)
``func.sdc``, ``shift.sdc``             every       ``build/LEVEL/final``   Constraints of the functional and shift modes
``LEVEL.blackboxes``                    every       ``build/LEVEL/final``   Empty cells of the GDS (``make gds-blackboxes``)
``LEVEL.lef``                           partitions  ``build/LEVEL/views``   Abstract, with the supply pins in pieces
``LEVEL_ss.lib``, ``LEVEL_tt.lib``,     partitions  ``build/LEVEL/views``   Timing views at SS, TT and FF, with the clock
``LEVEL_ff.lib``                                                            insertion delay
``LEVEL_ss.spef`` and the like          partitions  ``build/LEVEL/views``   The extraction that each view session read back
``iod_top.bumps.toml``                  top         ``signoff``             Bump feed points of the IR check (``make bumps``)
``LEVEL.pins``                          every       ``views/pin_order``     Pin order and positions (``make pin-order``)
======================================  ==========  ======================  =====================================================

The kit has one set of extraction rules, so the three SPEF files of a level
are the same extraction under each corner's name, and the corners differ in
their cell libraries alone. The sign-off run extracts each level again and
writes its own ``SS.spef``, ``TT.spef`` and ``FF.spef`` in
``build/signoff/LEVEL/parasitics``.

The views of a partition are written from its routed layout, one corner a
session, because a session that reads several corners gives every view the
slow corner's clock to output. The session extracts the wires, writes them
to a SPEF and reads them back before it writes the view, and it leaves out
the outside drivers of the partition's constraints, which would count the
clock port's driver into every arc.

Black boxes
~~~~~~~~~~~

The kit's register file has no layout. The hand-off GDS holds
``fakeregfile_128x64`` as an empty cell, placed 20 times in the top, 3 times
in a slice and 8 times in the drain engine, and the GDS files of R9 and T18
hold no other empty cell. ``make gds-blackboxes`` lists
every cell of each level's hand-off GDS that holds neither a shape nor a
child, with its number of places, in ``build/LEVEL/final/LEVEL.blackboxes``.
It fails if such a cell is not a register file, or if a GDS holds none. Run
it after ``make handoff``, and put the real memory's layout into these cells
before the chip's DRC and LVS.

Timing in the chip
------------------

You can time the block over the partitions' views or flat, on the same
hand-off files.

Over the views, read the top's netlist and parasitics with the partitions'
Liberty views of the corner, as the top's own sign-off does.
``make view-timing`` times the functional and shift modes at SS and FF in
this way, with the top's constraints, and writes the worst slack of every
partition instance and pin group to ``build/timing/view/MODE_CORNER.groups``.

Flat timing links the top's netlist with the partitions' netlists under
``u_slice0`` to ``u_slice3`` and ``u_drain``, reads each level's parasitics
(the partitions' by instance), and times the same four sessions.
``make flat-timing`` reads the sign-off folders by default, as ``make
signoff`` runs it after the level runs, and the hand-off folders with
``TIMING_FROM=final``. The hand-off SPEF is the layout tool's own
extraction, which prices only the nets that can decide timing exactly and
reads the top about 9% heavier than sign-off's (65.8 against 60.4 pF on
T44), so a path behind weak drivers can read tens of ps apart on the two;
time the block on the sign-off extraction or your own. It
writes ``summary.txt`` and, for each session, the pin-group table
(``.groups``) and the worst paths (``.rpt``) to ``build/timing/flat``. The
summary gives each session's worst setup over every path and, in the column
``flip-flop setup``, over the paths that start and end at flip-flops, which
leaves out the lockup latches that borrow time. ``make view-timing`` prints
both in its log for the top on the views, where only the top's own
flip-flops count. In the chip, link the same three netlists and their
parasitics, and put your own constraints on the block's pins.

No timing run of the block counts crosstalk, and the top's layout was not
repaired for it. Flat timing reads each level's parasitics alone, so it
counts no coupling between a top wire and a partition wire either. Time the
block's nets with coupling in the chip's sign-off, the top's wires over the
partitions on M7 included.

``make timing-compare`` joins the two tables of each session in
``build/timing/compare.txt`` and marks every row where the views and flat
timing differ by more than 5 ps (``COMPARE_TOLERANCE``). With
``COMPARE_STRICT=1`` such a row fails the target. By default it sets the
views beside ``make compare-flat-timing``, flat timing with each partition
read from its hand-off extraction, which its views were written from, and
the top from the same files as view timing, so that a difference is the
views' own; ``COMPARE_FLAT_HOME=build/timing/flat`` sets them beside the
sign-off runs' flat timing instead.

The views predict flat timing closely on paths that start at a register.
On release 1.0's layouts (F3) the top on the views read within 5 ps of flat
timing in 288 of 296 rows over both modes at SS and FF, and never more than
2.9 ps above it. The eight rows beyond 5 ps are pessimistic: the drain
engine's reset hold by up to 21.1 ps and the table setup of ``u_slice1`` and
``u_slice3`` by 9.3 ps. A reset pin fans out to every register of a
partition, and the view keeps the worst of them for every arc.

On release 1.1's layouts (``make view-timing`` on T31's hand-off files
against F5, the same layouts as F6) the rows of paths from the top's
stations and registers stay within 5 ps, and 82 of the 296 rows that both
sides report lie beyond it.
The reset and table rows are as before (up to 20.7 ps and 9.2 ps
pessimistic). The new ones are the paths from the top's ports into the
partitions (descriptor, enqueue and departure pins): on the views they read
14.2 to 17.0 ps less setup and 13.1 to 14.4 ps more hold than flat at SS,
and 5.9 to 9.9 ps either way at FF. The port budgets count from the mean clock arrival
at the registers that a session sees. Over the views that is the top's own
registers, whose mean lies after the unit's (353.3 ps against 336.4 ps at
SS, 212.7 against 203.2 ps at FF, in the release run's clock report), since
the stations hang on taps behind delay stages; flat timing counts from the whole unit's mean, as the
chip will. Where you time the block over the views, take the budgets'
reference from the unit's mean under Clocks, or allow 17 ps of hold on the
top's input ports into the partitions (15 ps covers every row); flat
timing reads those paths with
+37.1 ps of hold at FF and +91.4 ps of setup at SS. In the first pass the views were written without reading the
wires back and missed by up to 201 ps. The top then closed on them with
setup +2.2 ps and hold +12.4 ps (S6), while flat timing of the same layouts
missed setup by 22.6 ps and hold by 0.8 ps. Use the views for the chip's
timing runs, and flat timing to sign off.

On release 1.3's layouts (``make view-timing`` on the hand-off files of
R12, R14 and T41 against F13) the top's own registers arrive with the
partitions', and that offset is gone: the top-port rows read within 1.9 ps
of flat timing at SS, and every compared row lies within 5 ps but one, the
departure pins' setup at FF, 5.2 ps pessimistic on the views. The rows of
``drained_event`` setup into the slices have no flat counterpart, since no
endpoint's worst flat path crosses them. Flat timing of release 1.3 reads
+88.4 ps of setup and +30.9 ps of hold across the partition pins (F13).

On this revision's layouts (``make view-timing`` on S68's files against
F19, ``make compare-flat-timing`` on R15, R14 and T44) every row that both
sides report lies within 5 ps but the slices' ``descriptor`` hold at SS,
10.0 to 10.6 ps pessimistic on the views, in both modes; at FF the largest
difference is 4.7 ps. Against the sign-off runs' flat timing (F20), whose
partitions are read from sign-off's lighter extraction, 21 rows a session
at SS differ by more than 5 ps, pessimistic on the views by up to 12.1 ps
but for three of the drain engine's hold rows, 5.1 to 5.3 ps optimistic
(the ``departure`` hold in the shift mode at FF, 26.0 ps in flat timing,
among them). Allow that much hold over the views where you time the block
on them, or time it flat. F20 reads +65.8 ps of setup and +26.0 ps of hold
across the partition pins. On T43 the drain engine's ``snapshot`` inputs
read 68.3 ps better on the views than in F16: F16 read the top on its
hand-off extraction and the views on sign-off's, which differ most behind
weak drivers (``runs/slice_faults.rst``).

Flat timing across the partition pins, worst crossing path of each session:

=====  ======  =====  ==========  ===============================================  ========
Mode   Corner  Check  Slack       Worst path                                       Run
=====  ======  =====  ==========  ===============================================  ========
func   SS      setup  -22.6 ps    ``descriptor_in_valid[3]`` into ``u_slice3``     F1
func   FF      hold   -0.8 ps     ``descriptor_in_data[135]`` into ``u_slice1``    F1
func   SS      setup  +16.9 ps    ``descriptor_in_valid[1]`` into ``u_slice1``     F2
func   FF      hold   +18.1 ps    ``descriptor_in_data[119]`` into ``u_slice1``    F2
func   SS      setup  +69.8 ps    ``descriptor_in_valid[0]`` into ``u_slice0``     F3
func   SS      hold   +68.2 ps    ``descriptor_in_valid[2]`` into ``u_slice2``     F3
func   FF      setup  +311.7 ps   ``descriptor_in_valid[2]`` into ``u_slice2``     F3
func   FF      hold   +25.5 ps    ``descriptor_in_valid[1]`` into ``u_slice1``     F3
shift  SS      setup  +4610.6 ps  ``u_slice2``'s lockup latch into ``u_slice3``    F3
shift  SS      hold   +67.6 ps    ``descriptor_in_valid[2]`` into ``u_slice2``     F3
shift  FF      setup  +4785.9 ps  ``u_slice3``'s lockup latch into a top station   F3
shift  FF      hold   +25.5 ps    ``descriptor_in_valid[1]`` into ``u_slice1``     F3
func   SS      setup  +91.4 ps    ``descriptor_in_valid[0]`` into ``u_slice0``     F6
func   SS      hold   +50.9 ps    ``u_drain`` into a ``drained_event`` station     F6
func   FF      setup  +319.7 ps   ``lockup_latch_0`` into ``u_slice0``             F6
func   FF      hold   +16.9 ps    ``u_drain`` into a ``drained_event`` station     F6
shift  SS      setup  +4610.0 ps  ``lockup_latch_0`` into ``u_slice0``             F6
shift  SS      hold   +50.9 ps    ``u_drain`` into a ``drained_event`` station     F6
shift  FF      setup  +4786.4 ps  ``lockup_latch_0`` into ``u_slice0``             F6
shift  FF      hold   +16.9 ps    ``u_drain`` into a ``drained_event`` station     F6
func   SS      setup  +88.4 ps    ``descriptor_in_valid[0]`` into ``u_slice0``     F13
func   FF      hold   +31.1 ps    ``departure_valid[4]`` into ``u_drain``          F13
shift  FF      hold   +30.9 ps    ``departure_valid[4]`` into ``u_drain``          F13
func   SS      setup  +62.9 ps    ``enqueue_out_ready[0]`` into ``u_slice0``       F16
func   FF      hold   +27.8 ps    ``departure_valid[4]`` into ``u_drain``          F16
shift  FF      hold   +27.5 ps    ``departure_valid[4]`` into ``u_drain``          F16
func   SS      setup  +65.8 ps    ``enqueue_out_ready[0]`` into ``u_slice0``       F20
func   FF      hold   +26.3 ps    ``departure_valid[4]`` into ``u_drain``          F20
shift  FF      hold   +26.0 ps    ``departure_valid[4]`` into ``u_drain``          F20
=====  ======  =====  ==========  ===============================================  ========

F1 is the flat timing of the first pass (S4 to S6), F2 that of R6 and T14
before the partition budgets were revised, and F3 that of R9 and T18, whose
every session passed. ``runs/flat_timing.rst`` gives F3 by partition and pin
group. Over all paths, not only those across a partition pin, F3 reads the
following:

=====  ======  ===========  ==========  ==============================================================
Mode   Corner  Setup        Hold        Worst hold path
=====  ======  ===========  ==========  ==============================================================
func   SS      0.0 ps       +34.1 ps    a scan path inside ``u_drain``
func   FF      +189.9 ps    +7.8 ps     ``u_output.decision_fresh`` into the scan input of
                                        ``u_match.match_data[24]``, inside ``u_slice3``
shift  SS      +4388.5 ps   +34.1 ps    as in the functional mode at SS
shift  FF      +4656.5 ps   +7.8 ps     as in the functional mode at FF
=====  ======  ===========  ==========  ==============================================================

The setup path of 0.0 ps ends at the data pin of ``lockup_latch_7``, a
lockup latch of the top that borrows its time, which the timer reports as
zero. The shift mode, where the latch serves, gives the same path
+4388.5 ps. The hold paths of 7.8 ps are scan paths inside a slice, at
about the 8 ps to which hold is repaired, and the slice alone reads +7.6 ps
(S16).

F4 (release 1.0's release run) equals F3. On release 1.1's layouts, F6 (the
release run, equal to F5 on T31) reads over all paths, with the worst setup
between flip-flops beside the worst over every path:

=====  ======  ===========  ===============  ==========
Mode   Corner  Setup        Flip-flop setup  Hold
=====  ======  ===========  ===============  ==========
func   SS      +51.6 ps     +51.6 ps         +31.5 ps
func   FF      +309.0 ps    +485.7 ps        +7.8 ps
shift  SS      +4610.0 ps   +8984.9 ps       +28.6 ps
shift  FF      +4775.7 ps   +9419.0 ps       +7.8 ps
=====  ======  ===========  ===============  ==========

The top's lockup latch no longer sets the worst setup. The worst path at
SS is now inside ``u_slice0``, from ``u_hold.candidate_valid`` to
``u_hold.candidate_row[1]``, at +51.6 ps (the slice alone reads +52.6 ps,
S31), and it is the worst between flip-flops too. The hold paths of 7.8 ps
are the same scan paths inside a slice.

Estimates
---------

The kit's ``fakeregfile_128x64`` has a Liberty view at the typical corner
only, and no layout. Every corner uses that one view, and the partition
constraints derate the register files by 10% (0.90 early, 1.10 late) on top
of the 5% of on-chip variation. The model also gives the register files'
inputs 50 ps of hold, which the partitions' hold buffers meet. These figures
therefore rest on the model and are estimates:

* every slack of a path that starts or ends at a register file, in the
  partitions' sign-off, in their timing views and in flat timing
* the power, which counts each register file at its model's power plus the
  specification's 5 mW, and the part of the IR drop that comes from it
* the layout inside the register files, which are empty cells in the GDS

Put in the real memory's views at every corner, and its layout, and time
and check the block again before you sign the chip off.
