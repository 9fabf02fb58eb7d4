Table depth from trial synthesis
================================

The table depth sets most of a slice's size, so it was chosen from trial
synthesis of the whole RTL at the slow corner (SS, RVT first, registers
kept), with each level's functional constraints. The slice's count was to
come nearest 22,000 cells.

=============  ============  ============  ============
TABLE_ENTRIES  iod_slice     iod_drain     iod_top
=============  ============  ============  ============
8 (first)      16,342        14,756        6,193
12             19,808        17,505        8,199
16 (chosen)    23,094        19,794        10,224
=============  ============  ============  ============

Counts are cells of the synthesized netlist, macros and clock gates included,
and the top's own cells with the partitions as black boxes. The slice at 16
entries is 1,094 cells over its plan and at 12 entries 2,192 under, so
``TABLE_ENTRIES`` is 16. The drain and the top then come within 3% of their
planned 20,000 and 10,000 cells, because their armed bits, drained bitmaps,
table checks and timers grow with the table as well.

Every run met the 1.066667 ns clock by the synthesis estimate of the layout,
before any repair. The first synthesis at 8 entries had 3,623 registers in
the slice, 3,215 in the drain and 2,230 in the top; at 16 entries these are
5,474, 3,906 and 3,432.
