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

The figures are those of the first pass to GDS. ``make handoff`` built every
level from commit f112305, and the whole sign-off runs S4 (slice), S5 (drain
engine) and S6 (top) of ``runs/signoff.rst`` judged the result. The top's
layout is run T13 of ``runs/routing_first_pass.rst``. Both partitions are
signed off. The top is not, because its static IR drop and the flat timing
across the partition pins are still open (``signoff/pending``).

.. image:: images/iod_top_routed.jpg
   :alt: Routed top level, west end on the left

Outline
-------

The block is a strip of 664.416 x 110.16 um (73,192.1 um2 in S6), drawn
north up (R0). Its north edge faces the ingress route lookup and its south
edge the buffer manager. The core stands 2.16 um in from every edge. The
partitions stand in one row, 5.184 um apart, every instance in R0. The
positions below are the lower left corners in the final DEF of S6.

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
the stations and the east-west buses run. The partitions route on M1 to M6,
and the top routes its signals on M2 to M7. M8 and M9 carry the supply grid
alone, over the whole strip.

Pins
----

Every signal pin stands on the die edge. The north and south pins are M5
shapes of 0.024 x 0.192 um, and the west and east pins M4 shapes of
0.192 x 0.024 um. The counts are from the final DEF of S6.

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
(see Supply). ``make pin-order`` writes the order and position of every pin
of each level from its final DEF, one file a level, into the pin order
folder of the repository. Take the chip's pin assignment from those files,
since they follow the layout that you receive.

Bit 0 of ``axi_bresp`` and of ``axi_rresp`` is always 0, because the slave
answers only OKAY and SLVERR, and ``axi_wdata[31:24]`` is not read. The
descriptor, enqueue and departure ports reach the partitions' own port
registers through one port buffer and a short wire in the band, with no
register of the top between. The AXI, reset and scan ports meet registers
of the top.

The partitions' abstracts follow the same pattern, with their signal pins on
M5 on the north and south edges and on M4 on the west and east edges (the
``scan_in`` and ``scan_out`` pins). A slice has its descriptor, table,
snapshot and status pins on the north edge and its enqueue and
``drained_event`` pins on the south edge. The drain engine has its table,
snapshot and status pins on the north edge and its departure and
``drained_event`` pins on the south edge. Both have their clock, reset and
``scan_en`` pins on the north edge, and their supply pins on M6 (15 stripes
of each net). The counts are from the abstracts of S4 and S5.

=========  =========  =========  ========  ========  ===  ===
Level      North, M5  South, M5  West, M4  East, M4  All  Run
=========  =========  =========  ========  ========  ===  ===
iod_slice  258        226        8         8         500  S4
iod_drain  299        648        8         8         963  S5
=========  =========  =========  ========  ========  ===  ===

Supply
------

VDD and VSS are pins on M9 alone. Each net has 53 straps, 2 um wide on a
12.5 um pitch, over the whole height of the block (y 2.15 to 108.01 um). The
VSS straps stand at x = 8.16 um plus multiples of 12.5 um, and each VDD strap
3 um east of a VSS strap (S6). Below them, M8 straps (2 um on a 10.08 um
pitch) and M7 straps (0.544 um on a 10.8 um pitch) cross the strip, and the
M7 straps take each partition's supply from its M6 pins (15 stripes of each
net, 0.288 um wide on a 5.4 um pitch).

The static IR drop allowed from a bump to any cell is 3% of the supply on
each rail. It is shared as 2.0% for the top's grid and 1.0% for the grid
inside a partition, and the sign-off limits of each level hold its share
(``signoff/*.limits.toml``).

=========  =====  ==========================  ===
Level      Share  Worst static drop           Run
=========  =====  ==========================  ===
iod_slice  1.0%   0.81%                       S4
iod_drain  1.0%   0.97%                       S5
iod_top    2.0%   7.22% on VDD, 8.61% on VSS  S6
=========  =====  ==========================  ===

The top misses its share under the drain engine, where S6 found 50.6 mV on
VDD and 60.3 mV on VSS at (354.7, 53.8 um). The check puts each partition's
current at the middle of its own 0.288 um M6 stripes, so the current runs up
to 63 um along them to the top's M7 straps. The next step is to cut the
partitions' supply pins at each M7 crossing and add M7 straps over the
partitions. Until that is closed, plan the chip's supply with the figures of
S6.

The IR check of S6 feeds the M9 straps at the bump points of
``signoff/iod_top.bumps.toml``, which ``make bumps`` writes from the final
DEF with ``flow/scripts/bump_sources.py``. The bumps of each rail are 50 um
apart along the strip, and the other rail's bumps stand halfway between, so
VDD and VSS bumps alternate 25 um apart. There are two rows 50 um apart,
centred on the strip's height (y = 30.08 and 80.08 um), and each bump feeds
its strap at three points 7 um apart. That gives 28 VDD bumps, at x = 11.16
um plus multiples of 50 um, and 26 VSS bumps, at x = 33.16 um plus
multiples of 50 um. The measured drop holds only if the chip's bumps feed
the straps at least that densely.

The testbench workload draws 246.1 mW at TT (S6). That counts 38.7 mW for
each slice (S4) and 86.3 mW for the drain engine (S5), with each register
file at a fixed 5 mW.

Clocks
------

========  ===============  ===========  ==========  =======================================
Clock     Pin              Period       Frequency   Source
========  ===============  ===========  ==========  =======================================
core_clk  ``core_clk``     1.066667 ns  937.5 MHz   The chip's core clock
axi_clk   ``axi_clk``      2.133333 ns  468.75 MHz  ``core_clk`` divided by 2, rising with
                                                    every other rising edge of ``core_clk``
scan_clk  Both clock pins  10 ns        100 MHz     The tester, in the shift mode
========  ===============  ===========  ==========  =======================================

Every clock has 32 ps of setup and 8 ps of hold uncertainty, and cells and
wires have 5% of on-chip variation. Drive ``axi_clk`` from ``core_clk``
through a divider, so that both rise together at the block's pins. The
constraints derive ``axi_clk`` from the ``core_clk`` pin with no offset, and
the crossings between the two clocks are timed paths (a four-phase handshake
that works in either phase of ``axi_clk``). Any skew that the chip leaves
between the two pins therefore comes out of the crossings' slack. The two
pins stand 0.7 um apart on the north edge (S6).

The table gives the arrival of ``core_clk`` behind its pin, from the clock
report on S4 to S6 (mean late arrival over the registers named). The port
registers of every level lie within 53.3 ps, 5% of the period, of the
unit's mean at every corner, and the clock-pin slew limit is 60 ps at TT.

======  =============  ==============  ================  ======================  ===============
Corner  Mean, every    Top's own       Partitions' port  Farthest port register  Worst clock-pin
        register (ps)  registers (ps)  registers (ps)    from the mean (ps)      slew (ps)
======  =============  ==============  ================  ======================  ===============
SS      481.3          436.2           474.1 to 494.6    51.9                    46.3
TT      352.0          321.2           343.8 to 361.2    32.6                    30.6
FF      276.9          253.8           269.3 to 284.0    24.9                    28.0
======  =============  ==============  ================  ======================  ===============

Balance the chip's tree to the ``core_clk`` pin with the mean of the first
column as the block's insertion delay, because the port budgets count from
that mean (see Port budgets).

The top's tree was built after its placement fences were removed, with the
clock gates free to be resized. The tree builder takes each partition's
insertion delay from the clock-tree arcs of its timing view and balances the
partitions' clock pins with the top's own registers. It balances each clock
on its own, and the AXI tree came out shorter than the core tree, so a step
after the tree adds BUFx4f delay buffers at the ``axi_clk`` pin until the
mean arrival at the AXI registers is within 10 ps of the core clock's. In
T13 two buffers (``axi_clk_delay*``, just inside the north edge below the
pin) took the AXI mean from 440.3 ps to 484.2 ps, against 482.4 ps for
``core_clk`` (the flow's clock tree log, placement estimate at SS).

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
among them any taken on ``descriptor_in`` from F-1 to F+1. What the buffer
manager must do around a core reset is given under Neighbours.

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
Ports                       ``scan_in[7:0]`` and ``scan_en`` on the west edge,  Final DEF of S6
                            ``scan_out[7:0]`` on the east edge, all on M4
Lockup latches in a chain   7, two of the top and one at the end of each        Final netlist of S6
                            partition's chain
Flops                       28,786 in all (top 3,432, each slice 5,474, drain   Clock report on S4 to S6,
                            engine 3,458), about 3,600 a chain                  shift mode
Shift clock                 ``scan_clk``, 10 ns, on ``core_clk`` and            ``shift.sdc``
                            ``axi_clk``
Port budget while shifting  3,000 ps in and out, 30% of the shift period        ``shift.sdc``
Flat shift timing           Setup +4468.9 ps and hold +30.8 ps at SS            S4 to S6
==========================  ==================================================  =========================

Hold ``scan_en`` at 0 in the functional mode, as the functional constraints
assume. At FF the shift mode had not finished on the sign-off files of S4 to
S6, and on the hand-off files of the same layouts it read a hold slack of
-0.9 ps, on the same path as the functional miss under Timing in the chip.
``make scan-shift`` shifts a pattern through every chain of the routed
netlists and writes each chain's length and polarity to
``build/checks/scan/iod_top/chains.txt``.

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
before the next edge at the same mean arrival. Every minimum delay is 0, so
an input must not change before the mean arrival, and the receiving side of
an output must need no hold time after it. Every input is driven by a
BUFx4_ASAP7_75t_R in the constraints, and every output drives 4 fF.

The figures below are read from the constraints as they stand, which are
those that S6 was judged with.

===============================================  ===  ========  =========  =========  =================
Ports                                            Dir  Clock     Max delay  Min delay  Set by
===============================================  ===  ========  =========  =========  =================
``descriptor_in_valid``, ``descriptor_in_data``  in   core_clk  430 ps     0          Top limits
``descriptor_in_ready``                          out  core_clk  430 ps     0          Top limits
``enqueue_out_valid``, ``enqueue_out_data``      out  core_clk  430 ps     0          Top limits
``enqueue_out_ready``                            in   core_clk  430 ps     0          Top limits
``departure_valid``, ``departure_data``          in   core_clk  530 ps     0          Top limits
``core_rst_n``                                   in   core_clk  533.3 ps   0          Top configuration
``scan_en``, ``scan_in``                         in   core_clk  320.0 ps   0          Top configuration
``scan_out``                                     out  core_clk  320.0 ps   0          Top configuration
``axi_rst_n`` and the AXI inputs                 in   axi_clk   1066.7 ps  0          Top limits
AXI outputs, ``axi_irq`` included                out  axi_clk   1066.7 ps  0          Top limits
===============================================  ===  ========  =========  =========  =================

The descriptor, enqueue, departure and AXI budgets are the chip's
requirements of the unit, and stand in the top's sign-off limits
(``signoff/iod_top.limits.toml``). The AXI ports get half the ``axi_clk``
period. The reset and scan budgets are the unit's own choice, set in the
top's sign-off configuration (``signoff/iod_top.toml``): half the
``core_clk`` period for the reset, which comes from the chip's synchronizer,
and the shift rule of 30% of the period for the scan ports.
``doc/budgets.rst`` gives these reasons and derives from the top's budgets
those of the partition pins, which the top meets inside the block. A
rebudget driven by the flat timing misses (see Timing in the chip) is under
way, and ``doc/budgets.rst`` will hold the budgets before and after it. Take
the figures from ``constraints/iod_top/func.sdc`` of the release that you
integrate, rather than from this table.

The constraint files take the mean arrival from a procedure of the sign-off
installation. If you read them elsewhere, supply that procedure or set the
mean arrivals under Clocks as the clock latency of the budgets.

Hand-off views
--------------

``make handoff`` takes every level to GDS and writes its views. The top has
no abstract and no timing model of its own. Take its outline, pins and
blockages from its DEF, and time it as the next section shows.

===================================  ==========  =====================  =====================================================
File                                 Levels      Folder                 Contents
===================================  ==========  =====================  =====================================================
``LEVEL.gds``                        every       ``build/LEVEL/final``  Layout. The top's includes the partitions',
                                                                        with the register files as empty cells
``LEVEL.def``                        every       ``build/LEVEL/final``  Routed layout with pins, supply and fill
``LEVEL.v``                          every       ``build/LEVEL/final``  Netlist after layout, with clock tree and scan chains
``LEVEL.spef``                       every       ``build/LEVEL/final``  Parasitics of the layout flow's own extraction
``func.sdc``, ``shift.sdc``          every       ``build/LEVEL/final``  Constraints of the functional and shift modes
``LEVEL.lef``                        partitions  ``build/LEVEL/views``  Abstract
``LEVEL_ss.lib``, ``LEVEL_tt.lib``,  partitions  ``build/LEVEL/views``  Timing views at SS, TT and FF, with the
``LEVEL_ff.lib``                                                        clock insertion delay
``iod_top.bumps.toml``               top         ``signoff``            Bump feed points of the IR check (``make bumps``)
===================================  ==========  =====================  =====================================================

``make handoff`` writes one SPEF a level. The sign-off run extracts each
level again and writes one SPEF for each corner (``SS.spef``, ``TT.spef`` and
``FF.spef``) in ``build/signoff/LEVEL/parasitics``, and those are the files
that flat timing reads by default. In S4 to S6 the three files of a level are
identical, so the corners differ in their cell libraries alone.

Timing in the chip
------------------

You can time the block flat or over the partitions' views.

Flat timing is the reference. ``make flat-timing`` links the top's netlist
with the partitions' netlists under ``u_slice0`` to ``u_slice3`` and
``u_drain``, reads each level's parasitics (the partitions' by instance), and
times the functional and shift modes at SS and FF with the top's
constraints. It reads the sign-off folders of S4 to S6 by default, and the
hand-off folders with ``TIMING_FROM=final``. In the chip, link the same three
netlists and their parasitics, and put your own constraints on the block's
pins.

In the first pass each level meets its own budgets, but flat timing misses
across the partition pins:

=====  ======  =====  ==========  =============================================  ========
Mode   Corner  Check  Slack       Worst path                                     Run
=====  ======  =====  ==========  =============================================  ========
func   SS      setup  -22.6 ps    ``descriptor_in_valid[3]`` into ``u_slice3``   S4 to S6
func   FF      hold   -0.8 ps     ``descriptor_in_data[135]`` into ``u_slice1``  S4 to S6
shift  SS      setup  +4468.9 ps  ``u_slice3``'s lockup latch to a top station   S4 to S6
shift  SS      hold   +30.8 ps    ``descriptor_in_data[137]`` into ``u_slice1``  S4 to S6
=====  ======  =====  ==========  =============================================  ========

Over the views, read the top's netlist and parasitics with the partitions'
Liberty views of the corner, as the top's own sign-off does. That is faster,
and S6 found setup +2.2 ps and hold +12.4 ps that way, while the slice (S4)
closed alone with +55.9 ps and +9.9 ps and the drain engine (S5) with
+54.3 ps and +9.3 ps. The views reduce each partition to its port arcs and
clock insertion delay, and in the first pass they showed neither of the two
functional misses that flat timing found. Use them for quick runs of the
chip, and flat timing to sign off.

Estimates
---------

The kit's ``fakeregfile_128x64`` has a Liberty view at the typical corner
only, and no layout. Every corner uses that one view, and the partition
constraints derate the register files by 10% (0.90 early, 1.10 late) on top
of the 5% of on-chip variation. These figures therefore rest on the model
and are estimates:

* every slack of a path that starts or ends at a register file, in S4 and
  S5, in the partitions' timing views and in flat timing
* the power, which counts each register file at a fixed 5 mW, and the part
  of the IR drop that comes from it
* the layout inside the register files, which are empty cells in the GDS

Put in the real memory's views at every corner, and its layout, and time
and check the block again before you sign the chip off.
