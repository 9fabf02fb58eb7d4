Layout runs
===========

Each run below was placed at SS (0.63 V, 100 C) with OCV, uncertainty, scan
flops and clock gates, and timed with ideal clocks and wires estimated from
the placement. Hold is read at FF before any clock tree, so it only shows that
no path is short by construction. Overflow is the global router's count of
tracks over capacity on a route of the placed cells, with the platform's 25%
of each layer held back. No run has reached detailed routing, so the DRC
column is empty. Area is the cells, taps and memories over the core.

The records that explain a decision are ``partition_placement.rst``,
``top_placement.rst`` and ``outline_52.rst``. The runs through the clock tree,
routing and GDS (R, T10 on) are in ``routing_first_pass.rst``, and the whole
sign-off runs of the final layouts in ``signoff.rst``, with their figures in
``signoff.csv``.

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
P7     iod_drain  16 entries, armed rows, first-cut outline         placed  +0.057   0.000    -0.005  4         --   59.3% of 8653 um2
P8     iod_slice  52% outline, high store half at 33.858 um         placed  +0.063   0.000    -0.002  6         --   52.0% of 9149 um2
P9     iod_drain  52% outline, banks staggered at 16.2 um           placed  +0.087   0.000    -0.003  10        --   52.0% of 9874 um2
P10    iod_slice  P8 at a placement density of 0.55                 placed  +0.043   0.000    -0.004  4         --   52.3% of 9149 um2
P11    iod_drain  P9 at a placement density of 0.55                 placed  +0.076   0.000    -0.002  5         --   52.0% of 9874 um2
P12    iod_slice  P8 at a placement density of 0.50                 placed  +0.042   0.000    -0.003  14        --   52.1% of 9149 um2
P13    iod_drain  P9 at a placement density of 0.50                 placed  +0.070   0.000    -0.003  11        --   52.0% of 9874 um2
P14    iod_drain  end banks of each row at the core's sides         placed  +0.060   0.000    +0.002  0         --   51.7% of 9874 um2
P15    iod_slice  high store half at the core's west side           placed  +0.056   0.000    +0.001  0         --   52.1% of 9149 um2
T8     iod_top    664.416 um strip over the views of P14 and P15    placed  -0.002   -0.002   +0.022  3         --   75.1% of 69865 um2
T9     iod_top    station fences 8 um past their pins               placed  -0.002   -0.002   +0.022  0         --   75.1% of 69865 um2
=====  =========  ================================================  ======  =======  =======  ======  ========  ===  ============

The current placement is P14, P15 and T9, on the outlines sized for 52%
utilization. Every level meets the placement goal of a worst setup slack
better than -0.053 ns (5% of the 1.066667 ns period), and the top's worst
path is 2 ps short at ``scan_out[4]``. The global route estimate shows no
overflow at any level, and the floorplan check passes on all three. The
top's area counts the five partitions as memories, so its figure is not the
52% target, which applies to the partitions.
