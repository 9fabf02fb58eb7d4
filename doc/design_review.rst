Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. A second review of the plan, with the same
brief, found four more cases (S1 to S4). Model checking of the protocol found
one more (M1), and the first placement one (P1). Closure of the layouts found
four more (C1 to C4), each from a measured miss or count. The clock trunk of
release 1.1 was reviewed before it was built by one reviewer with only the
requirements and its derivation in the specification (K1 to K6). The store
full error of release 1.2 was reviewed before its RTL by one reviewer with
the requirements, the specification and the interface (E1 to E8); the
reviewer checked the cycle figures in a small simulation of the register
file and status receive logic. Two faults in the RTL of release 1.3 were
found after its sign-off, each with a reproduction in simulation (F1, F2).
Each row gives the failing
case, the fix that the plan or the specification took, and the testbench
run, model or layout run that covers it. Bench runs are named by their
plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A preallocated tail row for each of the 8T queues leaves 64 usable rows at 8 entries and none at 16, so ready never rises.
     - Links, heads, tails and the free list are registers, so all 128 rows serve any queue.
     - Bench run test=store (exactly 128 held descriptors accepted, ready low at the 129th)
   * - R2
     - serious
     - While entry 0 moves D from A to B, entry 1 moves D from B to A. The first match sends frames under the wrong entry, and a new-path frame overtakes an old one.
     - Idle entries do not match. ARM is refused if its value and mask overlap an active entry or it shares an active entry's old port.
     - Bench run test=order (overlapping and shared-old-port ARMs refused; one destination moved twice in sequence keeps order); model variant protocol-overlap
   * - R3
     - serious
     - SNAPSHOT arrives while enqueue_out_ready is low. An old-path descriptor inside the slice is not yet counted, the pair drains at arming, and a new-path frame leaves first.
     - The SNAPSHOT enters the input stream as a marker and reads the counts after every earlier descriptor has transferred.
     - Bench run test=order (SNAPSHOT under enqueue backpressure with old-path descriptors inside the slice)
   * - R4
     - serious
     - Departures pass the snapshot before the row is armed. The remaining count wraps to 0xFFFF and never reaches zero.
     - The drained test is signed: remaining at or below zero, at arming and at every departure.
     - Bench run test=order (departures pass the snapshot before arming); bench run test=wrap; model variant protocol-zero-test
   * - R5
     - serious
     - An aborted entry is reused while its pairs are still armed in u_drain, whose late drained events release the new use early.
     - CANCEL clears the entry's armed pairs and pending snapshot. The entry is idle only after u_drain reports the cancel done.
     - Bench run test=abort (timeout, reuse of the entry, late departures of the old use release nothing)
   * - R6
     - serious
     - A wide mask fills the 128 rows before SNAPSHOT, and the timer, started at SNAPSHOT, never runs.
     - Entries carry the new port and hold only descriptors going to it. The timer starts at ARM and its expiry aborts the entry.
     - Bench run test=store (store full before SNAPSHOT ends in the timeout abort with ERROR.timeout and axi_irq)
   * - R7
     - serious
     - A descriptor taken in the first cycle after core_rst_n is counted in a row that the sweep then clears, and a notice during the sweep is lost.
     - Ready and AXI requests wait until every sweep has ended. Notices are ignored until u_drain's sweep ends. The buffer manager is reset with core_rst_n.
     - Bench run test=resets (core reset in mid-traffic, descriptors and notices from the first cycle after release, then an ordered route change)
   * - R8
     - serious
     - At 8 entries the north band must carry about 330 wires against about 290 tracks in 8 um.
     - Both bands are 10 um. The drained buses move to the south band.
     - Top placement: global-route overflow 0 in both bands (runs/README.rst)
   * - R9
     - serious
     - Arming in idle cycles alone can come 512 cycles after the snapshot, so a notice that empties a pair before its row is armed gives its event far past the 10-cycle bound.
     - A notice that reads a pending row arms it in its own update stage. Idle cycles arm the rest. The next SNAPSHOT waits for the armed report.
     - Bench runs test=order and test=workload: notice-to-release of 10 cycles (inner slice) and 11 (end slice) with the input idle
   * - R10
     - minor
     - A combinational path from enqueue_out_ready to descriptor_in_ready takes 175 ps against two 430 ps budgets.
     - Every port is registered, with two-entry skid buffers on ready.
     - Placement timing of every level at SS; the RTL has no port-to-port path
   * - R11
     - minor
     - The AXI slave takes a table write or SNAPSHOT while the core is in reset.
     - axi_awready and axi_arready stay low during core reset and the sweeps.
     - Bench run test=resets (AXI access during core reset completes only after the sweeps)
   * - S1
     - serious
     - New-path descriptors fill the held store before SNAPSHOT. Ready drops, the lookup cannot empty, and the SNAPSHOT is never sent. Descriptors already accepted have no row and block the marker.
     - The route processor waits only until the old route's last descriptor is accepted. Ready keeps a row for every descriptor already accepted, so the marker always passes.
     - Bench run test=store (new-path descriptors fill the store before SNAPSHOT; the marker passes, no timeout)
   * - S2
     - serious
     - SNAPSHOT t waits in a stalled slice while t times out. The next SNAPSHOT u takes t's late beats as its own, and u drains early.
     - u_drain reports a cancel done only after it has received and discarded every beat of t. No other SNAPSHOT is sent before that.
     - Bench run test=abort (SNAPSHOT t stalled in a slice, t times out, SNAPSHOT u keeps order)
   * - S3
     - serious
     - An aborted entry becomes idle while its queues still hold descriptors. The next descriptor to the same destination passes the queued ones.
     - The entry stays active and matching until the cancel is done and no slice holds a port of it. Completion uses the same condition.
     - Bench run test=abort (descriptors of an aborted pair that arrive while its queue drains leave after the queued ones)
   * - S4
     - serious
     - A SNAPSHOT marker or a released queue delays an unheld descriptor past 5 cycles.
     - Ready drops ahead of the marker so that it fills empty slots. Unheld descriptors take the output before released ones.
     - Bench runs test=workload and test=order (every unheld descriptor leaves in exactly 4 cycles through markers and releases)
   * - M1
     - serious
     - An aborted entry turns idle while a forced drained event is still on its way to a slice whose ports were already released. The next ARM of the entry is then released by it.
     - The top turns an aborted entry idle no earlier than 4 cycles after the cancel is done, and an ARM reaches the slices 2 cycles later, after every forced event has arrived.
     - Model variant protocol-no-flush; the latencies in the specification (Top, Commands)
   * - P1
     - serious
     - Placement of u_drain at 16 entries overflows by 2,254 tracks, because every bank takes a 512-bit armed vector and drives a 512-bit drained vector to the centre.
     - Each bank keeps which of its rows are armed and reports at most two drained pairs a cycle in 10 bits. A bank exchanges 112 wires with the centre.
     - Drain placement after the change (runs/README.rst)
   * - C1
     - serious
     - The top closes on the partitions' timing views, yet flat timing of the same layouts misses setup by 22.6 ps and hold by 0.8 ps. The views were written from a session that extracted the wires but never read them back: insertion 40 to 50 ps short, hold arcs up to 37 ps short, pin loads without wire. The top's tree, balanced on that insertion, clocked the slices' registers 50 ps late.
     - The view session reads the extracted wires back before writing the views. The top on the views now predicts flat timing within 3.6 ps in every pin group but the reset's hold, where the views are pessimistic.
     - Runs R6, T14 and F2; make timing-compare (runs/closure.rst)
   * - C2
     - serious
     - The drop analysis takes a hardened block's current in at the middle of each of its pin shapes. With whole 123 um M6 stripes as pins, u_drain's current entered at one column and the top read 7.2% and 8.6% against 2.0%.
     - The top draws M7 straps from each partition's origin at 5.4 um, and each partition cuts its M6 pins into pieces centred on them (doc/specification.rst, Power grid).
     - Runs S7 and S8, then the whole sign-off runs (runs/closure.rst)
   * - C3
     - minor
     - Hold repair spent 4,857 buffers at the top and 1,524 and 1,949 in the partitions: scan shift paths that missed only the repair margin, station-driven partition inputs held against an arrival at the clock edge, and the top's buffers on descriptor inputs in series with their setup path.
     - The views carry the partitions' real clock insertion, the partitions hold their top-port inputs from -20 ps, and the repair margin is 8 ps (doc/budgets.rst). Station inputs keep a minimum of 0, which sign-off requires.
     - Runs T14, T15, R9 and T18 (runs/closure.rst, runs/hold_buffers.rst)
   * - C4
     - minor
     - The top holds 25,228 placed cells against 10,000 planned for its logic. The logic itself is 10,257 cells; 8,164 are buffers that the electrical repair after global routing inserted on nets that broke no slew, load or fanout limit, most of them on short nets of the top's own logic.
     - Open in release 1.0, which keeps T18. Trial T19 leaves that repair out: 17,513 placed cells; its whole sign-off run S23 passes every check but record (no recorded row for a trial), with setup +69.5 ps and hold +9.7 ps. Taking it into the flow needs whole sign-off runs of the new top.
     - make cell-classes on T18; trial T19 and runs S20, S23 (runs/top_cells.rst)
   * - K1
     - serious
     - The derivation's own figures put the control region's registers 27 ps after the partitions' (a 168 ps tap and a 200 ps tree against 150 ps and 183 ps), so hold from partitions and stations into it loses 27 ps and setup the other way.
     - The control region's tap comes from the west outer pair node without delay stages; the builder balances its gated and ungated registers in one tree. The specification gives the measured group means. From release 1.3 every tap, the control region's too, takes delay stages that a script chooses after the tree from the group's measured arrival, against the partitions' mean: 0.2 ps from it at the tree on the released top (T40).
     - ``make clock-report`` (the top's registers against the partitions' mean, port registers within 53.3 ps) and flat timing of every run from T22 on (runs/clock_trunk.rst)
   * - K2
     - serious
     - Two delay stages for every station tap cannot centre trees of 95 to 150 ps: a column's stations can stand 46 ps from the partitions' registers, and hold from a slice into a station loses that much at SS and about 33 ps at TT.
     - The spread is measured and taken as skew by the partitions' port budgets, which count from the mean arrival; hold is repaired on the routed wires to 8 ps over the uncertainty. Release 1.3 sets each station tap's stages from its own tree instead (``flow/scripts/clock_trunk_taps.tcl``), and the clock report gives the top's registers within 20 ps of each other (runs/speed_grade.rst).
     - ``make clock-report`` and ``make hold-classes`` (partition output to station class) and the whole sign-off of the top (runs/clock_trunk.rst)
   * - K3
     - serious
     - The core and AXI clocks enter at separate ports, so no reconvergence credit applies to a crossing and OCV counts on both whole paths; any skew between the two ports at the chip is not constrained.
     - The crossings are timed that way in the layout, flat timing and sign-off. The integration notes state that the chip must align the two ports' rising edges, and the skew it may have is the crossing slack that flat timing gives.
     - Flat timing, crossing setup and hold columns at SS and FF (runs/clock_trunk.rst); doc/integration.rst, Clocks
   * - K4
     - minor
     - The AXI copy's cells drive one branch where the originals drive two or more; sizing alone may not match their delays at every corner.
     - The AXI registers are built into the control region's tree and then moved onto copies of the core clock's path to each sink's leaf. Sized to their originals' output at SS alone, the copies left the AXI registers 12 to 21 ps before their core partners after routing (releases 1.1 and 1.2, T43). Each copy is now sized, with its threshold-voltage flavour, so that its loads see the clock when the original's loads do at SS and FF, and a clock trim on the routed wires sets the copies' flavours at both corners: on T44 the AXI registers lie +2.0, +0.2 and -1.7 ps from their partners at SS, TT and FF.
     - ``make clock-report`` (AXI registers within 10 ps of their core partners; fault case tight_axi_match); runs T27, T28, T30 (runs/clock_trunk.rst) and T44 with S68 (runs/slice_faults.rst)
   * - K5
     - minor
     - In shift mode the scan chains and the AXI ports cross between AXI and core registers without reconvergence credit, and the shift mode holds the AXI ports from the unit's mean arrival, not the AXI registers'.
     - The layout repairs hold with the AXI registers' uncertainty raised by 10 ps over the 16 ps of the rest (flow/iod_top/config.mk), which covers the shift mode's offset; trial T26 without it missed hold by 1.8 ps in shift at TT (S24).
     - Sign-off slack in shift mode at SS, TT and FF (S25 and later)
   * - K6
     - minor
     - The derivation's text and tables disagreed with each other: unequal root branches called equal, a derated column summed with nominal figures, 14 low-threshold cells against 12, no FF column, no slew figures, and the trunk's tracks left out of the band's budget.
     - The specification's Clock trunk section was corrected: branch differences stated, FF column and slews added, the band's tracks counted with the trunk (259 of about 360 at the busiest cut).
     - Global route of the top (overflow) and the clock report's slews at SS, TT and FF
   * - E1
     - serious
     - With TIMEOUT at 0 and bit 9 enabled, a store filled before SNAPSHOT keeps ``axi_irq`` high. A handler that only writes 1 to ERROR bit 9 can't clear it (the set wins while the store is full), is entered again at once, and can starve the task that must write the SNAPSHOT, so the slice stays stalled.
     - The specification and the interface give the handler's sequence: clear IRQ_ENABLE bit 9, remove the cause, wait until STATUS.store_full reads 0, then clear ERROR bit 9 and enable it again. ``axi_irq`` is stated to stay high while a store stays full. The level rule itself is the requirement's.
     - Bench run test=store: its store error part (a write of 1 while full keeps the bit and ``axi_irq``) and its edge part (the handler's sequence: IRQ_ENABLE cleared drops ``axi_irq`` in n+2, the clear after STATUS.store_full reads 0 holds, and ``axi_irq`` stays low once enabled again)
   * - E2
     - minor
     - "A store full and a write-1-to-clear: the bit stays set" holds only when STATUS.store_full is high in c0. A write whose c0 is at or before the cycle in which the store fills clears the bit, which is set again, and ``axi_irq`` drops for one AXI cycle.
     - The specification gives each case of the write's c0 against f: at or after f+2, at f+1, at f or earlier, and the table row points to it.
     - Bench run test=store, edge part (writes of 1 with c0 at f, f+1, f+2 and f+3 against a store that fills, and at g+1 and g+2 against one that drains). Not covered: a write with c0 at f-1
   * - E3
     - minor
     - The Stations section said STATUS changes 3 cycles after a status on the pins, but STATUS.store_full is the receive register and changes after 2.
     - The Stations section names STATUS.store_full at b+2 and the other STATUS bits, ERROR and the entry states at b+3.
     - Bench run test=store, store error part (STATUS reads with c0 at f+1 and f+2, ERROR at f+2 and f+3)
   * - E4
     - minor
     - "2 or more cycles after the bit is set" read as f+4 against the table's f+5 or f+6, and the fall's cycle n had no clock.
     - The rise counts from the cycle in which the bit first reads 1, and n is an ``axi_clk`` cycle.
     - Bench run test=store, edge part (``axi_irq`` low in the AXI cycle at f+3 or f+4 and high from f+5 or f+6, for f of both phases of ``axi_clk``)
   * - E5
     - minor
     - A driver for revision 0 that writes all ones to IRQ_ENABLE now enables bit 9 and gets an interrupt it doesn't know.
     - The interface asks software to write 0 to unlisted bits, and says what such a driver enables in revision 1. doc/integration.rst repeats it.
     - Bench run test=store, both store error parts (IRQ_ENABLE reads 0x3FF after a write of all ones; a write of 0xFFFFFC00 to ERROR leaves bit 9)
   * - E6
     - minor
     - After a core reset of minimum length, a slice's full status from before the reset is still in the stations and the receive register in R and R+1. Only the STATUS.ready term keeps it from setting the bit, and a test with a long reset can't tell.
     - The specification names the case, and gives the cycle from which ``axi_irq`` is low after a core reset.
     - Bench run test=store, edge part (core resets of exactly 2 and 3 cycles while a store is full, in both phases of ``axi_clk``: ERROR reads 0 at the first access, ``axi_irq`` low from the first AXI cycle at or after F+2). A register file without the STATUS.ready term fails it
   * - E7
     - minor
     - f was defined by a refused descriptor, but the bit is set when ``status_full`` rises whether or not a descriptor is offered.
     - f is the first cycle of ``status_full`` on the slice's pins.
     - Bench run test=store, edge part (the 128th held descriptor is the last one offered, and ERROR reads bit 9 with c0 at f+3). Not covered: marker beats that hold ready low in f-1 and f
   * - E8
     - minor
     - "From Q to A ... axi_irq low" overlapped at A, where ``axi_irq`` already samples the interrupt.
     - ``axi_irq`` is low from Q to A-1 and follows the interrupt register from A.
     - Bench run test=store, edge part (an AXI reset over one ``axi_clk`` edge with bit 9 set and enabled: ``axi_irq`` low at Q, high from A)
   * - F1
     - serious
     - A passed descriptor that waits in the match register while ``enqueue_out_ready`` is low is decided again in every cycle. When its entry completes and is armed again for another block, the new ARM holds it in queue (p, t) of the new use, and a later descriptor of the same port, D_ID and egress leaves first.
     - The hold decision is taken in the descriptor's first cycle in the match register and kept while it waits.
     - Bench run test=order, hold-wait part (the fourth of six descriptors waits in the match register across a completion and a new ARM of its entry, then leaves in order within 40 cycles of ``enqueue_out_ready`` rising). It fails on the RTL without the mend
   * - F2
     - serious
     - The slice's ``descriptor_in_ready`` register takes its reset value one edge after the slice's reset pin falls, so the unit takes a descriptor in F+1 and loses it.
     - The top drives each ``descriptor_in_ready`` as the AND of the slice's ready and the station register that drives the slice's reset pin.
     - Bench run test=resets, reset-ready part (twelve core resets of 2 to 6 cycles with every slice offered a descriptor in every cycle; ready must be low from F+1), and every run's monitor. It fails on the RTL without the mend
