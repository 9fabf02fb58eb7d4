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

==========  =========  ==============================================  =============  ======
Level       Kind       Instances, west to east                         Planned cells  Macros
==========  =========  ==============================================  =============  ======
iod_slice   partition  u_slice0, u_slice1, u_slice2, u_slice3          22,000         3
iod_drain   partition  u_drain                                         20,000         8
iod_top     top        one, with the partitions between its regions    10,000         0
==========  =========  ==============================================  =============  ======

Slice s serves unit ingress ports 8s to 8s+7. Its descriptor interface
carries all eight ports, one descriptor a cycle, and the descriptor's source
field names the port. Unit ingress port i is on slice ``i[4:3]`` as slice port
``i[2:0]``.

``TABLE_ENTRIES`` (T) is 16 in ``iod_pkg``, chosen by trial synthesis within
the accepted range of 4 to 16. An entry number therefore takes 4 bits, and a
slice keeps 8T = 128 queues.

RTL freeze
----------

The RTL was frozen as of commit dcb769e for releases 1.0 and 1.1. Release
1.2 lifts the freeze for one change alone, the store full error and the
register map's revision (Store full error, below), which touches
``rtl/top/iod_register_file.sv`` and no partition. The RTL is frozen again
as of the commit that makes that change, which the README names. A later
change to it must give its reason in its commit: a sign-off or run report, a
design review finding or a failing test.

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
5      cancelling      Aborted; CANCEL queued or sent, waiting for u_drain's report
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
* The buffer manager gives one departure notice for every frame that the
  unit enqueued, a frame that it discards included.
* The buffer manager and the route lookup are reset with ``core_rst_n``, so
  that no frame counted before a core reset departs after it, and no
  descriptor lost in a core reset is missed.

Cycle numbers
-------------

Timing counts ``core_clk`` cycles. Cycle n begins at rising edge n, and a
signal in cycle n is sampled at edge n+1, so a register shows its new value
one cycle after its inputs. A partition's figures count at its own pins. The
stations between the partitions and the top are listed under Top.

Slice
-----

Descriptor pipeline
~~~~~~~~~~~~~~~~~~~

An unheld descriptor taken on ``descriptor_in`` in cycle 0 is on
``enqueue_out`` in cycle 4 when nothing ahead of it is waiting.

=====  =================  ==================================================================
Cycle  Descriptor is in   Work in the cycle
=====  =================  ==================================================================
0      the pins           Taken while ``descriptor_in_valid`` and ``descriptor_in_ready`` are high
1      input buffer       D_ID compared against every entry in force
2      match register     Hold decision: appended to its queue, or passed on
3      decision register  Moved into the output buffer
4      output buffer      ``enqueue_out_valid`` high; the transfer starts the count update
=====  =================  ==================================================================

The input and output buffers hold two entries each. Every interface uses
valid and ready, and a transfer takes place in a cycle in which both are
high. ``enqueue_out_valid`` and its data stay unchanged until the transfer,
except across a core reset. The route lookup may change or drop
``descriptor_in_valid`` before a transfer. Outputs are driven from
registers, and no path runs from one port to another.

``descriptor_in_ready`` is a register. It is high in cycle k only if all of
these hold:

* ``status_sweep_done`` was high in cycle k-1 and ``table_enable`` in k-2.
* No marker beat is waiting for its slot.
* The second entry of the input buffer will be empty in cycle k.
* The held store keeps a row for the descriptor (see Held store).

Backpressure reaches the input through the buffers. With
``enqueue_out_ready`` held low from before the first of them, a slice takes
six unheld descriptors before ``descriptor_in_ready`` stays low, and it never holds
more than six, counting every stage and buffer from the input to the
output.

Match and hold decision
~~~~~~~~~~~~~~~~~~~~~~~

Entry t matches a D_ID when ``((d_id ^ value_t) & mask_t) == 0`` and t is
active in the slice. The first matching entry is the one of lowest index, as
a ternary CAM gives its first match (Bandi et al., *Hardware Acceleration of
Database Operations Using Content-Addressable Memories*, section 2). A
descriptor that matches two or more entries raises ``status_multiple_hit``
for one cycle, in cycle 3 of the table above, once for each such
descriptor. The first match still decides.

A descriptor from port p whose first match is t is held when its egress port
is t's new port and pair (p, t) is held. It then joins the tail of queue
(p, t). Every other descriptor passes.

ARM t on the table pins in cycle X loads entry t and sets held for all eight
ports of t at the end of X, and ``status_busy[t]`` is high from X+1. A
descriptor is matched in the cycle in which it leaves the input buffer,
against the entries in force in that cycle. Every descriptor taken from cycle
X on is therefore subject to t, and an earlier one only if it is still in the
input buffer in X+1. The hold decision is taken in the descriptor's first
cycle in the match register. A passed descriptor that waits there for the
decision register keeps that decision, also when its entry is armed again
meanwhile. An entry is active in a slice until none of its ports is held. The
slice ignores CANCEL.

Held store
~~~~~~~~~~

Queue (p, t) for each port and entry is a linked list in a store of 128 rows.
The store is two ``sram_1r1w_128x64`` side by side, and a row holds the
96-bit descriptor. The links (128 x 7 bits), each queue's head and tail, and
the free list are registers, so that all 128 rows serve any queue.

The slice counts spare rows: the free rows less the descriptors that have
been accepted and have not yet passed the hold decision. The count is 128
after reset, and ready is high only while it is at least 1. An accepted
descriptor therefore always finds a row, the pipeline never waits for a row,
and a SNAPSHOT marker can always pass.
With held traffic alone, exactly 128 descriptors are accepted before ready
stays low. ``status_full`` is registered in the same cycle as ready and is
high while this rule holds ready low.

Release
~~~~~~~

A drained event on the pins in cycle D is registered in D+1 and marks pair
(p, t) released if it is held. The first released descriptor is on
``enqueue_out`` in D+4 at the earliest. A drained event for a pair that is not
held is ignored.

Unheld descriptors and markers take the output before released descriptors.
Released descriptors use the cycles that the pipeline leaves free, among them
the cycle of every held descriptor. Released queues take turns round robin,
one descriptor a turn, in the order of their ``drained_event`` bits. After a
queue is chosen, the queues above it come first. A chosen queue keeps its
turn until a free cycle issues its head. A chosen queue of one row sits out
the choice made while its row issues, even when a descriptor is appended to
it in that cycle.

Because unheld descriptors come first, a released queue shortens only in
cycles in which the input carries no unheld descriptor. While every input
cycle carries a descriptor and the destination's traffic keeps arriving, each
held arrival frees exactly one release, and the queue keeps its length. It
empties in the cycles that the input leaves idle, about 3.3% of them at 907
million descriptors a second, or faster when the lookup sends less.

A pair stops being held at the end of the first cycle, after its last
release, in which its queue is empty and nothing is appended to it. With an
empty queue, a drained event on the pins in D ends the hold at the end of
D+1. ``status_busy[t]`` falls in the cycle after the last held port of t
stops being held, so in D+2 for an empty queue.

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

SNAPSHOT t on the table pins in cycle X puts a two-beat marker into the
descriptor stream behind every descriptor taken up to and including cycle X.
With the pipeline flowing, it runs as follows.

===========  ====================================================================
Cycle        Event
===========  ====================================================================
X+1, X+2     ``descriptor_in_ready`` low, longer while the input buffer is full
X+1, X+2     Beats 0 and 1 enter the input buffer at the end of the cycle, if it has room
X+5, X+6     Beats 0 and 1 at the head of the output buffer, ``enqueue_out_valid`` low
X+7, X+8     Beats 0 and 1 on the snapshot bus (``snapshot_valid`` high)
===========  ====================================================================

Each beat holds the head of the output buffer for one cycle and then leaves
without waiting for ``enqueue_out_ready``. There it reads row
``{old port, b}`` for beat b through the counter pipeline, and it is on the
snapshot bus 2 cycles later. The counts therefore include every descriptor
that transferred on ``enqueue_out`` ahead of the marker: every unheld
descriptor taken up to and including cycle X, and every released descriptor
that left before it. The marker neither waits for a free row nor delays an
unheld descriptor while ``enqueue_out_ready`` is high.

Reset and sweep
~~~~~~~~~~~~~~~

Let r be the first cycle in which the slice's ``core_rst_n`` pin is high.
The counter rows 0 to 127 are written to zero in cycles r to r+127, and
``status_sweep_done`` is high from r+128. ``descriptor_in_ready`` can rise
from r+129. Because ready is a register, the slice's own
``descriptor_in_ready`` is still high in the first cycle in which the pin is
low. The top gates it with the pin, so the unit takes no descriptor while a
slice's reset pin is low (Core reset).

The reset clears the valid bits of every stage, the held, released and
occupied bits of the queues, the spare count and the free list. The queue
heads and tails, the links, the release candidate and the single-row flags
are not reset. They are read only under valid or occupied bits that the reset
clears, and the sweep sets the links.

Drain engine
------------

Bank k holds the pairs of egress ports 8k to 8k+7 in its own
``sram_1r1w_128x64``. Row ``{egress port [2:0], ingress port [4:1]}`` holds
the two ingress ports of that row, each with a 16-bit departure count and a
16-bit remaining count: ingress port with bit 0 clear in bits 31 to 0
(departures in 15 to 0), the other in bits 63 to 32. A bank keeps in
registers which of its rows are armed and which entry owns each of its eight
egress ports, taken from the SNAPSHOT command. A pair of an armed row is armed
exactly while its remaining count is above zero: arming leaves a pair that
drains at once at zero or below, and a drain leaves it at zero. A drained pair
therefore drains once for each arming. Each bank reports at most the two pairs
of one row in a cycle, as an entry, a row and two valid bits, and the centre
decodes the eight reports and any cancel into ``drained_event``.

A notice on ``departure_*`` in cycle n that drains its pair gives the drained
event on ``drained_event`` in exactly n+5.

=====  ==================  ====================================================
Cycle  Stage               Work
=====  ==================  ====================================================
n      pins                Notice on ``departure_*``
n+1    input               Notice, or else an arming operation, sent to the memory
n+2    read                Row read, with forwarding
n+3    update              Counts updated, with forwarding; pending rows armed; drained test
n+4    write-back          Row written; compact drained report
n+5    event               Drained events on ``drained_event``
=====  ==================  ====================================================

Every notice increments its pair's departure count. If the pair is armed, its
remaining count is decremented, and the pair drains when it reaches zero or
less. An unarmed pair counts the departure only.

Arming
~~~~~~

SNAPSHOT t on the table pins opens the pending slot with entry t and the old
egress port from ``table_old_port``. Beats are accepted from 2 cycles after
the SNAPSHOT on the table pins until the slot is freed. ARM does not concern
u_drain.

Only the old egress port's bank arms, at most one row a cycle. A row can be
armed once its beat has arrived, in one of two ways:

* In the update stage of a notice that reads the row. A notice on the pins
  in n arms its row in n+3, if the row's beat was on the snapshot pins by
  n+2.
* By an arming operation, which enters the input stage in a cycle in which
  the link's input register holds no notice. The lowest free row goes first.
  A row that a notice will arm stays free up to that notice's update stage,
  so an arming operation can be spent on it and arm nothing.

A notice never waits. ``status_armed`` pulses 2 cycles after the update stage
that arms the last of the 16 rows, in the same cycle as any drained events of
that arming, and the slot is then free. With the link idle, the last beat's
two rows make ``status_armed`` come 6 cycles after that beat is on the pins.
Because every link is idle at least once in 32 cycles, arming ends within
about 512 cycles of the last beat.

CANCEL
~~~~~~

CANCEL t on u_drain's table pins in cycle S stops the arming of t from S+2.
An update stage in S+1 or earlier still arms its row, and none later does.
If the pending snapshot is t's, u_drain waits for all eight beats, discards
them and frees the slot. It carries the CANCEL out in S+2, or in the cycle
after the last awaited beat is on the pins if that is later, and clears t's
armed pairs in that cycle. Until then they drain on their departures as
usual. An arming of t in that cycle does not take effect, and a row is armed
only if it is still unarmed in that cycle, so no pair drains twice.
``status_cancel_done`` pulses, and ``drained_event`` carries (p, t) for all
32 ports, in the next cycle: S+3, or 2 cycles after the last awaited beat on
the pins if that is later.

Departures on t's pairs after the CANCEL is carried out are still counted,
but no pair of t drains until t is armed again, also when another entry arms
a row of the same bank or another bank arms the same low port number.

Sweep
~~~~~

Let r be the first cycle in which u_drain's ``core_rst_n`` pin is high. The
bank rows are written to zero in cycles r to r+127, and
``status_sweep_done`` is high from r+128. A notice counts only if
``status_sweep_done`` is high in the cycle in which the notice is on the
pins. Every count therefore starts at zero after a core reset, the row that a
bank wrote last before the reset included.

Top
---

The top holds the AXI4-Lite slave, the register file, the sequencer, the hold
timers, the table broadcast, the stations and the reset registers. The slave
and its request and response registers use ``axi_clk``, and everything else
uses ``core_clk``. Requests and responses cross between the clocks by a
four-phase handshake on timed paths, which works in either phase of
``axi_clk``.

Stations
~~~~~~~~

Every bus between the top and a partition is registered by a station beside
the partition's pins. The buses between u_drain and an end slice have a
second station beside u_drain. ``table_``, ``snapshot_`` and ``status_`` run
in the north band and ``drained_`` in the south band.

==========================  ===============  ========  ========  =======  ========  ========
Bus                         From             u_slice0  u_slice1  u_drain  u_slice2  u_slice3
==========================  ===============  ========  ========  =======  ========  ========
``core_rst_n``              reset register   1         1         1        1         1
``table_``                  table register   1         1         1        1         1
``snapshot_``               slice            2         1                  1         2
``drained_``                u_drain          2         1                  1         2
``status_``                 partition        1         1         1        1         1
==========================  ===============  ========  ========  =======  ========  ========

The top registers each status bus once more as it receives it. A status on
a partition's pins in cycle b is in the receive register in b+2, which
``STATUS.store_full`` shows. The entry states, the other STATUS bits and
ERROR change in b+3.
``table_enable`` is ``STATUS.ready`` carried on the table bus.

Commands
~~~~~~~~

The table register carries one command a cycle, with every field of its
entry. ARM goes first, then CANCEL, then SNAPSHOT. AXI cycle n and its first
``core_clk`` cycle c0 are defined with the response latencies in the
interface document.

* ARM t is checked in c0+1 to c0+4 and is in the table register in
  e = c0+5, when the entry turns armed and its timer starts. It is on the
  table pins in e+1, so every descriptor taken from e+1 on is subject to t.
  An earlier one is subject to t only if backpressure keeps it in the input
  buffer until e+2, so a testbench that applies backpressure must accept
  either outcome for it. The slices' busy bits for t reach the sequencer
  from e+4.
* SNAPSHOT t is in the table register in s = c0+3 when the pending slot and
  the table bus are free. Otherwise it waits in snapshot_wait. The next
  SNAPSHOT is in the table register 4 cycles after ``status_armed`` on
  u_drain's pins, or 4 cycles after ``status_cancel_done`` of the pending
  entry. With the pipelines flowing and the old port's link idle,
  ``status_armed`` comes in s+29.
* CANCEL goes to one aborted entry at a time, the lowest first. The next
  CANCEL is in the table register 4 cycles after ``status_cancel_done`` on
  u_drain's pins.

An entry turns draining 3 cycles after ``status_armed`` on u_drain's pins,
and releasing 3 cycles after ``status_cancel_done``. It turns idle 3 cycles
after ``status_busy`` of the last slice that held a port of it falls. Its
busy bits are seen from e+4 and its SNAPSHOT leaves no earlier than e+12, so
completion never acts on status from before the ARM.

An aborted entry must not turn idle while one of its forced drained events is
still on its way, because a slice whose ports were released before the cancel
is not busy and would not hold the entry back. The forced events are on every
slice's pins by d+2, where d is the cycle of ``status_cancel_done`` on
u_drain's pins. The entry turns idle no earlier than d+4, and an ARM of it is
on a slice's table pins no earlier than 2 cycles after that, so every forced
event of one use reaches its slice before the ARM of the next.

Hold timeout
------------

``TIMEOUT`` counts in units of 1024 ``core_clk`` cycles. Values of 1 to 65,535
give 1,024 cycles (1.09 us) to 67,107,840 cycles (71.6 ms), and 0 stops the
timers. The reset value of 64 units is 65,536 cycles, or 69.9 us.

Each entry has its own timer, which works as follows.

==============================================  ===================
Entry state                                     Timer
==============================================  ===================
idle                                            Cleared
armed, snapshot_wait, snapshot_sent, draining   Counts while ``TIMEOUT`` is not 0
cancelling, releasing                           Holds its count
==============================================  ===================

``TIMEOUT`` = 0 holds every count without clearing it. The entry expires when
its count reaches 1024 x ``TIMEOUT``. With ARM in the table register in
cycle e and ``TIMEOUT`` steady and not 0, the entry turns cancelling in
e + 1024 x TIMEOUT + 2, ``ERROR.timeout`` is set in the next cycle, and CANCEL
is in the table register in e + 1024 x TIMEOUT + 4 when the table bus and
u_drain's cancel are free. A ``TIMEOUT`` written below a count already
reached expires the entry at once, and the entry turns cancelling in c0+3 of
that write (c0 as in the interface document).

An abort sends the entry to cancelling, sets ``ERROR.timeout`` and queues
CANCEL t. A SNAPSHOT of t that is still waiting is answered SLVERR.

A SNAPSHOT of an entry that has already expired is refused like any SNAPSHOT
of an entry that is not armed: SLVERR two cycles after the write, with
``ERROR.snapshot_state`` set as well as ``ERROR.timeout``. A SNAPSHOT that
waits for the pending slot when its entry expires is answered SLVERR no
earlier than 3 cycles after the entry turns cancelling, and sets only
``ERROR.timeout``. A SNAPSHOT due in the table register in the cycle in which
its entry turns cancelling counts as waiting. It is not sent, and it is
answered as one aborted while it waits.

Where requests meet
-------------------

=================================================  ==============================================================================
Case                                               Outcome
=================================================  ==============================================================================
Two drained events for one pair in one cycle       u_drain merges them into one bit, and the slice releases the pair once.
ARM t and a drained event (p, t) at a slice        ARM wins over an event that is on the drained pins in the cycle before ARM. An event in ARM's cycle or later acts on the new hold. The top never arms an entry with events in flight.
ARM and a departure on one pair                    No interaction. ARM does not reach u_drain, and the departure is counted.
A departure and the arming of its row              Both in one update. The departure is counted before the remaining count is formed.
An append and a release of one queue               Both take place. The appended descriptor becomes the tail and the released one leaves.
AXI write to ENTRY_* of an active entry            SLVERR, ``ERROR.entry_write``, no change. The state is taken in c0.
CANCEL t and drained events of t                   Events before the cancel are sent as usual, and one in its cycle merges with it. No event of t follows ``status_cancel_done``.
Completion and expiry in one cycle of draining     Completion wins, with no error.
A read and a write arriving together               The write goes first (see the interface document).
A new ERROR event and its write-1-to-clear         The bit stays set.
A store full and a write-1-to-clear of bit 9       The bit stays set while ``STATUS.store_full`` is high in c0 (Store full error gives the cycles around a store that fills).
=================================================  ==============================================================================

Unexpected messages
~~~~~~~~~~~~~~~~~~~

The top never sends these, but the partitions treat them as follows.

=================================================  =================================================================
Message                                            Outcome
=================================================  =================================================================
Snapshot beat with no pending snapshot             Ignored
Snapshot beat of another entry than the pending    Ignored
Beat that repeats one already received             Overwrites its counts. Rows already armed stay armed.
SNAPSHOT while another snapshot is pending         Replaces the pending snapshot and starts again
CANCEL while another CANCEL waits for beats        Replaces the waiting one, which is never reported
Table command code 3                               Ignored by every partition
SNAPSHOT at a slice before its marker has entered  Restarts the marker
=================================================  =================================================================

Clocks
------

=============  ============  ==========================================================
Clock          Period        Source
=============  ============  ==========================================================
``core_clk``   1.066667 ns   Port ``core_clk``
``axi_clk``    2.133333 ns   Port ``axi_clk``, generated from ``core_clk`` divided by 2
``scan_clk``   10 ns         Ports ``core_clk`` and ``axi_clk`` in shift mode
=============  ============  ==========================================================

Clock trunk
~~~~~~~~~~~

Nearly nine registers in ten sit inside the partitions, behind their own
trees. A partition's timing view gives that tree as 168 to 199 ps at SS from
the clock pin to its registers (the views' minimum and maximum clock tree
path at the 15 ps slew that a leaf gives the pin), 119 to 143 ps at TT and
about 91 to 113 ps at FF. The top's trunk therefore delivers ``core_clk`` to
the five partition pins at one arrival, and hangs the top's own registers
(the stations of each column and the control region) on taps that arrive
later by the difference between that tree and the builder's trees below the
taps. The trunk starts at the ``core_clk`` port over the middle of the drain
engine, 2 um west of its clock pin, and runs along the north band above the
stations' rows.

The trunk is a binary tree whose branches of one level are about equally
long. The pins stand about 125 um apart (x = 108.1, 230.4, 356.7, 483.9 and
606.2 um), so a node over each pair of neighbouring pins and a node over each
half of the strip give every pin the same three branches from the port. The
root's two branches differ by 4.7 um and the pair nodes' by 2.5 um, under
1 ps each. The drain engine's pin is reached from the inner west pair node,
and the outer east pair node drives the two east slices.

=============  =======================  =================  ==========================================
Stage          Cell                     x (um)             Drives, over
=============  =======================  =================  ==========================================
Root           BUFx24_ASAP7_75t_L       354.7 (the port)   two halves, 123.3 and 128.0 um
Half           BUFx16f_ASAP7_75t_L      231.4, 482.7       two pair nodes, 62.2 and 62.4 um
Pair           BUFx16f_ASAP7_75t_L      169.2, 293.5,      leaves, station branches and the control
                                        420.3, 545.1       tap, 61.1 to 63.6 um and 9.2 um down
Leaf           BUFx12f_ASAP7_75t_L, or  each pin           the partition's clock pin, under 2 um
               its SLVT or RVT flavour
               (clock trim)
Delay stages   BUFx2 to BUFx6f (RVT),   beside the tap     as many ahead of each tap as its tree
               BUFx4f_ASAP7_75t_SL                         needs, set after the tree
Tap            BUFx12f_ASAP7_75t_R      beside the leaf    the builder's tree of a column's stations
                                                           or of the control region
=============  =======================  =================  ==========================================

The trunk's nets run on M6 along the band and M7 across it, at twice the
width and spacing. They take about 6 of the north band's tracks beside
u_drain (the root's two branches and the inner pair nodes' branches, at
twice the pitch), and the AXI clock's copy 4 more west of the root, so the
band's busiest cut holds 259 of about 360 tracks. Low-threshold cells carry
the 12 cells from the root to the leaves, which saves about 30 ps at SS
against the regular ones; the clock trim may move a leaf to another
flavour (below).

Each stage is priced from the kit's tables at its load (input slew, the
next stages' pins and the wire at the layers' values) with the constraints'
5% OCV. The late arrival expected at each point, from the timer at
placement, and the partitions' registers' mean arrival midway between early
and late, are these:

===========================================  =========  =========  =========
Point                                        SS (ps)    TT (ps)    FF (ps)
===========================================  =========  =========  =========
Root output                                  38         27         21
Half output                                  89         68         57
Pair output                                  125        94         78
Leaf output, each partition pin              158 +- 3   122 +- 2   103 +- 1
Station tap output, no delay stage           168        129        108
Control region tap output                    168        129        108
Partition registers, mean                    333        248        201
===========================================  =========  =========  =========

The partitions' registers arrive at a mean of about 333 ps at SS: the pin's
150 ps without the late derate and the views' 183 ps midway between their
shortest and longest path. The builder's trees below the taps differ from
one placement to the next: 95 to 150 ps deep at SS for the stations in
release 1.1, 90 to 152 ps on the first 1.0 GHz placement, and 200 ps or so
for the control region. A fixed number of delay stages therefore left the
top's own registers 59.1 ps apart and their mean 17 ps after the
partitions' in release 1.1.

Each tap's delay is therefore set after the tree, from the tree itself
(``flow/scripts/clock_trunk_taps.tcl``). The script aims at the
partitions' registers, each clock pin's arrival at SS plus the midpoint of
its view's shortest and longest clock tree path at the pin's slew, averaged
over the five pins. It finds each tap's registers through the cells that
pass the clock on, counted as the clock report counts them, and adds delay
stages between the tap and its trunk node while the group's mean arrival is
early. Each new stage is kept only if the group, with every stage sized
again from a set of five buffers, comes nearer the aim. A group that is
late with no stage moves up the trunk, a node at a time. On the 1.0 GHz top
(T38) the aim was 349.3 ps, and the six groups took 2 to 5 stages each, 25
in all, and ended within 0.8 ps of each other and 0.2 ps of the aim at the
tree. On the routed layout the clock report gives the top's registers a
mean of 345.6 ps against the unit's 347.2 ps, and a spread of 19.8 ps
between the earliest and latest register's mean arrival.

The builder makes every tree below the taps in one run, as one clock whose
sources are the taps and the leaves, and by latency alone, without the data
paths. It thus balances the registers behind clock gates with the others in
each tap's tree, as it does for a whole clock, and leaves the trunk above the
taps and the single pin below each leaf as they are. Given a list of nets
instead, it builds no tree behind a clock gate that is not listed and does
not balance one that is. With the data paths in view, it spent 160 ps of
skew along the strip.

``axi_clk`` enters beside ``core_clk``. Its 80 registers and 2 clock gates
all stand in the control region. They join the control region's tree while
the builder makes it, so that it balances them with the core registers
beside them. After the tree, each of them moves onto a copy of the core
clock's cells from the port down to its own leaf buffer (root, west half,
west outer pair, the control tap and the builder's cells below it, 11 cells
for the 12 sinks), chained from the ``axi_clk`` port two rows below the
originals. A copy drives one branch and shorter wires where its original
drives several, so each copy is sized, from the port down, to the size and
threshold-voltage flavour at which the clock reaches the copy's loads when
the original's reaches its own, at SS and at FF, on the placement estimates
(``flow/scripts/clock_trunk_axi_size.tcl``). A copy's loads are the next
copies, compared with their originals' inputs, or its AXI sinks, compared on
their mean with the original's loads. The two clocks thus reach the
crossing registers through the same kind of cells and wires at both
corners. The clock trim below sets the copies' last flavours on the routed
wires. The two clocks share no cell, so the
constraints' OCV applies to each whole path and no reconvergence credit is
taken; the crossings are timed with that. The chip must align the two ports'
edges, which the integration notes state.

In shift mode ``scan_clk`` enters at both ports and takes the same trunk,
copy and taps, so every register sees the arrival that it has in functional
mode. At 10 ns only hold matters. Scan chains that cross between AXI and core
registers see the same matched arrivals and no reconvergence credit.

The trunk's inner west pair node drives the leaves of ``u_slice1`` and
``u_drain`` and each other pair node one leaf, so the trunk's geometry
alone leaves the pins some ps apart, by more where the routes of the
branches differ. After detailed routing, ahead of the hold repair, the
clock trim (``flow/scripts/clock_trim.tcl``) extracts the wires and times
them at SS and FF. It gives the five leaves the combination of flavours
(RVT, LVT or SLVT of one cell, which share footprint and pins, so no wire
changes) with the least spread of the pins' late arrivals over both
corners. It then changes the AXI copies' flavours one at a time, each time
taking the change that most reduces the larger of the two corners' offsets
between the AXI registers' mean arrival and that of the core registers they
exchange data with, while one does. The hold repair that follows sees the
trimmed clock.

The leaves give the partition pins 12 to 15 ps of slew at SS. The trees
below the taps aim at 45 ps at the registers (the constraints' limit is
60 ps, checked at every register clock pin at TT by ``make clock-report``,
which also reports SS and FF).

Resets
------

Both resets are synchronous, active low, and arrive synchronized to their own
clock. ``core_rst_n`` must be low for at least 2 ``core_clk`` cycles, and
``axi_rst_n`` for at least 1 ``axi_clk`` cycle.

Core reset
~~~~~~~~~~

``core_rst_n`` passes the top's reset register and then one station to each
partition, so the top's logic sees it one cycle after the port and the
partitions two cycles after. Below, F is the first edge that samples
``core_rst_n`` low and R the first that samples it high, and cycle F+k begins
k edges after F.

==============  ================================================================
Cycle           Event
==============  ================================================================
F-1 and F       ``descriptor_in_ready`` can still be high
F+1             Top logic holds its reset values; partition reset pins low until R
F+1             ``descriptor_in_ready`` low
F+2             Partition registers hold their reset values; valids low
R+1             Top logic runs; partition reset pins high; the sweeps write rows 0 to 127 until R+128
R+129           ``status_sweep_done`` on the partition pins; departure notices count
R+132           ``STATUS.ready``
R+133           ``table_enable`` on the slice pins
R+133 or R+134  ``axi_awready`` and ``axi_arready`` can rise, at the first ``axi_clk`` edge
R+135           ``descriptor_in_ready`` can rise
==============  ================================================================

The top ignores ``status_sweep_done`` for 15 cycles after R, because the
stations still carry status from before the reset.

The core reset clears every control register of the partitions and of the
top's core side: the entry states, the writable registers (entry registers
included, to the reset values in the interface document), the hold timers,
and the pending snapshot and cancel. The sweeps then zero the counter
memories. It does not touch the AXI slave, but ``axi_irq`` falls with the
cleared ERROR. ``ERROR.store_full`` is cleared with the other bits (Store
full error).

The top drives each ``descriptor_in_ready`` as the AND of the slice's ready
register and the station register that drives that slice's reset pin, so it
is low in every cycle in which the pin is low.

Every descriptor that has not transferred on ``enqueue_out`` before F is
lost, among them any taken on ``descriptor_in`` in F-1 and F. A
notice before R+129 has no lasting effect. The buffer manager and the route
lookup must be reset with the unit. The buffer manager must hold
``enqueue_out_ready`` low from F until the cycle after it first samples
``core_rst_n`` high, because with a reset of minimum length a slice can still
offer a descriptor from before the reset in F+1, and a frame taken then would
depart after the sweep without an enqueue count.

Let C be the first ``axi_clk`` edge at or after F+2. A request whose
handshake completes at C, or that the slave has accepted and not yet
answered at C, is answered with SLVERR, and a read with ``axi_rdata`` 0. No
request is accepted after C until ``axi_awready`` and ``axi_arready`` rise
again.

AXI reset
~~~~~~~~~

``axi_rst_n`` clears the AXI slave alone. Below, Q is the first ``axi_clk``
edge that samples it low and A the first that samples it high. From Q to A,
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low and ``axi_rdata`` is 0. ``axi_irq`` is low from Q to
A-1 and samples the interrupt register again at A.

A request that the slave has accepted is always carried out by the core,
because the core takes it before the next ``axi_clk`` edge, but a response
still owed at Q is dropped. From A the slave follows its usual rule, except
that it accepts nothing before the ``axi_clk`` cycle in which the dropped
response would have come, and it may accept in that cycle or the next. After
a SNAPSHOT that waits for the pending slot, that can be long. ``axi_irq``
follows the error bits again from A. ERROR, the table and the entry states
are not affected.

Both resets and power-up
~~~~~~~~~~~~~~~~~~~~~~~~

Apply both resets at power-up, and release ``axi_rst_n`` no earlier than
``core_rst_n``. In cycle F+1 the partitions' table pins carry an unknown value
for one cycle, while their reset pins are low. After both resets no control
output of the top is unknown: ``descriptor_in_ready`` and
``enqueue_out_valid`` from F+2, and the AXI outputs from Q. Applied together
at any other time, each reset acts as described above.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

Eight 64GFC ports of minimum-size frames offer 907 million descriptors a
second to a slice. At 937.5 MHz the slice takes one descriptor a cycle, so
907 / 937.5 = 96.7% of its cycles carry descriptors and 3.3% are left. A
route change costs two slots in every slice for its SNAPSHOT marker. Each
descriptor that a route change holds while no released queue of its slice
waits needs one of the idle input cycles later. The margin holds while
markers and such descriptors together take less than 3.3% of the cycles,
for example one route change in 67 cycles (71 ns) that holds nothing, or one
in 230 cycles that holds at most 5 descriptors in each slice. A route change
takes five register writes, each a full AXI4-Lite round trip across the
clock crossing, and its SNAPSHOT waits for the previous one to be armed.

Latency
~~~~~~~

An unheld descriptor takes 4 cycles from ``descriptor_in`` to
``enqueue_out``, against the limit of 5. The spare cycle is not spent: the
marker is inserted into slots that ``descriptor_in_ready`` leaves empty, and
released descriptors yield to unheld ones.

A drained event passes the five stages of u_drain and the stations of its
bus. For a notice on ``departure_*`` in cycle n that drains an armed pair, the
event arrives as follows, against the limit of 10 cycles to the slice's input
register. A pair that has already drained when its snapshot beat arrives is
not drained by a notice: it drains when its row is armed, within the arming
time given under Arming, and the bound does not apply to it.

==================  =================  ======================  ==================================
Slice               On the slice pins  In the input register   First released descriptor, earliest
==================  =================  ======================  ==================================
u_slice0, u_slice3  n+7                n+8                     n+11
u_slice1, u_slice2  n+6                n+7                     n+10
==================  =================  ======================  ==================================

With several queues released together, a pair's first released descriptor
also waits one cycle for each descriptor that the round robin issues ahead of
it.

Store depth
~~~~~~~~~~~

At one descriptor a cycle, the 128 rows last 137 ns of new-path traffic for
one slice. A route processor that writes SNAPSHOT later than that fills the
store, and the slice then takes no descriptor until rows are released. The
ready rule keeps a row for every descriptor already accepted, so that the
marker still passes and the route change completes.

The store fills in the same way when the old path drains slowly. A
destination with a share x of the slice's traffic fills it once its old path
needs more than 128 / (0.967 x) cycles after the route change to drain. The
slice then takes nothing until rows are released or the hold timeout aborts
the entry.

Store full error
~~~~~~~~~~~~~~~~

``STATUS.store_full`` shows a full store only while it lasts, and software
that polls can miss a stall of a few hundred nanoseconds. From register map
revision 1 (``IDENTITY[15:8]`` = 1; releases 1.0 and 1.1 read 0 there),
``ERROR.store_full`` (bit 9) keeps it, and ``IRQ_ENABLE`` bit 9 lets it raise
``axi_irq``.

Let f be the first cycle in which slice s's ``status_full`` is high on its
pins, that is, the first cycle in which its store keeps no row for another
descriptor (Held store). ``descriptor_in_ready[s]`` is low in f, whether or
not a descriptor is offered. With ``STATUS.ready`` high:

============  ==========================================================================
Cycle         Event
============  ==========================================================================
f             ``status_full`` high on slice s's pins, ``descriptor_in_ready[s]`` low
f+1           ``status_full`` in slice s's status station
f+2           ``STATUS.store_full[s]`` reads 1 (the top's receive register)
f+3           ``ERROR.store_full`` reads 1, and stays 1 after the store drains
f+4           The interrupt register is high if ``IRQ_ENABLE`` bit 9 is set
f+5 or f+6    ``axi_irq`` rises, in the first ``axi_clk`` cycle that begins at f+5 or later
============  ==========================================================================

The rule behind the table: at the end of every ``core_clk`` cycle in which
some bit of ``STATUS.store_full`` and ``STATUS.ready`` are both high, as they
stand in that cycle, ``ERROR.store_full`` is set. A full store of one cycle
is therefore enough, and the bit reads 1 in the next cycle.

* **Clear.** A write of 1 to ERROR bit 9 takes effect at the end of its c0
  (interface document). If the set rule holds in c0, the set wins and the
  bit stays 1, as for every ERROR bit, so the bit can't be cleared while a
  store stays full. A write of 0 leaves it as it is. Around the cycle in
  which a store fills, with the bit already set and enabled, a write of 1
  whose c0 is at or after f+2 leaves the bit and ``axi_irq`` unchanged. With
  c0 at f+1 the bit reads 0 in f+2 only and ``axi_irq`` stays high. With c0
  at f or earlier the bit reads 0 until f+2 and 1 from f+3, and ``axi_irq``
  is low in the ``axi_clk`` cycles between its fall (n+2) and its next rise
  (f+5 or later), if any.
* **axi_irq.** It follows ``ERROR & IRQ_ENABLE`` as for the other bits: it
  rises in the first ``axi_clk`` cycle that begins 2 or more ``core_clk``
  cycles after the bit first reads 1 (f+5 or f+6), and falls in ``axi_clk``
  cycle n+2 after a write in ``axi_clk`` cycle n that clears the last enabled
  bit. While bit 9 is enabled, ``axi_irq`` stays high for as long as a store
  stays full. With ``IRQ_ENABLE`` bit 9 at 0 the bit is set and ``axi_irq``
  stays low.
* **Handling the interrupt.** Because the bit can't be cleared during a
  stall, a handler that only writes 1 to ERROR bit 9 is entered again at
  once. The handler clears ``IRQ_ENABLE`` bit 9 instead, and the route
  processor removes the cause (the SNAPSHOT of the entry that holds the
  store, or the departures that release it). Once ``STATUS.store_full``
  reads 0, it writes 1 to ERROR bit 9 and sets ``IRQ_ENABLE`` bit 9 again.
* **Core reset and sweep.** The core reset clears the bit with the other
  ERROR bits (it reads 0 from F+1), and ``axi_irq`` is low from the first
  ``axi_clk`` cycle that begins at F+2 or later. After a core reset of
  minimum length, a slice's full status from before the reset is still in
  the stations and the receive register in R and R+1. ``STATUS.ready`` is low
  from F+1 until R+132 and keeps that status, and the sweep, from setting the
  bit. After the reset, the bit is set only once a slice has accepted 128
  held descriptors again, since each slice comes out of reset with an empty
  store.
* **AXI reset.** ``axi_rst_n`` leaves the bit, as it leaves ERROR.
  ``axi_irq`` is low in the ``axi_clk`` cycles from Q to A-1, and from A it
  follows the interrupt register again, which it samples at A.
* **Several slices.** One bit serves all four slices; ``STATUS.store_full``
  tells which slices are full at the time of the read.

Counts
~~~~~~

Counts are 16 bits and wrap. A remaining count is the difference of two
counts taken as a signed number, which is right while fewer than 2^15 frames
of a pair are in flight.

Floorplan
---------

The unit is a strip of 664.4 x 110.2 um (6.0 to 1), north up, between
ingress route lookup on the north and the buffer manager on the south. The
partitions stand in one row, 5.2 um apart, between a north band and a south
band, each 10 um high.

==============  ================  =============  =====================================================
Region          x (um)            y (um)         Contents
==============  ================  =============  =====================================================
south band      2 to 662          2 to 12        enqueue_out and departure buffers, ``drained_`` stations
top control     2 to 44           12 to 98       AXI slave, registers, sequencer, timers
u_slice0        47 to 164         13 to 97       partition, R0
u_slice1        169 to 286        13 to 97       partition, R0
u_drain         292 to 418        13 to 97       partition, R0
u_slice2        423 to 540        13 to 97       partition, R0
u_slice3        545 to 662        13 to 97       partition, R0
north band      2 to 662          98 to 108      descriptor_in buffers, clock trunk, ``table_``, ``snapshot_`` and ``status_`` stations
==============  ================  =============  =====================================================

Each partition's core is sized for 52% utilization, which counts standard
cells, taps and memories over the core. At RTL freeze a placed slice holds
4,752 um2 of them (51.9% of its 9,149 um2 core) and the drain engine
5,111 um2 (51.8% of 9,874 um2). The drain engine's 52% core would be one
0.432 um step narrower. It keeps the wider core, because the narrower one
puts the pin columns of its east banks 0.64 um from a strap pair, where the
others keep 1 um. Heights step
by 2.16 um (eight rows, and 45 M4 tracks) and widths by 0.432 um, and the
core stands 2.16 um in from the north and south edges and 1.296 um from the
east and west edges. The strip is 25.92 um higher than a partition, and its
length is the five partition widths, four channels of 5.184 um and 49.248 um
of margin and control region. The height is chosen for the ratio nearest 6
to 1:

================  ============  ===================  ===================  =====
Partition height  Slice         Drain engine         Strip                Ratio
================  ============  ===================  ===================  =====
82.08 um          120.528 um    129.600 um           681.696 x 108.00 um  6.31
84.24 um          117.072 um    126.144 um           664.416 x 110.16 um  6.03
86.40 um          114.048 um    123.120 um           649.296 x 112.32 um  5.78
================  ============  ===================  ===================  =====

These outlines were derived again at RTL freeze and stand. Each level's
sign-off configuration holds its die area as a goal: 9,862.2 um2 for a slice,
10,626.4 um2 for the drain engine and 73,192.1 um2 for the top.

A slice's three memories stand on the south edge of its 79.92 um core. The
high half of the held store is placed against the west side of the core and
the counter memory against the east side, both facing in, and the low half
faces the high half across the output stage. In u_drain each row of four
banks has a bank at each side of the core, facing in, and two inner banks
that face them across the pair's link pipelines. The inner banks of the two
rows are staggered, so that the wires between the pipelines and the centre
can pass in the half of the core that holds no bank. No logic is left behind
a bank at the end of a row, where its wires would have to cross the bank on
M6, the only horizontal layer over a memory.

The partitions own M1 to M6, so the top cannot route east to west over
them. Every top bus runs in a band. The wires below follow from the partition
port widths at T = 16. The table bus is one bundle from the top control
region that every station taps, and the other buses run from their partition
to u_drain or to the top control region. The busiest cut of each band lies
beside u_drain.

======  =============  =============  ======  =====  ==================
Band    Bus            Wires per bus  Buses   Wires  At the busiest cut
======  =============  =============  ======  =====  ==================
North   ``table_``     68             1       68     68
North   ``snapshot_``  70             4       280    140
North   ``status_``    19 or 3        4 + 1   79     41
North   all                                   427    249
South   ``drained_``   128            4       512    256
======  =============  =============  ======  =====  ==================

A 10 um band offers about 360 tracks on M4 and M6 together, so the north band
uses 69% of them at its busiest cut and the south band 71%.

Power grid
----------

The static drop limit of 3% per rail is shared out as 1.0% inside a partition
and 2.0% in the top, since the two drops add. The top is fed from bumps 50 um
apart on each rail, on its M9 straps.

==============  ======================  ==========================================================
Layer           Partition               Top
==============  ======================  ==========================================================
M1, M2          followpins              followpins
M5              0.12 um at 5.4 um       0.12 um at 5.4 um
                (2.7 um in u_drain)
M6              0.288 um at 5.4 um      one pair in each band; the partitions' own stripes below
M7              none                    0.544 um at 5.4 um over a partition, 10.8 um elsewhere
M8              none                    2.0 um at 10.08 um
M9              none                    2.0 um at 12.5 um, the bump layer
==============  ======================  ==========================================================

Pitches are per rail. The drain engine has a second set of M5 straps
halfway between the first, because one pair of 5.4 um straps crosses each
8.36 um register file, and at the 1.0 GHz grade's power (89.4 mW) its eight
register files dropped 1.0009% through that pair (run S50).

A partition's supply pins are its M6 stripes, cut into
pieces 5.2 um long with 0.2 um between them, each centred on one of the top's
M7 straps. The top draws those straps from each partition's origin (the first
VSS strap centred 2.0 um in, VDD 0.672 um further), so every placement of the
slice meets its straps at the same crossings. The pieces matter to the drop
analysis, which takes a block's current in at the middle of each of its pin
shapes: with whole stripes as pins, all of u_drain's current entered at the
middle of its 123 um stripes and read 7.2% on VDD and 8.6% on VSS.

The currents are the partitions' own sign-off power at the workload, which
counts each register file at its model's own power plus the specification's
5 mW (about 10.2 mW in all, so these figures are conservative): 38.7 mW
(55 mA) for a slice and 86.3 mW (123 mA) for the drain engine, whose eight
register files make it the densest block at 8.1 mW per 1,000 um2. The estimate for u_drain on VDD,
segment by segment from its pin pieces to the bumps, is this:

=============================================  ===========  ========  =========
Segment                                        Resistance   Current   Drop
=============================================  ===========  ========  =========
M6 within a pin piece (the partition's share)  6.9 ohm      0.34 mA   0.3 mV
V6 stack of six cuts at a crossing             1.4 ohm      0.34 mA   0.5 mV
M7 strap to the next M8 strap, up to 5.0 um    3.7 ohm      0.34 mA   1.3 mV
M8 and M9 mesh to the bumps                                           9.4 mV
Top, in all                                                           11.2 mV
=============================================  ===========  ========  =========

The mesh figure comes from ``doc/scripts/grid_estimate.py``, which solves the
M8 and M9 mesh with the partitions' M6 stripes and the top's M7 straps in
parallel and each partition's current spread over its outline. It gives
9.4 mV (1.35%) over u_drain and 4.6 to 5.9 mV over the slices. M8 alone
would give 13.4 mV, since the bumps of a rail stand 50 um apart along the
strip and M8 carries the current across to them. The estimate for the top is
1.6%, against the 2.0% share. The top's check then read 1.08% on VDD and
1.17% on VSS at the cells of the south band under u_drain (``runs/closure.rst``).
