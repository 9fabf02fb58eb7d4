Top placement
=============

Strip
-----

The top is 594.864 x 101.52 um (1377 times 0.432 um by 47 times 2.16 um), with
a core 2.16 um in from every edge. The partitions stand 12.96 um up, 5.184 um
apart, west to east u_slice0, u_slice1, u_drain, u_slice2, u_slice3, with
u_slice3 against the core's east side. That places them at x = 47.088,
152.496, 257.904, 387.072 and 492.48 um, all multiples of 0.432 um, so the
partitions' M5 and M4 pins lie on the top's tracks.

==============  ===================  ===================
Region          x (um)               y (um)
==============  ===================  ===================
Control         2.16 to 44.496       2.16 to 99.36
South band      2.16 to 592.704      2.16 to 12.42
North band      2.16 to 592.704      89.10 to 99.36
==============  ===================  ===================

The bands end 0.54 um short of the partitions (two rows of halo), and the
halo of 2.592 um on the east and west sides of each partition leaves no rows
in the 5.184 um channels. The departure pins lie over u_drain, inside the
middle third of the south edge (198.288 to 396.576 um). Each descriptor and
enqueue port stands over the partition pin that it drives or reads, found
from the netlist.

Fences
------

Four runs failed or missed by far before the fences were right.

T1. The scan swap rebuilds every flop as a new instance, and the new ones
belonged to no fence, so the control region's registers spread over the
whole strip. The worst path ran from ``core_reset_n`` at x = 417 um to a
register of the register file at x = 548 um::

    u_register_file.gen_entry[7].value[18]$_SDFF_PP0_/D   969.67  2404.68  -1435.01 (VIOLATED)

The swap now adds each scan flop to its old flop's group.

T2 and T3. The stations of one partition had a fence for each bus, and the
fences of the drain's reset, table and status stations overlapped, which left
one reset station without a site. One fence for each partition and band
placed, but the control fence then held every cell of the top module by
name, the inverters behind the station flops among them. A station's output
went to the west end and back::

    u_table_station_slice2.data_out[49]  ->  _11349_ (INVx1, x = 44 um)  ->  u_slice2/table_mask[18]   -2781.64

T4. With only the named registers in the control fence, its rows were closed
to the 6,700 unnamed cells of the control logic, and legalization fell 15,958
sites short.

T5. Synthesis keeps the names of registers only, so every other cell now takes
the label (control or one station bus) held by most of its neighbours, over
nets of at most 16 pins, until no label changes. 7,164 cells join the control
fence and 18 stay free. A station fence takes the rows next to its
partition's edge, over the x span of its buses' pins, and is high enough to
give its cells twice their area (4 to 10 rows), so that the rest of each band
is left to buffers and to the east-west buses. The worst paths were then the table
broadcast from the control region to the far stations, 550 um in one cycle::

    u_table_station_slice3.data_out[64]$_DFF_P_/D   974.51  1386.57  -412.06 (VIOLATED)

T6. Setup repair by sizing after detailed placement took that path from
-0.412 ns to a pass, with no buffer added. Hold waits for the clock tree.

=====  ========  =========  ========  ========  =========
Run    WNS ns    TNS ns     Cells     Buffers   Overflow
=====  ========  =========  ========  ========  =========
T1     -1.435    -504.2     44,533    36,526    847,404
T3     -2.782    -917.3     42,672    34,787    1,106,245
T5     -0.412    -3.517     14,857    6,970     0
T6     -0.003    -0.003     14,857    6,969     0
=====  ========  =========  ========  ========  =========

The last failing endpoint is ``scan_out[5]``, 3 ps short, on the path from
u_slice3's lockup latch through the top's output buffer.

Scan
----

Each of the eight chains starts at ``scan_in[k]`` on the west edge, threads
its share of the control region's flops (the 80 flops on ``axi_clk`` first,
then a lockup latch, then those on ``core_clk``), goes east along the north
band and back west along the south band through its eighth of the station
flops, and ends in ``lockup_latch_k`` before ``u_slice0/scan_in[k]``. The
partitions' chains follow as the netlist joins them, and ``u_slice3`` drives
``scan_out[k]``. Each chain holds 428 to 430 of the top's 3,432 flops.

Power grid
----------

The top's own rows have M1 and M2 followpins and M5 straps at 5.4 um, with one
pair of M6 straps in each band. M7 straps (0.544 um, 10.8 um pitch) cross the
whole strip and take the partitions' M6 pins through V6 cuts spaced 0.34 by
0.08 um. M8 straps at 20.16 um and M9 straps at 25 um (1.6 um wide) carry the
supply, and the M9 straps are the top's supply pins. The first grid had no
pins, and the grid check stopped on it with an error that VDD had no
terminals (``tools/README.rst``, Log excerpts).

With the M9 pins, every shape on VDD and VSS is connected and no supply pin
of a cell or partition is left open.

Not checked
-----------

The partitions' views come from their placed databases with ideal clocks, so
the clock latency at their pins is not in the top's timing yet. The paths
from the top's lockup latches into ``u_slice0/scan_in`` are timed in the
functional mode through the slice's view; whether they should be is for the
constraints to settle. Routing was not run.
