Hold buffers by path class
==========================

The routed first pass holds 4,857 hold buffers in the top (against 10,219
synthesized cells), 1,524 in each slice and 1,949 in the drain engine, all
BUFx2 and BUFx4 cells named ``hold*`` by the layout flow's repair. No delay
cell of the HB family was inserted. The repair aimed at 12 ps of hold slack
over the constraints' 8 ps uncertainty.

``make hold-classes`` follows every chain of hold buffers to its endpoints and
times its worst hold path at the fast corner. It was run on the routed first
pass of commit 1674ff4 (the sign-off folders of S4 to S6, built from f112305)
with the FF SPEF, the functional constraints of 1674ff4 with ``scan_en`` held
at 0, and clock reconvergence credit. The constraints and views are named
explicitly, because the layouts were built with these:

.. code-block:: text

   make hold-classes TIMING_HOME=<folder> 'TIMING_CONSTRAINTS=<copy of 1674ff4>/$(TIMING_TOP)' \
       TIMING_VIEWS_iod_slice=<first-pass views> TIMING_VIEWS_iod_drain=<first-pass views>

The top is timed flat over all levels, and once more on the first-pass
partition views, which the top's layout flow used. The shift mode gives the same
table at every level, except that the top's crossing chains become
register-to-register chains under the one scan clock.

Each chain is judged by its worst path. "Without" is that path's slack less
the chain's own delay, and a chain is short when this is under the 12 ps
margin, i.e. when it needed at least part of its buffers. The medians split
"without" as data - skew - derate - hold - 8 ps uncertainty, where data runs
from the launch clock pin to the endpoint, skew is between the nominal clock
arrivals, and derate is the early and late spread of both clock paths less the
reconvergence credit. All figures are in ps.

Classes
-------

=========  ==========================================  =======  ======  =====  =====  =====  ======  =====  =======
Level      Class                                       Buffers  Chains  Short  Data   Skew   Derate  Hold   Without
=========  ==========================================  =======  ======  =====  =====  =====  ======  =====  =======
iod_slice  scan shift within a chain                   867      848     790    38.0   0.6    14.8    8.5    6.8
iod_slice  partition input pin to its first register   315      278     269    34.7   10.0   10.2    3.7    1.7
iod_slice  register file inputs                        341      177     174    68.7   4.0    13.7    50.0   -3.5
iod_slice  other                                       1        1       0      42.0   -3.0   14.4    6.8    15.9
iod_drain  scan shift within a chain                   361      338     325    36.9   0.9    14.2    8.6    7.7
iod_drain  partition input pin to its first register   824      384     370    19.5   9.6    10.1    3.7    -12.0
iod_drain  register file inputs                        764      610     468    76.1   -0.9   14.4    50.0   5.7
iod_top    scan shift within a chain                   412      303     205    40.4   3.5    14.2    8.4    9.6
iod_top    station register to partition input pin     0        0       --     --     --     --      --     --
iod_top    partition output pin to station register    3,593    1,077   0      77.0   -11.3  18.9    4.7    70.0
iod_top    input port to its first register            620      340     304    64.2   27.5   22.9    3.1    2.3
iod_top    axi_clk and core_clk crossing               188      64      5      65.6   -2.2   37.2    1.4    25.7
iod_top    other                                       38       36      1      63.1   7.5    16.9    5.5    25.4
iod_top    scan enable, not timed at sign-off          6        4       --     --     --     --      --     --
=========  ==========================================  =======  ======  =====  =====  =====  ======  =====  =======

Endpoints are nearly one per chain (the slice's 848 scan chains end on 848
endpoints, the drain's 610 register file chains on 547 pins). On the views the
top's classes count the same buffers, but 326 partition output chains and 162
input port chains are short.

Causes and fixes
----------------

**Scan shift.** The clock tree itself is balanced (skew under 4 ps), and a
clock-to-QN of about 35 ps reaches the next SI in 37 to 40 ps. What is short
is the derate: consecutive flops of a chain hang on different branches of the
tree, so only the root is shared and the 5% derate covers about 100 ps of each
clock path. The common point is ``clkbuf_0_core_clk`` for 803 of the slice's
848 chains and 217 of the drain's 338. One such pair crosses from a clock
gate's registers to ungated ones:

.. code-block:: text

    10.1   65.5 ^ u_hold.u_candidate_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_SL)
     1.0  101.2 ^ u_hold.candidate_queue[91]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    35.0  136.2 v u_hold.candidate_queue[91]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    14.4  150.7 v hold3351/Y (BUFx2_ASAP7_75t_R)
   ...
    20.7  123.0 ^ clkbuf_leaf_57_core_clk/Y (BUFx12f_ASAP7_75t_R)
     1.7  124.7 ^ u_hold.single[88]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     8.0  132.7   clock uncertainty
    -4.7  128.0   clock reconvergence pessimism
     8.9  136.9   library hold time
          13.8   slack (MET)

The fix is to stitch each chain through one clock gate's registers, by
location within the group, before it moves on. If that brought the derate down
to about 2 ps, 3 of the slice's 840 register-to-register chains and 10 of the
drain's 329 would stay short, about 1,150 buffers fewer in the partitions. The
top's chains share a mid-tree buffer at best (``clkbuf_4_0__f_core_clk`` for
136 of 303) and would gain the same way.

**Partition input pins.** Each partition's constraints give its inputs a
minimum delay of 0 from the early clock arrival of the register nearest the
mean (105.2 ps in the slice, 97.7 ps in the drain). The first register
captures at its late arrival, so the input buffer and wire (19 to 35 ps) must
cover the early and late spread of two clock paths of about 100 ps each
(20 ps), the hold time, the uncertainty and the margin. The sender's own
clock-to-output is not counted. Of these buffers 217 (slice) and 645 (drain)
sit behind station-fed pins (``table_*``, ``drained_event``,
``snapshot_count``, ``core_rst_n``). A minimum input delay of 25 ps on those
pins would leave 6 of 180 slice chains and 120 of 310 drain chains short; the
drain's ``snapshot_count`` chains need up to 38 ps. The remaining 98 and 179
buffers sit behind the edge ports (``descriptor_in``, ``departure``), which the
top buffers again (below), so their hold should be budgeted at one level only.

**Register file inputs.** The stand-in Liberty of ``fakeregfile_128x64`` gives
a flat 50 ps hold time at every input, against 8.5 ps at a register's SI.
Paths from a register reach the macro in 69 to 76 ps, which does not cover
the hold time, the 14 ps derate, the uncertainty and the margin. The shortfall
is at most 30.5 ps (slice) and 25.2 ps (drain), and half the chains need more
than 15.5 and 6.3 ps. A macro
hold time of 19.5 ps or less would remove all 1,105 of these buffers. Until
the memory's own figure is known, clocking the register files 15 ps earlier
than the registers would remove about half the slice's chains and nine in ten
of the drain's, at the same cost in input setup at the macros.

**Partition outputs into the top's stations.** These are 74% of the top's
hold buffers, and flat timing needs none of them: without its buffers the
least of the 1,077 chains still has 34.6 ps of slack (22.6 ps over the
margin), the median 70 ps.
On the first-pass views the same chains come out 15 to 91 ps (median 44 ps)
shorter, because the views' clock path inside the partition is short. At the
11.7 ps slew at the slices' clock pins, the slice view gives 68 to 89 ps from
``core_clk`` to its registers (early and late), where flat timing puts the
mean register of ``u_slice1`` 117 ps after its clock pin (281.9 ps against
164.7 ps, both midway between early and late). Even on the views, only 326
chains are short at the sign-off parasitics; the layout's repair log of that
run has since been overwritten, so what it saw cannot be read back.

.. code-block:: text

   hold6168, 8 buffers: u_slice1/u_counter.snapshot_count[49]$_DFF_P_/QN -> u_snapshot_station_slice1.data_out[55]$_DFF_P_/D
     slack 162.0, chain 127.4, without 34.6, data 57.6, hold 4.7, credit 5.0      (flat)
   hold6168, 8 buffers: u_slice1/snapshot_count[49] -> u_snapshot_station_slice1.data_out[55]$_DFF_P_/D
     slack 114.0, chain 127.2, without -13.2, data 116.9, hold 4.7, credit 5.0    (views)

The fix is views that carry the partitions' propagated clock latency, checked
against flat timing per pin group (``make timing-compare``), and a top repair
on those. Removing the chains that flat timing shows unneeded would take up
to 3,593 buffers out of the top.

**Top input ports.** 531 of the 620 buffers sit on ``descriptor_in_data``
into the slices, 54 on ``departure`` into the drain and 25 on ``axi_wdata``.
As in the partitions, the ports launch with a minimum delay of 0 from the
early arrival at the register nearest the mean (253.4 ps), and the slices'
first registers capture at their late arrival (284 ps for ``u_slice2``). The
clock paths are longer here, so the spread between them is about 50 ps
(skew 27.5 and derate 22.9 in the table), although the slices' registers sit
only 1 to 8 ps after the overall mean of 276.9 ps in the clock report. On the
views this class looks 10 ps better than flat (median), which fits flat
timing's -1.2 ps on ``descriptor_in_data[146]``. A minimum input delay of
20 ps on these ports, for the sender's clock-to-output, would leave no chain
short.

**Clock crossings.** ``axi_clk`` and ``core_clk`` enter at separate ports, so
no reconvergence credit applies and the derate over both trees is 37 ps.
Only 5 of the 64 chains are short at sign-off. The other 59 would keep a
median 26 ps of slack without their buffers, which can go.

**Other and scan enable.** The 38 other buffers lie on the register file to
sequencer table transfers and are all but one beyond need. The 6 scan enable
buffers drive SE pins: sign-off holds ``scan_en`` in both modes, but the
layout flow leaves it free with a minimum input delay of 0. A hold false
path from ``scan_en`` in the flow would remove them, because it changes only
while the shift clock is stopped.

Expected effect
---------------

==============================================  ==================  ====================================
Fix                                             Classes             Buffers expected to go
==============================================  ==================  ====================================
Stitch chains by clock gate, then location      scan shift          about 1,150 of 1,228 in partitions
25 ps minimum input delay on station pins       partition inputs    most of 862 (6 and 120 chains stay)
Memory hold time of 19.5 ps or less             register file       all 1,105
Views with the propagated internal clock        partition outputs   up to 3,593
20 ps minimum input delay on the top's ports    top input ports     all 620
Remove chains beyond need, hold false path      crossing, scan_en   about 230
==============================================  ==================  ====================================

Unchecked
---------

Only the fast corner was timed; whether the removed buffers are safe at SS
and TT is not checked. The expected effects add the named shift to each
chain's measured "without" and do not re-time the design, and the scan figure
assumes a uniform 2 ps residual derate. The first-pass views were copies taken
before the views folder was rewritten; they match the hand-off views in size.
The layout repair's own timing of the top (T13) could not be read back.

After closure (R9 and T18)
--------------------------

``make hold-classes`` on the layouts of R9 and T18 (hand-off files,
``TIMING_FROM=final``, func at FF; the top on the partitions' views):

=========  =============================================  ===========  =====  =============
Level      Class                                          First pass   Now    Short chains
=========  =============================================  ===========  =====  =============
iod_slice  scan shift within a chain                      867          314    297 of 302
iod_slice  partition input pin to its first register      315          585    312 of 327
iod_slice  register file inputs                           341          321    177 of 179
iod_drain  scan shift within a chain                      361          244    222 of 230
iod_drain  partition input pin to its first register      824          941    420 of 436
iod_drain  register file inputs                           764          647    466 of 559
iod_top    scan shift within a chain                      412          272    111 of 196
iod_top    partition output pin to top station register   3,593        2,056  22 of 729
iod_top    input port to its first register               620          19     16 of 18
iod_top    axi_clk to core_clk crossing                   188          149    1 of 94
iod_top    other and scan enable                          44           8      0 of 6
=========  =============================================  ===========  =====  =============

The 8 ps margin took 64% of the slice's scan shift buffers, 32% of the
drain engine's and 34% of the top's; the chains were not restitched. The
top's input ports lost 601 of their 620 buffers: the slices' descriptor and
enqueue inputs and the drain engine's departure inputs now hold 20 ps before
the mean themselves, which is why the partitions' input class grew. A
partition places that delay on the short branches behind each pin, off the
descriptor setup path. The station-driven inputs, held from 25 ps in R8
(which took half of the drain engine's input class), are held from 0 again,
because sign-off requires it. The register files keep their 50 ps.

At the top, 2,056 buffers still stand on partition outputs into stations,
though only 22 of their 729 chains would be short without them on the
final views (median 44.7 ps to spare against the 8 ps margin). They were
put in by the hold repair after the clock tree, on placement estimates of
the wires; the repair on the routed wires removes none. Repairing hold only
after global routing, or taking buffers out where the routed slack allows,
is the next step, and was not tried.

Release 1.1 (T31)
-----------------

T31 repairs hold after global routing and on the extracted wires after
routing, against 16 ps of uncertainty (the constraints' 8 ps and the 8 ps
margin; 26 ps into the AXI registers, for the shift mode's port offset),
with the repair's own margin at -0.1 ps so that it pads nothing beyond that
(``runs/clock_trunk.rst``). ``make hold-classes`` on T31's hand-off files
(func at FF, flat, with reconvergence credit; the top again on the views),
with a chain short when its worst path would miss 8 ps over the
uncertainty without it:

=============================================  ===========  =============  =============
Class                                          T18 buffers  T31 buffers    Short chains
=============================================  ===========  =============  =============
scan shift within a chain                      272          106            34 of 84
partition output pin to top station register   2,056        213            54 of 121
input port to its first register               19           46             24 of 28
axi_clk to core_clk crossing                   149          27             4 of 24
other and scan enable                          8            39             0 of 34
all                                            2,504        431
=============================================  ===========  =============  =============

On the views the partition output class has 51 short chains and the others
the same counts. 175 of the 291 chains (67 partition output chains and all
34 of the "other" class among them) would still meet the margin without their
buffers. Most were put in at global route (416 of 431; 12 came with the
setup repair after the clock tree and 3 after routing), where the repair
judged hold on the global route's estimates; on the extracted wires neither
flat timing nor the views find them short. The T18 column counts the
buffers of the final layout by the same classes (``After closure``, above),
where short chains were counted against 12 ps.
