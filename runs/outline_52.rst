Outlines at 52% utilization
===========================

Outlines
--------

Each partition's core is its placed area (cells, taps and memories) divided
by 0.52. The slice takes its area from P4 and the drain engine from P7, a
placement of the restructured drain RTL on the first-cut outline.

=========  ========================  ============  ==================
Level      Cells and taps, memories  Core at 52%   Placement
=========  ========================  ============  ==================
iod_slice  3911.5 + 842.7 um2        9142.7 um2    P4, 100.224 x 75.6
iod_drain  2887.1 + 2247.2 um2       9873.7 um2    P7, 123.984 x 75.6
=========  ========================  ============  ==================

Heights step by 2.16 um and widths by 0.432 um, and the core stands 2.16 um
in from the north and south edges and 1.296 um from the east and west edges.
For a given height the width is the core area over the core height, rounded
up to the step. The strip is then 2.16 um of margin, 44.928 um of control
region and halo, four slices, the drain engine, four channels of 5.184 um and
2.16 um of margin long, and 25.92 um higher than a partition.

==========  ===============  ===============  ===================  =======
Height um   Slice width um   Drain width um   Strip um             Ratio
==========  ===============  ===============  ===================  =======
75.60       130.896          141.264          734.832 x 101.52     7.24
82.08       120.528          129.600          681.696 x 108.00     6.31
84.24       117.072          126.144          664.416 x 110.16     6.03
86.40       114.048          123.120          649.296 x 112.32     5.78
==========  ===============  ===============  ===================  =======

The partitions are now 84.24 um high (39 steps), with cores of 114.48 x 79.92
um (9149.2 um2) and 123.552 x 79.92 um (9874.3 um2). The strip is 664.416 x
110.16 um, and u_drain (x = 291.600 to 417.744 um) lies inside the middle
third of the south edge (221.472 to 442.944 um). The memories keep 44.3 um of
core above them in a slice, and the drain engine's two rows of banks leave
12.72 um between them.

Drain engine
------------

The restructured RTL alone took the drain from 2,254 tracks of overflow
(P6) to 4 (P7) on the first-cut outline. On the new outline the banks kept
their stagger, stepped by 16.2 um from x = 2.91 um rather than spread evenly,
because an even spread put the pin column of bank 2 under a pair of M5
straps. That placement had 10 tracks of overflow (P9), one track each on
gcell edges over banks 2 and 4 in the south row, where M6 is the only
horizontal layer::

    violation type: Horizontal congestion
            comment: capacity:6 usage:7 congestion:1
            bbox = (42.7500, 10.2600) - (43.3200, 10.8300) on Layer -

The nets on those edges were wide nets of the event decoding, with loads in
the pair regions on both sides of the banks and in the 24 um centre between
them. A lower placement density moved the overflow around without removing
it (P11, P13). In P13 the link pipeline of bank 6 (``last_data``,
``update_data``) had moved into the free 16 um behind the bank's back, beside
the slice 3 event flops, so that its read and write data crossed the bank.

The end banks of both rows now stand at the core's sides, each facing in,
and only the four inner banks are staggered. No region is left behind a
bank at the end of a row, and the south row's centre, where the event
decoding sits above its pins, widens from 24 to 40 um. Every bank stands at
2.91 um plus a multiple of 5.4 um, so that each pin column keeps 1 um from
the M5 strap pairs.

==========================================  =======  ========  ========
Banks                                       Density  WNS ns    Overflow
==========================================  =======  ========  ========
Staggered at a 16.2 um pitch (P9)           0.62     +0.087    10
Same (P11)                                  0.55     +0.076    5
Same (P13)                                  0.50     +0.070    11
Staggered, end banks facing outward, trial  0.50     +0.100    9
End banks at the core's sides, trial        0.50     +0.074    0
Same, trial                                 0.55     +0.069    0
Same (P14)                                  0.62     +0.060    0
==========================================  =======  ========  ========

Slice
-----

The slice placed with 6 tracks over the west side of the high store half,
which then stood at x = 33.858 um (P8). Behind it lay 633 named cells of
``u_hold`` and about 3,000 unnamed cells, drawn there by the ``drained_event``
pins at x = 2 to 30 um, and their nets to the rest of ``u_hold`` crossed the
memory at y = 25 to 31 um. Moving only the pins left 4 tracks.

The high half now stands against the core's west side, facing east, with
the low half at x = 42.465 um facing it across the output stage. The
``drained_event`` pins (x = 2 to 18 um) and the enqueue pins (19 to 41 um)
lie under the output stage. With the low half at 42.192 um one edge over its
pin column stayed 1 track over, and at 41.895 and 42.465 um none did.

=================================================  =======  ========  ========
Memories                                           Density  WNS ns    Overflow
=================================================  =======  ========  ========
High half at 33.858 um (P8)                        0.62     +0.063    6
Same (P10)                                         0.55     +0.043    4
Same (P12)                                         0.50     +0.042    14
Same, event pins between the halves, trial         0.62     +0.059    4
West side, low half at 42.192 um, trial            0.62     +0.053    1
Low half at 41.895 um, trial                       0.62     +0.053    0
Low half at 42.465 um, trial                       0.55     +0.062    2
Low half at 42.465 um (P15)                        0.62     +0.056    0
=================================================  =======  ========  ========

The trials ran the same flow with a changed floorplan script and were not
kept. The slice still overflows by 2 tracks at a density of 0.55, at the low
half's pin column, so its margin is small.

Top
---

On the new strip and views the top first placed with 3 tracks over (T8),
all in the top rows of the south band where the ``drained_`` buses from
u_drain enter the slices' station fences. With the slice's event pins over
16 um, the fence of 4 um margin was 23.8 um wide and 14 rows high. A margin
of 8 um makes it 28.5 um wide and 12 rows high, and the overflow is gone
(T9). A fence three times its cells' area instead gave 4 tracks.

The worst setup path is still the scan output of u_slice3 through the top's
output buffer::

    scan_out[4] (output)                  714.67  716.57   -1.91 (VIOLATED)

Results
-------

=====  =========  ==================  =======  =======  ======  ========  ====  ====================
Run    Level      Outline um          WNS ns   TNS ns   Hold    Overflow  SLVT  Area
=====  =========  ==================  =======  =======  ======  ========  ====  ====================
P4     iod_slice  100.224 x 75.6      +0.052   0.000    -0.003  6         1.7%  68.3% of 6959 um2
P15    iod_slice  117.072 x 84.24     +0.056   0.000    +0.001  0         0.8%  52.1% of 9149 um2
P6     iod_drain  123.984 x 75.6      +0.054   0.000    +0.001  2254      3.2%  65.3% of 8653 um2
P7     iod_drain  123.984 x 75.6      +0.057   0.000    -0.005  4         2.3%  59.3% of 8653 um2
P14    iod_drain  126.144 x 84.24     +0.060   0.000    +0.002  0         1.7%  51.7% of 9874 um2
T7     iod_top    594.864 x 101.52    -0.003   -0.003   +0.021  0         2.1%  73.4% of 57401 um2
T9     iod_top    664.416 x 110.16    -0.002   -0.002   +0.022  0         3.6%  75.1% of 69865 um2
=====  =========  ==================  =======  =======  ======  ========  ====  ====================

P6 is the drain before its RTL was restructured, and P7 the new RTL on the
same outline. The floorplan check passes on P14, P15 and T9, and so do the
CI placement of the slice, its equivalence and the fault demonstrations.
The slice places at 52.1%, because its cells and taps came to 12 um2 more
than in P4.

Pictures
--------

The viewer leaves out standard cells below about 4 pixels a micron, so the
partitions are now drawn at 4.5 pixels a micron. A PNG at that scale is over
200 KB, and the partitions are written as JPEG (about 57 KB each). The strip
stays PNG.

Not checked
-----------

Hold was read with ideal clocks. Routing, antennas and IR drop were not run,
and neither was the early sign-off of any level. The memories' timing is
their typical-corner model with the 10% derate of the constraints, so every
figure that involves a memory is an estimate.
