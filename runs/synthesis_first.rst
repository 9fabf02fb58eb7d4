First synthesis
===============

Each level was synthesized from its full-size RTL (``TABLE_ENTRIES`` = 8) with
``make synth``, at the slow corner (SS), RVT cells first and LVT second, under
the level's functional constraints. Flops are DFFHQNx1 alone and keep their RTL
names. The partitions are black boxes at the top. Cell counts include the
macros and the partitions' instances, and no cell of the layout (port buffers,
clock tree, repair) yet.

Cell counts
-----------

=========  =======  ======  =====  ===========  =======  ======  ======  =====  ========
Level      Cells    Plan    Share  Flops        Buffers  LVT     SLVT    Area   Estimate
=========  =======  ======  =====  ===========  =======  ======  ======  =====  ========
iod_slice  16,342   22,000  74%    3,623        8        5.1%    0%      3,092  +3 ps
iod_drain  14,756   20,000  74%    3,215        8        10.2%   0%      4,298  +7 ps
iod_top    6,193    10,000  62%    2,230        3        1.3%    0%      1,019  +1 ps
=========  =======  ======  =====  ===========  =======  ======  ======  =====  ========

Area is in square microns, macros included. The estimate is the slack that
synthesis expects after placement, with its own wire and clock tree figures.
Synthesis trades spare time for area, so every level lands within a few
picoseconds of the clock.

Worst paths
-----------

Timed with ideal clocks and fan-out wires, before any repair:

.. code-block:: text

   iod_slice  u_counter.read_row[1] to u_counter.write_count[63]        -17.4 ps
   iod_drain  g_bank[4].u_bank.update_address[1] to writeback_data[31]  -17.4 ps
   iod_top    gen_timer[5].u_hold_timer.count[0] to count[25]           -41.3 ps

By the layout estimate the slice's latest path runs from
``u_store.free_head[4]``, which drives 259 loads through one INVx6, to the
rest of the free-list head. The drain's runs through the bank update with
forwarding into ``writeback_data``, and the top's through the 26-bit hold
timer count.

Margin for placement
--------------------

The first run used the constraints alone and met the clock by 3 ps (slice),
11 ps (drain) and 4 ps (top) of estimate, with nothing left for what
placement loses. Synthesis now adds a late derate of 1.10 on cells and nets, 5%
above the constraints' own, which the layout does not see. Cells and area
moved by under 2% (the RTL changed between the two runs as well):

=========  ===============  ===============  ==============  ==============
Level      Cells, first     Cells, derated   Area, first     Area, derated
=========  ===============  ===============  ==============  ==============
iod_slice  16,857           16,342           3,106           3,092
iod_drain  15,138           14,756           4,318           4,298
iod_top    6,166            6,193            1,018           1,019
=========  ===============  ===============  ==============  ==============

Checks
------

The slice netlist was proved equal to its RTL (``make equivalence-iod_slice``,
13 s, with ``scan_en`` held at 0 and the scan outputs taken off). The early
sign-off run passed on every level's netlist (SIGNOFF PARTIAL, with lock,
exceptions, constrained and sdc passing in both modes). Its first run of the
top failed the sdc check, because no limit named the reset and the scan ports
in the functional mode. Their budgets are now listed in the top's
configuration.

The table depth was later set to 16 from trial synthesis, as the record
*Table depth from trial synthesis* gives. The slice netlist at 16 entries was
proved equal to its RTL as well, and the early run passed again on all three.

Not checked yet: the drain and top netlists against their RTL, timing with a
placed layout, and the partitions' paths at the top, which wait for their
timing views.
