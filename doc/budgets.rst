Port budgets
============

Every port of a slice and of u_drain is registered inside the partition, and
the top drives or samples each partition pin from close by. The partition
constraints (``constraints/iod_slice`` and ``constraints/iod_drain``) give these
pins the input and output delays below. Like the top's budgets, they count from
the mean clock arrival at the partition's registers.

One slice set serves all four slice positions, because each slice pin has the
same surroundings at every position. A ``table_``, ``snapshot_``, ``drained_``
or ``status_`` pin, and the reset and scan pins, face a top station register a
few microns away. A descriptor or enqueue pin faces the top's port buffer and a
short wire in the 10 um band above or below the slice. The departure pins of
u_drain lie under the middle third of the die's south edge, right at u_drain's
south edge, so they too reach their top ports through a buffer and a short
wire.

Every budget is a time, not a share of the period, except the top's reset
and scan budgets. The first set was derived from the top's budgets and the
station plan for the 937.5 MHz grade and revised once from flat timing
(last section). The 1.0 GHz grade starts from that revised set and was
revised once more from flat timing of its own first layouts.

Budgets of the 1.0 GHz grade
----------------------------

The derivation below gives the same figures at 1,000 ps as at 1,066.7 ps,
since none of its items depends on the period, and the revision of the
937.5 MHz grade came from delays that flat timing measured on the layout.
That revised set is therefore the derived set of the 1.0 GHz grade. The
first layouts at 1,000 ps (R10, R11, and the top T38 with its new clock
trunk) met it at every level, and ``make pin-budgets`` then measured every
partition pin in flat timing (run F10): an input's latest arrival at SS and
earliest at FF after the partition's own registers' mean arrival, and the
time that the top takes after an output, taking the worst of the four
slice positions. Every budget that the measurement exceeded was moved to
the measured figure with 10 ps to spare, rounded outward to 10 ps. The
others stand. The partitions were then built again on the revised set
(R12, R13), and the top on their views (T39).

=================================  ====  ============  =============  ================================================
Pins                               Dir   Derived       Revised (F10)  Measured in F10 (worst position)
=================================  ====  ============  =============  ================================================
slice ``descriptor_in_*``          in    520 / -20 ps  520 / -20 ps   509.6 / -5.4 ps
slice ``descriptor_in_ready``      out   510 / 0 ps    510 / 0 ps     467.1 / 39.5 ps
slice ``enqueue_out_ready``        in    500 / -20 ps  500 / -20 ps   495.6 / -1.6 ps
slice ``enqueue_out_valid``, data  out   510 / 0 ps    510 / 0 ps     471.1 / 34.2 ps
slice ``table_*``                  in    100 / 0 ps    240 / 0 ps     227.6 / 23.6 ps (``u_slice2``, ``table_enable``)
slice ``drained_event``            in    100 / 0 ps    250 / 0 ps     239.4 / 26.9 ps (``u_slice1``)
slice ``core_rst_n``               in    100 / 0 ps    190 / 0 ps     177.2 / 37.2 ps (``u_slice2``)
slice ``snapshot_*``               out   100 / 0 ps    130 / -30 ps   118.7 / -19.0 ps (``u_slice1``, ``u_slice0``)
slice ``status_*``                 out   100 / 0 ps    350 / -30 ps   333.9 / -15.1 ps (``u_slice2``)
drain ``departure_*``              in    600 / -20 ps  660 / -20 ps   644.5 / 8.5 ps (``departure_data[22]``)
drain ``table_*``                  in    100 / 0 ps    220 / 0 ps     213.9 / 36.2 ps
drain ``snapshot_*``               in    100 / 0 ps    570 / 0 ps     559.4 / 38.9 ps (``snapshot_count[133]``)
drain ``core_rst_n``               in    100 / 0 ps    220 / 0 ps     208.6 / 52.0 ps
drain ``drained_event``            out   100 / 0 ps    360 / -40 ps   341.1 / -25.5 ps
drain ``status_*``                 out   100 / 0 ps    100 / -40 ps   73.4 / -21.6 ps
both ``scan_*``                    both  100 / 0 ps    100 / 0 ps     not judged: no data in this mode
=================================  ====  ============  =============  ================================================

Figures are max / min. An input's measured figure is its arrival after the
partition's mean, an output's the time that the top takes after the pin
(max) and the latest change that the stations can take before the mean
plus the hold uncertainty (min, a negative figure meaning after it).

The station pins moved most. Their first budgets assumed a station's clock
to output, a short net and 20 ps of clock mismatch, about 100 ps in all.
Measured, they carry the station buses' repeaters and the top's hold
buffers, 20 to 460 ps more, the most on the snapshot counts that cross the strip
into u_drain. None of these paths is tight in flat timing: the closest,
``core_rst_n`` into a slice, keeps 143.9 ps of setup on the revised set (F11). The
departure inputs arrive 44.5 ps after the first budget, of which 24 ps is
u_drain's own registers standing earlier than the slices' behind the same
pin arrival (the trunk balances the pins, and u_drain's tree is shallower).
The new minimum output budgets make each partition hold its station
outputs past the mean arrival for as long as the stations need. The scan
pins carry no data in the functional mode, where ``scan_en`` is held low,
so their measured arrivals there are not budgets; the shift mode keeps
30% of the ``scan_clk`` period on every port.

Measured again on the layouts of the revised set (R12, R13 and T39, run
F11), every group lies inside its budget but three: the drain engine's
``drained_event`` outputs need 412.2 ps against 360, a slice's
``enqueue_out_ready`` arrives at 511.7 ps against 500, and its ``table_``
inputs at 248.0 ps against 240. The top's repairs move these figures from
one layout to the next by tens of ps. Flat timing gives those groups
109.3 ps or more of setup, so the partitions' own slack covers them, and the
budgets stand as revised once. The drain engine was built once more on the
same budgets (R14, for its power grid), and the released top (T41) on its
views; flat timing of those layouts passes (F13), and their pin budgets
were not measured.

At 1,000 ps with 32 ps of setup uncertainty, the revised set leaves 448 ps
inside a slice after a descriptor input, 458 ps before a descriptor or
enqueue output, 308 ps inside u_drain after a departure input and 398 ps
after a snapshot input. The top's reset budget is half the period (500 ps)
and its scan ports keep 30% of it (300 ps).

Budgets of the 937.5 MHz grade
------------------------------

Releases 1.0 to 1.2 ran at 1,066.7 ps on the sets below. The 1.0 GHz
layouts also serve this grade: its constraints are the same files with
``CORE_PERIOD_PS`` at 1066.667 and the 1.0 GHz budgets, which leaves each
partition 66.7 ps more inside.

Estimates
~~~~~~~~~

The derivations use the following figures for the slow corner (SS, RVT
cells). The cell delays were read from the kit's Liberty with the loads shown.

==========================================  ======  ==================================================
Item                                        Delay   Basis
==========================================  ======  ==================================================
Station clock to output                     65 ps   DFFHQNx1, CLK to QN, light load
Station net, a few microns and a pin        15 ps   Station output load and wire
Station setup                               30 ps   DFFHQNx1 at a 20 ps input slew
Repeater on a station net                   35 ps   One buffer that the top may insert
Top input port buffer                       40 ps   BUFx4 driving 15 um of wire and a pin
Top output port buffer                      50 ps   BUFx4 driving the outside load of 4 fF
Wire in a 10 um band, up to 15 um           10 ps   Including the slew it adds
Clock arrival mismatch                      20 ps   Partition mean against the top's, after the tree
==========================================  ======  ==================================================

The top's clock tree balances each partition's insertion delay, taken from its
timing view, against the top's own registers. The mismatch row is the residue
that you should expect between the two mean arrivals.

Slice
~~~~~

The last column is the time that the revised budget leaves inside the slice
at 1,066.7 ps with 32 ps of setup uncertainty. A minimum delay is the
earliest arrival after the mean clock arrival that the slice must hold
against.

==================================================  ======  ===============  ===============  ======
Pins                                                Dir     First (max/min)  Revised          Inside
==================================================  ======  ===============  ===============  ======
``descriptor_in_valid``, ``descriptor_in_data``     in      500 / 0 ps       520 / -20 ps     515 ps
``enqueue_out_ready``                               in      500 / 0 ps       500 / -20 ps     535 ps
``descriptor_in_ready``                             out     510 / 0 ps       510 / 0 ps       525 ps
``enqueue_out_valid``, ``enqueue_out_data``         out     510 / 0 ps       510 / 0 ps       525 ps
``table_*``, ``drained_event``, ``core_rst_n``      in      100 / 0 ps       100 / 0 ps       935 ps
``scan_en``, ``scan_in``                            in      100 / 0 ps       100 / 0 ps       935 ps
``snapshot_*``, ``status_*``, ``scan_out``          out     100 / 0 ps       100 / 0 ps       935 ps
==================================================  ======  ===============  ===============  ======

The first descriptor and enqueue budgets were the top's 430 ps plus the
top's port buffer, the band wire and the mismatch. A station-driven input was
the station's clock to output, its net and the mismatch. A station-read
output left room for the net, one repeater, the station's setup and the
mismatch.

Drain engine
~~~~~~~~~~~~

==================================================  ======  ===============  ===============  ======
Pins                                                Dir     First (max/min)  Revised          Inside
==================================================  ======  ===============  ===============  ======
``departure_valid``, ``departure_data``             in      600 / 0 ps       600 / -20 ps     435 ps
``table_*``, ``snapshot_*``, ``core_rst_n``         in      100 / 0 ps       100 / 0 ps       935 ps
``scan_en``, ``scan_in``                            in      100 / 0 ps       100 / 0 ps       935 ps
``drained_event``, ``status_*``, ``scan_out``       out     100 / 0 ps       100 / 0 ps       935 ps
==================================================  ======  ===============  ===============  ======

The departure budget is the top's 530 ps plus the same buffer, wire and
mismatch as on the descriptor inputs.

Top ports without a stated budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's limits give no budget for the reset and the scan ports in the
functional mode. The top constraints use these:

=========================================  =======  ==================================================
Ports                                      Budget   Reason
=========================================  =======  ==================================================
``core_rst_n``                             533 ps   Half of the period, from the chip's synchronizer
``scan_en``, ``scan_in``, ``scan_out``     320 ps   The shift rule of 30%, taken of the core period
=========================================  =======  ==================================================

Scan shift
----------

In the shift mode every port of every level has 30% of the ``scan_clk``
period, that is 3,000 ps, as an input or output delay.

Timing views
------------

The partition constraints set BUFx4 drivers on every input, the clock
included. A timing view written with them would count the clock port's driver
into every arc. Set the Tcl variable ``::timing_views`` to 1 before you read the
constraints in the session that writes a partition's views, and the drivers are
left out.

Flat timing
-----------

``make flat-timing`` times the whole unit flat: the final netlists of the top
and of both partitions, linked under the top, with each level's extracted
parasitics (the partitions' by instance), in each mode at the slow and the
fast corner. ``make view-timing`` times the top on the partitions' views, and
``make timing-compare`` sets the two side by side for every partition
instance and pin group.

In the first pass (runs S4 to S6) flat timing missed where each level met its
own budgets: setup by 22.6 ps on ``descriptor_in_valid[3]`` into
``u_slice3`` at SS, hold by 0.8 ps on ``descriptor_in_data[135]`` into
``u_slice1`` at FF. The views were the cause, not the budgets. They had been
written from a session that extracted the wires but never read them back, so
each partition was timed with pin loads alone: its clock insertion was 116 to
159 ps instead of 166 to 200 ps, its hold arcs were up to 37 ps short and its
input pins lacked their wire capacitance. The top's tree balanced the slices'
pins against that short insertion, so the slices' registers arrived about
50 ps after the top's, and the mean clock arrival that every port budget
counts from moved with them in flat timing. With the views written from the
extracted wires (run R6), the top on the views predicts flat timing within
3.6 ps in every pin group at both corners, except the reset pins' hold,
where the views are 6 to 22 ps pessimistic (``runs/closure.rst``).

The budgets were then revised once, from the flat timing of R6 and T14 (run
F2), taking the worst of the four slice positions for the one slice set:

==================================  ==================  =======================================================
Budget                              Change              Flat path that moved it (F2)
==================================  ==================  =======================================================
slice descriptor inputs, max        500 to 520 ps       ``descriptor_in_valid[1]`` into ``u_slice1``
                                                        (``u_input.spare[7]``) reaches the slice pin 515.7 ps
                                                        after the mean: 430 ps outside, 4 ps port, a 31.6 ps top
                                                        hold buffer and 50.0 ps for the input buffer with the
                                                        pin's 6.4 fF. Slack +16.9 ps at SS.
slice descriptor inputs, min        0 to -20 ps         ``descriptor_in_data[119]`` into ``u_slice1``
                                                        (``u_input.skid_data[23]``), +18.1 ps at FF with a top
                                                        hold buffer, 3.9 ps without. The skid registers sit
                                                        behind a clock gate, 48 ps after the mean at FF, so the
                                                        slice now holds their short paths itself and the top's
                                                        hold buffers leave the descriptor inputs, whose setup is
                                                        the tightest at the top.
slice ``enqueue_out_ready``, min    0 to -20 ps         ``enqueue_out_ready[0]`` into ``u_slice0``
                                                        (``u_counter.read_valid``), +19.2 ps at FF
drain departure inputs, min         0 to -20 ps         ``departure_data[52]`` into ``u_drain``
                                                        (``g_bank[3].u_bank.notice_ingress[4]``), +25.3 ps at FF
==================================  ==================  =======================================================

A minimum of 25 ps on the station-driven inputs was tried as well (run R8),
since a station register's clock to output is at least 33 ps at FF, and it
took half of the drain engine's input hold buffers. Sign-off's constraint
check allows no input minimum above 0: a partition must hold its inputs
against a change at the mean clock arrival, whatever drives them. Those
pins keep 0, and their hold buffers stay in the partitions.

Every other budget stands: its worst flat path in F2 has at least 63 ps of
setup (``core_rst_n`` into ``u_store.free_head``) and 42 ps of hold
(``snapshot_count`` into its station). The shift mode keeps 30% of the
``scan_clk`` period on every port.
