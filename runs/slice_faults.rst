Release 1.4: two slice faults mended, the top's clock matched
=============================================================

Release 1.4 is release 1.3's 1.0 GHz grade with two faults of its
RTL mended, both found after release 1.3 was signed off, each from a
reproduction in simulation. The mends change the slice and the top; the
drain engine's RTL, and so its layout, are those of release 1.3. The RTL
is that of commit 60e0d64. The first top of the mended RTL (T43) missed
two of the clock report's aims; the top's flow was then mended and the top
laid out again (T44, commit 1b838b9), as the last part of this record
says. The release run of commit 5fcd477 (S69 to S71, F21 and the own
checks) is in ``release.rst``.

The faults and the mends
------------------------

**Hold decision of a waiting descriptor (design review F1).** The slice
decided hold or pass in every cycle in which a descriptor sat in the match
register, against ``held`` as it stood in that cycle, while the
descriptor's queue bits were formed against the entry as it was when the
descriptor left the input buffer. A passed descriptor that waited there
behind a stalled ``enqueue_out`` was therefore held by the next ARM of its
entry, made for another block after the first use had completed. It joined
queue (p, t) of the new use and left only when that use's pair drained, and
a later descriptor of the same port, D_ID and egress left before it, which
breaks requirement 1. A register in ``iod_slice_hold`` (``match_waits``)
now keeps the decision of the descriptor's first cycle in the match
register while it waits.

**Ready in the first cycle of a core reset (design review F2).** The
slice's ``descriptor_in_ready`` is a register that takes its reset value
at the first edge that samples the slice's reset pin low, F+2, so the unit
took a descriptor in F+1, while that pin was low, and lost it. The top now
drives each ``descriptor_in_ready`` as the AND of the slice's ready and the
reset station register that drives the slice's pin. Both inputs are
registers, so no path runs from one of the unit's ports to another, and the
slice's pins are unchanged. A mend inside the slice needs a signal that
falls a cycle before its reset pin, which the slice has no pin for.

Tests before and after
----------------------

Two tests were added to the testbench, each as the last part of an
existing run, because sign-off allows twelve runs: the hold-wait part of
run ``order`` and the reset-ready part of run ``resets``
(``tb/README.rst``). The monitor now requires ``descriptor_in_ready`` low
from edge F+2, the cycle F+1, in every run (it required F+3). The bench
was built twice from the same testbench: on release 1.3's RTL (commit
637f708's ``rtl/``) and on this RTL. Each part was first run alone, as a
run of its own, and then inside its run.

==================================  ===================================================  ==============
Run or part                         Release 1.3's RTL                                    This RTL
==================================  ===================================================  ==============
hold-wait, alone                    FAIL: the waiting descriptor still inside 40 cycles  pass
                                    after ``enqueue_out_ready`` rose, and a later one
                                    of port 3 and D_ID 100011 left before it
reset-ready, alone                  FAIL: ``descriptor_in_ready`` high in F+1 on all     pass
                                    four slices at every reset, and the descriptor
                                    taken then did not leave (later ones of its port
                                    and D_ID overtook it)
``order`` (hold-wait last)          FAIL, with the hold-wait part's two errors           pass
``resets`` (reset-ready last)       FAIL at its first core reset, ready high in F+1      pass
``store``, ``reset_phases``         FAIL, ready high in F+1                              pass
the other six runs                  pass                                                 pass
==================================  ===================================================  ==============

On this RTL all twelve runs pass in 13.0 s of simulation (``make bench``).
The workload's slowest slice takes 989.2 descriptors per 1000 ``core_clk``
cycles, as on release 1.3's RTL: the mends change no cycle of traffic
without a reset or a stalled output.

Layouts
-------

A new layout run was chosen over an ECO of the routed databases. The slice
has no ECO stage, and its flow rebuilds it from the committed RTL in a few
minutes on fixed threads, with nothing to patch. The top's ECO stage
(``runs/eco.rst``) would have patched four AND gates into a rebuilt release
top, but the slice's new views move the timing of every slice pin at the
top, which a new layout of the top repairs as a whole. ``make handoff``
built every level from this RTL with the layout inputs of release 1.3
(flow, constraints, floorplans, budgets) on release 1.3's outlines and
orientation. The drain engine rebuilt to the same bytes as R14 (DEF and
netlist compared with ``cmp`` against a build of commit c4464e3 on this
machine).

The first top, T42, failed the pin order check of the own checks: the top
places each port over the partition pin on its net, and the ready gate left
``descriptor_in_ready[s]`` with no partition pin on its net, so the pin
placer put those four ports where it chose, up to 17.7 um along the north
edge, and 134 pins fell out of the committed order:

.. code-block:: text

   check: pins:order:sequence   FAIL  134 pins out of order (descriptor_in_data[66] ...)
   check: pins:order:positions  pass  4 pins moved along their edge, farthest 17.664 um

The floorplan script now takes, for a port that a gate drives, the
partition output behind that gate (commit 11092d7), and T43 has every pin
where release 1.3 has it (``pins:order`` passes, 0 pins moved).

====  =========  ===========================================  ========  =======  ============
Run   Level      Layout                                       Setup ps  Hold ps  DRC (router)
====  =========  ===========================================  ========  =======  ============
R15   iod_slice  release 1.3's flow, mended RTL                +46       +6       0
R14   iod_drain  rebuilt, the same bytes                       +31       +8       0
T42   iod_top    on R15 and R14's views; four ports moved      +54       +1       0
T43   iod_top    T42 with the ports over their slice pins      +67       +1       0
====  =========  ===========================================  ========  =======  ============

The setup and hold columns are the flow's own figures after routing, on its
own extraction. The slice has 26,771 placed cells (26,795 in R12), the top
15,011 (15,297 in T41), by ``make cell-classes``.

Sign-off
--------

Sign-off ran one level at a time with eight jobs a run, and flat timing
beside it with four sessions, on the hand-off files. The first ``make
signoff``, at commit 490a7a4, stopped in the slice's ``design`` check,
because the two tests were then runs of their own and sign-off allows
twelve runs (``bench/runs: 14 runs (at most 12)``). Its flat timing ran on
to the end (F15, on T42).

====  =========  ===================================  ============  ===============================================
Run   Level      Layout and command                   Commit        Verdict and figures
====  =========  ===================================  ============  ===============================================
S60   iod_slice  R15, slack and electrical            60e0d64       PARTIAL, both pass: +54.0 / +6.1 ps
S61   iod_top    T42, slack and electrical            60e0d64       PARTIAL, both pass: +55.1 / +9.1 ps
S62   iod_slice  R15, ``make signoff``                490a7a4       stopped in ``design`` (14 bench runs)
S63   iod_slice  R15, whole, recorded                 f185f7f       SIGNOFF PASS, 28 passed: +54.0 / +6.1 ps,
                                                                    IR 0.82% / 0.83%, 39.9 mW, mutants 30 of 30
                                                                    and 16 of 20, 100% lines and branches
S64   iod_drain  R14, whole, recorded                 f185f7f       SIGNOFF PASS, 28 passed: S52's figures,
                                                                    +44.9 / +7.7 ps, IR 0.47%, 89.6 mW
S65   iod_top    T42, whole, recorded                 f185f7f       SIGNOFF PASS, 29 passed: +55.1 / +9.1 ps,
                                                                    IR 1.04% / 1.22%, 254.5 mW
S66   iod_top    T43, slack and electrical            11092d7       PARTIAL, both pass: +60.6 / +8.8 ps
S67   iod_top    T43, whole, recorded                 11092d7       SIGNOFF PASS, 29 passed: +60.6 / +8.8 ps,
                                                                    IR 1.09% / 1.23%, 254.6 mW, mutants 30 of 30
                                                                    and 20 of 20, 100% lines and branches
====  =========  ===================================  ============  ===============================================

S65 passed, but its layout failed the own checks' pin order and was
replaced; S67 is the top's run of this revision, with S63 and S64 for the
partitions. Frozen, antenna, rebuilt, faults and record do not apply at any
level, and levels not at the partitions. The top's ``goals`` check reads
the workload's slowest slice at 989 descriptors per 1000 cycles against at
least 967.5. The four slice mutants that survive are the four expressions
of the free list's link update that ``signoff.rst`` shows to change no
output (97, 99, and the link update term at two rows, 102 and 103).

The top's worst setup path on T42 and T43 is ``enqueue_out_ready[0]`` into
``u_slice0``, +55.1 and +60.6 ps on the slice's views (+91.1 ps in S53,
where it was not the worst). The slice's new layout takes more of that
pin's budget inside the slice, while still meeting it in S63.

Flat timing, on the hand-off files, F15 on T42 and F16 on T43:

====  ======  ======  ========  ===============  ========  ===============  =============
Run   Mode    Corner  Setup ps  Flip-flop setup  Hold ps   Crossing setup   Crossing hold
====  ======  ======  ========  ===============  ========  ===============  =============
F15   func    SS      36.6      36.6             31.8      +62.8            +87.4
F15   func    FF      260.1     450.4            6.5       +285.5           +29.7
F15   shift   SS      4613.5    9036.6           31.8      +4613.5          +87.0
F15   shift   FF      4760.1    9450.4           6.5       +4802.3          +29.4
F16   func    SS      36.6      36.6             33.2      +62.9            +84.3
F16   func    FF      245.9     446.6            6.5       +285.0           +27.8
F16   shift   SS      4582.6    9036.6           33.2      +4610.0          +83.7
F16   shift   FF      4745.9    9446.6           6.5       +4799.5          +27.5
====  ======  ======  ========  ===============  ========  ===============  =============

Own checks and the views
------------------------

``make signoff-checks`` ran after S67, and the checks that its failed
clock report left out ran by hand after it (``make slvt-share
check-floorplan-routed gds-blackboxes``).

=========================  =========  ==============================================================
Check                      Verdict    Figures
=========================  =========  ==============================================================
Scan shift                 PASS       8 chains a level: 684 or 685 cells in the slice, 432 or 433
                                      in the drain engine, 3,596 to 3,603 across the top
Four-state, top netlist    PASS       ``descriptor_in_ready`` known from F+1, every control output
                                      known from the cycle required
Clock report               FAIL       partition clock pins within 11.6 ps at SS (limit 10 ps;
                                      8.7 ps on T41), 8.7 ps at TT, 7.1 ps at FF
                           OPEN       AXI registers 11.5 ps at SS (13.9 TT, 15.5 FF) before their
                                      core partners, against 10 ps (signoff/pending)
                           PASS       port registers within 24.5 ps of the mean at SS (window 50 ps),
                                      clock-pin slew 30.7 ps at TT (limit 60 ps)
SLVT share                 PASS       slice 0.9%, drain engine 0.8%, top 5.5%, unit 1.4%
Routed floorplan           PASS       every level; channels 5.184 um, pin order with 0 pins moved
GDS black boxes            PASS       the register files alone
=========================  =========  ==============================================================

.. code-block:: text

   mode   corner   clock     mean   skew  port offset  group    window  clock slew  level      verdict
   func   slow     core_clk  331.1  38.9  24.5         u_drain  50.0    43.6        iod_slice  FAIL
   func   typical  core_clk  249.0  29.5  18.3         u_drain  50.0    30.7        iod_slice  OPEN
   func   fast     core_clk  202.9  25.4  14.5         u_drain  50.0    26.4        iod_top    OPEN
   FAIL: func_slow: partition clock pins within 11.6 ps of each other, limit 10 ps

The partition clock pins arrive at 155.6 ps (``u_slice0``), 166.5, 167.2
(``u_drain``), 163.9 and 160.3 ps at SS. The trunk's routed wires are those
of T41 within a few microns a net (read from the DEFs), but for the
inner west pair node's net, which drives the leaves of ``u_slice1`` and
``u_drain``, the two latest pins: on T43 it reaches its pins through
9.5 um of M3 to M5, against 0.5 um on T41, where the rest of the trunk runs
on M6 and M7 at twice the width. That is the likely cause; its delay was
not measured apart. T42 read 6.0 ps. Both clock aims are the project's own (the
clock report's 10 ps between partition pins, and design review K4 for the
AXI match); the port registers stay within their 50 ps window, and sign-off and flat timing meet setup and hold with these
arrivals. Their causes are in the section on T44 below. The
top's own registers' mean lies 0.5 ps after the unit's at SS, with a
spread of 18.4 ps.

``make view-timing`` and ``make timing-compare`` set the top on the
partitions' views beside F16. Of 78 rows a session, 21 differ by more than
5 ps at SS and 12 at FF (release 1.3: one, by 5.2 ps). The top-port rows
into the slices read pessimistic on the views (descriptor hold by 10.7 to
15.4 ps at SS). Some rows read optimistic on the views: the drain engine's
``snapshot`` inputs by 68.3 ps of setup at SS (250.3 ps against 182.0 ps in
flat timing) and 28.4 ps at FF, and the status outputs of ``u_slice1`` and
``u_slice2`` by 32.2 and 30.5 ps. Each of those rows has over 180 ps of
flat slack. The cause, found after T43, is that F16 read the top on its
hand-off extraction and the views on sign-off's (section on T44 below).

``make hold-classes`` and ``make cell-classes`` ran on the same files
(15,011 placed top cells).

The bench figures of every level's run are those of S49 to S53 but the
throughput figure's name: 989 descriptors per 1000 cycles, 4 cycles unheld
latency, 1675 cycles the longest drain to release, 5219 releases in order.

The top's clock and the views (T44)
-----------------------------------

T43 missed two of the clock report's aims and its views read far from flat
timing (above). Each had its cause found on T43's own files before the top
was laid out again, once, as T44 (commit 1b838b9); the partitions are
R15's and R14's, unchanged (their views and GDS have the digests that S67
read).

**Partition clock pins.** On T43's routed wires the outer west pair node's
output switched 121.2 ps after the port and the other three's 123.8 to
125.9 ps (SS, sign-off's extraction): the inner west
pair node drives the leaves of ``u_slice1`` and ``u_drain`` and a station
branch, 141 um of wire in all, where the outer west node drives one leaf,
81 um. The leaf of ``u_slice0`` thus sits at the light end, and its pin at
154.2 ps against 165.0 ps at ``u_slice1`` and ``u_drain``. The 9.5 um of
M3 to M5 on the inner west node's net are its drops from the M6 runs down
to the two leaves' and the station branch's pins, about 3 um each; they
carry a few fF and were not the cause. The spread follows the node loads, so it comes with every placement
of this trunk: T41 read 8.7 ps, T42 6.0, T43 11.6.

**AXI registers.** The copies were sized to their originals' output
arrival at SS on placement estimates. On T43's routed wires each copy's
output matched within 1 ps, but the wire behind it did not: the root's copy
drives 112 um where the root drives 251 um, so the copy of the west half
already received the clock 4.4 ps early at SS and 6.4 ps at FF, and the
error grew down the chain to the leaves, 8 to 15 ps at SS and 12 to 16 ps
at FF (the layout tool's extraction). A trim by threshold voltage alone
could not mend it on T43: a flavour change moves SS two to three times as
far as FF, and the best trim left +7.5 ps at SS and -7.7 ps at FF.

**Mends (commit 1b838b9).** ``clock_trunk_axi_size.tcl`` now sizes each
copy, with its flavour, so that its loads see the clock when the
original's loads do, at SS and FF, in two passes from the port. A new step
on the routed wires, ahead of the hold trim and repair
(``clock_trim.tcl``, taken by the top's ``routed_trim_top.tcl``), extracts
the wires and gives each leaf and then each AXI copy the flavour (RVT, LVT
or SLVT: one footprint and pin set, so no wire changes) that brings the
pins together and the AXI registers to their partners at both corners. The
steps print, on T44 (layout tool's extraction):

.. code-block:: text

   clock trunk: axi_clock_trunk_root as BUFx24_ASAP7_75t_R, its loads within 2.3 ps of clock_trunk_root's at the slow and fast corners
   clock trunk: axi_clock_trunk_west as BUFx24_ASAP7_75t_L, its loads within 1.5 ps of clock_trunk_west's at the slow and fast corners
   clock trunk: axi_clock_trunk_west_outer as BUFx24_ASAP7_75t_L, its loads within 1.6 ps of clock_trunk_west_outer's at the slow and fast corners
   clock trim: partition clock pins before, spread slow 6.8 ps, fast 3.4 ps (all five leaves BUFx12f_ASAP7_75t_L)
   clock trim: partition clock pins after, spread slow 3.5 ps, fast 2.3 ps (u_slice1, u_drain, u_slice2 on BUFx12f_ASAP7_75t_SL)
   clock trim: 80 AXI registers against 1040 partners before, slow -0.6 ps, fast -2.8 ps
   clock trim: AXI registers after, slow +1.8 ps, fast -2.0 ps

The trim changed four of the AXI copies' leaves to RVT. A trial of the
mends on a copy of T43's folder (t44) and the build's run T44 gave the same
DEF, netlist and SPEF digests.

**Views against flat timing.** ``make signoff`` ran flat timing (F16) on
the hand-off SPEF, the layout tool's own extraction, while view timing
reads the top's sign-off extraction. The layout tool prices only the nets
that can decide timing exactly (904 of 16,990 on T44, by its own message)
and reads the top heavier: 66.7 against 61.2 pF on T43, 65.8 against
60.4 pF on T44. The drain engine's ``snapshot`` row starts at a station
register behind three INVx1 stages of 9 to 10 fF each, where that
difference costs most: flat timing read 182.0 ps of setup on the hand-off
SPEF (F16) and 249.1 ps on the sign-off runs' SPEF (F17, ``make
flat-timing`` on S63, S64 and S67's files), and the views 250.3 ps. The
slices' ``status`` rows, behind two INVx1 stages, differ the same way
(``u_slice1`` 346.2 ps in F16, 380.4 ps in F18, 378.4 ps on the views). The
views were not at fault. Set beside flat timing on the same top extraction,
with each partition read from the hand-off extraction that its views were
written from (F18), T43's views lie within 5 ps in every row but the
slices' ``descriptor`` hold, 12.2 to 14.0 ps pessimistic on the views.

``make signoff`` now runs flat timing after the level runs, on their
extraction (commit 134df48), and ``make compare-flat-timing`` makes the
flat run that ``make timing-compare`` sets beside the views.

====  =========  ===========================================  ========  =======  ============
Run   Level      Layout                                       Setup ps  Hold ps  DRC (router)
====  =========  ===========================================  ========  =======  ============
T44   iod_top    AXI copies at both corners, clock trim       +40       +0       0
====  =========  ===========================================  ========  =======  ============

T44 has 15,081 placed cells (``make cell-classes``). Its worst setup in the
layout's last report is a lockup latch's D, +39.7 ps; hold 0 violations.

Sign-off, flat timing and own checks of T44
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =========  ===================================  ============  ===============================================
Run   Level      Layout and command                   Commit        Verdict and figures
====  =========  ===================================  ============  ===============================================
S68   iod_top    T44, whole, recorded                 134df48       SIGNOFF PASS, 29 passed: +34.4 / +8.6 ps,
                                                                    IR 1.09% / 1.22%, 254.6 mW, mutants 30 of 30
                                                                    and 20 of 20, 100% lines and branches
====  =========  ===================================  ============  ===============================================

S68's worst setup is a lockup latch's D in the functional mode at SS
(``lockup_latch_6``, from the drain engine's ``drained_event`` station for
``u_slice3``, +34.4 ps; two more latches follow at +36.2 and +51.6 ps), scan
connections that the functional mode times but never uses. The worst other
path is ``enqueue_out_ready[0]`` into ``u_slice0``, +65.5 ps (T43's worst,
+60.6 ps). The cell area is 2,371.8 um2 (2,362.8 on T43), the top's clock
power 2.19 mW.

Flat timing on the sign-off runs' files (F20, ``make flat-timing``), and on
each partition's hand-off extraction with the top's sign-off extraction
(F19, ``make compare-flat-timing``):

====  ======  ======  ========  ===============  ========  ===============  =============
Run   Mode    Corner  Setup ps  Flip-flop setup  Hold ps   Crossing setup   Crossing hold
====  ======  ======  ========  ===============  ========  ===============  =============
F20   func    SS      34.4      44.9             29.1      +65.8            +83.0
F20   func    FF      223.6     484.0            6.1       +286.2           +26.3
F20   shift   SS      4534.4    9044.9           29.1      +4596.2          +83.0
F20   shift   FF      4723.6    9484.0           6.1       +4789.9          +26.0
F19   func    SS      34.4      36.6             29.1      +64.8            +84.4
F19   func    FF      223.6     479.3            6.5       +285.1           +26.5
F19   shift   SS      4534.4    9036.6           29.1      +4597.5          +84.5
F19   shift   FF      4723.6    9479.3           6.5       +4790.3          +26.6
====  ======  ======  ========  ===============  ========  ===============  =============

F20's worst flip-flop setup is inside the drain engine, +44.9 ps as in its
own sign-off S64; F19 reads the same path at +36.6 ps on the hand-off
extraction.

``make view-timing`` and ``make timing-compare`` against F19: of 78 rows a
session, every row with both sides lies within 5 ps but the slices'
``descriptor`` hold at SS, 10.0 to 10.6 ps pessimistic on the views
(79.1 to 83.4 ps against 89.3 to 93.4 ps), in both modes; at FF the
largest difference is 4.7 ps. The four ``drained`` setup rows of the
slices have a path on the views alone, as before. The views' hold
constraint at ``descriptor_in_valid`` lies about 13 ps above what flat
timing gives the same pin's registers; the cause inside the timing model
was not found. It errs on the safe side.

Set beside F20 instead (``make timing-compare
COMPARE_FLAT_HOME=build/timing/flat``), where the partitions' insides are
read from the sign-off extraction too, 21 rows with both sides differ by
more than 5 ps at SS, most of them pessimistic on the views (up to 12.1 ps,
``u_slice2`` ``status`` setup), since the views were written from the
layout tool's heavier extraction of the partitions. Three of the drain
engine's hold rows read optimistic on the views by 5.1 to 5.3 ps
(``drained`` and ``status`` at SS, ``departure`` in the shift mode at FF,
where flat timing gives it 26.0 ps of hold; 4.3 ps in the functional mode).

``make signoff-checks`` on S68's files:

=========================  =========  ==============================================================
Check                      Verdict    Figures
=========================  =========  ==============================================================
Scan shift                 PASS       8 chains a level: 684 or 685 cells in the slice, 432 or 433
                                      in the drain engine, 3,595 to 3,603 across the top
Four-state, top netlist    PASS       ``descriptor_in_ready`` known from F+1, every control output
                                      known from the cycle required
Clock report               PASS       partition clock pins within 4.1 ps (SS), 4.0 (TT), 3.9 (FF);
                                      AXI registers +2.0, +0.2, -1.7 ps from their core partners;
                                      port registers within 21.2 ps of the mean at SS (window 50 ps);
                                      clock-pin slew 30.7 ps at TT (limit 60 ps)
SLVT share                 PASS       slice 0.9%, drain engine 0.8%, top 6.7%, unit 1.5%
Routed floorplan           PASS       every level; channels 5.184 um, pin order with 0 pins moved
GDS black boxes            PASS       the register files alone
=========================  =========  ==============================================================

.. code-block:: text

   mode   corner   clock     mean   skew  port offset  group    window  clock slew  level      verdict
   func   slow     core_clk  327.4  31.1  21.2         u_drain  50.0    43.6        iod_slice  PASS
   func   typical  core_clk  246.5  24.2  16.0         u_drain  50.0    30.7        iod_slice  PASS
   func   fast     core_clk  201.3  21.8  13.1         u_drain  50.0    25.5        iod_top    PASS
   PASS: func_slow: partition clock pins within 4.1 ps of each other, limit 10 ps
   PASS: func_slow: axi_clk registers within 2.0 ps of their core_clk partners, limit 10 ps

The partition clock pins arrive at 156.5 ps (``u_slice0``), 160.3
(``u_slice1``), 160.1 (``u_drain``), 156.1 and 158.6 ps at SS. On the
layout tool's extraction the same report reads 3.4 ps and 1.8 ps; the
sign-off extraction spreads the pins about 0.7 ps more.

Not done
--------

The level runs S63, S64 and S68, flat timing F20 and the own checks above
are separate runs on the same files; the one ``make signoff`` run that
signs the unit off is the release run (``make release`` in a clean clone,
``release.rst``). The ECO stage's start was restored from this RTL and matched release
1.1's 23 digests, but the ECO itself was not run again. The gate-level
runs of the sign-off (``gatesim``) passed at every level; the own
four-state simulation ran on the top's routed netlist.
