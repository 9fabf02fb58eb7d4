Partition outlines and placement
================================

Outlines
--------

Both partitions are 75.6 um high, which is 35 times 2.16 um. The 2.16 um step
is eight rows of 0.27 um and also 45 M4 tracks of 0.048 um, so a partition
edge lies on a row boundary and on an M4 track of the top. Widths are
multiples of 0.432 um, the common multiple of the 0.054 um site and the
0.048 um pitch of M4 and M5, so that every pin keeps its track when the
partition is placed at the top on the same grid.

=========  ===================  ===================  ===============================
Level      Outline (um)         Core (um)            Core area
=========  ===================  ===================  ===============================
iod_slice  100.224 x 75.6       97.632 x 71.28       6959 um2, 1808 sites x 264 rows
iod_drain  123.984 x 75.6       121.392 x 71.28      8653 um2
=========  ===================  ===================  ===============================

The core stands 1.296 um in from the east and west edges and 2.16 um from the
north and south edges, which leaves room for the pins' first wires.

Memories
--------

The slice's two store memories face each other across the output stage, 27 um
apart, and the counter memory stands against the core's east side facing
west. All three sit on the south edge of the core. In the first floorplan the
west store memory had its pin column under a pair of M5 straps, and the grid
builder warned that it removed two vias from its M4 rails to M5 there, at
(34.18 um, 2.592 um) on VDD (the message is in ``tools/README.rst``, Log
excerpts).

The store memories were moved to 28.458 um and 63.774 um, which puts each pin
column halfway between two strap pairs (straps at 1.536 um plus multiples of
5.4 um), and the warnings went away.

The drain first had its eight banks in four columns of two, the inner two
columns back to back. Each drained event is gathered from all eight banks, so
the 512 event bits cross the middle, where only M6 passes over the banks. The
router's estimate showed the crossing::

    3322 violation type: Horizontal congestion      (all at x 50 to 70 um)

The banks now alternate south and north from west to east, the outer two flush
with the core's sides, so that no x range holds two banks and every column of
the core has a free half for wires across. Each pair of banks still faces the
logic between them.

=================  ========  ========  =========  ========
Drain, 16 entries  WNS ns    TNS ns    Overflow   Area
=================  ========  ========  =========  ========
Columns of two     +0.056    0.000     4518       64.4%
Staggered          +0.054    0.000     2254       65.3%
=================  ========  ========  =========  ========

The remaining overflow still lies across the middle (x 50 to 80 um), one or
two tracks over on many gcell edges. It is left open for the routing stage.

Scan
----

The first slice placement failed the floorplan check on every chain. The RTL
ties the ``scan_out`` ports low and the netlist joins all eight to one net, so
the first stitch joined the eight lockup latches to that net. The stitch now gives each ``scan_out`` port a net
and a buffer of its own and removes the tie and its buffers. The chains are
437 or 438 flops long at 8 entries and 684 or 685 at 16.

Utilization
-----------

Setting ``TABLE_ENTRIES`` to 16 made the slice 23,094 cells before scan (from
16,857) and the drain 19,794 (from 14,756). On the first-cut outlines they now
place at 68.3% and 65.3%, against 52% at RTL freeze. Both still meet timing
and route in the estimate, so the outlines are kept until the freeze. At 52%
of the present placed area the outlines would be:

=========  =====================  ================  ===========
Level      Cells, taps, memories  Core at 52%       Outline
=========  =====================  ================  ===========
iod_slice  3911.5 + 842.7 um2     128.304 x 71.28   130.896 x 75.6
iod_drain  3401.5 + 2247.2 um2    152.496 x 71.28   155.088 x 75.6
=========  =====================  ================  ===========

With those outlines the strip would be 748.7 x 101.5 um, 7.4 to 1 rather than
the planned 6 to 1, so the freeze must also settle the strip's height or the
number of entries.

Not checked
-----------

Hold was read with ideal clocks. Routing, antennas and IR drop were not run.
The memories' timing is their typical-corner model with the 10% derate of the
constraints, so every figure that involves a memory is an estimate.
