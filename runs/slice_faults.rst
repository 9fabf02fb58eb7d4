Release 1.4: two slice faults mended
====================================

Release 1.4 is release 1.3's 1.0 GHz grade with two faults of its RTL
mended, both found after release 1.3 was signed off, each from a
reproduction in simulation. The mends change the slice and the top; the
drain engine's RTL, and so its layout, are those of release 1.3. The RTL
is that of commit 60e0d64, and no layout input changed after it.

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
arrivals. They are open for the next revision of the clock trunk. The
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
flat slack. The cause was not found in this work; the drain engine's views
are the same as in release 1.3, so the difference comes with the new top's
paths into and out of the drain engine. Sign off the chip on flat timing,
as ``doc/integration.rst`` says.

``make hold-classes`` and ``make cell-classes`` ran on the same files
(15,011 placed top cells).

The bench figures of every level's run are those of S49 to S53 but the
throughput figure's name: 989 descriptors per 1000 cycles, 4 cycles unheld
latency, 1675 cycles the longest drain to release, 5219 releases in order.

Not done
--------

No release run (``make release`` in a clean clone) was made of this
revision: ``make signoff`` ends in the failed clock report, and a release
run allows nothing open. The layouts were not iterated for the two clock
aims. The ECO stage's start was restored from this RTL and matched release
1.1's 23 digests, but the ECO itself was not run again. The gate-level
runs of the sign-off (``gatesim``) passed at every level; the own
four-state simulation ran on the top's routed netlist.
