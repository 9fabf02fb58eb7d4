The store full error as an ECO on the routed top (release 1.2)
==============================================================

Release 1.2 adds ``ERROR.store_full`` (bit 9), ``IRQ_ENABLE`` bit 9 and the
register map's revision in ``IDENTITY[15:8]`` (specification, Store full
error). The change is in ``iod_register_file`` alone, so the partitions keep
release 1.1's layouts and views, and the top keeps release 1.1's routed
layout (T31) with a patch: every other cell, wire and port stays as
released and signed off.

=====  ========================================================================  ====================================================================
Run    Change                                                                    Outcome
=====  ========================================================================  ====================================================================
T32    first patch, each changed cone chosen by signatures alone                 S34: ``equiv`` and ``rtl`` fail on ``access_data[9]``; ``parasitics`` fails on 10 nets of the new registers, named without the database's escapes
T33    every patch form proved with z3 before it is used; escaped names          S35: all checks run pass but ``frozen`` placement, whose 24 swept gates were not yet listed
T34    counterexamples of disproved forms searched again (none found);           S36: ``frozen``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``placement``, ``routing``, ``parasitics``, ``slack``, ``electrical``, ``clocks`` pass; the hand-off of release 1.2
       ``frozen`` lists the swept gates
T35    the new RTL through the whole top flow from synthesis (trial)             S37 (``slack``, ``electrical``): pass, setup +114.6 ps, hold +11.8 ps
S38    whole sign-off of T34 with ``--record``                                   29 passed, ``levels`` failed: the partitions' own runs (S16, S17) predate the RTL commit, which that check counts as a change; figures recorded
=====  ========================================================================  ====================================================================

The start database
------------------

The ECO starts from release 1.1's top, rebuilt from committed files. ``make
final-iod_top`` restores release 1.1's top RTL from this revision's sources
and a committed reverse patch (``flow/iod_top/start/rtl_1_1.patch``, written
by ``make start-patch``), checks the 23 restored files against the digests of
commit 4128a0f (``flow/iod_top/start/rtl_1_1.sha256``, written by ``make
start-digests``), synthesizes them with the same script into
``build/iod_top/start/synth``, and runs the top's layout flow into
``build/iod_top/start``. The partitions are the hand-off's own. ``make
eco-start-compare`` then compares the start's files and the partitions'
with digests of release 1.1's hand-off files
(``flow/iod_top/start/release_1_1.digests``, written by ``make
eco-start-digests`` from a build of release 1.1):

.. code-block:: text

   same iod_top final/iod_top.def: same bytes
   same iod_top final/iod_top.gds: same records (11293784), date stamps left out
   build compare: PASS, 26 files the same

The start's synthesized netlist is the same bytes as release 1.1's, and its
layout took 2 min 15 s from synthesis to GDS on four threads.

The patch
---------

No tool computes a functional patch. ``flow/scripts/eco_patch.py`` derives
it from the routed start netlist and the new RTL's synthesized netlist (the
top's ``files.synth``):

1. Both netlists are evaluated on 7,168 patterns of their register outputs,
   macro outputs and input ports (uniform, sparse, dense, and 4,096 near the
   patterns on which old and new data inputs differ). Registers, clock gates
   and macros match by name. An endpoint whose function differs, or a
   register that the start lacks, is changed.
2. For each changed endpoint it tries the cheapest forms that keep the old
   net: ``new = old | X``, ``old & X``, ``old | (X & Y)``, ``old & (X | Y)``,
   or two terms of two or three nets, with X and Y existing nets or short
   copies. Each form is proved equal to the new netlist by z3 over the
   registers, macros and ports that both read. A disproved form gives a
   counterexample, and the search runs again with it.
3. Where no form is proved, the endpoint's cone is copied from the new
   netlist, reusing every start net with the same function, and the copy is
   proved in the same way.
4. New registers become SDFHx1 scan flops on the clock leaf of their
   neighbour (bit 8 of the same register), stitched into the scan chain right
   after it. Cells of the start that drive nothing afterwards are swept.

Changed endpoints and new registers, from the script's output on T34:

=================================================  ===============================================  =====  ===============
Endpoint                                           Patch                                            Cells  Proof
=================================================  ===============================================  =====  ===============
``u_register_file.access_data[8]`` D               old net OR ``_10364_``, high on IDENTITY reads   1      equal
``u_register_file.access_data[9]`` D               three two-term forms disproved; cone copied      30     equal (copy)
``u_register_file.interrupt`` D                    old net OR (two nets AND)                        3      equal
``u_register_file.error[9]`` D (new register)      cone copied                                      3      equal
``u_register_file.irq_enable[9]`` D (new)          cone shared with ``error[9]``'s copy             0      equal
=================================================  ===============================================  =====  ===============

The read path of ``access_data[9]`` is synthesized as a product of sums
that merges the global registers with the entry fields, so no start net
carries the select of the ERROR or IRQ_ENABLE read alone. Three candidate
forms held on the signatures and failed their proofs; with their
counterexamples added no cheaper form was left. The copy replaces 24 gates
of the old cone, which are swept.

The ECO (``flow/scripts/eco_top.tcl``, ``make eco-iod_top``) runs in one
session of the layout tool, so that the global routes of untouched nets are
kept, and saves a database after each step:

=====================  =====================================================================
Database               Step
=====================  =====================================================================
``eco_0_start.odb``    release 1.1's routed top (``5_route.odb`` of the start)
``eco_1_patch.odb``    37 gates and 2 scan flops created at their targets, 3 data pins
                       reconnected, 2 scan-chain links moved, 24 gates swept
``eco_2_place.odb``    fill taken out within 4 um of each new cell; every start cell
                       LOCKED; detailed placement of the new cells alone (0.04 to 1.51 um
                       from their targets); untouched fill put back as it was, the rest
                       filled anew
``eco_3_route.odb``    wires of the touched nets destroyed; incremental global route and
                       detailed route, 0 violations
``eco_4_hold.odb``     the patch's endpoints timed on extracted wires; one BUFx2 ahead of
                       the one endpoint under the layout's hold margin, placed and routed
                       the same way
``5_route.odb``        handed to the flow's finish (parasitics, reports) and GDS merge
=====================  =====================================================================

The ECO took 4 min 26 s with the patch's derivation (2 min 37 s of it).
``make picture-eco`` draws the patched region (``doc/images/iod_top_eco.png``):
patch gates red, new registers blue, the hold buffer orange, the patch's
nets in the colours of their layers.

.. image:: ../doc/images/iod_top_eco.png

New registers and scan
~~~~~~~~~~~~~~~~~~~~~~

==================================  ==============================================  ============================================
Register                            Clock                                           Scan chain
==================================  ==============================================  ============================================
``u_register_file.error[9]``        ``clknet_leaf_49``, the leaf of ``error[8]``    after ``error[8]``, before ``error[6]``
``u_register_file.irq_enable[9]``   ``_04388_``, IRQ_ENABLE's clock gate output     after ``irq_enable[8]``, before
                                                                                    ``gen_entry[2].old_port[2]``
==================================  ==============================================  ============================================

Both lie on chain 2, which grows from 3,598 to 3,600 cells; the other seven
chains keep their lengths (3,595 to 3,603). ``make scan-shift`` on the
routed netlists shifts every chain on the start and on T34.

The patch's own paths
~~~~~~~~~~~~~~~~~~~~~

From ``build/iod_top/eco/patch_timing.txt`` of T34: setup at SS and hold at
FF on the layout tool's extraction, against the constraints' uncertainty
plus the layout's 8 ps hold margin (16 ps in all), as the layout repairs
hold elsewhere:

==========================================================  =============  ============
Endpoint                                                    Setup SS (ps)  Hold FF (ps)
==========================================================  =============  ============
``u_register_file.access_data[8]`` D                        339.5          21.3
``u_register_file.access_data[9]`` D                        424.9          24.3
``u_register_file.interrupt`` D                             618.8          44.1
``u_register_file.error[9]`` D                              379.8          13.1
``u_register_file.error[9]`` SI                             902.1          17.4
``u_register_file.error[6]`` SI                             872.9          14.3
``u_register_file.irq_enable[9]`` D                         703.8          19.2
``u_register_file.irq_enable[9]`` SI                        884.1          27.7
``u_register_file.gen_entry[2].old_port[2]`` SI             871.3          11.4
==========================================================  =============  ============

The last one was -0.9 ps before its hold buffer (``eco_hold5690``). No other
path was repaired.

Frozen
~~~~~~

``signoff/iod_top.toml`` holds the top to its start
(``build/iod_top/start/final/iod_top.def``) in ports, pins, pin order,
outline, placement and clock tree. The exceptions are the two new
registers, which are new sinks of the clock tree, and the 24 swept gates,
each named. S36's figures:

======================  =====  =================================================================
Figure                  Value
======================  =====  =================================================================
``cells_added``         40     37 gates, 2 scan flops, 1 hold buffer
``cells_removed``       24     the swept gates of ``access_data[9]``'s old read path
``cells_resized``       0
``cells_moved``         0
``nets_rerouted``       204    ``make eco-rerouted``: 42 new nets, 24 removed, 131 touched by the
                               patch, and 9 that the router moved beside the patch's wires
                               (``_01298_``, ``_06664_``, ``_06888_``, ``_09530_``, ``_10287_``,
                               ``net3196``, ``net3202``, ``net4837``, ``net4854``, all in the
                               control region within 40 um of the patch)
======================  =====  =================================================================

Fill is not counted by ``frozen``: 50 fill cells under new cells were lost,
and the rest of those taken out were put back as they were.

Sign-off of T34
---------------

S38 is the whole sign-off of T34, run by ``make signoff-iod_top
SIGNOFF_RECORD=--record`` at commit f87bceb (eight jobs, 61 min). It
recorded the top's figures in ``runs/signoff.csv``; the partitions' rows are
S16's and S17's as before.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 24 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  levels       0 of 2 items passed
           fail iod_slice: build/signoff/iod_slice/report.json says PASS, but changed since: rtl/top/iod_register_file.sv
           fail iod_drain: build/signoff/iod_drain/report.json says PASS, but changed since: rtl/top/iod_register_file.sv
   SIGNOFF FAIL iod_top (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

``levels`` asks that each partition passed a whole run of its own on this
RTL and GDS. The partitions' GDS and RTL are unchanged, but the check counts
the repository's RTL, and the partitions' runs in this build date from
before the RTL commit. The release run signs the partitions again before
the top: ``make release`` at commit 32bf589 rebuilt the start and T34 byte
for byte, and S39, S40 and S41 end SIGNOFF PASS with ``frozen`` and
``levels`` passing at the top, and flat timing F8 equal to F7
(``release.rst``).

The full-flow trial
-------------------

Once, as a cross-check, the new RTL went through the whole top flow from
synthesis (``make trial-iod_top``, T35) into ``build/iod_top/trial``, and
S37 judged it with ``--only slack,electrical`` (``-D layout=trial/final``).

=============================  ===========================  ===========================
Figure                         ECO (T34, S36)               Trial (T35, S37)
=============================  ===========================  ===========================
Cells changed against 1.1      40 added, 24 removed, none   a new layout: every cell
                               moved                        placed again
Top placed cells               14,987                       14,829
Top cell area                  2,402.0 um2                  2,365.1 um2
Setup, worst mode and corner   +75.5 ps                     +114.6 ps
Hold, worst mode and corner    +11.6 ps                     +11.8 ps
Wall time, four threads        4 min 26 s (patch, ECO,      2 min 26 s (layout, after
                               finish)                      synthesis of about 1 min)
Re-verification                ``frozen`` shows the rest    every check of the top, flat
                               unchanged                    timing and the clock report
                                                            from scratch
=============================  ===========================  ===========================

The ECO ships. It keeps release 1.1's placement, clock tree, pins and
wires apart from 204 nets in the control region, so the clock report, the
views-against-flat comparison, the hold-buffer classes and the open items
of release 1.1 hold as measured, and ``frozen`` proves it. The trial's
better setup comes from a new placement that nobody has re-characterized.
Both fit in minutes on this machine, so the choice turns on what has to be
signed off again, not on time.

Before and after
----------------

Release 1.1's figures are S33's (the release run of 1.1, on T31) and F6's;
release 1.2's are S38's (the whole sign-off of T34 with ``--record``) and
F7's (flat timing on T34's hand-off files, ``make flat-timing
TIMING_FROM=final``).

======================================  ========================  ========================
Figure                                  Release 1.1 (T31)         Release 1.2 (T34)
======================================  ========================  ========================
Top placed cells                        14,971                    14,987
Top cell area                           2,399.9 um2               2,402.0 um2
Workload power at TT                    244.7 mW                  244.7 mW (top clock 2.18 mW)
Top setup, worst mode and corner        +75.3 ps                  +75.5 ps
Top hold, worst mode and corner         +11.6 ps                  +11.6 ps
Static IR drop, VDD / VSS               1.05% / 1.14%             1.05% / 1.14%
Flat setup, func at SS                  +51.6 ps                  +51.6 ps
Flat hold, func at FF                   +7.8 ps                   +7.8 ps
Flat crossing setup / hold              +91.4 / +16.9 ps          +86.7 / +16.9 ps
Scan chains, top                        3,595 to 3,603 cells      the same, chain 2 two
                                                                  cells longer (3,600)
Clock tree                              release 1.1's             the same cells and places;
                                                                  2 more sinks
======================================  ========================  ========================

Flat timing F7 passes in both modes at SS and FF. Its worst crossing setup
moved from +91.4 to +86.7 ps on the same path, from ``descriptor_in_valid[0]``
into ``u_slice0``, whose data delays are unchanged. The port budgets count
from the register whose clock arrival lies nearest the mean: the two new
sinks moved the mean a little, and the pick moved from a station register
in ``u_slice3``'s column (361.6 ps, derated) to a register in ``u_slice1``
(366.4 ps), so every top-port input starts 4.8 ps later (its hold gains as
much). Func hold at SS fell from +31.5 to +25.9 ps; the binding hold at FF
is unchanged at +7.8 ps inside a slice.

What was not checked
--------------------

* The patch's forms are searched among a fixed set (one or two terms of up
  to three nets). A better patch of ``access_data[9]`` may exist; the copy
  is proved, not minimal.
* The full-flow trial was judged on ``slack`` and ``electrical`` alone.
