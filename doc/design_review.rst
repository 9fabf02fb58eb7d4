Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. A second review of the plan, with the same
brief, found four more cases (S1 to S4). Each row gives the failing case, the
fix that the plan or the specification took, and the testbench run, model or
layout run that covers it. Bench runs are named by their plusargs.

=====  ========  ==================================================================  ==================================================================  ======================================
Case   Severity  Failing case                                                        Fix                                                                 Covered by
=====  ========  ==================================================================  ==================================================================  ======================================
R1     serious   A preallocated tail row for each of the 8T queues leaves 64 usable  Links, heads, tails and the free list are registers, so all 128     pending
                 rows at 8 entries and none at 16, so ready never rises.             rows serve any queue.
R2     serious   While entry 0 moves D from A to B, entry 1 moves D from B to A.     Idle entries do not match. ARM is refused if its value and mask     pending
                 The first match sends frames under the wrong entry, and a           overlap an active entry or it shares an active entry's old port.
                 new-path frame overtakes an old one.
R3     serious   SNAPSHOT arrives while ``enqueue_out_ready`` is low. An old-path    The SNAPSHOT enters the input stream as a marker and reads the      pending
                 descriptor inside the slice is not yet counted, the pair drains     counts after every earlier descriptor has transferred.
                 at arming, and a new-path frame leaves first.
R4     serious   Departures pass the snapshot before the row is armed. The          The drained test is signed: remaining at or below zero, at arming   pending
                 remaining count wraps to 0xFFFF and never reaches zero.             and at every departure.
R5     serious   An aborted entry is reused while its pairs are still armed in      CANCEL clears the entry's armed pairs and pending snapshot. The     pending
                 u_drain, whose late drained events release the new use early.      entry is idle only after u_drain reports the cancel done.
R6     serious   A wide mask fills the 128 rows before SNAPSHOT, and the timer,     Entries carry the new port and hold only descriptors going to it.   pending
                 started at SNAPSHOT, never runs.                                    The timer starts at ARM and its expiry aborts the entry.
R7     serious   A descriptor taken in the first cycle after ``core_rst_n`` is       Ready and AXI requests wait until every sweep has ended. Notices    pending
                 counted in a row that the sweep then clears, and a notice during    are ignored until u_drain's sweep ends. The buffer manager is
                 the sweep is lost.                                                  reset with ``core_rst_n``.
R8     serious   At 8 entries the north band must carry about 330 wires against     Both bands are 10 um. The drained buses move to the south band.     pending
                 about 290 tracks in 8 um.
R9     serious   Arming in idle cycles alone can come 512 cycles after the          A notice that reads a pending row arms it in its own update        pending
                 snapshot, so a notice that empties a pair before its row is        stage. Idle cycles arm the rest. The next SNAPSHOT waits for the
                 armed gives its event far past the 10-cycle bound.                 armed report.
R10    minor     A combinational path from ``enqueue_out_ready`` to                  Every port is registered, with two-entry skid buffers on ready.     pending
                 ``descriptor_in_ready`` takes 175 ps against two 430 ps budgets.
R11    minor     The AXI slave takes a table write or SNAPSHOT while the core is    ``axi_awready`` and ``axi_arready`` stay low during core reset      pending
                 in reset.                                                           and the sweeps.
S1     serious   New-path descriptors fill the held store before SNAPSHOT. Ready    The route processor waits only until the old route's last           pending
                 drops, the lookup cannot empty, and the SNAPSHOT is never sent;     descriptor is accepted. Ready keeps a row for every descriptor
                 descriptors already accepted have no row and block the marker.     already accepted, so the marker always passes.
S2     serious   SNAPSHOT t waits in a stalled slice while t times out. The next    u_drain reports a cancel done only after it has received and        pending
                 SNAPSHOT u takes t's late beats as its own, and u drains early.    discarded every beat of t. No other SNAPSHOT is sent before that.
S3     serious   An aborted entry becomes idle while its queues still hold          The entry stays active and matching until the cancel is done and    pending
                 descriptors. The next descriptor to the same destination passes    no slice holds a port of it. Completion uses the same condition.
                 the queued ones.
S4     serious   A SNAPSHOT marker or a released queue delays an unheld             Ready drops ahead of the marker so that it fills empty slots.       pending
                 descriptor past 5 cycles.                                           Unheld descriptors take the output before released ones.
=====  ========  ==================================================================  ==================================================================  ======================================
