Closure
=======

The first pass (S4 to S6) left the top failing static IR drop and flat
timing missing where each level met its own budgets. The runs below took
each miss to its cause. Every layout run is built by the make targets of
the commit named, with four threads a partition and eight for the top.

=====  =====================  ==========================================================================
Run    Levels                 Change
=====  =====================  ==========================================================================
R6     iod_slice, iod_drain   views written from the extracted wires; supply pins cut at each M7 crossing
T14    iod_top                on the R6 views; M7 straps at 5.4 um from each partition's origin
F2     flat                   flat timing of R6 and T14, all four sessions, hand-off files
S7     iod_top, ir only       T14, with each block's power of S4 and S5 given in a scratch configuration
S8     iod_drain, ir only     R6
R7     iod_slice, iod_drain   first revised budgets: descriptor 520 / -20 ps, top-port inputs -20 ps
T15    iod_top                on the R7 views, with a fifth of each layer held back in global routing
R8     iod_slice, iod_drain   station inputs hold from 25 ps, hold repair margin 8 ps (commit a6c2519)
T16    iod_top                on the R8 views, hold repair margin 8 ps (commit a6c2519)
S9     iod_slice              R8, slack, electrical and clocks only
S10    iod_drain              R8, slack, electrical and clocks only
S11    iod_top                T16, slack, electrical and clocks only
T17    iod_top                port buffers kept through the setup repairs (commit d30732c)
S12    iod_slice              R8 with the shift constraints of commit 15d8ff7, slack and electrical only
S13    iod_drain              as S12
S14    iod_top                T17, slack and electrical only
S15    iod_slice              whole run on R8, ``make signoff`` in a clean clone of commit 8846109
R9     iod_slice, iod_drain   station inputs held from 0 again (commit 985219d)
T18    iod_top                on the R9 views (commit 985219d)
S16    iod_slice              whole run on R9, ``--record``
S17    iod_drain              whole run on R9, ``--record``
S18    iod_top                whole run on T18, ``--record``
F3     flat                   flat timing of R9 and T18 on the hand-off files
=====  =====================  ==========================================================================

The flow is deterministic: a rebuild of R8 through new stage stamps, and
the clean clone's rebuild of R8 and T17 at four threads against the first
build's eight, gave the same DEF files, byte for byte.

=====  =========  =========  ========  ==========  ==========  ===========
Run    Level      Setup ps   Hold ps   Hold cells  Overflow    Router DRC
=====  =========  =========  ========  ==========  ==========  ===========
R6     iod_slice  +42.9      +9.8      1,524       -           0
R6     iod_drain  +42.9      +8.0      1,949       -           0
T14    iod_top    +0.0       +13.3     3,175       2           0
R7     iod_slice  +45.0      +9.7      1,525       -           0
R7     iod_drain  +49.3      +9.9      2,032       -           0
T15    iod_top    +0.0       +11.4     1,847       2           0
R8     iod_slice  +26.8      +8.2      1,076       -           0
R8     iod_drain  +27.4      +8.1      1,413       -           0
T16    iod_top    +29.8      +9.2      1,902       5           0
T17    iod_top    +0.0       +9.9      2,172       2           0
R9     iod_slice  +48.5      +6.6      1,221       -           0
R9     iod_drain  +54.2      +7.4      1,832       -           0
T18    iod_top    +0.0       +10.3     2,504       1           0
=====  =========  =========  ========  ==========  ==========  ===========

Setup and hold are the flow's last figures on its own extraction. The top's
+0.0 is a lockup latch that borrows its time, which the flow reports as
zero; the top's registers have more. Overflow is the global router's tracks
over capacity at the end of global routing. R8 lost about 18 ps of setup
against R7 inside each partition, on register paths (the slice's
``u_counter.write_row`` to ``write_count``): the new budgets changed the
synthesized netlists, and the sign-off runs read +47.5 and +38.3 ps for them.

S9 to S11 found two faults. The partitions' shift mode missed hold on the
station-driven pins by up to 20.8 ps (drain engine, ``snapshot_count``) and
8.9 ps (slice, ``table_old_port``), because the shift constraints still held
those pins against 0 after the functional ones moved to 25 ps; the same
stations drive them in both modes, so the shift constraints now say so too.
The top failed ``electrical`` on ``port_buffers``: the setup repairs after
the tree and after global routing removed the buffer of ``axi_bready``. T17
keeps each top port's buffer, and S12 to S14 passed slack and electrical at
every level (slice +47.5 / +7.7 ps, drain engine +38.3 / +4.2 ps, top
+0 / +9.0 ps, the top's setup again a borrowing latch).

S15, the slice's whole run on R8, failed ``sdc`` alone: sign-off allows no
input minimum above the mean clock arrival, in either mode, so the 25 ps on
the station-driven inputs was not acceptable however sure the stations'
clock to output is. Everything else passed, the mutants at 30 of 30 and 16
of 20 with the new tests. R9 holds those pins from 0 again, which brought
back 145 of the slice's and 419 of the drain engine's hold buffers, and 332
at the top.

Views against flat timing
-------------------------

Flat timing of the first pass missed by 22.6 ps of setup on
``descriptor_in_valid[3]`` into ``u_slice3`` at SS, where the top on the
views read +21.9 ps for the same path. Split at the slice pin, the two
disagreed in four places:

==========================================  ===========  ===========  ======
Part of the path (SS, ps)                   Views        Flat         Flat
                                                                      worse by
==========================================  ===========  ===========  ======
Mean clock arrival that the budget counts   468.8        519.7        +50.9
Port to slice pin                           103.9        120.0        +16.1
Slice pin to register, less its clock       268.3        249.9        -18.4
Slice clock pin arrival                     1,324.9      1,329.0      -4.1
==========================================  ===========  ===========  ======

All four trace back to the session that writes the views. It extracted the
routed wires but never read them back, so the partition was timed with pin
loads alone. The clock tree of a slice then read 116 to 159 ps of insertion
instead of 166 to 200 ps, so the top's tree, which balances each partition
by its view's insertion, clocked the slices' registers about 50 ps after the
top's own, and the mean over all registers moved with them. The input pins
lacked their wire capacitance (0.61 fF in the view, 6.25 fF with wires), and
the hold arcs were up to 37 ps short (87 ps against 124 ps on
``descriptor_in_valid``). The session now writes the extracted wires to a
SPEF and reads them back (commit 45e9d5b).

``make timing-compare`` sets the top on the views beside flat timing, for
every partition instance and pin group, at func SS and FF. The largest
differences (view less flat, ps):

=================================  ================  ==================================
Group                              First pass (F1)   R6 and T14 (F2)
=================================  ================  ==================================
descriptor setup, u_slice3         +49.0             -0.4
enqueue setup, worst slice         +70.5             +0.6
snapshot hold, worst slice         -110.8            +1.3
status hold, worst                 -117.5            +1.3
every group but reset hold         up to 201         within 3.6
reset hold                         -25.3 to +0.7     -6.3 to -22.2 (views pessimistic)
=================================  ================  ==================================

The first-pass column was taken on the hand-off files of S4 to S6 at func SS
(``/var/cache`` copies of those files; the flat side reads -31.0 ps on the
descriptor path there, against -22.6 ps on the sign-off parasitics). The
reset pins fan out to every register of a partition, and the view keeps the
worst of them for every arc, so it stays on the safe side. Flat timing
reports no setup path for the slices' drained group, because every endpoint
there has a worse path through another group; the views give it more than
840 ps.

Flat timing of R6 and T14 (F2), worst paths across a partition pin:

======  ======  ===========  =========  ===============================================================
Mode    Corner  Check        Slack      Path
======  ======  ===========  =========  ===============================================================
func    slow    setup        +16.9 ps   ``descriptor_in_valid[1]`` into ``u_slice1`` (``u_input.spare[7]``)
func    slow    hold         +56.3 ps   ``departure_data[86]`` into ``u_drain``
func    fast    hold         +18.1 ps   ``descriptor_in_data[119]`` into ``u_slice1`` (``skid_data[23]``)
======  ======  ===========  =========  ===============================================================

Flat timing of the final layouts R9 and T18 (F3, ``make flat-timing`` on the
hand-off files), worst paths across a partition pin; every session passed:

======  ======  ===========  ==========  ===============================================================
Mode    Corner  Check        Slack       Path
======  ======  ===========  ==========  ===============================================================
func    slow    setup        +69.8 ps    ``descriptor_in_valid[0]`` into ``u_slice0`` (``u_input.spare[6]``)
func    slow    hold         +68.2 ps    ``descriptor_in_valid[2]`` into ``u_slice2`` (``u_input.spare[0]``)
func    fast    hold         +25.5 ps    ``descriptor_in_valid[1]`` into ``u_slice1`` (``u_input.spare[0]``)
shift   slow    setup        +4,610 ps   ``u_slice2``'s lockup latch into ``u_slice3``
shift   fast    hold         +25.5 ps    ``descriptor_in_valid[1]`` into ``u_slice1``
======  ======  ===========  ==========  ===============================================================

Over all paths, flat setup is worst at a lockup latch that borrows its time
(0.0 ps, as the top reads it alone) and flat hold at +7.8 ps inside a
partition at FF. The shift-mode session at FF, which had not finished in the
first pass, took about half an hour beside the sign-off runs.

The budgets were revised from F2 (``doc/budgets.rst``). On the final
layouts (R9 and T18, F3) the views predict flat timing within 5 ps in 288
of the 296 rows that both sides report, over both modes at SS and FF; the
views are never more than 2.9 ps optimistic, and the eight rows beyond 5 ps
are all pessimistic: the drain engine's reset hold by up to 21.1 ps and two
slices' table setup by 9.3 ps. The other 16 rows are the slices' drained
setup, for which flat timing reports no path (the views give 638 ps and
more). ``runs/flat_timing.rst`` gives F3 by partition and pin group.

Top static IR drop
------------------

The IR check puts a hardened block's current in at the middle of each of its
pin shapes. With whole M6 stripes as pins, all of u_drain's 123 mA entered
at the centre column and read 7.22% on VDD and 8.61% on VSS (S6). The top
now draws its own M7 straps over each partition at 5.4 um from the
partition's origin, and each partition cuts its M6 pins into 5.2 um pieces
centred on those straps (360 a rail in u_drain, 330 in a slice). The
derivation is in ``doc/specification.rst`` (Power grid).

=========  ================  ===============  ====================================
Run        Level             VDD / VSS        Worst place
=========  ================  ===============  ====================================
S6         iod_top           7.22% / 8.61%    u_drain, centre
S7         iod_top           1.08% / 1.17%    cells of the south band under u_drain
S5         iod_drain         0.97% / 0.97%    register file g_bank[1]
S8         iod_drain         0.97% / 0.97%    register file g_bank[1], pins cut
=========  ================  ===============  ====================================

S7 ran only the ir check, on T14, before the partitions had sign-off runs of
their own on the new GDS. The check then takes a block's power from the
block's recorded run, and with none on the same GDS it took 0 mW (a first
ir-only run read 0.41% that way). The scratch configuration gave the
blocks the power of S4 and S5 instead. The whole runs that follow measure it
again.

Global routing of the top keeps M7 at 2.5 to 3.3% of its tracks, so the
straps take nothing that the bands and channels need. The top's global
route still ends with one track over on two to five gcell edges on M2 and
M6: in the south band under u_drain and beside u_slice1, where the bands run
at 71% of their tracks, and on the gcells that straddle the slices' north
edge, where a partition leaves 9 horizontal tracks. Holding back a fifth of
each layer rather than a quarter (T15) moved the overflow but did not clear
it, and was dropped. Detailed routing finishes each of these runs with no
violation.

Hold buffers
------------

Hold buffers by level (cells that the repair named ``hold``):

=========  ===========  =====  ========  ========  =====  ========  ========
Level      First pass   R6     R7, T15   R8, T16   T17    R9, T18   Change
=========  ===========  =====  ========  ========  =====  ========  ========
iod_slice  1,524        1,524  1,525     1,076     1,076  1,221     -20%
iod_drain  1,949        1,949  2,032     1,413     1,413  1,832     -6%
iod_top    4,857        3,175  1,847     1,902     2,172  2,504     -48%
=========  ===========  =====  ========  ========  =====  ========  ========

``runs/hold_buffers.rst`` sorts them by path class. In the partitions three
classes held nearly all of them: scan shift within a chain, whose paths
missed only the 12 ps repair margin (the median path would keep 6.8 ps
without its buffer); partition input pins, held against an arrival at the
mean clock although a station's clock to output is at least 33 ps; and the
register files' inputs, which the typical-only model gives 50 ps of hold.
The margin was the cause of the first: it is now 8 ps (R8), which keeps the
4 to 6 ps by which hold inside a block reads worse flat than alone. The
second was taken out in R8 by holding the station inputs from 25 ps, and
put back in R9, since sign-off requires a minimum of 0 (above). The register
files' 50 ps stays with the model. At the top, the correct views removed 1,682 buffers (T14),
and the revised descriptor and top-port budgets another 1,328 (T15), which
were the top's hold buffers on the descriptor inputs, in series with their
setup path. Keeping the port buffers at their placed size (T17) cost 270
of them back, since the repair can no longer resize a port buffer to mend
a short path.

Clock insertion and skew
------------------------

The clock report of the first pass (on S4 to S6) and of R9 and T18, in the
functional mode (``make clock-report``; skew is between the registers' mean
arrivals, the port offset the farthest port register from the overall mean):

==========  ==========================  ==========================
Corner      First pass                  R9 and T18
==========  ==========================  ==========================
SS          mean 481.3, skew 80.9,      mean 403.0, skew 39.7,
            port offset 51.9 ps         port offset 17.6 ps
TT          mean 352.0, skew 57.0,      mean 294.7, skew 21.3,
            port offset 32.6 ps         port offset 9.5 ps
FF          mean 276.9, skew 45.9,      mean 232.5, skew 23.9,
            port offset 24.9 ps         port offset 10.4 ps
==========  ==========================  ==========================

The farthest port register stood 51.9 ps from the mean at SS, against a
window of 53.3 ps; it is now 17.6 ps away. The top's own registers arrive
within 11 ps of the slices' and the drain engine's means at SS (404.2 ps
against 395.4 to 413.4 ps), where the first pass had them 39 to 59 ps apart.
The worst clock-pin slew is 33.6 ps at TT (limit 60 ps) and 50.1 ps at SS.

The mean insertion fell by 78 ps at SS, but no trunk was designed for the
strip: the tree builder's tree still runs about ten levels from the port in
the middle of the north edge, and a spine in the north band with matched
taps at each partition's clock pin and station group was not built. The
worst flat setup path across a partition pin (F3, ``descriptor_in_valid[0]``
into ``u_slice0``) carries 60 ps of on-chip
variation: 5% of its 437 ps launch clock, 422 ps of data and 355 ps capture
clock. In the first pass the worst path carried 72 ps. Such a trunk would
roughly halve the clock part.
