Layout runs
===========

Each run below was placed at SS (0.63 V, 100 C) with OCV, uncertainty, scan
flops and clock gates, and timed with ideal clocks and wires estimated from
the placement. Hold is read at FF before any clock tree, so it only shows that
no path is short by construction. Overflow is the global router's count of
tracks over capacity on a route of the placed cells, with the platform's 25%
of each layer held back. No run has reached detailed routing, so the DRC
column is empty. Area is the cells, taps and memories over the core.

The records that explain a decision are ``partition_placement.rst`` and
``top_placement.rst``.

=====  =========  ================================================  ======  =======  =======  ======  ========  ===  ============
Run    Level      Netlist and change                                Stage   WNS ns   TNS ns   Hold    Overflow  DRC  Area
=====  =========  ================================================  ======  =======  =======  ======  ========  ===  ============
P1     iod_slice  8 entries, first-cut outline                      placed  +0.064   0.000    -0.011  not run   --   50.6% of 6959 um2
P2     iod_slice  8 entries, scan outputs on nets of their own      placed  +0.065   0.000    -0.001  not run   --   50.7% of 6959 um2
P3     iod_drain  8 entries, banks in four columns of two           placed  +0.023   0.000    +0.001  not run   --   54.9% of 8653 um2
P4     iod_slice  16 entries, setup repair after placement          placed  +0.052   0.000    -0.003  6         --   68.3% of 6959 um2
P5     iod_drain  16 entries, banks in four columns of two          placed  +0.056   0.000    +0.005  4518      --   64.4% of 8653 um2
P6     iod_drain  16 entries, banks staggered south and north       placed  +0.054   0.000    +0.001  2254      --   65.3% of 8653 um2
T1     iod_top    scan swap drops the fence groups of the flops     placed  -1.435   -504.2   +0.014  847404    --   77.5% of 57401 um2
T2     iod_top    fences kept, one fence for each station bus       failed  --       --       --      --        --   --
T3     iod_top    one fence for each partition and band             placed  -2.782   -917.3   -0.006  1106245   --   77.1% of 57401 um2
T4     iod_top    control fence holds named registers alone         failed  --       --       --      --        --   --
T5     iod_top    cells labelled by their neighbours, thin fences   placed  -0.412   -3.517   +0.021  0         --   73.3% of 57401 um2
T6     iod_top    setup repair after detailed placement             placed  -0.003   -0.003   +0.021  0         --   73.4% of 57401 um2
T7     iod_top    T6 over the views of P4 and P6                    placed  -0.003   -0.003   +0.021  0         --   73.4% of 57401 um2
=====  =========  ================================================  ======  =======  =======  ======  ========  ===  ============

The current placement is P4, P6 and T7. Every level meets the placement goal
of a worst setup slack better than -0.053 ns (5% of the 1.066667 ns period),
and the floorplan check passes on all three. The top's area counts the five
partitions as memories, so its figure is not the 52% target, which applies to
the partitions.
