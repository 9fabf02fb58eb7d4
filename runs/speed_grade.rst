The 1.0 GHz speed grade
=======================

Release 1.3 runs ``core_clk`` at 1.000 ns and ``axi_clk`` at 2.000 ns, still
synchronous at half rate, and signs every level off there. Release 1.2
closed at 1.066667 ns with 52.6 ps (slice), 64.3 ps (drain engine) and
75.5 ps (top) of setup slack to spare (S39 to S41), so a 66.7 ps shorter
period left little or nothing at the slices. This record gives the trial
that decided the work, the runs that followed, and the figures before and
after. The RTL is the frozen RTL of commit c41de26 throughout: no path
class needed an RTL change.

Every functional constraint set takes its period from one variable
(``CORE_PERIOD_PS`` or the Tcl variable of that name, 1,000 ps by default),
and the AXI period, the top's reset budget (half the period) and the scan
ports' functional share (30%) follow from it (commit 984d30b). The sign-off
configurations pass it as ``core_period_ps``, so ``-D
core_period_ps=1066.667`` times a layout at the 937.5 MHz grade.

The trial
---------

Every level was synthesized at 1.000 ns from the frozen RTL and placed by
the unchanged flow of commit 984d30b (``make synth place``), then timed by
``make path-classes`` at SS with scan flops, clock gates, 5% OCV and 32 ps
of setup uncertainty in, on the placement's wire estimates with ideal
clocks. The placement's own setup repair had run. The partitions' 1.0 GHz
views did not exist yet, so the top (T36) was placed on release 1.2's
views. The script sorts the worst setup path of every endpoint into
classes by its start and end (``flow/scripts/path_classes.py``): queue
links are the hold queues' release arbitration, heads and links and the
store's free list, counter forwarding the counter pipelines of the slice's
``u_counter`` and the drain banks' update and write-back, and table match
and first hit the table's match vector and its first-hit priority.

=========  =====  ==========  =======  ======================================
Level      Run    Worst       Failing  Worst class
=========  =====  ==========  =======  ======================================
iod_slice  P16    +53.2 ps    0        queue links
iod_drain  P17    +71.3 ps    0        counter forwarding
iod_top    T36    -34.3 ps    3        station paths (table broadcast)
=========  =====  ==========  =======  ======================================

No class of either partition fails. The three failing endpoints of the top
are the table broadcast from the sequencer in the control region to the
table stations of ``u_slice2`` and ``u_slice3``, 530 to 600 um east. Their
worst path has 12 stages, five of them the slew repair's BUFx2 and BUFx3
buffers driving 18 to 22 fF at 72 to 94 ps each. The placement's setup
repair keeps those buffers and resizes around them. The setup repair
after the clock tree rebuilds the chain: the same path carries 563 ps of
data after the tree against 809 ps at placement, and the class ends at
+104.2 ps at the tree and +76.6 ps at global route on the first full run
(T37). The placement figure is therefore no cause for a change.

What the table decided
----------------------

=============================  ==========================================  ======================================================
Class                          Finding                                     Decision
=============================  ==========================================  ======================================================
Every partition class          met at placement by 53 ps or more           none: synthesis and the flow's repairs at 1,000 ps
Station paths, top             -34.3 ps at placement, +76.6 ps at global   none: the tree's setup repair rebuilds the chain
                               route
Partition pins                 met by 64.7 ps (top) and 103.5 ps (slice)   rebudget from flat timing once the layouts exist
AXI                            met by 38.6 ps at placement                 none
RTL                            no report shows a class that no layout      no RTL change
                               closes
=============================  ==========================================  ======================================================

The cheapest means that reached each cause were synthesis for the new
period and the flow's own repairs. The work of this release went instead
into what the 1.0 GHz grade and release 1.1's open findings ask of the
layout: the top's clock trunk, its hold repair and the partition budgets.
No violation was left for an ECO on a routed database to mend, so the ECO
stage of ``flow/eco.mk`` was not run in this release.

Worst path of each class
------------------------

.. Written by flow/scripts/path_classes.py (make path-classes) from the
   trial's databases; T36's report holds the worst 300 endpoints of each
   path group, the partitions' every endpoint.

iod_slice placed (P16)
~~~~~~~~~~~~~~~~~~~~~~

=============================  =======  =======  ========
Class                            Paths  Failing  Worst ps
=============================  =======  =======  ========
queue links                       4417        0      53.2
table match and first hit         4112        0      53.8
partition pins                    1525        0     103.5
counter forwarding                 489        0     165.0
other                              628        0     304.5
register-file read or write        208        0     313.3
scan lockup latches                  8        0     358.4
=============================  =======  =======  ========

Queue links, 53.2 ps: ``u_hold.held[1]$_SDFF_PP0_`` to ``u_hold.candidate_row[4]$_DFF_P_``

.. code-block:: text

     118.2  SDFHx1_ASAP7_75t_R           u_hold.held[1]$_SDFF_PP0_/QN
      28.1  AOI21x1_ASAP7_75t_L          _24089_/Y
      45.1  OA211x2_ASAP7_75t_SL         _24091_/Y
      17.6  INVx1_ASAP7_75t_SL           _24092_/Y
      28.7  AND2x2_ASAP7_75t_L           _24485_/Y
      45.4  AND4x1_ASAP7_75t_L           _24486_/Y
      31.5  AND2x2_ASAP7_75t_L           _24488_/Y
      41.2  AND3x1_ASAP7_75t_L           _24490_/Y
      34.7  AND2x2_ASAP7_75t_L           _24492_/Y
      62.5  AND5x1_ASAP7_75t_L           remap2497/Y
      46.9  AND3x1_ASAP7_75t_SL          _24810_/Y
      55.1  AND5x1_ASAP7_75t_SL          remap2614/Y
      43.5  AND3x1_ASAP7_75t_SL          _28974_/Y
      22.9  AND3x1_ASAP7_75t_SL          remap2722/Y
      36.0  AO32x1_ASAP7_75t_SL          _29216_/Y
      24.2  INVx3_ASAP7_75t_L            _29217_/Y
      55.1  OA22x2_ASAP7_75t_R           _30213_/Y
      33.1  OA331x1_ASAP7_75t_L          _30214_/Y
      27.6  AND5x1_ASAP7_75t_SL          _30221_/Y
      21.3  AND5x1_ASAP7_75t_SL          _30230_/Y
      17.4  AND3x1_ASAP7_75t_SL          _30260_/Y
      12.6  NAND2x1_ASAP7_75t_SL         _30261_/Y
      25.0  AO32x1_ASAP7_75t_SL          _30349_/Y
       0.0  SDFHx1_ASAP7_75t_R           u_hold.candidate_row[4]$_DFF_P_/D
     -40.9  setup

Table match and first hit, 53.8 ps: ``u_match.match_queue[110]$_SDFF_PP0_`` to ``u_store.free_count[7]$_SDFF_PP1_``

.. code-block:: text

     135.5  SDFHx1_ASAP7_75t_R           u_match.match_queue[110]$_SDFF_PP0_/QN
      65.7  OA222x2_ASAP7_75t_L          _23602_/Y
      29.9  AND4x1_ASAP7_75t_SL          _23605_/Y
      26.7  AND3x1_ASAP7_75t_SL          remap2442/Y
      30.7  AND4x1_ASAP7_75t_SL          _23638_/Y
      26.6  AND2x2_ASAP7_75t_SL          _23663_/Y
       8.2  INVx1_ASAP7_75t_SL           remap2474/Y
      24.3  AND3x2_ASAP7_75t_SL          remap2475/Y
      27.2  INVx2_ASAP7_75t_SL           rebuffer2305/Y
      41.5  INVx1_ASAP7_75t_SL           rebuffer2306/Y
      65.5  FAx1_ASAP7_75t_R             _38083_/CON
      53.7  FAx1_ASAP7_75t_R             _38085_/CON
      60.7  FAx1_ASAP7_75t_R             _38088_/CON
      55.6  FAx1_ASAP7_75t_R             _38090_/CON
      58.0  FAx1_ASAP7_75t_R             _38093_/CON
      51.5  FAx1_ASAP7_75t_R             _38095_/CON
      21.2  INVx1_ASAP7_75t_L            _38099_/Y
      39.6  MAJx2_ASAP7_75t_R            _38101_/Y
      12.3  INVx1_ASAP7_75t_R            _38102_/Y
      47.1  AO221x1_ASAP7_75t_R          _38105_/Y
       0.0  SDFHx1_ASAP7_75t_R           u_store.free_count[7]$_SDFF_PP1_/D
     -32.7  setup

Partition pins, 103.5 ps: ``descriptor_in_valid`` to ``u_input.spare[6]$_SDFF_PP0_``

.. code-block:: text

      21.0  BUFx2_ASAP7_75t_SL           input98/Y
      15.2  NAND2x1_ASAP7_75t_SL         remap2391/Y
      38.1  FAx1_ASAP7_75t_L             _38106_/CON
      38.5  FAx1_ASAP7_75t_L             _38108_/CON
      25.9  NAND2x1_ASAP7_75t_SL         _38113_/Y
      26.8  FAx1_ASAP7_75t_L             _38116_/CON
      36.4  AND2x2_ASAP7_75t_L           _38121_/Y
      21.1  NAND2x1_ASAP7_75t_L          _38125_/Y
      27.6  FAx1_ASAP7_75t_L             _38129_/CON
      21.1  FAx1_ASAP7_75t_L             _38129_/SN
      25.6  AND2x2_ASAP7_75t_L           _38130_/Y
       0.0  SDFHx1_ASAP7_75t_R           u_input.spare[6]$_SDFF_PP0_/D
     -40.6  setup

Counter forwarding, 165.0 ps: ``u_counter.read_row[1]$_DFF_P_`` to ``u_counter.write_count[15]$_DFF_P_``

.. code-block:: text

      95.4  SDFHx1_ASAP7_75t_R           u_counter.read_row[1]$_DFF_P_/QN
      20.5  INVx1_ASAP7_75t_L            _26379_/Y
      33.0  AO22x1_ASAP7_75t_L           _26380_/Y
      39.3  AO33x2_ASAP7_75t_L           _26382_/Y
      68.9  AND4x2_ASAP7_75t_SL          _26393_/Y
      44.5  INVx5_ASAP7_75t_SL           _26409_/Y
      52.7  OA222x2_ASAP7_75t_L          _26410_/Y
      50.0  OR3x1_ASAP7_75t_L            _26457_/Y
      47.1  OR3x1_ASAP7_75t_L            _26458_/Y
      49.5  OR3x1_ASAP7_75t_L            _26459_/Y
      52.5  OR3x1_ASAP7_75t_L            _26460_/Y
      57.1  OR4x1_ASAP7_75t_L            _26461_/Y
      21.8  NOR2x1_ASAP7_75t_L           _26462_/Y
      32.5  AND2x2_ASAP7_75t_L           _26463_/Y
      18.1  NAND2x1_ASAP7_75t_L          _26464_/Y
      43.9  OR3x1_ASAP7_75t_L            _26465_/Y
      36.1  XNOR2x2_ASAP7_75t_L          _26633_/Y
       0.0  SDFHx1_ASAP7_75t_R           u_counter.write_count[15]$_DFF_P_/D
     -40.1  setup

Other, 304.5 ps: ``u_output.decision_fresh$_SDFF_PP0_`` to ``u_output.enqueue_out_data[24]$_DFF_P_``

.. code-block:: text

     114.8  SDFHx1_ASAP7_75t_R           u_output.decision_fresh$_SDFF_PP0_/QN
      62.6  INVx2_ASAP7_75t_R            _25011_/Y
      55.9  INVx2_ASAP7_75t_R            _26758_/Y
      61.5  INVx4_ASAP7_75t_R            rebuffer1769/Y
      95.5  BUFx5_ASAP7_75t_R            rebuffer1770/Y
      88.1  BUFx4f_ASAP7_75t_R           rebuffer1771/Y
      90.9  AO32x1_ASAP7_75t_R           _26857_/Y
      52.0  AO32x1_ASAP7_75t_R           _26859_/Y
       0.0  SDFHx1_ASAP7_75t_R           u_output.enqueue_out_data[24]$_DFF_P_/D
     -42.2  setup

Register-file read or write, 313.3 ps: ``u_store.free_head[1]$_SDFFE_PP0P_`` to ``u_store.u_high_memory.u_macro``

.. code-block:: text

     132.9  SDFHx1_ASAP7_75t_R           u_store.free_head[1]$_SDFFE_PP0P_/QN
      58.4  BUFx2_ASAP7_75t_L            rebuffer1648/Y
      39.0  INVx1_ASAP7_75t_L            rebuffer1652/Y
      37.4  INVx6_ASAP7_75t_R            rebuffer1649/Y
     127.3  INVx1_ASAP7_75t_R            rebuffer2000/Y
      96.4  BUFx3_ASAP7_75t_R            rebuffer1926/Y
     103.7  BUFx5_ASAP7_75t_R            rebuffer1653/Y
       9.6  fakeregfile_128x64           u_store.u_high_memory.u_macro/waddr_in[1]
     -50.0  setup

Scan lockup latches, 358.4 ps: ``u_input.status_full$_SDFF_PP0_`` to ``lockup_latch_7``

.. code-block:: text

     109.4  SDFHx1_ASAP7_75t_R           u_input.status_full$_SDFF_PP0_/QN
       0.1  DLLx1_ASAP7_75t_R            lockup_latch_7/D

iod_drain placed (P17)
~~~~~~~~~~~~~~~~~~~~~~

========================================  =======  =======  ========
Class                                       Paths  Failing  Worst ps
========================================  =======  =======  ========
counter forwarding                           3536        0      71.3
register-file read or write                   640        0     129.9
queue links                                  1051        0     187.8
departure notices into the drain banks        215        0     233.2
partition pins                               1101        0     243.3
other                                        1577        0     297.2
scan lockup latches                             8        0     372.8
========================================  =======  =======  ========

Counter forwarding, 71.3 ps: ``g_bank[6].u_bank.update_address[0]$_DFF_P_`` to ``g_bank[6].u_bank.writeback_data[26]$_DFF_P_``

.. code-block:: text

     130.5  SDFHx1_ASAP7_75t_R           g_bank[6].u_bank.update_address[0]$_DFF_P_/QN
      55.7  INVx1_ASAP7_75t_SL           _17831_/Y
      61.1  OA21x2_ASAP7_75t_R           _17857_/Y
      36.8  AND2x2_ASAP7_75t_R           _17858_/Y
      50.0  OA211x2_ASAP7_75t_R          _17861_/Y
      48.6  AO32x1_ASAP7_75t_R           _17862_/Y
      57.6  AO331x1_ASAP7_75t_R          _17863_/Y
      34.3  AO21x1_ASAP7_75t_R           _17877_/Y
      56.5  AND4x2_ASAP7_75t_R           remap2537/Y
      85.5  BUFx3_ASAP7_75t_R            rebuffer1473/Y
      66.0  INVx5_ASAP7_75t_R            rebuffer2493/Y
      61.4  INVx2_ASAP7_75t_R            _26640_/Y
      52.2  INVx2_ASAP7_75t_R            rebuffer1471/Y
      57.9  AO32x1_ASAP7_75t_R           _28074_/Y
       0.1  SDFHx1_ASAP7_75t_R           g_bank[6].u_bank.writeback_data[26]$_DFF_P_/D
     -42.4  setup

Register-file read or write, 129.9 ps: ``u_pending.beat_arrived[7]$_SDFF_PP0_`` to ``g_bank[6].u_bank.u_memory.u_macro``

.. code-block:: text

      95.1  SDFHx1_ASAP7_75t_R           u_pending.beat_arrived[7]$_SDFF_PP0_/QN
      45.6  INVx1_ASAP7_75t_R            _17711_/Y
      65.5  AND2x2_ASAP7_75t_R           _17712_/Y
      54.2  OA211x2_ASAP7_75t_R          _17944_/Y
      12.9  INVx1_ASAP7_75t_R            _17945_/Y
      56.0  AO331x1_ASAP7_75t_R          _17947_/Y
      59.0  AO331x1_ASAP7_75t_R          _17948_/Y
      74.3  OA332x1_ASAP7_75t_R          _17953_/Y
      68.5  AO332x1_ASAP7_75t_R          _17954_/Y
      33.9  BUFx2_ASAP7_75t_R            rebuffer1476/Y
      22.5  INVx2_ASAP7_75t_R            _22531_/Y
      42.5  INVx4_ASAP7_75t_R            rebuffer1809/Y
      72.5  AO32x1_ASAP7_75t_R           _18467_/Y
      80.7  INVx1_ASAP7_75t_R            _18468_/Y
       4.9  fakeregfile_128x64           g_bank[6].u_bank.u_memory.u_macro/raddr_in[0]
     -50.0  setup

Queue links, 187.8 ps: ``u_pending.beat_arrived[7]$_SDFF_PP0_`` to ``u_pending.row_claimed[0]$_SDFF_PP0_``

.. code-block:: text

      95.1  SDFHx1_ASAP7_75t_R           u_pending.beat_arrived[7]$_SDFF_PP0_/QN
      45.6  INVx1_ASAP7_75t_R            _17711_/Y
      65.5  AND2x2_ASAP7_75t_R           _17712_/Y
      54.2  OA211x2_ASAP7_75t_R          _17944_/Y
      12.9  INVx1_ASAP7_75t_R            _17945_/Y
      56.0  AO331x1_ASAP7_75t_R          _17947_/Y
      59.0  AO331x1_ASAP7_75t_R          _17948_/Y
      74.3  OA332x1_ASAP7_75t_R          _17953_/Y
      68.5  AO332x1_ASAP7_75t_R          _17954_/Y
      33.9  BUFx2_ASAP7_75t_R            rebuffer1476/Y
      22.5  INVx2_ASAP7_75t_R            _22531_/Y
      42.5  INVx4_ASAP7_75t_R            rebuffer1809/Y
      49.0  AND3x1_ASAP7_75t_R           _22525_/Y
      32.5  AND3x1_ASAP7_75t_R           _22526_/Y
      37.9  OA21x2_ASAP7_75t_R           _22530_/Y
       0.0  SDFHx1_ASAP7_75t_R           u_pending.row_claimed[0]$_SDFF_PP0_/D
     -30.8  setup

Departure notices into the drain banks, 233.2 ps: ``departure_data[16]`` to ``g_bank[1].u_bank.notice_ingress[0]$_DFF_P_``

.. code-block:: text

      47.5  BUFx2_ASAP7_75t_R            input15/Y
      42.3  BUFx2_ASAP7_75t_R            hold2646/Y
       0.0  SDFHx1_ASAP7_75t_R           g_bank[1].u_bank.notice_ingress[0]$_DFF_P_/D
     -40.0  setup

Partition pins, 243.3 ps: ``lockup_latch_7`` to ``scan_out[7]``

.. code-block:: text

      63.8  DLLx1_ASAP7_75t_R            lockup_latch_7/Q
      53.2  BUFx2_ASAP7_75t_R            scan_out_buffer_7/Y

Other, 297.2 ps: ``command_entry[1]$_DFF_P_`` to ``g_bank[0].u_bank.owner_valid[7]$_SDFFE_PP0P_``

.. code-block:: text

     116.2  SDFHx1_ASAP7_75t_R           command_entry[1]$_DFF_P_/QN
      74.0  BUFx3_ASAP7_75t_R            rebuffer921/Y
      56.1  INVx4_ASAP7_75t_R            _29734_/Y
      52.3  INVx4_ASAP7_75t_R            rebuffer2433/Y
      69.6  INVx3_ASAP7_75t_R            rebuffer2435/Y
      57.9  INVx3_ASAP7_75t_R            rebuffer2436/Y
      57.3  AO32x1_ASAP7_75t_R           _30062_/Y
      48.9  AO221x1_ASAP7_75t_R          _30063_/Y
      50.2  AO221x1_ASAP7_75t_R          _30064_/Y
      54.4  OA331x1_ASAP7_75t_R          _30066_/Y
       0.0  SDFHx1_ASAP7_75t_R           g_bank[0].u_bank.owner_valid[7]$_SDFFE_PP0P_/D
     -33.8  setup

Scan lockup latches, 372.8 ps: ``u_pending.g_beat[7].count[28]$_DFF_P_`` to ``lockup_latch_7``

.. code-block:: text

      95.1  SDFHx1_ASAP7_75t_R           u_pending.g_beat[7].count[28]$_DFF_P_/QN
       0.1  DLLx1_ASAP7_75t_R            lockup_latch_7/D

iod_top placed (T36)
~~~~~~~~~~~~~~~~~~~~

=====================  =======  =======  ========
Class                    Paths  Failing  Worst ps
=====================  =======  =======  ========
station paths               74        3     -34.3
scan lockup latches         13        0       0.0
AXI                        271        0      38.6
other                      125        0      50.8
partition pins              27        0      64.7
=====================  =======  =======  ========

Station paths, -34.3 ps: ``u_sequencer.table_mask[23]$_DFF_P_`` to ``u_table_station_slice3.data_out[54]$_DFF_P_``

.. code-block:: text

     130.0  SDFHx1_ASAP7_75t_R           u_sequencer.table_mask[23]$_DFF_P_/QN
      30.3  INVx11_ASAP7_75t_L           rebuffer2816/Y
      89.3  BUFx2_ASAP7_75t_SL           rebuffer3909/Y
      38.8  BUFx2_ASAP7_75t_SL           rebuffer3910/Y
      17.7  INVx1_ASAP7_75t_SL           rebuffer2814/Y
      39.9  INVx5_ASAP7_75t_L            rebuffer2815/Y
      76.8  BUFx4f_ASAP7_75t_L           load_slew4477/Y
      94.0  INVx1_ASAP7_75t_SL           _13563_/Y
      72.4  BUFx2_ASAP7_75t_SL           load_slew4515/Y
      93.4  BUFx2_ASAP7_75t_SL           load_slew4516/Y
      82.6  BUFx3_ASAP7_75t_SL           load_slew4517/Y
      89.8  INVx2_ASAP7_75t_SL           rebuffer2819/Y
      54.0  BUFx3_ASAP7_75t_SL           load_slew4620/Y
      30.1  SDFHx1_ASAP7_75t_R           u_table_station_slice3.data_out[54]$_DFF_P_/D
     -63.3  setup

Scan lockup latches, 0.0 ps: ``u_drained_station_slice2.data_out[115]$_DFF_P_`` to ``lockup_latch_7``

.. code-block:: text

     121.3  SDFHx1_ASAP7_75t_R           u_drained_station_slice2.data_out[115]$_DFF_P_/QN
      66.5  BUFx3_ASAP7_75t_L            load_slew3943/Y
     104.3  BUFx3_ASAP7_75t_L            load_slew3944/Y
      91.5  BUFx3_ASAP7_75t_L            load_slew3945/Y
      80.3  BUFx6f_ASAP7_75t_L           load_slew3946/Y
      35.7  DLLx1_ASAP7_75t_L            lockup_latch_7/D

Axi, 38.6 ps: ``u_axi_slave.request_address[5]$_DFF_P_`` to ``u_register_file.access_data[5]$_DFF_P_``

.. code-block:: text

     205.0  SDFHx1_ASAP7_75t_R           u_axi_slave.request_address[5]$_DFF_P_/QN
     101.0  OR2x2_ASAP7_75t_R            _13188_/Y
      29.8  INVx1_ASAP7_75t_L            _13193_/Y
      41.7  INVx1_ASAP7_75t_L            rebuffer3038/Y
      48.2  OR3x1_ASAP7_75t_L            _13314_/Y
      39.2  INVx1_ASAP7_75t_L            _13315_/Y
      67.2  INVx1_ASAP7_75t_L            rebuffer3123/Y
      64.6  OA22x2_ASAP7_75t_R           _17887_/Y
      47.7  OA331x1_ASAP7_75t_R          _17888_/Y
      88.1  AND5x1_ASAP7_75t_R           _17892_/Y
      61.6  AND4x1_ASAP7_75t_R           _17900_/Y
      64.7  AND5x1_ASAP7_75t_R           _17906_/Y
      29.3  NOR2x1_ASAP7_75t_R           _17907_/Y
       0.6  SDFHx1_ASAP7_75t_R           u_register_file.access_data[5]$_DFF_P_/D
     -40.6  setup

Other, 50.8 ps: ``u_sequencer.cancel_busy$_SDFFE_PP0P_`` to ``u_sequencer.table_mask[11]$_DFF_P_``

.. code-block:: text

      89.9  SDFHx1_ASAP7_75t_R           u_sequencer.cancel_busy$_SDFFE_PP0P_/QN
      24.9  INVx1_ASAP7_75t_L            _12814_/Y
      43.2  OR2x2_ASAP7_75t_L            _12815_/Y
      33.3  INVx1_ASAP7_75t_SL           _13704_/Y
      52.5  OA21x2_ASAP7_75t_R           _13717_/Y
      15.7  INVx1_ASAP7_75t_L            _13718_/Y
      36.5  OR2x2_ASAP7_75t_R            _13719_/Y
      68.5  AO32x1_ASAP7_75t_R           _13720_/Y
      49.2  OR2x2_ASAP7_75t_L            _13762_/Y
      62.6  OR2x2_ASAP7_75t_R            _13764_/Y
      58.8  INVx1_ASAP7_75t_L            rebuffer3149/Y
      65.9  INVx3_ASAP7_75t_R            rebuffer3150/Y
      71.2  OA332x1_ASAP7_75t_R          _14070_/Y
      60.3  OA211x2_ASAP7_75t_R          _14072_/Y
      58.1  OA211x2_ASAP7_75t_R          _14074_/Y
      31.9  AND3x1_ASAP7_75t_R           _14075_/Y
      38.4  INVx1_ASAP7_75t_R            _14076_/Y
       1.8  SDFHx1_ASAP7_75t_R           u_sequencer.table_mask[11]$_DFF_P_/D
     -54.5  setup

Partition pins, 64.7 ps: ``descriptor_in_valid[2]`` to ``u_slice2``

.. code-block:: text

      45.9  BUFx2_ASAP7_75t_R            input582/Y
       0.7  iod_slice                    u_slice2/descriptor_in_valid
    -257.6  setup

Runs
----

Every run below used four threads for each layout step and for synthesis.
Setup and hold of the routed runs are the flow's own last figures on its
extraction, the top's hold against the layout's 16 ps (8 ps of uncertainty
and 8 ps of margin); the sign-off runs' are those of ``signoff run`` at SS
and FF. The flat runs time the unit flat in both modes at SS and FF.

=====  =========  ===========================================  ======================================================
Run    Level      Layout or change                             Result
=====  =========  ===========================================  ======================================================
P16    iod_slice  trial, placed at 1.000 ns                    +53.2 ps, no class fails
P17    iod_drain  trial, placed at 1.000 ns                    +71.3 ps, no class fails
T36    iod_top    trial, placed on release 1.2's views         -34.3 ps, 3 station endpoints
R10    iod_slice  P16 through the flow                         +35.6 / +11.5 ps
R11    iod_drain  P17 through the flow                         +45.3 / +9.2 ps
T37    iod_top    the whole flow on R10 and R11's views        +70.6 / +2.6 ps
S42    iod_slice  R10, slack and electrical                    +49.7 / +10.7 ps, PARTIAL (both pass)
S43    iod_drain  R11, slack and electrical                    +49.9 / +6.8 ps, PARTIAL (both pass)
S44    iod_top    T37, slack and electrical                    +66.8 / +10.9 ps, PARTIAL (both pass)
F9     unit       R10, R11, T37                                PASS; func SS +35.9 ps, crossing +89.7 ps; FF hold
                                                               +9.3 ps, crossing +28.9 ps
T38    iod_top    taps set from their trees                    +82.8 / +1.3 ps; groups within 0.8 ps at the tree
F10    unit       R10, R11, T38: pin budgets, clock report     budgets measured (``doc/budgets.rst``); top registers
                                                               19.8 ps apart, mean 1.6 ps before the unit's, pins
                                                               within 8.1 ps, AXI match 5.7 ps at SS
R12    iod_slice  revised budgets                              +33.8 / +8.1 ps
R13    iod_drain  revised budgets                              +46.5 / +9.6 ps
T39    iod_top    on R12 and R13's views                       +55.5 / +2.0 ps
F11    unit       R12, R13, T39                                PASS; func SS +34.1 ps, crossing +83.3 ps; FF hold
                                                               +8.0 ps, crossing +28.1 ps
S45    iod_slice  R12, slack and electrical                    +44.5 / +7.8 ps, PARTIAL (both pass)
S46    iod_drain  R13, slack and electrical                    +42.7 / +10.6 ps, PARTIAL (both pass)
S47    iod_slice  R12, slack at 1.066667 ns                    +111.2 / +7.8 ps, PARTIAL (passes)
S48    iod_drain  R13, slack at 1.066667 ns                    +109.3 / +10.6 ps, PARTIAL (passes)
T40    iod_top    hold on routed wires alone, chains trimmed   +52.0 / +0.2 ps; 95 hold buffers (20 + 75)
S49    iod_slice  R12, whole sign-off, recorded                SIGNOFF PASS, +44.5 / +7.8 ps
S50    iod_drain  R13, whole sign-off, recorded                SIGNOFF FAIL, ``ir`` alone: 1.0009% on VDD at a
                                                               register file
F12    unit       R12, R13, T40                                PASS; func SS +34.1 ps, crossing +81.3 ps; FF hold
                                                               +8.0 ps, crossing +28.8 ps
R14    iod_drain  second set of M5 straps                      +30.9 / +8.1 ps
S51    iod_drain  R14, power and ir                            0.47% on both rails, PARTIAL (both pass)
T41    iod_top    on R12 and R14's views                       +87.5 / +0.6 ps; 87 hold buffers in 60 chains
S52    iod_drain  R14, whole sign-off, recorded                SIGNOFF PASS, +44.9 / +7.7 ps, IR 0.47%
S53    iod_top    T41, whole sign-off, recorded                SIGNOFF PASS, +91.1 / +8.9 ps, IR 1.04% / 1.18%
F13    unit       R12, R14, T41                                PASS; func SS +34.1 ps, crossing +88.4 ps; FF hold
                                                               +8.0 ps, crossing +31.1 ps
S54    iod_slice  R12, slack at 1.066667 ns                    +111.2 / +7.8 ps, PARTIAL (passes)
S55    iod_drain  R14, slack at 1.066667 ns                    +111.6 / +7.7 ps, PARTIAL (passes)
S56    iod_top    T41, slack at 1.066667 ns                    +136.4 / +8.9 ps, PARTIAL (passes)
S57    iod_slice  R12, ``make release``                        SIGNOFF PASS, record within 2% of S49
S58    iod_drain  R14, ``make release``                        SIGNOFF PASS, record within 2% of S52
S59    iod_top    T41, ``make release``                        SIGNOFF PASS, record within 2% of S53
F14    unit       the release build                            PASS; equal to F13
=====  =========  ===========================================  ======================================================

R12 and R13 were routed a second time when the routed repair's hook
changed (it sources a level's trim script, which only the top sets). Both
gave the same slack and hold, and T40 stands on those views.

The top's clock
---------------

Release 1.1's trunk put two delay stages ahead of every station tap. The
builder's trees below the taps moved with each placement (90 to 152 ps
deep on the first 1.0 GHz placement), so the stations stood up to 34 ps
before the partitions' registers there. From T38 on, ``flow/scripts/clock_trunk_taps.tcl``
sets each tap's stages after the tree, by query, against the partitions'
mean (``doc/specification.rst``, Clock trunk).

==============================================  ===========  ===========  ===========  =========
Figure at SS, routed and extracted              Release 1.2  Two stages   T41 (S53)    Aim
==============================================  ===========  ===========  ===========  =========
Top's own registers, spread of mean arrivals    59.1 ps      23.9 ps      14.2 ps      20 ps
Top's mean against the unit's                   +17 ps       -33.1 ps     +1.8 ps      5 ps
Partition clock pins, spread                    3.9 ps       4.7 ps       8.7 ps       10 ps
AXI registers against their core partners       11.8 ps      16.1 ps      0.8 ps       10 ps
==============================================  ===========  ===========  ===========  =========

The column of two stages is release 1.2's trunk on the first 1.0 GHz
placement, routed in a trial of its own on release 1.2's partition views
and timed by the clock report's script; T41's figures are those of
``make clock-report`` in the recorded run, on sign-off's extraction (T38,
the trunk's first run, gave 19.8, -1.6, 8.1 and 5.7 ps). The AXI registers ride on copies of
the control region's clock path, and the copies now copy its delay stages
too, which brought them within the aim for the first time; on T41 the
clock report shows the match at 5.2 ps at TT and 8.5 ps at FF. The unit's
mean arrival is 334.5 ps at SS, against 333 ps in the trunk's derivation
(specification, Clock trunk), and the farthest port register lies 17.6 ps
from it.

Hold repair
-----------

Release 1.1's top repaired hold after global routing on the router's
estimates and again on the routed wires. On the first 1.0 GHz placement
the first repair bought 119 of the top's 134 hold buffers, and 64 of the
101 chains met the layout's margin without their buffers once routed.
From T40 on the global route's repair takes a margin of a whole period
below zero, so it buys no hold buffer, and after detailed routing
``flow/scripts/hold_trim.tcl`` takes out each chain whose routed path meets
the margin without it before the routed repair buys what the routed wires
need. ``make hold-classes`` counts a chain into an AXI register against the
18 ps that the layout repairs there (``LAYOUT_AXI_HOLD_EXTRA``).

=============================================  ===========  ===========  ===========
Top, func at FF (``make hold-classes``)        Release 1.1  T40          T41
=============================================  ===========  ===========  ===========
Hold buffers                                   431          95           87
Chains                                         291          69           60
Chains that meet the margin without buffers    175 (60%)    13 (18.8%)   2 (3.3%)
=============================================  ===========  ===========  ===========

The surplus chains of T40 and T41 all carry the register file's read data
into ``axi_rdata``, one 13 ps buffer each, and exceed the 18 ps by at most
2.6 ps: the routed repair buys a whole buffer where its own extraction
reads the path a few ps short, before fill and the final extraction. The
rest of the top's hold now sits on scan shift paths and input ports. The
partitions' hold buffers moved the other way: the drain engine's station
outputs now hold to -40 ps (``doc/budgets.rst``), which took 965 hold
buffers on them where release 1.2 had none and the top had 213 on the
partitions' outputs into its stations. Holding those paths at the top, on
the routed wires, would be cheaper; the budgets were revised once, as
planned, and the next revision should move that hold back to the top.

The released layouts
--------------------

The layouts of release 1.3 are R12 (slice), R14 (drain engine) and T41
(top), built at commit d28d252. Release 1.3's figures below are from S49,
S52 and S53; the same layouts meet setup and hold at 1.066667 ns too (S54
to S56, +111.2, +111.6 and +136.4 ps of setup). Their recorded whole sign-off runs are S49,
S52 and S53, all SIGNOFF PASS at 1.000 ns, and flat timing F13 passes in
both modes at SS and FF. The release run of commit 637f708 rebuilt the three
layouts from the committed files to the same bytes and passed with the
release bars (S57 to S59, F14 and the own checks, ``release.rst``).

Worst paths before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =====================================================  =====================================================
Level      Release 1.2 at 1.066667 ns (S39 to S41)                Release 1.3 at 1.000 ns (S49, S52, S53)
=========  =====================================================  =====================================================
iod_slice  +52.6 ps, ``descriptor_in_valid`` into                 +44.5 ps, ``u_counter.read_row[1]`` to
           ``u_input.spare[6]``; hold +7.6 ps, ``table_mask``     ``u_counter.write_count[63]`` (counter forwarding);
           into the match table                                   hold +7.8 ps, ``u_input.head_data[2]`` to a scan
                                                                  input
iod_drain  +64.3 ps, ``u_pending.arm_select[13]`` to a bank's     +44.9 ps, ``g_bank[0].u_bank.update_address[4]``
           write-back data; hold +7.8 ps, a bank's scan input     to its write-back data (counter forwarding); hold
                                                                  +7.7 ps, ``departure_valid[4]`` into a bank
iod_top    +75.5 ps, ``descriptor_in_valid[0]`` into              +91.1 ps, ``descriptor_in_valid[0]`` into
           ``u_slice0``; hold +11.6 ps, a status register to a    ``u_slice0``; hold +8.9 ps, a register to a scan
           scan input                                             input
=========  =====================================================  =====================================================

Cells by class
~~~~~~~~~~~~~~

``make cell-classes`` on the hand-off DEFs, release 1.2's build against
release 1.3's. Logic is the synthesized cells as the repairs left them
(sizing keeps their count, and swaps flavours), and the threshold-voltage rows count the
placed cells of each flavour (``make slvt-share``).

=============================  ================  ================  ================
Class                          iod_slice         iod_drain         iod_top
=============================  ================  ================  ================
Logic                          23,471 -> 23,283  17,125 -> 17,504  10,213 -> 10,796
Electrical repair buffers      0 -> 1            1 -> 1            362 -> 472
Placement repair buffers       1,322 -> 1,455    882 -> 915        2,526 -> 2,482
Hold buffers                   1,221 -> 1,303    1,832 -> 2,799    431 -> 87
Port and scan port buffers     499 -> 499        898 -> 898        1,036 -> 1,036
Clock tree and scan enable     308 -> 254        239 -> 320        419 -> 424
Placed cells                   26,821 -> 26,795  20,977 -> 22,437  14,987 -> 15,297
LVT cells                      701 -> 1,289      1,253 -> 1,089    856 -> 960
SLVT cells                     126 -> 151        419 -> 172        452 -> 888
=============================  ================  ================  ================

The slice grew by placement repair (+133), hold (+82) and 588 more LVT
cells of its sizing, and shrank in logic (-188) and clock buffers; its
counter paths are the tightest at the new period. The drain engine grew by 967 hold buffers, 890 of them on its station
outputs (the -40 ps minimum budget, above), and 379 cells of logic rebuilt
by setup repair. The top lost 344 hold buffers and took 110 electrical
repair buffers more on its long station buses, 583 logic cells more from
synthesis at the shorter period, and 436 SLVT cells, mostly in its repairs
of the station buses. The SLVT share is 0.6% (slice), 0.8% (drain engine),
5.8% (top) and 1.1% for the unit, against 35%. The unit's SLVT cells leak
21.3 uW at TT, 21.1 uW more than the same cells in RVT would.

Power
~~~~~

============================  ===========  ===========  ===============================
Figure, workload at TT        Release 1.2  Release 1.3  Part due to the clock rate
============================  ===========  ===========  ===============================
Slice                         38.3 mW      40.0 mW      1.5 mW
Drain engine                  86.3 mW      89.6 mW      3.0 mW
Unit (the top's run)          244.7 mW     254.8 mW     9.5 mW
Top's clock                   2.18 mW      2.25 mW      0.14 mW
============================  ===========  ===========  ===============================

The workload runs the same cycles at either grade, so its dynamic energy is
the same and its dynamic power scales with the rate. The last column is
therefore the run's power less its leakage and less the register files'
fixed 5 mW each, times 1 - 1/1.066667. The rest of each change comes from
the layouts: the drain engine's hold buffers, and the top's trunk and
repairs.

Pictures
~~~~~~~~

The pictures of every level are those of the released layouts:
``doc/images/iod_slice_placed.jpg``, ``iod_drain_placed.jpg`` and
``iod_top_placed.png`` (placed, from R12, R14 and T41), and
``iod_slice_routed.jpg``, ``iod_drain_routed.jpg`` and ``iod_top_routed.jpg``
(routed).
