Port budgets
============

Every port of a slice and of u_drain is registered inside the partition, and
the top drives or samples each partition pin from close by. The partition
constraints (``constraints/iod_slice`` and ``constraints/iod_drain``) give these
pins the input and output delays below. Like the top's budgets, they count from
the mean clock arrival at the partition's registers, and every minimum delay
is 0.

One slice set serves all four slice positions, because each slice pin has the
same surroundings at every position. A ``table_``, ``snapshot_``, ``drained_``
or ``status_`` pin, and the reset and scan pins, face a top station register a
few microns away. A descriptor or enqueue pin faces the top's port buffer and a
short wire in the 10 um band above or below the slice. The departure pins of
u_drain lie under the middle third of the die's south edge, right at u_drain's
south edge, so they too reach their top ports through a buffer and a short
wire.

This is the first set, as first written, derived from the top's budgets and
the station plan. It is revised once, in closure, from the flat timing in the
last section.

Estimates
---------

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
-----

The last column is the time that the budget leaves inside the slice at
1,066.7 ps with 32 ps of setup uncertainty.

==================================================  ======  =======  =====================  ======
Pins                                                Dir     Budget   Derivation (ps)        Inside
==================================================  ======  =======  =====================  ======
``descriptor_in_valid``, ``descriptor_in_data``     in      500 ps   430 + 40 + 10 + 20     535 ps
``enqueue_out_ready``                               in      500 ps   430 + 40 + 10 + 20     535 ps
``descriptor_in_ready``                             out     510 ps   430 + 50 + 10 + 20     525 ps
``enqueue_out_valid``, ``enqueue_out_data``         out     510 ps   430 + 50 + 10 + 20     525 ps
``table_*``, ``drained_event``                      in      100 ps   65 + 15 + 20           935 ps
``core_rst_n``, ``scan_en``, ``scan_in``            in      100 ps   65 + 15 + 20           935 ps
``snapshot_*``, ``status_*``, ``scan_out``          out     100 ps   15 + 35 + 30 + 20      935 ps
==================================================  ======  =======  =====================  ======

The descriptor and enqueue budgets are the top's 430 ps plus the top's port
buffer, the band wire and the mismatch. A station-driven input is the station's
clock to output, its net and the mismatch. A station-read output leaves room for
the net, one repeater, the station's setup and the mismatch.

Drain engine
------------

==================================================  ======  =======  =====================  ======
Pins                                                Dir     Budget   Derivation (ps)        Inside
==================================================  ======  =======  =====================  ======
``departure_valid``, ``departure_data``             in      600 ps   530 + 40 + 10 + 20     435 ps
``table_*``, ``snapshot_*``                         in      100 ps   65 + 15 + 20           935 ps
``core_rst_n``, ``scan_en``, ``scan_in``            in      100 ps   65 + 15 + 20           935 ps
``drained_event``, ``status_*``, ``scan_out``       out     100 ps   15 + 35 + 30 + 20      935 ps
==================================================  ======  =======  =====================  ======

The departure budget is the top's 530 ps plus the same buffer, wire and
mismatch as on the descriptor inputs.

Top ports without a stated budget
---------------------------------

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
and of both partitions from their sign-off runs, linked under the top, with
each level's extracted parasitics (the partitions' by instance), in each mode
at the slow and the fast corner. The table gives the worst paths that cross a
partition pin in the first pass (sign-off runs S4, S5 and S6).

======  ======  ======  ========  ==============================================================
Mode    Corner  Check   Slack     Path
======  ======  ======  ========  ==============================================================
func    slow    setup   -22.6 ps  ``descriptor_in_valid[3]`` to ``u_slice3`` (``u_input.spare[7]``)
func    slow    setup   1.3 ps    ``descriptor_in_valid[2]`` to ``u_slice2`` (``u_input.spare[7]``)
func    slow    setup   57.4 ps   ``descriptor_in_valid[0]`` to ``u_slice0`` (``u_input.spare[7]``)
func    slow    setup   120.8 ps  ``u_slice1`` lockup latch to ``u_drain``, scan input
func    fast    hold    -0.8 ps   ``descriptor_in_data[135]`` to ``u_slice1`` (``u_input.skid_data[39]``)
func    slow    hold    30.6 ps   ``descriptor_in_data[137]`` to ``u_slice1`` (``u_input.head_data[41]``)
shift   slow    setup   4469 ps   ``u_slice3`` lockup latch to a station of the top
======  ======  ======  ========  ==============================================================

Each level meets its own budgets, so these misses lie in what the budgets
assume of the other level. The setup slack of ``descriptor_in_valid`` falls
from ``u_slice0`` to ``u_slice3``. Which share of that comes from the top's
port buffer and wire and which from the slices' clock arrivals against the
top's mean is not yet read from the paths (``build/timing/flat/*.paths``).
The two paths that drive the rebudget are these. First,
``descriptor_in_valid`` into ``u_slice2`` and ``u_slice3`` takes about 25 ps
more than the two budgets allow, so either the slice's descriptor input delay
moves from 500 ps to 525 ps, and the slice closes with 25 ps less, or the
top's side of the path gets 25 ps shorter. Second,
the descriptor inputs of a slice have no hold budget of their own (minimum
delay 0 from the mean arrival), and flat hold misses by under 1 ps into
``u_slice1``, so the next set gives them a minimum input delay of -20 ps, the
spread of the slices' arrivals at FF, so that the slice keeps that much hold
margin itself.
