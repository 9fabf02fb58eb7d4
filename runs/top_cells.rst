The top's cells by origin
=========================

The top level is planned at 10,000 cells of its own logic (specification,
Levels). Its routed layout T18 holds 25,228 placed standard cells. This record
counts them by what put them there, explains each class, and gives one trial
(T19) that shows where most of the difference comes from.

What was run
------------

``make cell-classes`` runs ``flow/scripts/cell_classes.py`` on each level's
hand-off DEF, with the partitions' LEF abstracts for their pin directions. It
sorts every instance by the name that the layout flow gives what it inserts:
``load_slew``, ``wire`` and ``max_length`` for electrical repair (slew, load
and wire length), ``rebuffer`` and ``split`` for setup repair, ``hold`` for
hold repair, ``input`` and ``output`` for port buffers, ``clkbuf`` for the
clock tree. Everything else is the synthesized logic, sized or rebuilt by the
repairs. It then follows every net through the inserted buffers to its
driver and its ends, and counts the buffers of each tree by where it starts
and ends. The span is the half perimeter of the cells at the tree's root and
ends; ports have no position there, so a tree from or to a port counts its
cells alone. ``make cell-classes-faults`` shows the script stopping on a
buffer with an open input (``tests/cases/cells``).

The tables below were written by ``make cell-classes`` on the hand-off files
of T18 and R9 (built at commit 985219d; the release build at 074871d gave the
same DEF bytes) and are copied here as they were printed.

Every level
-----------

==========================  =========  =========  =======
Origin                      iod_slice  iod_drain  iod_top
==========================  =========  =========  =======
Synthesized cells           23,203     16,868     10,219
Logic after the repairs     23,471     17,125     10,257
Electrical repair buffers   0          1          8,164
Setup repair buffers        1,322      882        2,934
Hold buffers                1,221      1,832      2,504
Port buffers                483        882        1,020
Scan port buffers           16         16         16
Clock tree buffers          308        239        333
Placed standard cells       26,821     20,977     25,228
==========================  =========  =========  =======

Placed standard cells leave out taps, end caps, filler and decap cells, the
memories and the partitions, as sign-off's ``placed_cells`` figure does (S16,
S17, S18 give the same three numbers). The logic grows by 0.4 to 1.5% from
synthesis, as setup repair rebuilds cones of logic into new gates.

The top's logic, 10,257 cells, stays within 2.6% of its plan. Of the 14,971
cells that the layout flow added to it, 8,164 are electrical repair buffers,
which the partitions do not have; the rest are of the kinds that the
partitions have too, at about the same share.

The top's inserted buffers by net tree
--------------------------------------

T18 (``make cell-classes``, ``build/checks/cell_classes_iod_top.txt``):

=========  =======================  =====  ==========  =====  =====  ====  =========  ================
From       To                       Trees  Electrical  Setup  Hold   Port  Scan port  Median span (um)
=========  =======================  =====  ==========  =====  =====  ====  =========  ================
own logic  own logic                2,743  5,635       2,143  419    0     0          12
partition  own logic                848    1,243       346    1,341  0     0          135
partition  top port                 392    0           0      715    392   0          0
own logic  partition                405    707         140    0      0     0          126
top port   own logic and partition  1      390         288    5      1     0          763
top port   partition                528    2           0      0      528   0          0
top port   own logic                67     116         3      23     59    8          0
own logic  top port                 37     36          0      0      36    0          0
own logic  own logic and top port   11     34          14     1      4     8          1
=========  =======================  =====  ==========  =====  =====  ====  =========  ================

The largest tree is ``scan_en``: 684 buffers to 3,508 ends over the whole
strip (763 um), 390 of them electrical and 288 setup repair. The next are a
few station outputs of slice 3 that run to the control region at the west
end, about 600 um, with up to 21 repeaters each.

Each class:

* Port buffers, 1,020: one on every signal port (588 inputs and 432 outputs),
  kept through the repairs so that the top's port timing stays at the pin
  (``KEEP_PORT_BUFFERS``, runs/closure.rst, T17). The 528 input trees that
  end on a partition are the partitions' top-port inputs, such as the
  descriptor buses.
* Hold buffers, 2,504: by path class in ``hold_buffers.rst``. 2,056 stand on
  partition outputs into station registers and top ports (1,341 + 715
  here), most beyond need on the final views (22 of 729 chains short); they
  stay until hold is repaired after global routing only.
* Setup repair buffers, 2,934: repeaters on the station buses and the scan
  enable, which cross the strip between partitions 5.184 um apart.
* Clock tree buffers, 333, and the 16 buffers of the scan ports.
* Electrical repair buffers, 8,164: inserted by the repair of slew, load and
  wire length after global routing. 5,635 of them are on trees of the top's
  own logic with a median span of 12 um, such as a register output with five
  loads within 3 um, which no limit asks to buffer. See the trial below.

The electrical repair after global routing
------------------------------------------

The top's global-route stage log (T18) reports that the repair of slew, load
and wire length inserted 8,556 buffers in 7,452 nets and resized 4,107 cells
(+1.3% cell area). Its own messages count 2,171 long wires and 6,780 nets
"into or over blocks" that it gives sharper edges; ``tools/README.rst``
gives the messages. The same step in the partitions inserts none. A script on
the saved clock-tree database of T18 (load, global route, estimate the wires
from the global route, report every slew, load and fanout limit) found no
violation before that repair, and the repair then left the worst setup slack
at -405 ps, which the setup repair that follows took back to 0 by removing
873 buffers and resizing 3,476 cells. The repair buffers these nets against
coupling from switching neighbouring wires, which no limit of the
specification or of sign-off asks for: without it, the stage warns of 2,825
pins whose edges such neighbours may slow past its bound, against 36 pins in
T18 (the messages are in ``tools/README.rst``).

Trial T19 repeats T18 from its clock-tree database with that one repair left
out at global routing (the stage's electrical repair replaced by a no-op in
a hook); setup and hold repair at global routing and all later stages are as
in T18. It is a trial only and not in the release. Its hook is
``flow/scripts/trial_no_grt_repair.tcl`` at commit 4ac08ae, since removed; T19 was run on a copy of T18's
layout folder, from its clock-tree database on, with
``PRE_GLOBAL_ROUTE_TCL`` set to the hook for the top alone. A whole build
with the hook would be ``make handoff BUILD=<new folder>
PRE_GLOBAL_ROUTE_TCL=$PWD/flow/scripts/trial_no_grt_repair.tcl``, which gives
the partitions the hook too, where the repair inserted nothing in R9; that
build was not run.

=====================================  ==================  ==================
Figure                                 T18 (release)       T19 (trial)
=====================================  ==================  ==================
Placed standard cells                  25,228              17,513
Electrical repair buffers              8,164               183
Setup repair buffers                   2,934               3,202
Hold buffers                           2,504               2,501
Global-route repair, setup (its own)   33.4 ps             31.4 ps
Global-route repair, hold (its own)    9.90 ps             9.92 ps
Detailed routing violations            0                   0
Sign-off setup slack, SS and FF        0.0 ps (S18)        +69.5 ps (S20)
Sign-off hold slack, SS and FF         +10.0 ps (S18)      +9.7 ps (S20)
Sign-off ``electrical``                passed (S18)        passed (S20)
=====================================  ==================  ==================

The repair's own figures are those of its last row, which go by the slack
it aims to keep in hand. S20 is ``signoff run --only slack,electrical`` on
T19 (a scratch configuration that names T19's DEF and GDS in place of the
hand-off files): both checks pass in both modes. T18's setup slack of 0.0 is
a lockup latch that borrows its time; in T19 the worst setup path has 69.5
ps in hand.

S23 is then a whole ``signoff run`` of T19 under the same scratch
configuration (21:11 to 22:31 UTC, four jobs, after the release run S22). 29
checks passed, DRC, LVS, IR drop and the bench among them; ``record`` failed,
as it must, because ``runs/signoff.csv`` has no row for the scratch name and
T19 had no ``--record`` run. Its figures against S22 (the released T18):

==============================  ================  ================
Figure                          S22 (T18)         S23 (T19)
==============================  ================  ================
Placed standard cells           25,228            17,513
Cell area                       3,306.9 um2       2,747.1 um2
Setup slack, SS and FF          0.0 ps            +69.5 ps
Hold slack, SS and FF           +10.0 ps          +9.7 ps
Power, workload at TT           244.63 mW         244.57 mW
Leakage of the top's cells      0.059 mW          0.039 mW
Static IR drop, worst rail      1.18%             1.17%
Wire length                     373,271 um        360,067 um
==============================  ================  ================

The unit's power hardly moves, since the partitions and the register files
draw nearly all of it. T19 is the better top layout; it waits for the next
revision, where the hook goes into the top's configuration and the top gets
its own record and release runs.

T19 shows that about 7,700 of the top's cells are there for no limit that
the unit is judged by. Release 1.0 keeps T18 as built.

Correction, release 1.1
-----------------------

The cells counted above as setup repair (``rebuffer``) are made by the
electrical repair inside timing-driven global placement, which the layout
keeps (``tools/README.rst``, Log excerpts): T18 held
3,202 of them after global placement and added none later. No setup repair
touched ``scan_en``, whose setup is false in the layout's constraints; at
global placement it was one buffer driving 3,508 pins. ``make
cell-classes`` now names the class placement repair. Release 1.1's counts
are in ``runs/clock_trunk.rst``.
