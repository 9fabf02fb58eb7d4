Layout runs
===========

Every layout run of the unit is listed below with its main figures, one row
for each run and level. The figures are those of the run's record, and a
figure that the record does not give is shown as ``-``. The kind of run sets
how its figures were taken:

* Placement runs (P1 to P15, T1 to T9) were placed at SS (0.63 V, 100 C) with
  OCV, uncertainty, scan flops and clock gates, and timed with ideal clocks
  and wires estimated from the placement. Hold is read at FF before any clock
  tree, so it only shows that no path is short by construction. Overflow is
  the global router's count of tracks over capacity on a route of the placed
  cells, with the platform's 25% of each layer held back. Area is the cells,
  taps and memories over the core.
* Routed runs (R1 to R8, T10 to T17) went on through the clock tree and
  routing. Setup and hold are the flow's last figures on its own extraction,
  and the DRC column is the detailed router's count of violations left.
* Sign-off runs (S1 and on) are whole ``signoff run`` judgements of a routed
  layout, unless the row names the checks. Setup and hold are the worst over
  every mode at SS and FF on extracted parasitics, the DRC column is the
  verdict of the sign-off ``drc`` check, and area is the cell area without
  fill and taps.

The records that explain a decision are ``partition_placement.rst``,
``top_placement.rst`` and ``outline_52.rst`` for placement,
``routing_first_pass.rst`` for the clock tree, routing and GDS,
``closure.rst`` for the closure runs (R6 to R8, T14 to T17, S7 to S14),
``hold_buffers.rst`` for the hold buffers by path class, ``signoff.rst``
for the whole sign-off of the final layouts, ``release.rst`` for the release
runs (S19, S21, S22 of release 1.0; S31, S32, S33 of release 1.1) and ``top_cells.rst`` for the top's cells by origin and
the trial T19 (S20, S23), and ``clock_trunk.rst`` for the top of release 1.1
(T20 to T31, S24 to S30, F5), ``eco.rst`` for the ECO of release 1.2 (T32 to T35, S34 to S38, F7), ``release.rst`` for its release run (S39 to S41, F8), ``speed_grade.rst`` for the 1.0 GHz grade of release 1.3 (P16, P17, T36 to T41, R10 to R14, S42 to S56, F9 to F13), ``release.rst`` for release 1.3's release run (S57 to S59, F14), ``slice_faults.rst`` for release 1.4, the two slice faults mended after release 1.3 and the top's clock trim (R15, T42, T43, T44, S60 to S68, F15 to F20), and ``release.rst`` for release 1.4's release run (S69 to S71, F21). S23 failed ``record`` alone, which has no recorded
row for a trial. ``signoff.csv``
holds the figures of the last sign-off run of each level, and is written
again by the next one. P1 to P3 have no record but this table.

===  =========  =================================================  ====================  ======  ======  =======  ========  =======  ==================  =======  ===========================
Run  Level      Change or layout                                   Stage                 WNS ps  TNS ns  Hold ps  Overflow  DRC      Area                Commit   Record
===  =========  =================================================  ====================  ======  ======  =======  ========  =======  ==================  =======  ===========================
P1   iod_slice  8 entries, first-cut outline                       placed                +64     0.000   -11      not run   -        50.6% of 6959 um2   -        ``README.rst``
P2   iod_slice  8 entries, scan outputs on nets of their own       placed                +65     0.000   -1       not run   -        50.7% of 6959 um2   -        ``README.rst``
P3   iod_drain  8 entries, banks in four columns of two            placed                +23     0.000   +1       not run   -        54.9% of 8653 um2   -        ``README.rst``
P4   iod_slice  16 entries, setup repair after placement           placed                +52     0.000   -3       6         -        68.3% of 6959 um2   -        ``outline_52.rst``
P5   iod_drain  16 entries, banks in four columns of two           placed                +56     0.000   +5       4518      -        64.4% of 8653 um2   -        ``partition_placement.rst``
P6   iod_drain  16 entries, banks staggered south and north        placed                +54     0.000   +1       2254      -        65.3% of 8653 um2   -        ``partition_placement.rst``
P7   iod_drain  16 entries, armed rows, first-cut outline          placed                +57     0.000   -5       4         -        59.3% of 8653 um2   -        ``outline_52.rst``
P8   iod_slice  52% outline, high store half at 33.858 um          placed                +63     0.000   -2       6         -        52.0% of 9149 um2   -        ``outline_52.rst``
P9   iod_drain  52% outline, banks staggered at 16.2 um            placed                +87     0.000   -3       10        -        52.0% of 9874 um2   -        ``outline_52.rst``
P10  iod_slice  P8 at a placement density of 0.55                  placed                +43     0.000   -4       4         -        52.3% of 9149 um2   -        ``outline_52.rst``
P11  iod_drain  P9 at a placement density of 0.55                  placed                +76     0.000   -2       5         -        52.0% of 9874 um2   -        ``outline_52.rst``
P12  iod_slice  P8 at a placement density of 0.50                  placed                +42     0.000   -3       14        -        52.1% of 9149 um2   -        ``outline_52.rst``
P13  iod_drain  P9 at a placement density of 0.50                  placed                +70     0.000   -3       11        -        52.0% of 9874 um2   -        ``outline_52.rst``
P14  iod_drain  end banks of each row at the core's sides          placed                +60     0.000   +2       0         -        51.7% of 9874 um2   -        ``outline_52.rst``
P15  iod_slice  high store half at the core's west side            placed                +56     0.000   +1       0         -        52.1% of 9149 um2   -        ``outline_52.rst``
T1   iod_top    scan swap drops the fence groups of the flops      placed                -1435   -504.2  +14      847404    -        77.5% of 57401 um2  -        ``top_placement.rst``
T2   iod_top    fences kept, one fence for each station bus        placement failed      -       -       -        -         -        -                   -        ``top_placement.rst``
T3   iod_top    one fence for each partition and band              placed                -2782   -917.3  -6       1106245   -        77.1% of 57401 um2  -        ``top_placement.rst``
T4   iod_top    control fence holds named registers alone          placement failed      -       -       -        -         -        -                   -        ``top_placement.rst``
T5   iod_top    cells labelled by their neighbours, thin fences    placed                -412    -3.517  +21      0         -        73.3% of 57401 um2  -        ``top_placement.rst``
T6   iod_top    setup repair after detailed placement              placed                -3      -0.003  +21      0         -        73.4% of 57401 um2  -        ``top_placement.rst``
T7   iod_top    T6 over the views of P4 and P6                     placed                -3      -0.003  +21      0         -        73.4% of 57401 um2  -        ``outline_52.rst``
T8   iod_top    664.416 um strip over the views of P14 and P15     placed                -2      -0.002  +22      3         -        75.1% of 69865 um2  -        ``outline_52.rst``
T9   iod_top    station fences 8 um past their pins                placed                -2      -0.002  +22      0         -        75.1% of 69865 um2  -        ``outline_52.rst``
R1   iod_slice  register files hung on the nearest leaf            routed                +24     -       +11      -         0        -                   -        ``routing_first_pass.rst``
R1   iod_drain  register files hung on the nearest leaf            routed                +71     -       -49      -         1220     -                   -        ``routing_first_pass.rst``
R2   iod_drain  register files left in the tree                    clock tree            +62     -       +12      -         -        -                   -        ``routing_first_pass.rst``
R3   iod_drain  R2, routed                                         routing stopped       -       -       -        -         1243     -                   -        ``routing_first_pass.rst``
R4   iod_drain  banks on the 0.144 um pitch                        routed                +79     -       +9       -         0        -                   -        ``routing_first_pass.rst``
R5   iod_slice  clock gates resized, tie net renamed               routed                +43     -       +10      -         0        -                   -        ``routing_first_pass.rst``
R5   iod_drain  clock gates resized                                routed                +43     -       +8       -         0        -                   -        ``routing_first_pass.rst``
R6   iod_slice  views from extracted wires, supply pins cut        routed                +43     -       +10      -         0        -                   -        ``closure.rst``
R6   iod_drain  views from extracted wires, supply pins cut        routed                +43     -       +8       -         0        -                   -        ``closure.rst``
R7   iod_slice  first revised budgets                              routed                +45     -       +10      -         0        -                   -        ``closure.rst``
R7   iod_drain  first revised budgets                              routed                +49     -       +10      -         0        -                   -        ``closure.rst``
R8   iod_slice  station inputs from 25 ps, hold margin 8 ps        routed                +27     -       +8       -         0        -                   a6c2519  ``closure.rst``
R8   iod_drain  station inputs from 25 ps, hold margin 8 ps        routed                +27     -       +8       -         0        -                   a6c2519  ``closure.rst``
T10  iod_top    over the views of R1 and R4                        routing stopped       -488    -       -134     -         stopped  -                   -        ``routing_first_pass.rst``
T11  iod_top    fences removed, gates resized, AXI match           routed                +0      -       +14      -         0        -                   -        ``routing_first_pass.rst``
T12  iod_top    delay cells kept out of the routed repair          routed                +0      -       +14      -         0        -                   -        ``routing_first_pass.rst``
T13  iod_top    M8, M9 straps 2 um wide at half the pitch          routed                +8      -       +13      -         0        -                   f112305  ``routing_first_pass.rst``
T14  iod_top    on R6 views, M7 straps over the partitions         routed                +0      -       +13      2         0        -                   -        ``closure.rst``
T15  iod_top    on R7 views, a fifth of each layer held back       routed                +0      -       +11      2         0        -                   -        ``closure.rst``
T16  iod_top    on R8 views, hold margin 8 ps                      routed                +30     -       +9       5         0        -                   a6c2519  ``closure.rst``
T17  iod_top    port buffers kept                                  routed                +0      -       +10      2         0        -                   d30732c  ``closure.rst``
S1   iod_slice  layout of R1                                       sign-off, 3 failed    -       -       -        -         -        -                   -        ``routing_first_pass.rst``
S2   iod_drain  layout of R5                                       sign-off, 1 failed    -       -       -        -         -        -                   -        ``routing_first_pass.rst``
S3   iod_top    layout of T12, slack, electrical, clocks only      sign-off, partial     -       -       -        -         -        -                   -        ``routing_first_pass.rst``
S4   iod_slice  ``make handoff``                                   sign-off, PASS        +55.9   -       +9.9     -         passed   4118.7 um2 cells    f112305  ``signoff.rst``
S5   iod_drain  ``make handoff``                                   sign-off, PASS        +54.3   -       +9.3     -         passed   3027.6 um2 cells    f112305  ``signoff.rst``
S6   iod_top    ``make handoff``, layout of T13                    sign-off, FAIL (ir)   +2.2    -       +12.4    -         passed   3469.6 um2 cells    f112305  ``signoff.rst``
S7   iod_top    T14, ir only, block power from S4 and S5           sign-off, partial     -       -       -        -         -        -                   -        ``closure.rst``
S8   iod_drain  R6, ir only                                        sign-off, partial     -       -       -        -         -        -                   -        ``closure.rst``
S9   iod_slice  R8, slack, electrical, clocks                      sign-off, 1 failed    +47.5   -       -8.9     -         -        -                   a6c2519  ``closure.rst``
S10  iod_drain  R8, slack, electrical, clocks                      sign-off, 1 failed    +38.3   -       -20.8    -         -        -                   a6c2519  ``closure.rst``
S11  iod_top    T16, slack, electrical, clocks                     sign-off, 1 failed    -       -       -        -         -        -                   a6c2519  ``closure.rst``
S12  iod_slice  R8, slack, electrical                              sign-off, partial     +47.5   -       +7.7     -         -        -                   d30732c  ``closure.rst``
S13  iod_drain  R8, slack, electrical                              sign-off, partial     +38.3   -       +4.2     -         -        -                   d30732c  ``closure.rst``
S14  iod_top    T17, slack, electrical                             sign-off, partial     +0      -       +9.0     -         -        -                   d30732c  ``closure.rst``
S15  iod_slice  R8, make signoff in a clean clone                  sign-off, FAIL (sdc)  +47.5   -       +7.7     -         passed   4068.1 um2 cells    8846109  ``signoff.rst``
R9   iod_slice  station inputs held from 0 again                   routed                +48     -       +7       -         0        -                   985219d  ``closure.rst``
R9   iod_drain  station inputs held from 0 again                   routed                +54     -       +7       -         0        -                   985219d  ``closure.rst``
T18  iod_top    on the R9 views                                    routed                +0      -       +10      1         0        -                   985219d  ``closure.rst``
S16  iod_slice  R9, ``make signoff-iod_slice``                     sign-off, PASS        +52.6   -       +7.6     -         passed   4083.3 um2 cells    985219d  ``signoff.rst``
S17  iod_drain  R9, ``make signoff-iod_drain``                     sign-off, PASS        +64.3   -       +7.8     -         passed   3019.9 um2 cells    985219d  ``signoff.rst``
S18  iod_top    T18, ``make signoff-iod_top``                      sign-off, PASS        +0.0    -       +10.0    -         passed   3306.9 um2 cells    985219d  ``signoff.rst``
T19  iod_top    T18 without the electrical repair at global route  routed, trial         +72     -       +10      -         0        -                   4ac08ae  ``top_cells.rst``
S19  iod_slice  R9, ``make release`` in a clean clone              sign-off, PASS        +52.6   -       +7.6     -         passed   4083.3 um2 cells    074871d  ``release.rst``
S20  iod_top    T19, slack, electrical                             sign-off, partial     +69.5   -       +9.7     -         -        -                   4ac08ae  ``top_cells.rst``
S21  iod_drain  R9, ``make release`` in a clean clone              sign-off, PASS        +64.3   -       +7.8     -         passed   3019.9 um2 cells    074871d  ``release.rst``
S22  iod_top    T18, ``make release`` in a clean clone             sign-off, PASS        +0.0    -       +10.0    -         passed   3306.9 um2 cells    074871d  ``release.rst``
S23  iod_top    T19, whole run under a scratch name                sign-off, FAIL (rec)  +69.5   -       +9.7     -         passed   2747.1 um2 cells    4ac08ae  ``top_cells.rst``
T20  iod_top    clock trunk, the tree builder given the tap nets   clock tree, trial     -       -       -        -         -        -                   -        ``clock_trunk.rst``
T21  iod_top    each clock trunk tap a clock of its own            clock tree, trial     -       -       -        -         -        -                   -        ``clock_trunk.rst``
T22  iod_top    one clock whose sources are the taps and leaves    routed, trial         -       -       -        -         -        -                   -        ``clock_trunk.rst``
T23  iod_top    scan enable tree, trees built by latency alone     routed, trial         -       -       -        -         -        -                   -        ``clock_trunk.rst``
T24  iod_top    hold margin under 0 at global route, 8 ps routed   routed, trial         +11     -       +15      -         -        -                   -        ``clock_trunk.rst``
T25  iod_top    hold against 16 ps, margins under 0                routed, trial         +0      -       +2       -         -        -                   -        ``clock_trunk.rst``
T26  iod_top    coupling cures off, repeaters on 150 um runs       routed, trial         +83     -       +1       -         0        -                   -        ``clock_trunk.rst``
S24  iod_top    T26, slack, electrical                             sign-off, 1 failed    +81.4   -       -1.8     -         -        -                   -        ``clock_trunk.rst``
T27  iod_top    AXI registers held 10 ps more in the layout        routed, trial         +83     -       +3       -         -        -                   9a2552c  ``clock_trunk.rst``
S25  iod_top    T27, slack, electrical                             sign-off, partial     +81.2   -       +9.9     -         -        -                   9a2552c  ``clock_trunk.rst``
S26  iod_top    T27, whole run, ``--record``                       sign-off, stopped     -       -       -        -         -        -                   9a2552c  ``clock_trunk.rst``
T28  iod_top    AXI registers on copies of the core clock paths    routed, trial         +75     -       +1       -         -        -                   -        ``clock_trunk.rst``
S27  iod_top    T28, slack, electrical                             sign-off, partial     +72.2   -       +11.8    -         -        -                   -        ``clock_trunk.rst``
T30  iod_top    T28, copies sized again on a global route          routed, trial         -       -       -        -         -        -                   -        ``clock_trunk.rst``
T31  iod_top    ``make final-iod_top`` of release 1.1              routed                +73     -       +1       -         0        -                   e2f7099  ``clock_trunk.rst``
S28  iod_top    T31, ``make signoff-iod_top``                      sign-off, 1 failed    +75.3   -       +11.6    -         passed   2399.9 um2 cells    e2f7099  ``clock_trunk.rst``
S29  iod_top    T31, levels, on the judged partition GDS           sign-off, partial     -       -       -        -         -        -                   035c9b0  ``clock_trunk.rst``
S30  iod_top    T31, ``make signoff-iod_top`` again                sign-off, PASS        +75.3   -       +11.6    -         passed   2399.9 um2 cells    035c9b0  ``clock_trunk.rst``
S31  iod_slice  R9, ``make release`` of 1.1 in a clean clone       sign-off, PASS        +52.6   -       +7.6     -         passed   4083.3 um2 cells    4128a0f  ``release.rst``
S32  iod_drain  R9, ``make release`` of 1.1 in a clean clone       sign-off, PASS        +64.3   -       +7.8     -         passed   3019.9 um2 cells    4128a0f  ``release.rst``
S33  iod_top    T31, ``make release`` of 1.1 in a clean clone      sign-off, PASS        +75.3   -       +11.6    -         passed   2399.9 um2 cells    4128a0f  ``release.rst``
T32  iod_top    ECO of T31, patch chosen by signatures alone       routed, ECO           -       -       -        -         0        -                   -        ``eco.rst``
S34  iod_top    T32, frozen, equiv, rtl and 9 more                 sign-off, 3 failed    +75.5   -       +11.6    -         passed   2401.9 um2 cells    -        ``eco.rst``
T33  iod_top    ECO of T31, every patch form proved                routed, ECO           -       -       -        -         0        -                   -        ``eco.rst``
S35  iod_top    T33, the same checks                               sign-off, 1 failed    +71.3   -       +11.6    -         passed   2402.1 um2 cells    -        ``eco.rst``
T34  iod_top    ``make eco-iod_top`` of release 1.2                routed, ECO           -       -       +11.4    -         0        -                   9fcc7d5  ``eco.rst``
S36  iod_top    T34, the same checks                               sign-off, partial     +75.5   -       +11.6    -         passed   2402.0 um2 cells    9fcc7d5  ``eco.rst``
T35  iod_top    new RTL through the whole top flow (trial)         routed, trial         -       -       -        -         0        -                   9fcc7d5  ``eco.rst``
S37  iod_top    T35, slack, electrical, placement                  sign-off, partial     +114.6  -       +11.8    -         -        2365.1 um2 cells    9fcc7d5  ``eco.rst``
S38  iod_top    T34, ``make signoff-iod_top``, recorded            sign-off, 1 failed    +75.5   -       +11.6    -         passed   2402.0 um2 cells    f87bceb  ``eco.rst``
S39  iod_slice  R9, ``make release`` of 1.2 in a clean clone       sign-off, PASS        +52.6   -       +7.6     -         passed   4083.3 um2 cells    32bf589  ``release.rst``
S40  iod_drain  R9, ``make release`` of 1.2 in a clean clone       sign-off, PASS        +64.3   -       +7.8     -         passed   3019.9 um2 cells    32bf589  ``release.rst``
S41  iod_top    T34, ``make release`` of 1.2 in a clean clone      sign-off, PASS        +75.5   -       +11.6    -         passed   2402.0 um2 cells    32bf589  ``release.rst``
P16  iod_slice  trial at 1.000 ns, frozen RTL                      placed                +53     0.000   -        -         -        -                   984d30b  ``speed_grade.rst``
P17  iod_drain  trial at 1.000 ns, frozen RTL                      placed                +71     0.000   -        1         -        -                   984d30b  ``speed_grade.rst``
T36  iod_top    trial at 1.000 ns on release 1.2's views           placed                -34     -0.074  -        3         -        -                   984d30b  ``speed_grade.rst``
R10  iod_slice  P16 through the flow                               routed                +36     -       +12      -         0        -                   984d30b  ``speed_grade.rst``
R11  iod_drain  P17 through the flow                               routed                +45     -       +9       -         0        -                   984d30b  ``speed_grade.rst``
T37  iod_top    the whole flow on R10 and R11's views              routed                +71     -       +3       -         0        -                   984d30b  ``speed_grade.rst``
S42  iod_slice  R10, slack and electrical                          sign-off, partial     +49.7   -       +10.7    -         -        -                   984d30b  ``speed_grade.rst``
S43  iod_drain  R11, slack and electrical                          sign-off, partial     +49.9   -       +6.8     -         -        -                   984d30b  ``speed_grade.rst``
S44  iod_top    T37, slack and electrical                          sign-off, partial     +66.8   -       +10.9    -         -        -                   984d30b  ``speed_grade.rst``
T38  iod_top    taps set from their trees                          routed                +83     -       +1       -         0        -                   0e89864  ``speed_grade.rst``
R12  iod_slice  budgets revised from flat timing (F10)             routed                +34     -       +8       -         0        -                   7385007  ``speed_grade.rst``
R13  iod_drain  budgets revised from flat timing (F10)             routed                +46     -       +10      -         0        -                   7385007  ``speed_grade.rst``
T39  iod_top    on R12 and R13's views                             routed                +56     -       +2       -         0        -                   7385007  ``speed_grade.rst``
S45  iod_slice  R12, slack and electrical                          sign-off, partial     +44.5   -       +7.8     -         -        -                   7385007  ``speed_grade.rst``
S46  iod_drain  R13, slack and electrical                          sign-off, partial     +42.7   -       +10.6    -         -        -                   7385007  ``speed_grade.rst``
S47  iod_slice  R12, slack at 1.066667 ns                          sign-off, partial     +111.2  -       +7.8     -         -        -                   7385007  ``speed_grade.rst``
S48  iod_drain  R13, slack at 1.066667 ns                          sign-off, partial     +109.3  -       +10.6    -         -        -                   7385007  ``speed_grade.rst``
T40  iod_top    hold on routed wires alone, chains trimmed         routed                +52     -       +0       -         0        -                   12c5e7d  ``speed_grade.rst``
S49  iod_slice  R12, ``make signoff``, recorded                    sign-off, PASS        +44.5   -       +7.8     -         passed   4070.8 um2 cells    d28d252  ``speed_grade.rst``
S50  iod_drain  R13, ``make signoff``, recorded                    sign-off, 1 failed    +42.7   -       +10.6    -         passed   3117.3 um2 cells    12c5e7d  ``speed_grade.rst``
R14  iod_drain  second set of M5 straps                            routed                +31     -       +8       -         0        -                   d28d252  ``speed_grade.rst``
S51  iod_drain  R14, power and ir                                  sign-off, partial     -       -       -        -         -        -                   d28d252  ``speed_grade.rst``
T41  iod_top    on R12 and R14's views                             routed                +87     -       +1       -         0        -                   d28d252  ``speed_grade.rst``
S52  iod_drain  R14, ``make signoff-iod_drain``, recorded          sign-off, PASS        +44.9   -       +7.7     -         passed   3124.8 um2 cells    d28d252  ``speed_grade.rst``
S53  iod_top    T41, ``make signoff-iod_top``, recorded            sign-off, PASS        +91.1   -       +8.9     -         passed   2377.5 um2 cells    d28d252  ``speed_grade.rst``
S54  iod_slice  R12, slack at 1.066667 ns                          sign-off, partial     +111.2  -       +7.8     -         -        -                   d28d252  ``speed_grade.rst``
S55  iod_drain  R14, slack at 1.066667 ns                          sign-off, partial     +111.6  -       +7.7     -         -        -                   d28d252  ``speed_grade.rst``
S56  iod_top    T41, slack at 1.066667 ns                          sign-off, partial     +136.4  -       +8.9     -         -        -                   d28d252  ``speed_grade.rst``
S57  iod_slice  R12, ``make release`` of 1.3 in a clean clone      sign-off, PASS        +44.5   -       +7.8     -         passed   4070.8 um2 cells    637f708  ``release.rst``
S58  iod_drain  R14, ``make release`` of 1.3 in a clean clone      sign-off, PASS        +44.9   -       +7.7     -         passed   3124.8 um2 cells    637f708  ``release.rst``
S59  iod_top    T41, ``make release`` of 1.3 in a clean clone      sign-off, PASS        +91.1   -       +8.9     -         passed   2377.5 um2 cells    637f708  ``release.rst``
R15  iod_slice  mended RTL, release 1.3's flow                     routed                +46     -       +6       -         0        -                   60e0d64  ``slice_faults.rst``
T42  iod_top    on R15 and R14's views                             routed                +54     -       +1       -         0        -                   60e0d64  ``slice_faults.rst``
S60  iod_slice  R15, slack and electrical                          sign-off, partial     +54.0   -       +6.1     -         -        -                   60e0d64  ``slice_faults.rst``
S61  iod_top    T42, slack and electrical                          sign-off, partial     +55.1   -       +9.1     -         -        -                   60e0d64  ``slice_faults.rst``
S62  iod_slice  R15, ``make signoff``, stopped in ``design``       sign-off, 1 failed    -       -       -        -         -        -                   490a7a4  ``slice_faults.rst``
S63  iod_slice  R15, ``make signoff-iod_slice``, recorded          sign-off, PASS        +54.0   -       +6.1     -         passed   4092.6 um2 cells    f185f7f  ``slice_faults.rst``
S64  iod_drain  R14, ``make signoff-iod_drain``, recorded          sign-off, PASS        +44.9   -       +7.7     -         passed   3124.8 um2 cells    f185f7f  ``slice_faults.rst``
S65  iod_top    T42, ``make signoff-iod_top``, recorded            sign-off, PASS        +55.1   -       +9.1     -         passed   2380.5 um2 cells    f185f7f  ``slice_faults.rst``
T43  iod_top    ready ports over their slice pins                  routed                +67     -       +1       -         0        -                   11092d7  ``slice_faults.rst``
S66  iod_top    T43, slack and electrical                          sign-off, partial     +60.6   -       +8.8     -         -        -                   11092d7  ``slice_faults.rst``
S67  iod_top    T43, ``make signoff-iod_top``, recorded            sign-off, PASS        +60.6   -       +8.8     -         passed   2362.8 um2 cells    11092d7  ``slice_faults.rst``
T44  iod_top    AXI copies at both corners, clock trim             routed                +40     -       +0       -         0        -                   1b838b9  ``slice_faults.rst``
S68  iod_top    T44, ``make signoff-iod_top``, recorded            sign-off, PASS        +34.4   -       +8.6     -         passed   2371.8 um2 cells    134df48  ``slice_faults.rst``
S69  iod_slice  R15, ``make release`` of 1.4 in a clean clone      sign-off, PASS        +54.0   -       +6.1     -         passed   4092.6 um2 cells    5fcd477  ``release.rst``
S70  iod_drain  R14, ``make release`` of 1.4 in a clean clone      sign-off, PASS        +44.9   -       +7.7     -         passed   3124.8 um2 cells    5fcd477  ``release.rst``
S71  iod_top    T44, ``make release`` of 1.4 in a clean clone      sign-off, PASS        +34.4   -       +8.6     -         passed   2371.8 um2 cells    5fcd477  ``release.rst``
===  =========  =================================================  ====================  ======  ======  =======  ========  =======  ==================  =======  ===========================

S1 failed ``equiv``, ``rtl`` and ``structure`` on the name of a scan output
net, S2 failed ``mutants`` (22 of 30 caught), and S3 passed ``slack`` and
``electrical``. S6 failed ``ir`` alone, with 7.22% on VDD and 8.61% on VSS
against 2.0%. The top's WNS of +0 ps in T11 and T12 is the flow's count
after repair, which stops at zero. T13's commit is that of S6, whose layout
it is. R3 stopped with unrouted nets and T10 before the end of routing, so
neither has a final slack.

The layouts of the first pass are those of S4, S5 and S6, built by
``make handoff`` from commit f112305. The flat timing across the partition
pins and the clock report of those runs are in ``signoff.rst``.

Add each new run as a row at the end of its group, with its figures taken
from its own record. Sign-off runs go on as S7 and later, and take setup,
hold and cell area from the ``signoff.csv`` written by the run.
