Release runs
============

A release is the run of ``make release`` in a clean clone of the release's
commit: it builds every level to GDS from the committed files and judges
each with ``signoff run --release``, then runs flat timing and the project's
own checks on the same files. A release run writes no figures; its
``record`` check holds the run's figures to the ``runs/signoff.csv`` of that
commit within 2%, and it allows nothing open.

Release 1.4
-----------

Release 1.4 is commit 5fcd477: release 1.3's 1.0 GHz grade with two faults
of the slice mended and the top laid out again with its clock matched
(``slice_faults.rst``). The RTL is that of commit 60e0d64; the slice and the
drain engine are built by release 1.3's flow, the top by the flow of commit
1b838b9, and ``make signoff`` runs flat timing on the sign-off runs'
extraction from commit 134df48. ``runs/signoff.csv`` at 5fcd477 holds the
rows of S63 (slice, R15), S64 (drain engine, R14) and S68 (top, T44).

How it was run
~~~~~~~~~~~~~~

.. code-block:: text

   git clone <repository> rel14 && cd rel14        # commit 5fcd477, nothing else in it
   ln -s <scratch disk>/rel14 build                # an empty build folder
   /usr/bin/time -v make release SIGNOFF_RUN_JOBS=8 SIGNOFF_TIMING_JOBS=4

Threads are fixed as for release 1.3: four for each layout step and for
synthesis, eight jobs a sign-off run, and four flat timing sessions, which
now run after the three sign-off runs, on their files. The start and end
of each step below are read from the files each step wrote last.

============================  ===================  ======================================
Step                          Started (UTC)        Took
============================  ===================  ======================================
``make handoff``, all levels  2026-12-27 15:29:34  about 8 min, synthesis to views
S69, iod_slice ``--release``  about 15:37          about 24 min
S70, iod_drain ``--release``  16:01                about 11 min
S71, iod_top ``--release``    16:12                about 30 min
Flat timing F21, 4 sessions   16:42:45             21 min 38 s
Own checks                    17:04:23             5 min
Whole run                     15:29:34             1 h 39 min 54 s, exit 0
============================  ===================  ======================================

A first start of the same run, in a clone kept in another folder, was
stopped during its drain engine run: its slice run had passed with
``lock`` not applicable, since the check could not find the lock from that
folder. That start is not numbered and none of its files were kept. This
run's ``lock`` passed at every level.

The build against the recorded layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make build-compare COMPARE_BUILD=<release build>``, run from the build of
S63, S64 and S68, passed with 26 files the same: every level's DEF,
netlist, SPEF and SDC and the partitions' LEF and Liberty views at SS, TT
and FF are the same bytes, and every GDS has the same records (4,401,327
for the slice, 3,571,662 for the drain engine and 11,682,050 for the top),
date stamps left out.

Verdicts
~~~~~~~~

==========  =====  =============  =====================================================
Level       Run    Verdict        Checks
==========  =====  =============  =====================================================
iod_slice   S69    SIGNOFF PASS   29 passed, ``record`` 20 of 20 within 2% of S63;
                                  frozen, antenna, rebuilt, levels and faults not
                                  applicable
iod_drain   S70    SIGNOFF PASS   29 passed, ``record`` 20 of 20 within 2% of S64;
                                  frozen, antenna, rebuilt, levels and faults not
                                  applicable
iod_top     S71    SIGNOFF PASS   30 passed, ``levels`` among them, ``record`` 20 of
                                  20 within 2% of S68; frozen, antenna, rebuilt and
                                  faults not applicable
flat        F21    PASS           func and shift at SS and FF, on the sign-off runs'
                                  files
own checks  -      PASS           scan shift, four-state reset, clock report, SLVT
                                  share, routed floorplan, GDS black boxes
==========  =====  =============  =====================================================

Each run's figures equal its recorded run's: setup and hold +54.0 / +6.1 ps
(slice), +44.9 / +7.7 ps (drain engine) and +34.4 / +8.6 ps (top); workload
power 39.9, 89.6 and 254.6 mW; static IR drop 0.83%, 0.47% and 1.22% on the
worse rail; 26,771, 22,437 and 15,081 placed cells. The top's worst setup is
a lockup latch's D in the functional mode (``slice_faults.rst``).

Flat timing F21 equals F20:

======  ======  ========  ===============  ========  ===============  =============
Mode    Corner  Setup ps  Flip-flop setup  Hold ps   Crossing setup   Crossing hold
======  ======  ========  ===============  ========  ===============  =============
func    SS      34.4      44.9             29.1      +65.8            +83.0
func    FF      223.6     484.0            6.1       +286.2           +26.3
shift   SS      4534.4    9044.9           29.1      +4596.2          +83.0
shift   FF      4723.6    9484.0           6.1       +4789.9          +26.0
======  ======  ========  ===============  ========  ===============  =============

The process peaked at 9.0 GB resident (``/usr/bin/time``) and used 5.4
cores on average.

Own checks
~~~~~~~~~~

``make signoff-checks`` ran on the release build after F21. Its verdict
lines, with some columns' spacing closed up:

.. code-block:: text

   scan: iod_slice PASS          8 chains of 684 or 685 cells shift their pattern
   scan: iod_drain PASS          8 chains of 432 or 433 cells
   scan: iod_top PASS            8 chains of 3,595 to 3,603 cells across every level
   xcheck: iod_top netlist PASS  8 control outputs known from the cycle required
   mode   corner   clock     mean   skew  port offset  group    window  clock slew  level      verdict
   func   slow     core_clk  327.4  31.1  21.2         u_drain  50.0    43.6        iod_slice  PASS
   func   typical  core_clk  246.5  24.2  16.0         u_drain  50.0    30.7        iod_slice  PASS
   func   fast     core_clk  201.3  21.8  13.1         u_drain  50.0    25.5        iod_top    PASS
   shift  slow     scan_clk  327.4  33.8  23.9         iod_top  500.0   43.6        iod_slice  PASS
   shift  typical  scan_clk  246.5  24.2  16.0         u_drain  500.0   30.7        iod_slice  PASS
   shift  fast     scan_clk  201.3  21.8  13.1         u_drain  500.0   25.5        iod_top    PASS
   clock report: PASS
   PASS: func_slow: partition clock pins within 4.1 ps of each other, limit 10 ps
   PASS: func_typical: partition clock pins within 4.0 ps of each other, limit 10 ps
   PASS: func_fast: partition clock pins within 3.9 ps of each other, limit 10 ps
   PASS: func_slow: axi_clk registers within 2.0 ps of their core_clk partners, limit 10 ps
   PASS: func_typical: axi_clk registers within 0.2 ps of their core_clk partners, limit 10 ps
   PASS: func_fast: axi_clk registers within 1.7 ps of their core_clk partners, limit 10 ps
   slvt: iod_slice          26771   25075   1452  244   0.9%   3 memories                           pass
   slvt: iod_drain          22437   21176   1089  172   0.8%   8 memories                           pass
   slvt: iod_top            15081   13120   948   1013  6.7%   1 x iod_drain, 4 x iod_slice         pass
   slvt: iod_top as a unit  144602  134596  7845  2161  1.5%   partitions counted once an instance  pass
   check: channels    pass  5 partitions, 4 channels between them, widest 5.184 um (at most 10), 0 overlapping
   check: pins:order  pass  6 items against views/pin_order/iod_top.pins, verdict PASS, exit status 0
   check: iod_slice: every item passed
   check: iod_drain: every item passed
   check: iod_top: every item passed
   blackboxes: PASS iod_slice, 3 places of 1 black boxes
   blackboxes: PASS iod_drain, 8 places of 1 black boxes
   blackboxes: PASS iod_top, 20 places of 1 black boxes

``signoff/pending`` is empty. The testbench's twelve runs took 10.0 s
(top), 10.2 s (slice) and 10.1 s (drain engine) of simulation in the three
sign-off runs, the sum of the simulator's wall times, with eight jobs
sharing the machine.

Release 1.3
-----------

Release 1.3 is commit 637f708, the 1.0 GHz grade (``speed_grade.rst``):
every level re-implemented from the RTL of commit c41de26 on release 1.2's
outlines, pin order and orientation, with the layout inputs of commit
d28d252 (no layout input changed after it). ``runs/signoff.csv`` at 637f708
holds the rows of S49 (slice, R12), S52 (drain engine, R14) and S53 (top,
T41), recorded at commit 3df1029.

How it was run
~~~~~~~~~~~~~~

.. code-block:: text

   git clone <repository> release13 && cd release13   # commit 637f708, nothing else in it
   ln -s <scratch disk>/rel13 build                    # an empty build folder
   /usr/bin/time -v make release SIGNOFF_RUN_JOBS=8 SIGNOFF_TIMING_JOBS=4

Threads are fixed as for release 1.2: four for each layout step and for
synthesis, eight jobs a sign-off run, and four flat timing sessions at a
time beside the sign-off runs (two in earlier releases, which changes no
figure). ``make handoff`` builds every level from its RTL, the top included
(release 1.2 built release 1.1's top and patched it).

============================  ===================  ======================================
Step                          Started (UTC)        Took
============================  ===================  ======================================
``make handoff``, all levels  2026-12-26 20:15:33  8 min 5 s, synthesis to views
S57, iod_slice ``--release``  20:23:39             23 min 9 s
S58, iod_drain ``--release``  20:46:48             14 min 44 s
S59, iod_top ``--release``    21:01:32             40 min 16 s
Flat timing F14, 4 sessions   20:23:38             22 min 50 s, beside S57
Own checks                    21:41:48             7 min 15 s
Whole run                     20:15:33             1 h 33 min 19 s, exit 0
============================  ===================  ======================================

The build against the recorded layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release build's hand-off files were set beside those of R12, R14 and
T41, on which S49, S52 and S53 ran, by hand (``cmp``, and a record-by-record
reading of the GDS with its date stamps left out), not by a make target.
Every level's DEF, netlist, SPEF and SDC and the partitions' LEF, Liberty
and SPEF views at SS, TT and FF are the same bytes; every GDS has the same
records (4,350,866 for the slice, 3,571,662 for the drain engine and
11,660,717 for the top). The layout flow repeats on fixed threads.

The partitions' timing views are written one corner a session
(``flow/scripts/write_abstract.tcl``), since a session with several corners
loaded gives the fast view the slow corner's clock to output and hides hold
misses at the top. Read from this build's views, the slice's
``descriptor_in_ready`` rises 337.4 ps after its clock pin at SS, 234.3 ps
at TT and 176.5 ps at FF, at the smallest load of each table: each view
holds its own corner's delays.

Verdicts
~~~~~~~~

==========  =====  =============  =====================================================
Level       Run    Verdict        Checks
==========  =====  =============  =====================================================
iod_slice   S57    SIGNOFF PASS   29 passed, ``record`` 20 of 20 within 2% of S49;
                                  frozen, antenna, rebuilt, levels and faults not
                                  applicable
iod_drain   S58    SIGNOFF PASS   29 passed, ``record`` 20 of 20 within 2% of S52;
                                  frozen, antenna, rebuilt, levels and faults not
                                  applicable
iod_top     S59    SIGNOFF PASS   30 passed, ``levels`` among them, ``record`` 20 of
                                  20 within 2% of S53; frozen, antenna, rebuilt and
                                  faults not applicable
flat        F14    PASS           func and shift at SS and FF, hand-off files
own checks  -      PASS           scan shift, four-state reset, clock report (the AXI
                                  match included), SLVT share, routed floorplan, GDS
                                  black boxes
==========  =====  =============  =====================================================

The top's ``frozen`` check does not apply, since release 1.3 builds the top
again rather than patching it. ``levels`` passes at the top because S57 and
S58 ran on this RTL and GDS just before. Each run's figures equal its
recorded run's: setup and hold +44.5 / +7.8 ps (slice), +44.9 / +7.7 ps
(drain engine) and +91.1 / +8.9 ps (top); workload power 40.0, 89.6 and
254.8 mW; static IR drop 0.83%, 0.47% and 1.18% on the worse rail; 26,795,
22,437 and 15,297 placed cells.

Flat timing F14, on the hand-off files of this build, equals F13:

======  ======  ========  ===============  ========  ===============  =============
Mode    Corner  Setup ps  Flip-flop setup  Hold ps   Crossing setup   Crossing hold
======  ======  ========  ===============  ========  ===============  =============
func    SS      34.1      34.1             32.1      +88.4            +88.8
func    FF      253.1     469.3            8.0       +288.9           +31.1
shift   SS      4603.9    9034.1           32.1      +4603.9          +88.8
shift   FF      4753.1    9469.3           8.0       +4793.7          +30.9
======  ======  ========  ===============  ========  ===============  =============

``lock`` passed at every level. The process peaked at 8.6 GB resident
(``/usr/bin/time``) and used 7.6 cores on average.

Own checks
~~~~~~~~~~

``make signoff-checks`` ran on the release build after S59. The lines below
are its verdict lines with some columns' spacing closed up:

.. code-block:: text

   scan: iod_slice PASS          8 chains of 684 or 685 cells shift their pattern
   scan: iod_drain PASS          8 chains of 432 or 433 cells
   scan: iod_top PASS            8 chains of 3,596 to 3,604 cells across every level
   xcheck: iod_top netlist PASS  8 control outputs known from the cycle required
   mode   corner   clock     mean   skew  port offset  group    window  clock slew  level      verdict
   func   slow     core_clk  334.5  28.2  17.6         u_drain  50.0    43.2        iod_slice  PASS
   func   typical  core_clk  251.2  23.2  13.0         u_drain  50.0    31.4        iod_slice  PASS
   func   fast     core_clk  204.0  23.5  10.6         u_drain  50.0    26.4        iod_slice  PASS
   shift  slow     scan_clk  334.5  28.2  17.6         u_drain  500.0   43.2        iod_slice  PASS
   shift  typical  scan_clk  251.2  23.2  13.0         u_drain  500.0   31.4        iod_slice  PASS
   shift  fast     scan_clk  203.9  23.5  10.6         u_drain  500.0   26.4        iod_slice  PASS
   clock report: PASS
   PASS: func_slow: partition clock pins within 8.7 ps of each other, limit 10 ps
   PASS: func_slow: axi_clk registers within 0.8 ps of their core_clk partners, limit 10 ps
   PASS: func_typical: axi_clk registers within 5.2 ps of their core_clk partners, limit 10 ps
   PASS: func_fast: axi_clk registers within 8.5 ps of their core_clk partners, limit 10 ps
   slvt: iod_slice          26795   25355   1289  151   0.6%   3 memories                           pass
   slvt: iod_drain          22437   21176   1089  172   0.8%   8 memories                           pass
   slvt: iod_top            15297   13449   960   888   5.8%   1 x iod_drain, 4 x iod_slice         pass
   slvt: iod_top as a unit  144914  136045  7205  1664  1.1%   partitions counted once an instance  pass
   check: channels    pass  5 partitions, 4 channels between them, widest 5.184 um (at most 10), 0 overlapping
   check: pins:order  pass  6 items against views/pin_order/iod_top.pins, verdict PASS, exit status 0
   check: iod_slice: every item passed
   check: iod_drain: every item passed
   check: iod_top: every item passed
   blackboxes: PASS iod_slice, 3 places of 1 black boxes
   blackboxes: PASS iod_drain, 8 places of 1 black boxes
   blackboxes: PASS iod_top, 20 places of 1 black boxes

With the AXI match met, ``signoff/pending`` is empty and no row of the
clock report is OPEN, for the first time in a release run. The testbench's
twelve runs took 23.5 s (top), 26.5 s (slice) and 25.8 s (drain engine) of
simulation in the three sign-off runs, the sum of the simulator's wall
times, with eight jobs sharing the machine.

Release 1.2
-----------

Release 1.2 is commit 32bf589. It adds the store full error (``eco.rst``):
the partitions are those of releases 1.0 and 1.1, and the top is release
1.1's routed top with the ECO's patch. ``runs/signoff.csv`` at 32bf589
holds the partitions' rows of S16 and S17 and the top's row of S38 (T34).

How it was run
~~~~~~~~~~~~~~

.. code-block:: text

   git clone <repository> release12 && cd release12   # commit 32bf589, nothing else in it
   ln -s <scratch disk>/rel12 build                    # an empty build folder
   /usr/bin/time -v make release SIGNOFF_RUN_JOBS=8

Threads are fixed as for releases 1.0 and 1.1, four for each layout step and
for synthesis and two flat timing sessions at a time beside the sign-off
runs, but each sign-off run had eight jobs instead of four, which changes no
figure. ``make handoff`` now builds release 1.1's top as the ECO's start and
the ECO on it, and ``make eco-start-compare`` follows it.

============================  ===================  ======================================
Step                          Started (UTC)        Took
============================  ===================  ======================================
``make handoff``, all levels  2026-12-26 12:34:22  15 min 37 s, synthesis to views, with
                                                   the start (release 1.1's top) and
                                                   the ECO
``make eco-start-compare``    12:49:59             under a minute
S39, iod_slice ``--release``  12:50:40             27 min 53 s
S40, iod_drain ``--release``  13:18:33             18 min 51 s
S41, iod_top ``--release``    13:37:35             44 min 49 s
Flat timing F8, 4 sessions    12:50:40             58 min 18 s, beside S39 to S41
Own checks                    14:22:24             7 min 48 s
Whole run                     12:34:22             1 h 55 min 50 s, exit 0
============================  ===================  ======================================

The start and the partitions against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-start-compare`` compared the start, release 1.1's top rebuilt
from its restored RTL, and the partitions with the committed digests of
release 1.1's hand-off files (an excerpt of its 27 lines):

.. code-block:: text

   same iod_slice final/iod_slice.def: same bytes
   same iod_slice views/iod_slice_ff.lib: same bytes
   same iod_top final/iod_top.def: same bytes
   same iod_top final/iod_top.gds: same records (11293784), date stamps left out
   build compare: PASS, 26 files the same

The ECO in the release build gave T34 again: its DEF, netlist and SPEF are
the same bytes as T34's (on which S38 ran), and its GDS the same records.

Verdicts
~~~~~~~~

==========  =====  =============  =====================================================
Level       Run    Verdict        Checks
==========  =====  =============  =====================================================
iod_slice   S39    SIGNOFF PASS   29 passed, ``record`` 20 of 20 within 2% of S16;
                                  frozen, antenna, rebuilt, levels and faults not
                                  applicable
iod_drain   S40    SIGNOFF PASS   29 passed, ``record`` 20 of 20 within 2% of S17;
                                  frozen, antenna, rebuilt, levels and faults not
                                  applicable
iod_top     S41    SIGNOFF PASS   31 passed, ``frozen`` and ``levels`` among them,
                                  ``record`` 20 of 20 within 2% of S38; antenna,
                                  rebuilt and faults not applicable
flat        F8     PASS           func and shift at SS and FF, hand-off files
own checks  -      PASS, OPEN     scan shift, four-state reset, SLVT share, routed
                                  floorplan, GDS black boxes pass; the clock report
                                  passes but the AXI match, which it reports OPEN
                                  from ``signoff/pending``
==========  =====  =============  =====================================================

S41's ``frozen`` check holds the top to the start's DEF, built in the same
run: ports, pins, pin order, outline, placement and clock tree, with the
exceptions of ``signoff/iod_top.toml`` (40 cells added, 24 removed, none
moved or resized, 204 nets routed again). ``levels`` passes at the top
because S39 and S40 ran on this RTL and GDS just before.

Flat timing F8, on the hand-off files of this build, equals F7 (on T34):

======  ======  ========  ===============  ========  ===============  =============
Mode    Corner  Setup ps  Flip-flop setup  Hold ps   Crossing setup   Crossing hold
======  ======  ========  ===============  ========  ===============  =============
func    SS      51.6      51.6             25.9      +86.7            +50.9
func    FF      309.0     485.7            7.8       +319.7           +16.9
shift   SS      4610.1    8984.9           28.5      +4610.1          +50.9
shift   FF      4775.7    9419.0           7.8       +4786.4          +16.9
======  ======  ========  ===============  ========  ===============  =============

``lock`` passed at every level. The process peaked at 8.6 GB resident
(``/usr/bin/time``) and used 7.3 cores on average, with eight jobs a
sign-off run. S41 took 44 min 49 s against S33's 1 h 11 min on four jobs.

Own checks
~~~~~~~~~~

``make signoff-checks`` ran on the release build after S41. The lines below
are its verdict lines with some columns' spacing closed up:

.. code-block:: text

   scan: iod_slice PASS          8 chains of 684 or 685 cells shift their pattern
   scan: iod_drain PASS          8 chains of 432 or 433 cells
   scan: iod_top PASS            8 chains of 3,595 to 3,603 cells across every level (chain 2: 3,600)
   xcheck: iod_top netlist PASS  8 control outputs known from the cycle required
   mode   corner   clock     mean   skew  port offset  group    window  clock slew  level      verdict
   func   slow     core_clk  336.4  61.7  15.7         iod_top  53.3    44.1        iod_slice  OPEN
   func   typical  core_clk  251.1  50.2  15.2         iod_top  53.3    30.3        iod_slice  OPEN
   func   fast     core_clk  203.2  45.5  13.6         iod_top  53.3    24.5        iod_drain  OPEN
   shift  slow     scan_clk  336.5  61.7  15.6         iod_top  500.0   44.1        iod_slice  PASS
   shift  typical  scan_clk  251.1  50.2  15.2         iod_top  500.0   30.3        iod_slice  PASS
   shift  fast     scan_clk  203.1  45.5  13.6         iod_top  500.0   24.5        iod_drain  PASS
   clock report: OPEN, misses on signoff/pending
   slvt: iod_slice          26821   25994   701   126   0.5%   3 memories                           pass
   slvt: iod_drain          20977   19305   1253  419   2.0%   8 memories                           pass
   slvt: iod_top            14987   13679   856   452   3.0%   1 x iod_drain, 4 x iod_slice         pass
   slvt: iod_top as a unit  143248  136960  4913  1375  1.0%   partitions counted once an instance  pass
   check: channels    pass  5 partitions, 4 channels between them, widest 5.184 um (at most 10), 0 overlapping
   check: pins:order  pass  6 items against views/pin_order/iod_top.pins, verdict PASS, exit status 0
   check: iod_slice: every item passed
   check: iod_drain: every item passed
   check: iod_top: every item passed
   blackboxes: PASS iod_slice, 3 places of 1 black boxes
   blackboxes: PASS iod_drain, 8 places of 1 black boxes
   blackboxes: PASS iod_top, 20 places of 1 black boxes

The functional rows are OPEN for the AXI match alone, as in release 1.1:

.. code-block:: text

   Mean arrival of axi_clk registers 346.2 ps (80), of the core_clk registers they exchange data with 358.0 ps (1040)
   OPEN: func_slow: axi_clk registers within 11.8 ps of their core_clk partners, limit 10 ps (signoff/pending: ...)
   OPEN: func_typical: axi_clk registers within 17.4 ps of their core_clk partners, limit 10 ps (signoff/pending: ...)
   OPEN: func_fast: axi_clk registers within 21.1 ps of their core_clk partners, limit 10 ps (signoff/pending: ...)

The two new registers sit on existing leaves, and the mean, skew and port
offsets moved by 0.2 ps or less from release 1.1's; the AXI match read
0.5 ps closer (12.3 ps in release 1.1) on this run's extraction. The
testbench's twelve runs took 26.3 s (top), 30.2 s (slice) and 27.3 s (drain
engine) of simulation in the three sign-off runs, the sum of the
simulator's wall times, with eight jobs sharing the machine.

Release 1.1
-----------

Release 1.1 is commit 4128a0f. It re-implements the top (``clock_trunk.rst``);
the RTL, the testbench, the constraints and the partitions' layouts are
those of release 1.0. ``runs/signoff.csv`` at 4128a0f holds the partitions'
rows of S16 and S17 and the top's row of S30 (T31).

Targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's figures are from T18 and its runs S22 and F3/F4; release
1.1's from T31 (layout inputs at commit e2f7099) and this release run, which
rebuilt T31 byte for byte. The clock figures of both come from ``make
clock-report`` in each release run, on sign-off's own extraction, with the
figures on the layout flow's extraction beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Aim
     - Run
     - Commit
   * - Top placed standard cells (``make cell-classes``)
     - 25,228
     - 14,971
     - at most 16,000
     - T31, S33
     - 4128a0f
   * - Top logic after repairs
     - 10,257
     - 10,197
     - unchanged RTL
     - T31
     - 4128a0f
   * - Top hold buffers (``make hold-classes``)
     - 2,504
     - 431
     - at most 700
     - T31
     - 4128a0f
   * - Top electrical repair buffers
     - 8,164
     - 362
     - only where limits or long runs ask
     - T31
     - 4128a0f
   * - Buffers on ``scan_en``
     - 684
     - 127 (15 of its own tree)
     - a designed distribution
     - T31
     - 4128a0f
   * - Partition clock pins, spread at SS (``make clock-report``)
     - 11.5 ps
     - 3.9 ps (4.2 ps on T31's own extraction)
     - at most 10 ps
     - clock report in the release run
     - 4128a0f
   * - Mean clock arrival at SS
     - 407.4 ps (403.0 ps on T18's own extraction)
     - 336.4 ps (337.1 ps on T31's)
     - within 10% of the derivation (333 ps), at most 403.0 ps
     - clock report in the release run
     - 4128a0f
   * - AXI registers against their core partners
     - -16.2 ps at SS (-21.8 at TT, -23.1 at FF), by a loop of up to 12 delay buffers
     - -12.3 ps at SS (-17.7 at TT, -21.3 at FF), by copies of the core paths, no loop (-13.6, -18.7, -21.7 on T31's own extraction)
     - within 10 ps: open (``signoff/pending``)
     - clock report in the release run
     - 4128a0f
   * - Skew between the registers' mean arrivals, SS
     - 43.2 ps
     - 61.9 ps (the top's own registers spread; open)
     - given
     - clock report in the release run
     - 4128a0f
   * - Port registers from the mean, SS
     - 17.2 ps
     - 15.8 ps
     - at most 53.3 ps
     - clock report in the release run
     - 4128a0f
   * - Clock-pin slew, worst at TT
     - 31.4 ps
     - 30.3 ps
     - at most 60 ps
     - clock report in the release run
     - 4128a0f
   * - Clock part of the worst flat path's OCV
     - 39.6 ps (437 and 355 ps of clock, F3)
     - 33.6 ps (360 and 312 ps, F5), of which 27.8 ps reconverge
     - smaller
     - F5
     - e2f7099
   * - Top's clock power at the workload, TT
     - 1.95 mW (S22)
     - 2.18 mW (the trunk's 39 cells and its wires at twice the width)
     - given
     - S33
     - 4128a0f
   * - Workload power at TT, top cell area
     - 244.6 mW, 3,306.9 um2 (S22)
     - 244.7 mW, 2,399.9 um2
     - given
     - S33
     - 4128a0f
   * - Top setup and hold, worst mode and corner (flip-flop to flip-flop setup on the views)
     - 0.0 ps (a lockup latch borrows), +10.0 ps (+104.0 ps)
     - +75.3 ps, +11.6 ps (+125.1 ps)
     - at least 0
     - S33; ``make view-timing``
     - 4128a0f
   * - Flat setup, worst and flip-flop to flip-flop, func at SS
     - 0.0 ps, +64.3 ps (F4)
     - +51.6 ps, +51.6 ps
     - at least 0
     - F6
     - 4128a0f
   * - Flat timing, func and shift, SS and FF
     - clean (F4)
     - clean
     - clean
     - F6
     - 4128a0f
   * - Top static IR drop, VDD and VSS
     - 0.98%, 1.18%
     - 1.05%, 1.14%
     - at most 2.0%
     - S33
     - 4128a0f
   * - Every level, whole sign-off with the release bars
     - SIGNOFF PASS (S19, S21, S22)
     - SIGNOFF PASS (S31, S32, S33)
     - SIGNOFF PASS, same constraints
     - S31, S32, S33
     - 4128a0f
   * - Own checks: scan shift, four-state reset, clock report, SLVT, routed floorplan, GDS black boxes
     - pass
     - pass, but the clock report's AXI match (open)
     - pass
     - release run
     - 4128a0f

How it was run
~~~~~~~~~~~~~~

.. code-block:: text

   git clone <repository> release11 && cd release11   # commit 4128a0f, nothing else in it
   ln -s <scratch disk>/rel11 build                    # an empty build folder
   /usr/bin/time -v make release

Threads are fixed as for release 1.0: four for each layout step and for
synthesis, four jobs for each sign-off run, and two flat timing sessions at
a time beside the sign-off runs, on the same machine (15 cores, 47 GB).

============================  ===================  ======================================
Step                          Started (UTC)        Took
============================  ===================  ======================================
``make handoff``, all levels  2026-12-26 06:10:06  7 min 14 s, synthesis to views
S31, iod_slice ``--release``  06:17:22             36 min 45 s
S32, iod_drain ``--release``  06:54:07             23 min
S33, iod_top ``--release``    07:17:15             1 h 11 min
Flat timing F6, 4 sessions    06:17:20             45 min 6 s, beside S31 and S32
Own checks                    08:28                about 7 min
Whole run                     06:10:06             2 h 25 min 17 s, exit 0
============================  ===================  ======================================

Verdicts
~~~~~~~~

==========  =====  =============  =====================================================
Level       Run    Verdict        Checks
==========  =====  =============  =====================================================
iod_slice   S31    SIGNOFF PASS   29 passed, ``record`` 20 of 20 within 2% of S16;
                                  frozen, antenna, rebuilt, levels and faults not
                                  applicable
iod_drain   S32    SIGNOFF PASS   29 passed, ``record`` 20 of 20 within 2% of S17;
                                  frozen, antenna, rebuilt, levels and faults not
                                  applicable
iod_top     S33    SIGNOFF PASS   30 passed, ``record`` 20 of 20 within 2% of S30;
                                  frozen, antenna, rebuilt and faults not applicable
flat        F6     PASS           func and shift at SS and FF, hand-off files
own checks  -      PASS, OPEN     scan shift, four-state reset, SLVT share, routed
                                  floorplan, GDS black boxes pass; the clock report
                                  passes but the AXI match, which it reports OPEN
                                  from ``signoff/pending``
==========  =====  =============  =====================================================

The same layouts
~~~~~~~~~~~~~~~~

The clean build gave the layouts on which S30 (top) and S16, S17 (the
partitions, through the release 1.0 build) ran. ``make build-compare``
(``flow/scripts/build_compare.py``) compared its hand-off files with those
of the T31 build, 26 files the same, and its partitions' with release 1.0's
release build, 20 files the same:

=================================  ==========================================
File                               Against the T31 build
=================================  ==========================================
DEF, netlist, SPEF, SDC            same bytes, every level
LEF, Liberty views at SS, TT, FF   same bytes
GDS of every level                 same records; the library and structure
                                   date stamps differ
=================================  ==========================================

Flat timing F6 (on the hand-off files of this build) equals F5:

======  ======  ========  ===============  ========  ===============  =============
Mode    Corner  Setup ps  Flip-flop setup  Hold ps   Crossing setup   Crossing hold
======  ======  ========  ===============  ========  ===============  =============
func    SS      51.6      51.6             31.5      +91.4            +50.9
func    FF      309.0     485.7            7.8       +319.7           +16.9
shift   SS      4610.0    8984.9           28.6      +4610.0          +50.9
shift   FF      4775.7    9419.0           7.8       +4786.4          +16.9
======  ======  ========  ===============  ========  ===============  =============

``lock`` passed at every level. The process peaked at 8.7 GB resident
(``/usr/bin/time``) and used 4.5 cores on average. S33 took 1 h 11 min
against S22's 1 h 25 min, most of it in ``drc`` and ``mutants`` as before.

Own checks
~~~~~~~~~~

``make signoff-checks`` ran on the release build after S33. The lines below
are its verdict lines with some columns' spacing closed up; after each scan
and xcheck verdict, a summary of the per-chain and per-output lines before
it is added.

.. code-block:: text

   scan: iod_slice PASS          8 chains of 684 or 685 cells shift their pattern
   scan: iod_drain PASS          8 chains of 432 or 433 cells
   scan: iod_top PASS            8 chains of 3,595 to 3,603 cells across every level
   xcheck: iod_top netlist PASS  8 control outputs known from the cycle required
   mode   corner   clock     mean   skew  port offset  group    window  clock slew  level      verdict
   func   slow     core_clk  336.4  61.9  15.8         iod_top  53.3    44.1        iod_slice  OPEN
   func   typical  core_clk  251.1  50.3  15.3         iod_top  53.3    30.3        iod_slice  OPEN
   func   fast     core_clk  203.2  45.6  13.7         iod_top  53.3    24.5        iod_drain  OPEN
   shift  slow     scan_clk  336.5  61.9  15.8         iod_top  500.0   44.1        iod_slice  PASS
   shift  typical  scan_clk  251.1  50.3  15.3         iod_top  500.0   30.3        iod_slice  PASS
   shift  fast     scan_clk  203.1  45.6  13.7         iod_top  500.0   24.5        iod_drain  PASS
   clock report: OPEN, misses on signoff/pending
   slvt: iod_slice          26821   25994   701   126   0.5%   3 memories                           pass
   slvt: iod_drain          20977   19305   1253  419   2.0%   8 memories                           pass
   slvt: iod_top            14971   13663   856   452   3.0%   1 x iod_drain, 4 x iod_slice         pass
   slvt: iod_top as a unit  143232  136944  4913  1375  1.0%   partitions counted once an instance  pass
   check: channels    pass  5 partitions, 4 channels between them, widest 5.184 um (at most 10), 0 overlapping
   check: pins:order  pass  6 items against views/pin_order/iod_top.pins, verdict PASS, exit status 0
   check: iod_slice: every item passed
   check: iod_drain: every item passed
   check: iod_top: every item passed
   blackboxes: PASS iod_slice, 3 places of 1 black boxes
   blackboxes: PASS iod_drain, 8 places of 1 black boxes
   blackboxes: PASS iod_top, 20 places of 1 black boxes

The functional rows are OPEN for one miss each, the AXI match of
``signoff/pending``, and every other item of the clock report passes:

.. code-block:: text

   PASS: func_slow: partition clock pins within 3.9 ps of each other, limit 10 ps
   Mean arrival of axi_clk registers 345.7 ps (80), of the core_clk registers they exchange data with 357.9 ps (1038)
   OPEN: func_slow: axi_clk registers within 12.3 ps of their core_clk partners, limit 10 ps (signoff/pending: ...)
   OPEN: func_typical: axi_clk registers within 17.7 ps of their core_clk partners, limit 10 ps (signoff/pending: ...)
   OPEN: func_fast: axi_clk registers within 21.3 ps of their core_clk partners, limit 10 ps (signoff/pending: ...)

The report reads sign-off's own extraction of each level (the release runs'
``parasitics/SS.spef`` and the others). On T31's hand-off SPEF, the layout
flow's extraction, the same report gave a mean of 337.1 ps at SS, the
partition pins within 4.2 ps and the AXI registers 13.6 ps early
(``clock_trunk.rst``). The SLVT share of the top fell from 10.5% to 3.0%
with the repair buffers that release 1.1 took away.

Release 1.0
-----------

Release 1.0 is commit 074871d. This record is the run that releases it:
``make release`` in a clean clone of that commit, which builds every level
to GDS from the committed files and judges each with ``signoff run
--release``, then runs flat timing and the project's own checks on the same
files.

How it was run
~~~~~~~~~~~~~~

.. code-block:: text

   git clone <repository> release && cd release     # commit 074871d, nothing else in it
   ln -s <scratch disk>/build build                  # an empty build folder
   /usr/bin/time -v make release

``make release`` is ``make signoff`` with ``--release`` in place of
``--record``: ``make handoff`` builds synthesis, layout and views of the
three levels, then the sign-off runs go one level at a time, partitions
first, with flat timing in the background on the hand-off files, and the own
checks follow. A release run writes no figures; its ``record`` check holds
the run's figures to ``runs/signoff.csv`` (written by S16 to S18) within 2%,
and it allows nothing open.

Threads are fixed: four for each layout step (``FLOW_THREADS``) and for
synthesis, four jobs for each sign-off run (``SIGNOFF_RUN_JOBS``), and two
flat timing sessions at a time (``SIGNOFF_TIMING_JOBS``) beside the sign-off
runs. The machine has 15 cores and 47 GB.

============================  ===================  ======================================
Step                          Started (UTC)        Took
============================  ===================  ======================================
``make handoff``, all levels  2026-12-25 18:27:11  8 min 22 s, synthesis to views
S19, iod_slice ``--release``  18:35:33             45 min
S21, iod_drain ``--release``  19:20:34             26 min
S22, iod_top ``--release``    19:46:30             1 h 25 min
Flat timing, four sessions    18:35:33             56 min, beside S19 and S21
Own checks                    21:11:03             7 min
Whole run                     18:27:11             2 h 50 min 54 s, exit 0

============================  ===================  ======================================

(S20 is a sign-off run of the trial T19, made beside S19; see
``top_cells.rst``.)

Verdicts
~~~~~~~~

==========  =====  =============  =====================================================
Level       Run    Verdict        Checks
==========  =====  =============  =====================================================
iod_slice   S19    SIGNOFF PASS   29 passed, ``record`` 20 of 20 within 2%; frozen,
                                  antenna, rebuilt, levels and faults not applicable
iod_drain   S21    SIGNOFF PASS   29 passed, ``record`` 20 of 20 within 2%; frozen,
                                  antenna, rebuilt, levels and faults not applicable
iod_top     S22    SIGNOFF PASS   30 passed, ``record`` 20 of 20 within 2%; frozen,
                                  antenna, rebuilt and faults not applicable
flat        F4     PASS           func and shift at SS and FF, hand-off files
own checks  -      PASS           scan shift, four-state reset, clock report, SLVT
                                  share, routed floorplan, GDS black boxes
==========  =====  =============  =====================================================

``lock`` passed at every level (the limits files equal the locked ones).
The configurations freeze no placement (``frozen``), ASAP7 has no antenna
rules, no view is listed under ``rebuilt``, the partitions have no hardened
block below them (``levels``, which the top passes) and no level lists a
fault of its own for sign-off, so those are not applicable. The process
peaked at 8.1 GB resident (``/usr/bin/time``) and used 4.6 cores on average.

The same layouts
~~~~~~~~~~~~~~~~

The clean build gave the same layouts as the build of commit 985219d on which
S16 to S18 ran. Compared by content:

=================================  ==========================================
File                               Against the 985219d build
=================================  ==========================================
DEF, netlist of every level        same bytes
LEF and Liberty views (SS, FF)     same bytes
GDS of every level                 same records; the library and structure
                                   date stamps differ
=================================  ==========================================

Flat timing F4 (on the hand-off files of this build), worst crossing paths:

======  ======  ========  ==============  ===============  =============
Mode    Corner  Setup ps  Hold ps         Crossing setup   Crossing hold
======  ======  ========  ==============  ===============  =============
func    SS      0.0       34.1            +69.8            +68.2
func    FF      189.9     7.8             +311.7           +25.5
shift   SS      4388.5    34.1            +4610.6          +67.6
shift   FF      4656.5    7.8             +4785.9          +25.5
======  ======  ========  ==============  ===============  =============

These equal F3's. The own checks' output is below.

Own checks
~~~~~~~~~~

``make signoff-checks`` ran on the release build after S22. The lines below
are its verdict lines with some columns' spacing closed up; after each scan
and xcheck verdict, a summary of the per-chain and per-output lines before
it is added.

.. code-block:: text

   scan: iod_slice PASS          8 chains of 684 or 685 cells shift their pattern
   scan: iod_drain PASS          8 chains of 432 or 433 cells
   scan: iod_top PASS            8 chains of 3,595 to 3,603 cells across every level
   xcheck: iod_top netlist PASS  8 control outputs known from the cycle required
   mode   corner   clock     mean   skew  port offset  group     window  clock slew  level      verdict
   func   slow     core_clk  407.4  43.2  17.2         u_slice2  53.3    47.3        iod_top    PASS
   func   typical  core_clk  299.3  25.7  10.7         iod_top   53.3    31.4        iod_top    PASS
   func   fast     core_clk  236.8  27.0  10.2         u_drain   53.3    24.5        iod_drain  PASS
   shift  slow     scan_clk  407.4  48.2  20.5         iod_top   500.0   47.3        iod_top    PASS
   shift  typical  scan_clk  299.3  39.0  23.6         iod_top   500.0   31.4        iod_top    PASS
   shift  fast     scan_clk  236.7  36.4  23.9         iod_top   500.0   24.5        iod_drain  PASS
   slvt: iod_slice          26821   25994   701   126   0.5%   3 memories                           pass
   slvt: iod_drain          20977   19305   1253  419   2.0%   8 memories                           pass
   slvt: iod_top            25228   20979   1594  2655  10.5%  1 x iod_drain, 4 x iod_slice         pass
   slvt: iod_top as a unit  153489  144260  5651  3578  2.3%   partitions counted once an instance  pass
   check: channels    pass  5 partitions, 4 channels between them, widest 5.184 um (at most 10), 0 overlapping
   check: pins:order  pass  6 items against views/pin_order/iod_top.pins, verdict PASS, exit status 0
   check: iod_slice: every item passed
   check: iod_drain: every item passed
   check: iod_top: every item passed
   blackboxes: PASS iod_slice, 3 places of 1 black boxes
   blackboxes: PASS iod_drain, 8 places of 1 black boxes
   blackboxes: PASS iod_top, 20 places of 1 black boxes

The clock report reads sign-off's own extraction of each level (the release runs'
``parasitics/SS.spef`` and the others), where the earlier report of R9 and
T18 in ``closure.rst`` read the hand-off SPEF of the layout flow's
extraction: its mean at SS was 403.0 ps and its farthest port register 17.6
ps, against 407.4 and 17.2 ps here.
