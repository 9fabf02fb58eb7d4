First pass to GDS
=================

The placed levels of ``outline_52.rst`` were taken through the clock tree,
routing, fill, parasitic extraction and GDS. Partitions route on M1 to M6
and the top to M7. Every run below is the flow of ``flow/`` at the commit
named, and its figures come from the flow's own logs (``4_1_cts.log``,
``5_2_route.log``) unless the sign-off is named.

Register files and the partition trees
--------------------------------------

The first slice and drain runs (R1, R2) took each register file's clock
pins off the net before the tree was built and hung them afterwards on the
register tree's nearest leaf. In the slice the nearest leaf drivers stood 5
to 7 um from the pins, and it routed clean. In the drain engine four of the
eight banks found their nearest leaf 28 to 54 um away. The long wire slowed
those leaves' registers to 382 ps against a tree of 244 to 264 ps, and hold
repair stopped at its buffer limit after inserting 4,297 buffers, with the
worst hold slack at -30.78 ps (the message is in ``tools/README.rst``, Log
excerpts).

The tree builder was then left to clock the banks itself (R3). It keeps them
in the register tree and balances them with the registers:

=====================  =========================
Sinks (drain, SS)      Early arrival
=====================  =========================
Bank clock pins        201 to 206 ps
Registers (sampled)    195 to 199 ps
=====================  =========================

Hold then closed with 1,772 buffers instead of 4,297, and the hooks no longer
move the register files' clock pins.

Drain engine pin access
-----------------------

R1 to R3 of the drain ended detailed routing with about 1,220 violations,
all on M4 and V4 at the pin columns of the four east banks:

.. code-block:: text

   Violations left: 503 Metal Spacing on M4, 210 Lef58SpacingEndOfLine on M4, 199 Lef58EolKeepOut on M4, 147 Short on M4, ...
     23 at ( 81.42 74.90 ) - ( 81.48 76.25 ): pins or wires hemmed in by obstructions or supply wires
     22 at ( 92.22 27.43 ) - ( 92.28 28.78 ): pins or wires hemmed in by obstructions or supply wires

The east banks stood 70.2, 81.0 and 113.4 um east of the first bank, which
are whole steps of the 5.4 um strap pitch but half steps of the 0.048 um M5
track pitch, so their M4 pins lay between the M5 tracks. The banks now stand
at offsets that are multiples of 0.144 um, the common pitch of the M3 and M5
tracks, within 0.072 um of the old places (R4). The drain routed with no
violation.

Scan output name
----------------

The first whole sign-off of the slice (S1) failed ``structure``, ``equiv``
and ``rtl`` on one net. Synthesis had tied ``scan_out[0]`` and an unused write
data bit of the high store memory to one constant net named
``scan_out[0]``. Scan stitching gave the port a net of its own, but the old
net kept the port's name and read as a second driver of ``scan_out[0]`` in
the written netlist. The stitcher now renames such a net
(``scan_out_tie_0``).

Top clock tree
--------------

The first top run (T10) built a tree with 262 to 695 ps of latency and
124 ps of clock slew, with setup at -488 ps and hold at -134 ps after the
tree. Two faults were found in the paths of the latest registers:

.. code-block:: text

   1   13.5  209.4  129.4 1487.5 ^ u_register_file.gen_entry[4].u_value_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
   ...
   Driver pins
    clkbuf_leaf_0__04337_/Y output (BUFx16f_ASAP7_75t_R) (48, 101)
   Load pins
    u_sequencer.check_mask[0]$_DFF_P_/CLK input (SDFHx1_ASAP7_75t_R) 0.32-0.45 (8, 56)

The RTL's ICGx1 clock gates could not be resized, because the platform's
list of cells set aside holds every ICG. And the control region's placement
fence kept clock buffers, which belong to no group, out of the region, so a
leaf stood in the north band 40 um from its registers. Trees built from the
same placement (clock tree only, SS, register latency):

==========================  ===============  ===============  ================
Change                      Register file    Sequencer        Largest slew
==========================  ===============  ===============  ================
none (T10)                  532 to 730 ps    499 to 683 ps    124 ps
gates may be resized        472 to 541 ps    454 to 521 ps    124 ps
and fences removed          482 to 500 ps    482 to 499 ps    45 ps
==========================  ===============  ===============  ================

The fences have done their work by then, so they are removed before the tree
is built, and clock gates may be resized in the layout. The partitions'
trees also came out shorter with resized gates (slice 220 to 228 ps against
267 to 277 ps).

The tree builder balances each clock on its own, and the AXI clock's
registers came out 110 ps earlier than the core clock's. The hook after the
tree adds buffers at the ``axi_clk`` port until the means match: three
BUFx4f took them to 441 ps against 445 ps.

Scan ports in the functional mode
---------------------------------

Each top chain ended on ``u_slice3``'s lockup latch, which opens on the
falling edge. ``scan_out`` then left the latch half a cycle early and missed
its functional budget by 37 ps. The stations beside ``u_slice3`` now close the
chains (34 flops each), so a rising-edge flop of the top launches
``scan_out``.

In the flow ``scan_en`` is left free, so that hold repair covers the shift
paths. Its setup at the functional period made the flow buffer a 10 ns signal
for 1.07 ns (-488 ps), so in the flow only, it has no setup check. The shift
mode times its setup at 10 ns.

Runs
----

===  =========  =========================================  =======  =======  ========  =========  =======
Run  Level      Change                                     Setup    Hold     Tree      Hold bufs  DRC
===  =========  =========================================  =======  =======  ========  =========  =======
R1   iod_slice  register files hung on the nearest leaf    +24 ps   +11 ps   10 ps     1,902      0
R1   iod_drain  the same                                   +71 ps   -49 ps   20 ps     5,413      1,220
R2   iod_drain  register files left in the tree            +62 ps   +12 ps   12 ps     1,772      --
R3   iod_drain  the same, routed                           --       --       7 ps      2,600      1,243
R4   iod_drain  banks on the 0.144 um pitch                +79 ps   +9 ps    14 ps     2,483      0
R5   iod_slice  clock gates resized, tie net renamed       +43 ps   +10 ps   8 ps      1,524      0
R5   iod_drain  clock gates resized                        +43 ps   +8 ps    16 ps     1,949      0
T10  iod_top    over the views of R1 and R4                -488 ps  -134 ps  432 ps    --         stopped
T11  iod_top    fences removed, gates resized, AXI match   +0 ps    +14 ps   see text  4,696      0
T12  iod_top    delay cells kept out of the routed repair  +0 ps    +14 ps   see text  4,702      0
T13  iod_top    M8, M9 straps 2 um wide at half the pitch  +8 ps    +13 ps   see text  4,857      0
===  =========  =========================================  =======  =======  ========  =========  =======

Setup and hold are the flow's last figures on its own extraction (R2 and T10
after the tree, as neither was routed to the end). R3 stopped with unrouted
nets, so it has no final slack. The tree column is the clock tree's own skew at the
registers. The top's setup of +0 ps is the flow's count after repair, which
stops at zero; sign-off on the partitions' views found setup met at both
corners (S3). T13 is the layout of the whole sign-off run S6.

Sign-off runs
-------------

=====  =========  ============================================  ==============================================
Run    Level      Layout                                        Result
=====  =========  ============================================  ==============================================
S1     iod_slice  R1                                            24 passed; equiv, rtl, structure failed (scan output name)
S2     iod_drain  R5                                            26 passed; mutants failed (22 of 30 caught)
S3     iod_top    T12, ``--only slack,electrical,clocks``       slack and electrical passed
=====  =========  ============================================  ==============================================

The whole runs of the final layouts are in ``runs/signoff.rst``.
