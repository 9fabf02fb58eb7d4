In-order delivery unit: specification
=====================================

The in-order delivery unit (IOD) passes frame descriptors from 32 ingress
ports to the central buffer manager of a 64-port 64GFC Fibre Channel director.
When the route processor moves a destination to a new egress port, the unit
holds the destination's new-path descriptors, for each ingress port, until
every frame that the port had already queued toward the old egress port has
left the switch. The director carries two units, one for each 32-port half.

The unit is built in ASAP7 and runs at 937.5 MHz. Its memories are the kit's
``fakeregfile_128x64`` (one read and one write port, 128 words of 64 bits).
Ports and registers are listed in the interface document. This document
gives the behaviour that the RTL, the reference model and the testbench
follow.

Levels
------

==========  =========  ==============================================  =======  ======
Level       Kind       Instances, west to east                         Cells    Macros
==========  =========  ==============================================  =======  ======
iod_slice   partition  u_slice0, u_slice1, u_slice2, u_slice3          22,000   3
iod_drain   partition  u_drain                                         20,000   8
iod_top     top        one, with the partitions between its regions    10,000   0
==========  =========  ==============================================  =======  ======

Slice s serves unit ingress ports 8s to 8s+7. Its descriptor interface
carries all eight ports, one descriptor a cycle, and the descriptor's source
field names the port. Unit ingress port i is on slice ``i[4:3]`` as slice port
``i[2:0]``.

``TABLE_ENTRIES`` (T) is 8 in ``iod_pkg``; 4 to 16 are accepted.

Route change sequence
---------------------

A route change moves the destinations that entry t matches from t's old
egress port to its new one. Normal operation is as follows.

1. The route processor writes ENTRY_VALUE, ENTRY_MASK and ENTRY_PORTS of an
   idle entry t.
2. The route processor writes ARM t. The top refuses it if t is not idle, if
   an active entry has the same old egress port, or, unless
   ``CONTROL.allow_overlap`` is set, if t's value and mask overlap an active
   entry a, that is ``((value_t ^ value_a) & mask_t & mask_a) == 0``.
   Otherwise the top broadcasts ARM t, starts t's hold timer, and answers
   OKAY once ARM t is in force in every slice. From then on each slice holds,
   for every port p, the descriptors from p whose first matching active entry
   is t and whose egress port is t's new port.
3. The route processor switches its lookup to the new route, and waits until
   the slices have accepted every descriptor that the old route produced.
   It need not wait for the lookup to empty: new-route descriptors may keep
   arriving.
4. The route processor writes SNAPSHOT t. The top broadcasts it once u_drain
   has no other pending snapshot. Each slice takes the SNAPSHOT into its
   descriptor stream as a marker, so that the marker reads the enqueue counts
   after every descriptor accepted before it has been counted. It sends the
   counts of its eight ports toward the old egress port to u_drain in two
   beats.
5. u_drain arms the 32 pairs (ingress port, old egress port). A pair's
   remaining count is the snapshot minus the pair's departure count, taken as
   a signed 16-bit number. The pair is drained when its remaining count is
   zero or less, which is tested at arming and at every departure of the
   pair. A drained pair sends a drained event (port, t) to its slice.
6. On drained (p, t) the slice releases queue (p, t) in order. Descriptors of
   (p, t) that arrive meanwhile join the tail. The hold of (p, t) ends when
   its queue is empty.
7. Entry t completes when u_drain has reported the snapshot armed and no
   slice holds any port of t. It is then idle.

The hold timer counts from the ARM. When it expires before t completes, the
top aborts t: it sets ``ERROR.timeout`` and sends CANCEL t to u_drain. u_drain
waits for any snapshot beats of t still to come from the slices, discards
them, clears t's armed pairs, sends drained (p, t) for all 32 ports at once
and reports the cancel done. The slices release the queues of t as in step 6.
t stays active, and keeps matching, until the cancel is done and no slice
holds any port of t. It is then idle. An abort delivers the held frames out
of order with the old path, which the error tells the route processor.

Entry states
~~~~~~~~~~~~

=====  ==============  ==============================================================
Code   State           Meaning
=====  ==============  ==============================================================
0      idle            Takes no part in the match; its registers can be written
1      armed           ARM is in force; SNAPSHOT not yet written
2      snapshot_wait   SNAPSHOT written; waiting for u_drain's pending slot
3      snapshot_sent   SNAPSHOT broadcast; waiting for the armed report
4      draining        Armed in u_drain; waiting until no slice holds a port of t
5      cancelling      CANCEL sent; waiting for u_drain's report
6      releasing       Cancel done; waiting until no slice holds a port of t
=====  ==============  ==============================================================

Assumptions about the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The frames of one pair (ingress port, egress port) depart in the order in
  which they were enqueued.
* Fewer than 2^15 frames of one pair are in flight between enqueue and
  departure.
* Each departure link is idle in at least one cycle of every 32.
* The route processor follows the sequence above and writes SNAPSHOT t only
  after the slices have accepted the last descriptor routed by t's old route.
* The buffer manager is reset with ``core_rst_n``, so that no frame counted
  before a core reset departs after it.

Slice
-----

Descriptor pipeline
~~~~~~~~~~~~~~~~~~~

An unheld descriptor passes four registers. Counting the cycle in which it is
taken on ``descriptor_in`` as cycle 0, it is on ``enqueue_out`` in cycle 4
whenever ``enqueue_out_ready`` has been high, against the limit of 5.

=======  =================  ==================================================================
Cycle    Register           Work
=======  =================  ==================================================================
0        input skid         Descriptor taken on the pins, or the SNAPSHOT marker inserted
1        match              Ternary compare of the D_ID against every active entry
2        decision           First match, multiple-hit flag, hold decision, release arbitration
3        output skid        Two-entry buffer that drives ``enqueue_out``
4        pins               ``enqueue_out_valid`` high
=======  =================  ==================================================================

Every interface uses valid and ready: a transfer takes place in a cycle in
which both are high. Outputs are driven from registers. ``descriptor_in_ready``
is registered and backed by a two-entry skid buffer, and
``enqueue_out_ready`` only pops the output skid buffer, so that no path runs
from one port to another.

Match and hold decision
~~~~~~~~~~~~~~~~~~~~~~~

Entry t matches a D_ID when ``((d_id ^ value_t) & mask_t) == 0`` and t is
active in the slice. The first matching entry is the one of lowest index, as
a ternary CAM gives its first match (Bandi et al., *Hardware Acceleration of
Database Operations Using Content-Addressable Memories*, section 2). Two or
more matches raise ``status_multiple_hit`` for one cycle; the first match
still decides.

A descriptor from port p whose first match is t is held when its egress port
is t's new port and pair (p, t) is held. It then joins the tail of queue
(p, t). Every other descriptor passes.

An entry is active in a slice from the ARM until none of its ports is held.
ARM t sets held for all eight ports of t.

Held store
~~~~~~~~~~

Queue (p, t) for each port and entry, 8T in all, is a linked list in a store
of 128 rows. The store is two ``sram_1r1w_128x64`` side by side; a row holds
the 96-bit descriptor. The links (128 x 7 bits), each queue's head and tail,
and the free list are registers, so that all 128 rows serve any queue.

``descriptor_in_ready`` is high only while the free rows outnumber the
descriptors accepted that have not yet passed the decision. An accepted
descriptor therefore always finds a row, the pipeline never waits for a row,
and a SNAPSHOT marker can always pass. With held traffic alone, exactly 128
descriptors are accepted before ready stays low. ``status_full`` is high
while this rule holds ready low.

Release
~~~~~~~

A drained event (p, t) for a held pair marks it released. A released queue
that is not empty sends its head to the output, oldest first. A released pair
whose queue is empty, with no append in the same cycle, is no longer held. A
drained event for a pair that is not held is ignored.

Unheld descriptors and markers take the output before released descriptors.
Released descriptors use the cycles that the pipeline leaves free, among them
the cycle of every held descriptor. Released queues take turns round robin.

When an append and a release of one queue fall in one cycle, both take
place: the appended descriptor becomes the tail and the released one leaves.

Enqueue counter
~~~~~~~~~~~~~~~

One ``sram_1r1w_128x64`` holds a 16-bit count for each pair (slice port,
egress port). Row ``{egress port, p[2]}`` holds the counts of ports with that
bit 2, the count of port p in bits ``16*p[1:0]+15`` to ``16*p[1:0]``. A count
is incremented when its descriptor transfers on ``enqueue_out``. The update is
a read, an increment and a write in three cycles, with forwarding from the
two younger stages, so that each update sees the one made a cycle before. A
count wraps at 2^16.

SNAPSHOT marker
~~~~~~~~~~~~~~~

SNAPSHOT t on the table bus makes the slice drop ``descriptor_in_ready`` for
two cycles and put a two-slot marker into the input skid buffer behind every
descriptor already accepted. The marker passes the match and decision
registers in order. Once every descriptor ahead of it has transferred on
``enqueue_out``, it reads rows ``{old port, 0}`` and ``{old port, 1}`` through
the counter pipeline and sends them as beats 0 and 1 on the snapshot bus. The
marker neither waits for a free row nor delays an unheld descriptor while
``enqueue_out_ready`` is high.

Drain engine
------------

Bank k holds the pairs of egress ports 8k to 8k+7 in its own
``sram_1r1w_128x64``. Row ``{egress port [2:0], ingress port [4:1]}`` holds
the two ingress ports of that row, each with a 16-bit departure count and a
16-bit remaining count: ingress port with bit 0 clear in bits 31 to 0
(departures in 15 to 0), the other in bits 63 to 32. Which pairs are armed,
and for which entry, is kept in registers.

==========  ==================  ====================================================
Cycle       Stage               Work
==========  ==================  ====================================================
0           input               Notice registered from ``departure_*``
1           read                Memory read of the row
2           update              Counts updated, with forwarding; pending rows armed
3           write-back          Row written; drained test
4           event               Drained events registered on ``drained_event``
==========  ==================  ====================================================

Every notice increments its pair's departure count. If the pair is armed, its
remaining count is decremented, and the pair drains when it reaches zero or
less.

u_drain holds one pending snapshot: the entry, its old egress port and 32
counts, with the beats received so far. A row of the old egress port's bank
is armed once its beat has arrived: in the update stage of a notice that
reads the row, or else in a cycle in which the bank's link carries no notice.
A notice never waits. When all 16 rows are armed, u_drain raises
``status_armed`` and the pending slot is free. The top sends the next
SNAPSHOT only after that, or after a cancel of the pending entry is done.

CANCEL t clears t's armed pairs and stops any arming of t. If the pending
snapshot is t's, u_drain waits for all eight beats, discards them and frees
the slot. It then sends drained for all ports of t in one cycle and raises
``status_cancel_done``.

Departure notices are ignored from the cycle ``core_rst_n`` reaches u_drain
until its sweep ends.

Top
---

The top holds the AXI4-Lite slave, the register file, the sequencer, the hold
timers, the table broadcast, the stations and the reset registers. The slave
and its request and response registers use ``axi_clk``; everything else uses
``core_clk``. Requests and responses cross between the clocks by a
four-phase handshake on timed paths, which works in either phase of
``axi_clk``.

One command a cycle leaves on the table bus, carrying every field of its
entry. Snapshots are sent one at a time, and cancels one at a time.

Stations
~~~~~~~~

Every bus between the top and a partition is registered by a station beside
the partition's pins. The buses between u_drain and an end slice have a
second station. ``table_`` and ``status_`` run in the north band and
``drained_`` in the south band.

Clocks
------

=============  ============  ==========================================================
Clock          Period        Source
=============  ============  ==========================================================
``core_clk``   1.066667 ns   Port ``core_clk``
``axi_clk``    2.133333 ns   Port ``axi_clk``, generated from ``core_clk`` divided by 2
``scan_clk``   10 ns         Ports ``core_clk`` and ``axi_clk`` in shift mode
=============  ============  ==========================================================

Resets
------

Both resets are synchronous, active low, and arrive synchronized to their own
clock. ``core_rst_n`` must be low for at least 2 ``core_clk`` cycles, and
``axi_rst_n`` for at least 1 ``axi_clk`` cycle.

``core_rst_n`` clears every control register of the partitions and of the
top's core side, the table, the timers and ERROR. The slices and u_drain then
sweep their counter memories to zero in 128 cycles. ``descriptor_in_ready``
stays low, departure notices are ignored, and the AXI slave holds
``axi_awready`` and ``axi_arready`` low, until every sweep has ended. An AXI
request that was in progress when ``core_rst_n`` fell is answered SLVERR.

``axi_rst_n`` clears the AXI slave alone. A request in progress is dropped
without a response; the core finishes any operation that it had started.
``axi_awready`` and ``axi_arready`` stay low while ``axi_rst_n`` is low.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

Eight 64GFC ports of minimum-size frames offer 907 million descriptors a
second to a slice. At 937.5 MHz the slice takes one descriptor a cycle, so
907 / 937.5 = 96.7% of its cycles carry descriptors and 3.3% are left. A
route change costs two slots in every slice for its SNAPSHOT marker, so the
margin holds while route changes come no more often than one in 67 cycles
(71 ns) on average. A route change takes five register writes, each a full
AXI4-Lite round trip across the clock crossing, and its SNAPSHOT waits for
the previous one to be armed. Released descriptors need no slot of their own,
because each held descriptor leaves its output cycle free.

Latency
~~~~~~~

An unheld descriptor takes 4 cycles from ``descriptor_in`` to
``enqueue_out``, against the limit of 5. The spare cycle is not spent: the
marker is inserted into slots that ``descriptor_in_ready`` leaves empty, and
released descriptors yield to unheld ones.

A drained event passes the five stages of u_drain, the station beside u_drain
and the station beside the slice on the buses to the end slices, and the
slice's input register. It reaches the slice's input register 8 cycles after
its notice enters u_drain (7 for the inner slices), against the limit of 10.

Held store
~~~~~~~~~~

At one descriptor a cycle, the 128 rows last 137 ns of new-path traffic for
one slice. A route processor that writes SNAPSHOT later than that fills the
store, and the slice then takes no descriptor until rows are released. The
ready rule keeps a row for every descriptor already accepted, so that the
marker still passes and the route change completes.

Counts
~~~~~~

Counts are 16 bits and wrap. A remaining count is the difference of two
counts taken as a signed number, which is right while fewer than 2^15 frames
of a pair are in flight.

Floorplan
---------

The unit is a strip of about 593 x 100 um, north up, between ingress route
lookup on the north and the buffer manager on the south. The partitions stand
in one row between a north band and a south band, each 10 um high.

==============  ================  =============  =====================================================
Region          x (um)            y (um)         Contents
==============  ================  =============  =====================================================
south band      2 to 591          2 to 12        enqueue_out and departure buffers, ``drained_`` stations
top control     2 to 42           12 to 88       AXI slave, registers, sequencer, timers
u_slice0        47 to 147         12 to 88       partition, R0
u_slice1        152 to 252        12 to 88       partition, R0
u_drain         257 to 381        12 to 88       partition, R0
u_slice2        386 to 486        12 to 88       partition, R0
u_slice3        491 to 591        12 to 88       partition, R0
north band      2 to 591          88 to 98       descriptor_in buffers, clock trunk, ``table_``, ``snapshot_`` and ``status_`` stations
==============  ================  =============  =====================================================

The partitions own M1 to M6, so the top cannot route east to west over
them. Every top bus runs in a band. At 8 entries the north band carries the
table bus (about 70 wires), the snapshot buses (about 270) and the status
buses (about 50), and the south band the drained buses (256). A 10 um band
offers about 360 tracks on M4 and M6 together.

These outlines are a first cut. At RTL freeze each partition's outline is set
from its placed cell and macro area at 52% utilization, and the strip is
recomputed.
