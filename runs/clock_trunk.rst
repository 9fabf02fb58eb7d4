The top's clock trunk, repairs and scan enable (release 1.1)
============================================================

Release 1.0's top (T18) used the tree builder's own tree from the
``core_clk`` port, about ten levels deep, with ``axi_clk`` matched to it by a
loop that added delay buffers at its pin. Its layout flow's repairs put
8,164 buffers on nets that broke no limit, 2,056 hold buffers on partition
outputs that needed 22, and 684 buffers on ``scan_en``. The runs below
replaced all four, one cause at a time. The RTL, the constraints and the
partitions' layouts are those of release 1.0: the partitions were rebuilt
from their clock-tree stage through the new stage stamps and gave the same
DEF and netlist bytes.

Trials T20 to T30 were built in a trial folder from the working tree between
commits a7d3d79 and e2f7099, with the scripts as committed except for the
change named. T31 is ``make final-iod_top`` at commit e2f7099, and S30 its
whole sign-off with ``--record``. The release run of 1.1 (``make release``
at commit 4128a0f: S31 to S33 and F6, ``release.rst``) built T31 again byte
for byte and passed at every level. Clock figures come from ``make
clock-report`` across the hierarchy (flat, extracted), at SS unless named.
From T25 on, the layout's own hold figure in ``README.rst``'s table is
against its 16 ps of hold uncertainty, 8 ps more than sign-off's.

=====  ========================================================================  ====================================================================
Run    Change                                                                    Outcome
=====  ========================================================================  ====================================================================
T20    trunk of buffers, the builder given the tap nets (``-clk_nets``)           no tree behind a clock gate that is not listed (208 ps at its registers); listed gates unbalanced (control region 303 to 441 ps); clock tree stage only
T21    each tap a clock of its own                                                the builder delayed trees by up to 88 ps for hold between them; clock tree stage only    
T22    one clock whose sources are the taps and leaves                            routed; mean 332.6 ps, partition pins within 4.9 ps, AXI +6.7 ps
T23    scan enable tree added                                                     the builder spent 162 ps of skew on purpose; by latency alone: mean 334.1 ps, pins 4.8 ps, AXI +4.7 ps; 1,428 hold buffers
T24    hold margin just under 0 at global route, 8 ps on routed wires             1,207 hold buffers, 920 of them on partition outputs (the routed repair pads)
T25    hold against 16 ps of uncertainty, both margins just under 0               407 hold buffers
T26    coupling cures off, repeaters on runs of 150 um or more                    14,816 placed cells; S24 (slack, electrical): hold -1.8 ps in shift at TT, ``axi_wdata[5]``
T27    AXI registers held 10 ps more in the layout                                14,883 cells, 505 hold buffers; S25 passes (setup +81.2, hold +9.9 ps); AXI +27.6 ps
T28    AXI registers on copies of the core clock's paths, sized at the tree       15,079 cells, 547 hold buffers; S27 passes (+72.2, +11.8 ps); AXI -12.9 ps, pins 3.9 ps
T30    T28 with the copies sized again on a global route                          AXI -13.8 ps, no better; not kept
T31    ``make final-iod_top`` at e2f7099                                          the layout of release 1.1; S28, S29, S30 sign-off, F5 flat timing
=====  ========================================================================  ====================================================================

Clock trunk
-----------

The derivation is in the specification (Clocks, Clock trunk), and its review
in ``doc/design_review.rst`` (K1 to K6). The trunk is a binary tree of equal
branches from the port: root, two halves, four pair nodes and a leaf at each
partition pin, on M6 and M7 at twice the width and spacing. The five pins
are four stages and one length of wire from the port, so they arrive
together by construction.

Three ways of having the builder make the trees below the taps failed
before one served. Given the tap nets as a list (T20), it builds no tree
behind a clock gate that is not listed, which left 957 register clock pins
over 60 ps, and does not balance a gated branch that is listed:

.. code-block:: text

   probe: core_clk control ungated       247 mean 301.7 min 298.7 max 349.5
   probe: core_clk control gated        1558 mean 418.6 min 376.1 max 449.4

With each tap a clock of its own (T21) it delayed trees for hold between
them, up to 88 ps later than it could have ended a tree. As one clock whose
sources are the taps and the leaves (T22) it balances each tap's gated and
ungated registers (7 ps of skew in the control region's tree) and leaves the
trunk and the single pin below each leaf alone. Once the scan enable tree
changed the data paths (T23), it spent skew on timing (162.4 ps over
``clock_trunk_taps``), from 340 ps at the east end to 447 ps in the control
region; building the trees by latency alone (``CLOCK_TRUNK_CTS_ARGS`` in
``tools/layout.mk``) ended that. The tool's messages for T21 and T23 are in
``tools/README.rst``, Log excerpts.

The AXI registers took three tries. Three delay stages ahead of a tree of
their own (T22, T23, T27) gave +6.7, +4.7 and +27.6 ps against the core
registers that they exchange data with, as the builder's depth for 88 sinks
against 1,805 moved between runs. Built into the control region's tree and
then moved onto copies of the core path to each sink's leaf (T28), sized to
the originals' arrivals at the tree, they stay where the builder balanced
them within the copies' sizing (0.0 to 8.5 ps at the tree), but after
routing the copies' light nets are faster than the originals' leaf nets:

.. code-block:: text

   Mean arrival of axi_clk registers 343.1 ps (80), of the core_clk registers they exchange data with 356.0 ps (1038)

Sizing the copies again on a global route (T30) gave -13.8 ps, no better.
T28's copies were kept: the miss is 12.9 ps at SS, 18.0 at TT and 21.1 at
FF, against 16.2, 21.8 and 23.1 ps in release 1.0 (the release's own files,
read by the same report), and it stays in ``signoff/pending``.

==========================================================  =====================  =====================
Figure (SS unless named)                                    Release 1.0 (T18)      Release 1.1 (T31)
==========================================================  =====================  =====================
Mean clock arrival over 28,706 registers                    403.0 ps               337.1 ps
Skew between the registers' mean arrivals                   39.7 ps                57.7 ps
Partition clock pins, spread                                11.5 ps                4.2 ps
AXI registers against their core partners, SS / TT / FF     -16.2 / -21.8 / -23.1  -13.6 / -18.7 / -21.7
Farthest port register from the mean                        17.6 ps                13.5 ps
Clock-pin slew, worst at TT                                 33.6 ps                31.5 ps
Delay-buffer loop on axi_clk                                up to 12 buffers       none
Clock part of the worst flat path's OCV                     39.6 ps (F3)           33.6 ps (F5)
Top's clock power at the workload (sign-off's clock group)  1.95 mW (S22)          2.18 mW (S30)
==========================================================  =====================  =====================

Electrical repair at global route
---------------------------------

The layout tool flags a pin whose edge, close to its slew at SS, passes one
of two fixed limits, 113.2 ps behind a register or partition output and
71.3 ps elsewhere, whatever the net's length. Of T19's 2,832 flagged pins,
by the net's global route:

==============================================  ======  =============  ==============  ====================
Class                                           Nets    Route, median  Flagged pins    T18 repair buffers
==============================================  ======  =============  ==============  ====================
Local, under 20 um                              11,120  1.7 um         532             1,778
Partition pin from a station, under 20 um       2,185   4.0 um         13              189
Partition pin, 20 um or more                    741     38.8 um        274             1,031
Band run 20 to 80 um                            2,507   67.3 um        931             3,509
Band run 80 to 150 um                           364     90.1 um        235             888
Band run 150 um or more                         0       -              0               0
Across a partition on M7                        20      88.9 um        0               8
Control region and channels, 20 um or more      1,033   38.8 um        915             1,087
Top ports                                       1,045   9.8 um         13              64
==============================================  ======  =============  ==============  ====================

No net runs 150 um or more unbuffered, since setup repair splits the station
buses at about 140 um, and the worst band slew is 168 ps against the
cells' 320 ps limit. The top therefore turns the cures off at its floorplan
and gives repeaters only to runs of 150 um or more along a band or across
the partitions (``flow/iod_top/config.mk``), below the 174 um at which a
repeater starts to pay. On T19's clock tree, the rule at 150 um put in 1
repeater with setup unchanged (31.3 ps at the stage); at 100 um it put in 92,
cost setup on the buses, and setup repair rebuilt the nets around 41 of
them; at 80 um it put in 366.

Hold
----

At global route, the repair also pads endpoints that meet hold narrowly
whenever its margin is 0 or more: at a margin of 8 ps and at
0 it put about 1,400 buffers in while finding 116 to 134 endpoints that
missed. After routing at 8 ps it put in 1,102 (T24). Flat timing and the
views needed 95 to 100 of the partition-output chains. The layout now
repairs hold against 16 ps of uncertainty (the constraints' 8 ps and the
8 ps margin), 26 ps into the AXI registers for the shift mode (K5), with
both of the repair's own margins at -0.1 ps. ``make hold-classes`` calls a
chain short when its worst path would miss 8 ps over the uncertainty without
it.

Scan enable
-----------

The 288 buffers that ``runs/top_cells.rst`` counted as setup repair on
``scan_en`` came from the electrical repair inside timing-driven global
placement, which the layout keeps; at that point ``scan_en`` was one buffer driving 3,508
pins. No setup repair touched it: its setup is false in the layout's
constraints. The global-route repair added the other 390. From T23 on,
``flow/scripts/scan_enable_tree.tcl`` takes that tree apart before the clock
tree and builds a spine of BUFx12f along the north band with a branch at
each partition's pin and one for the control region; the spine is kept from
later repairs.

Cells of the top
----------------

``make cell-classes`` on the hand-off DEF (the placement repair class is the
``rebuffer`` cells, which only global placement makes; release 1.0's record
counted them as setup repair):

========================  ===========  ===========
Origin                    T18          T31
========================  ===========  ===========
Logic                     10,257       10,197
Electrical repair         8,164        362
Placement repair          2,934        2,526
Hold repair               2,504        431
Scan enable tree          0            15
Port and scan port        1,036        1,036
Clock tree                333          404
Placed standard cells     25,228       14,971
========================  ===========  ===========

Sign-off of T31
---------------

S28, the first whole run on T31, failed ``levels`` alone: the partitions'
GDS files had been written again when the new stage stamps rebuilt them from
their clock-tree stage, with new date stamps and the same geometry, and no
partition run had judged those bytes. Without the partitions' own runs it
also counted the top's power without theirs (5.0 mW) and its IR drop
without their currents, so its record is void. The partitions' GDS of the
release build, which S19 and S21 judged, were put back with those runs; S29
(``--only levels``) then passed, and S30 is the whole run again with
``--record``.

S30 ends ``SIGNOFF PASS iod_top: 29 passed``, and recorded its figures:

.. code-block:: text

   figures: ... cell_area_um2=2399.9 wire_length_um=3.5381e+05 power_mw=244.66 period_ns=1.0667
            setup_slack_ns=0.075311 hold_slack_ns=0.011553 timed_endpoints=17940 ...
   drop/VDD pass 1.053 % (at most 2), 7.37 mV at clock_trunk_stations_u_drain (357.696, 98.55)
   drop/VSS pass 1.1393 % (at most 2), 7.97 mV at clkbuf_3_2__f_clock_trunk_stations_u_drain_net

==========================================  ===================  ===================
Figure                                      S22 (T18)            S30 (T31)
==========================================  ===================  ===================
Setup, worst mode and corner                0.0 ps (latch)       +75.3 ps
Hold, worst mode and corner                 +10.0 ps             +11.6 ps
Workload power at TT, unit                  244.6 mW             244.7 mW
Clock power of the top's own cells          1.95 mW              2.18 mW
Cell area of the top                        3,306.9 um2          2,399.9 um2
Static IR drop, VDD / VSS                   0.98% / 1.18%        1.05% / 1.14%
Placed cells of the top                     25,228               14,971
==========================================  ===================  ===================

The top's clock power rises by 0.23 mW with the trunk's 39 cells (low
threshold from the root to the leaves) and its wires at twice the width.
Flat timing F5 on T31's hand-off files passes in func and shift at SS and FF:
func at SS setup +51.6 ps (the same between flip-flops; F4 had 0.0 ps at a
lockup latch and +64.3 ps between flip-flops), hold +7.8 ps at FF inside a
partition, crossing setup +91.4 ps and hold +16.9 ps across the partition
pins. The project's own checks on T31 pass (scan shift, four-state reset,
SLVT share 3.0% at the top, routed floorplan, GDS black boxes), and the
clock report passes but for the AXI match, which it keeps open.

Views against flat timing
-------------------------

``make view-timing TIMING_FROM=final`` on T31's hand-off files (at commit
ea8928e, the same layouts) and ``make timing-compare`` against F5 give:

.. code-block:: text

   func_slow: 78 rows, 26 beyond 5.0 ps, largest difference -20.7 ps (u_drain reset hold)
   func_fast: 78 rows, 23 beyond 5.0 ps, largest difference -13.0 ps (u_drain reset hold)
   shift_slow: 78 rows, 26 beyond 5.0 ps, largest difference -20.7 ps (u_drain reset hold)
   shift_fast: 78 rows, 23 beyond 5.0 ps, largest difference -13.0 ps (u_drain reset hold)
   timing compare: PASS, with 98 rows beyond 5.0 ps reported only

The summary counts the 16 rows that one side alone reports (the slices'
``drained`` setup, which flat timing does not report) with those beyond.
Of the 296 rows that both sides report, 82 lie beyond 5 ps, against 8 on
T18 (F3), all of those pessimistic. Here the rows of paths that start at a
station or another register of the top stay within 5 ps, and the reset and
table rows are as before (10 rows). The 72 new rows are the
top's input ports into the partitions (descriptor, ``enqueue_out_ready``
and departure pins), every one shifted the same way: on the views 14.2 to
17.0 ps less setup and 13.1 to 14.4 ps more hold at SS, 5.9 to 9.9 ps at
FF. Those paths start at a port whose budget counts from the mean clock
arrival at the registers that the session sees. Over the views these are
the top's own registers, whose mean (353.4 ps at SS in S30's
``clock_arrival`` figure) lies 16.3 ps after the unit's 337.1 ps, because
the stations hang behind the taps' delay stages; flat timing takes the
whole unit's mean. The clock report of the release run (sign-off's
extraction) gives the same: the top's registers at 353.3 ps against 336.4 ps
for the unit at SS, 212.7 against 203.2 ps at FF. In T18 the top's registers lay within 11 ps of the
partitions' means, and so did these rows. The offset is no error of the
views: it follows the reference of the budgets, and flat timing, which
counts from the unit's mean as the chip will, reads these paths with
+91.4 ps of setup at SS and +37.1 ps of hold at FF. The top's own
sign-off over the views (S30) therefore judges the port budgets against a
reference 16 ps late; ``doc/integration.rst`` (Timing in the chip) tells the
integrator, and the README lists it as open.

Not checked
-----------

T20, T21 and T30 were judged at the clock tree or the global route alone.
The AXI match was not tried with a clock of its own per register group or
with equal loads on the copies, which would need cells that serve no
function. The top's own registers spread over 55.6 ps between their mean
arrivals (39.7 ps in T18): the delay stages ahead of the station taps are
fixed while the builder's trees below them run from 130 to 200 ps, so the
clock report's overall skew rose from 39.7 to 57.7 ps although the port
registers came closer to the mean (13.5 ps against 17.6).
