Whole sign-off runs
===================

Closed layouts
--------------

The final layouts R9 and T18 (``closure.rst``) were built by ``make handoff``
at commit 985219d and judged by a whole ``signoff run`` with ``--record``
(``make signoff-LEVEL``), partitions first, one at a time. The project's own
checks ran beside them on the hand-off files: flat timing (F3), the clock
report, scan shift, the four-state check, the SLVT share, the routed
floorplan check and the GDS black boxes. ``signoff.csv`` holds the figures of
these runs.

=====  =========  =========  ===========================================================
Run    Level      Verdict    Checks
=====  =========  =========  ===========================================================
S15    iod_slice  FAIL       R8, clean clone of 8846109: 26 passed; sdc failed
S16    iod_slice  PASS       28 passed; frozen, antenna, rebuilt, levels, faults, record N/A
S17    iod_drain  PASS       28 passed; frozen, antenna, rebuilt, levels, faults, record N/A
S18    iod_top    PASS       29 passed; frozen, antenna, rebuilt, faults, record N/A
=====  =========  =========  ===========================================================

==================================  ============  ============  ============
Figure                              iod_slice     iod_drain     iod_top
==================================  ============  ============  ============
Setup slack, worst mode and corner  +52.6 ps      +64.3 ps      +0.0 ps     
Hold slack, worst mode and corner   +7.6 ps       +7.8 ps       +10.0 ps    
Synthesized cells                   23,203        16,868        10,219      
Cell area (no fill, taps)           4,083.3 um2   3,019.9 um2   3,306.9 um2 
Wire length                         183,830 um    141,818 um    373,271 um  
Power, workload at TT               38.3 mW       86.3 mW       244.6 mW    
Static IR drop, worst rail          0.81%         0.97%         0.98%/1.18% 
Line and branch coverage            100%, 100%    100%, 100%    100%, 100%  
Mutants caught, all and control     30/30, 16/20  30/30, 20/20  30/30, 20/20
==================================  ============  ============  ============

.. code-block:: text

   SIGNOFF PASS iod_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iod_drain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 2108 s
   PASS  levels       2 of 2 items passed (build/signoff/iod_slice/report.json says PASS, iod_drain alike)
   PASS  mutants      2 of 2 items passed, 4760 s
   SIGNOFF PASS iod_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is timed on the partitions' views; its setup figure is a lockup
latch that borrows its time. Its power counts each slice with the 38.3 mW
and the drain engine with the 86.3 mW of their own runs, and its static drop
is 0.98% / 1.18% on VDD and VSS against 2.0%, down from 7.22% and 8.61% in S6
(``closure.rst``).

S15 was the first try of these runs: ``make signoff`` in a clean clone at
commit 8846109, on R8. It failed ``sdc`` alone, on the 25 ps minimum input
delay that R8 gave the partitions' station-driven inputs, and the runs of the
other levels were stopped. The four slice mutants that survive (97, 99, 103
and 104) change no output after a core reset, as the slice mutants section
below argues from the RTL.

The project's own checks on R9 and T18 all passed: flat timing in both modes
at SS and FF (F3, ``runs/flat_timing.rst``), the clock report at SS, TT and
FF, scan shift through every chain of every routed netlist, the four-state
reset check on the top netlist, the SLVT share (at most 10.5%), the routed
floorplan check (channels 5.184 um, the top's 1,048 ports in their committed
order) and the black boxes of each GDS (the register files alone).

First pass
----------

Each level was built by ``make handoff`` from commit f112305 and judged by a
whole ``signoff run`` with ``--record`` (``make signoff-LEVEL``), partitions
first. The figures of the last run of each level are in ``signoff.csv``. The
testbench was that of the commit that records these runs.

=====  =========  =========  ===========================================================
Run    Level      Verdict    Checks
=====  =========  =========  ===========================================================
S4     iod_slice  PASS       28 passed; frozen, antenna, rebuilt, levels, faults, record N/A
S5     iod_drain  PASS       28 passed; frozen, antenna, rebuilt, levels, faults, record N/A
S6     iod_top    FAIL       28 passed; ir failed; frozen, antenna, rebuilt, faults, record N/A
=====  =========  =========  ===========================================================

Main figures of the first pass:

==================================  ============  ============  ============
Figure                              iod_slice     iod_drain     iod_top
==================================  ============  ============  ============
Setup slack, worst mode and corner  +55.9 ps      +54.3 ps      +2.2 ps
Hold slack, worst mode and corner   +9.9 ps       +9.3 ps       +12.4 ps
Synthesized cells                   23,091        16,868        10,219
Cell area (no fill, taps)           4,118.7 um2   3,027.6 um2   3,469.6 um2
Wire length                         182,428 um    142,045 um    379,230 um
Power, workload at TT               38.7 mW       86.3 mW       246.1 mW
Static IR drop, worst rail          0.81%         0.97%         8.61%
Line and branch coverage            100%, 100%    100%, 100%    100%, 100%
Mutants caught, all and control     29/30, 14/20  30/30, 20/20  30/30, 20/20
==================================  ============  ============  ============

Excerpts of the first pass:

.. code-block:: text

   iod_slice ir drop/VDD pass 0.79829 % (at most 1), 5.59 mV at u_counter.u_memory.u_macro (111.596, 19.104)
   iod_drain ir drop/VDD pass 0.96914 % (at most 1), 6.78 mV at g_bank[1].u_bank.u_memory.u_macro (7.09, 65.424)
   iod_slice mutants control pass 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)
   SIGNOFF PASS iod_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iod_drain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1579 s
           fail drop/VDD: 7.2239 % (at most 2), 50.6 mV at u_drain (354.672, 53.817)
           fail drop/VSS: 8.6146 % (at most 2), 60.3 mV at u_drain (354.672, 53.433)
   PASS  levels       2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4489 s
   SIGNOFF FAIL iod_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's slack is timed on the partitions' views. Its power counts each
slice with the 38.67 mW and the drain engine with the 86.25 mW of their own
runs. The IR check puts each block's current at the middle of each of its
M6 supply stripes, so it runs up to 63 um along the block's own 0.288 um
stripes to the top's M7 straps: the drain engine's centre reads 7.2%, the
slices' 3.2 to 3.7%. Widening and doubling M8 and M9 took the drop under the
drain engine from 10.5% to 7.2% (``routing_first_pass.rst``). The row in
``signoff/pending`` names the next step. S6 started before that row was
written, so it ended FAIL rather than OPEN.

The testbench's last edit came 13 minutes after S4 started, so S4's bench,
coverage and mutant figures may come from the earlier version. The same
checks on the final testbench (``--only bench,mutants,coverage``) gave the
slice the same figures: 29 of 30 and 14 of 20 mutants, 100% coverage.

Flat timing and the clock report
--------------------------------

``make flat-timing`` and ``make clock-report`` on the folders of S4 to S6:

.. code-block:: text

   func    slow  setup   -22.6  descriptor_in_valid[3] -> u_slice3/u_input.spare[7]$_SDFF_PP1_/D   FAIL
   func    fast  hold     -0.8  descriptor_in_data[135] -> u_slice1/u_input.skid_data[39]$_DFF_P_/D  FAIL
   shift   slow  setup  4468.9  hold 30.8                                                            PASS
   PASS: func_slow: iod_top port registers within 53.3 ps of the mean, farthest 51.9 ps (u_table_station_slice3.data_out[5]$_DFF_P_/CLK)
   PASS: func_typical: iod_slice clock-pin slew 30.6 ps, limit 60 ps at typical

The shift mode at FF had not finished on the sign-off folders when this was
written (its session takes over 30 minutes). On the layout flow's hand-off
files of the same layouts it read hold -0.9 ps, on the same path as in the
functional mode. ``doc/budgets.rst`` takes the two flat misses as the paths
that drive the rebudget.

Mutants that survived
---------------------

The slice meets both bars, but seven of its mutants survive, six of them in
control logic, where it catches exactly the 14 of 20 that the bar asks for.
Each still needs a better test:

======  ===========================================================================================
Mutant  Place and change
======  ===========================================================================================
26      ``iod_slice_output.sv:81``: ``second_valid`` stuck at 1 in ``second_valid | push``
94      ``iod_slice_match.sv:97``: ``~head_marker`` stuck at 1 in the multiple-hit flag
97      ``iod_slice_store.sv:68``: ``free_empty`` stuck at 0 in the link update
99      ``iod_slice_store.sv:64``: ``sweep_index == row`` stuck at 1 in the link update
103     ``iod_slice_store.sv:68``: ``release_issue & ~free_empty`` stuck at 1 in the link update
104     ``iod_slice_store.sv:68``: the same term, another row
110     ``iod_slice_input.sv:114``: bit 0 of the constant in ``beats_left <= 2'd0`` inverted
======  ===========================================================================================

Slice mutants
-------------

The testbench now checks the enqueue output between transfers, and the order
run ends with two entries that match every D_ID while their SNAPSHOT markers
pass. With these, three of the seven survivors fail the bench. The other four
change no output after a core reset, whatever the inputs, so no test can
reach them. The RTL and the draw of mutants are unchanged.

======  ==========================================================================  ============
Mutant  Test that answers it                                                        Caught by
======  ==========================================================================  ============
26      An empty output head keeps its data. The mutant loads the decision          test=resets
        register into the head after a released descriptor leaves, which every
        run but reset_phases shows.
94      The order run's last step arms two entries that match every D_ID, with      test=order
        overlap allowed and no descriptor offered. ERROR.multiple_hit must stay
        clear through both SNAPSHOTs, because a marker is not a descriptor.
110     While ``enqueue_out_valid`` is low the data changes only for a marker       test=resets
        beat, at most twice for each SNAPSHOT since the last core reset. The
        mutant sends a marker beat after every core reset, which every run shows.
97      Equivalent (below)                                                          survives
99      Equivalent (below)                                                          survives
103     Equivalent (below), row 111                                                 survives
104     Equivalent (below), row 28                                                  survives
======  ==========================================================================  ============

Mutant 99 writes row 38's link with 39 in every cycle of the sweep, not only
in its own. The sweep follows every core reset, and until it has ended no
descriptor is taken and no queue is occupied, so no append or release reads
a link. At its end the link holds 39 in both.

Mutants 97, 103 and 104 write the link of the free list's tail when the RTL
leaves it alone: 97 on a release into an empty free list, 103 and 104 in every
cycle in which row 111 or row 28 is that tail. The tail's link is read only
once a later release has put a row behind it, and that release writes it in
both. When the free list is empty, its tail is the row allocated last, which
is the tail of a held queue. A queue's tail link is read only after an append
to that queue has written it. The free list is never empty at an append,
because the spare count keeps a row for every descriptor taken, and the sweep
after a core reset sets every link again.

=========  ========================  ========================  ================================
Level      Before (all, control)     After (all, control)      Run folder after
=========  ========================  ========================  ================================
iod_slice  29 of 30, 14 of 20        30 of 30, 16 of 20        build/signoff/h-mutants-slice
iod_drain  30 of 30, 20 of 20        30 of 30, 20 of 20        build/signoff/h-mutants-drain
iod_top    30 of 30, 20 of 20        30 of 30, 20 of 20        build/signoff/h-mutants-top
=========  ========================  ========================  ================================

.. code-block:: text

   iod_slice mutants all     pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   iod_slice mutants control pass 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   iod_top   coverage        pass 100 % (at least 90), 850 of 850 covered; 100 %, 317 of 317 covered

The figures before are those of S4 to S6. The top's folder also holds the
bench, which passed every run with the recorded figures (``bench_cycles``
16536), and the coverage, still 100% of lines and branches.

The added work is 188 cycles at the end of the order run, 0.1% of all runs.
The new checks cost nothing measurable: the resets run took 717.6 million
instructions against 719.2 million before. ``make bench`` took 33.0 to 35.2 s
against 34.0 to 36.4 s before, alternated on the same machine at a load of 5
to 10. The top run's bench counted 24.6 s of simulation against 31.6 s in S6,
under a lighter load, so the 35 s budget keeps its margin.

The gate-level runs were not repeated with the new checks. All twelve runs
pass in the four-state simulator.
