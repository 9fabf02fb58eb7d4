SLVT share, top channels and pin order of the first pass
========================================================

These checks were run at commit 1674ff4 on the hand-off files of the routed
first pass in ``build/LEVEL/final`` (built by ``make handoff`` from commit
f112305, the layouts of ``signoff.rst``). Every level passes.

==================================  ===========================================================
Command                             What it does
==================================  ===========================================================
``make slvt-share``                 Counts the cells of the three routed netlists by flavour
``make check-floorplan-routed``     Floorplan check of each level on its routed DEF
``make pin-order``                  Writes ``views/pin_order/LEVEL.pins`` from the routed DEFs
==================================  ===========================================================

``make signoff`` runs ``make slvt-share`` last among its own checks, so the
share is taken again after every repair and ECO.

SLVT share
----------

You count the standard cells of each netlist. Memories have no flavour and
partitions are counted in their own netlist. Fill, decap and tap cells are
left out, because the router takes their flavour from the cells beside them,
and the routed netlists hold none of them anyway. The last row counts the
top with each partition once for every instance.

======================  =======  =======  =====  =====  ==========  ==============================
Level                   Cells    RVT      LVT    SLVT   SLVT share  Left out
======================  =======  =======  =====  =====  ==========  ==============================
iod_slice               27,113   26,032   877    204    0.8%        3 memories
iod_drain               21,095   19,401   1,316  378    1.8%        8 memories
iod_top                 27,391   23,270   1,245  2,876  10.5%       4 x iod_slice, 1 x iod_drain
iod_top as a unit       156,938  146,799  6,069  4,070  2.6%
======================  =======  =======  =====  =====  ==========  ==============================

Buffers make up 2,305 of the top's 2,876 SLVT cells. Its share is the highest
of the three levels and still under a third of the 35% limit.

Top channels
------------

The partitions stand in one row, 12.96 um from the north and south die edges.

========================  ==========  =========================
Gap                       Width       Limit
========================  ==========  =========================
u_slice0 to u_slice1      5.184 um    at most 10 um
u_slice1 to u_drain       5.184 um    at most 10 um
u_drain to u_slice2       5.184 um    at most 10 um
u_slice2 to u_slice3      5.184 um    at most 10 um
North band                12.960 um   measured, from die edge
South band                12.960 um   measured, from die edge
West end (top control)    47.088 um   measured
East end                  2.160 um    measured
========================  ==========  =========================

Pin order
---------

The order files list the signal pins and leave out the supply straps.

=========  =====  =====  =====  ====  ====  =============================
Level      Pins   North  South  West  East  Layers
=========  =====  =====  =====  ====  ====  =============================
iod_slice  500    258    226    8     8     M5 north and south, M4 west and east
iod_drain  963    299    648    8     8     M5 north and south, M4 west and east
iod_top    1,048  395    528    117   8     M5 north and south, M4 west and east
=========  =====  =====  =====  ====  ====  =============================

The floorplan check holds the top's ports to ``views/pin_order/iod_top.pins``.
A port on another edge or layer, out of order, missing or extra fails it. A
move along the edge that keeps the order is only reported.

Fault demonstrations
--------------------

The bad inputs are in ``tests/cases/routed_faults.mk``,
``tests/cases/top_floorplan_faults.tcl``, ``tests/cases/top_without_partitions.tcl``,
``tests/cases/slvt`` and ``tests/cases/pin_order``. Each target below passes only
when every case fails with its expected line.

.. code-block:: text

   $ make slvt-share-faults
   slvt: fault slvt_half_slice
   slvt: iod_slice          27113   13016  877   13220  48.8%       3 memories                           FAIL
   slvt: fault slvt_no_drain
   slvt: FAIL tests/cases/absent/iod_drain.v is missing
   slvt: fault slvt_top_alone
   slvt: FAIL build/iod_top/final/iod_top.v: cells of no flavour that are neither memories nor given partitions: iod_drain iod_slice
   slvt: fault slvt_garbled
   slvt: FAIL tests/cases/slvt/garbled.v:11: unparsed statement beginning INVx1_ASAP7_75t_SL inverter_0 . A
   slvt: fault slvt_no_cells
   slvt: iod_drain  0      -    -    -     -           none      FAIL (no cells counted)
   slvt: every fault was seen

   $ make pin-order-faults
   pin order: fault order_absent
   pin order: read       FAIL  tests/cases/absent/iod_top.pins is missing
   pin order: fault order_garbled
   pin order: read       FAIL  tests/cases/pin_order/garbled.pins:11: unparsed line 'descriptor_in_data[8]    north  M5          91.212'
   pin order: fault order_no_pins
   pin order: FAIL tests/cases/pin_order/no_pins.def: no PINS section
   pin order: fault order_swapped
   pin order: sequence   FAIL  2 pins out of order (descriptor_in_data[1] descriptor_in_data[0])
   pin order: every fault was seen

   $ make check-floorplan-routed-faults
   check: faults of tests/cases/top_floorplan_faults.tcl
   check: channel:u_slice0-u_slice1          FAIL  13.184 um at x 156.160 (at most 10)
   check: channels                           FAIL  5 partitions, 4 channels between them, widest 13.184 um (at most 10), 0 overlapping
   check: pins:order:set                     FAIL  1 missing (axi_irq), 1 extra (spare_in)
   check: pins:order:edges                   FAIL  1 of 1047 pins on another edge (axi_araddr[3]:west->north)
   check: pins:order:layers                  FAIL  2 pins on another layer (axi_araddr[3]:M4->M5 departure_valid[0]:M5->M7)
   check: pins:order:sequence                FAIL  2 pins out of order (descriptor_in_data[0] descriptor_in_data[1])
   check: pins:order                         FAIL  6 items against /work/main/views/pin_order/iod_top.pins, verdict FAIL, exit status 1
   check: faults of tests/cases/top_without_partitions.tcl
   check: channels                           FAIL  0 partitions, 0 channels between them, widest 0.000 um (at most 10), 0 overlapping
   check: bands                              FAIL  no partition to measure from
   check: every fault was seen

Unchecked
---------

Neither limit is written in ``doc/specification.rst``, so the checks hold the
project's targets of 35% and 10 um. The bands and the row ends are measured
but held to no limit. The
partitions' pin order files are written and committed, but only the top is
held to its file. The fault demonstrations need the routed files, so CI does
not run them.
