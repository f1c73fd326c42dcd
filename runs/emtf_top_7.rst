====================================================
emtf_top run 7: the designed tree, routed to GDS
====================================================

1 Run
=====

Run 7 took the top from a clean export of commit f42c8df with the clock stage
of commit 33c68d9, which is the flow of that commit, to GDS, with the
routed tile's views and GDS of run ``emtf_tile_4``. Synthesis,
floorplan, placement and the clock stage ran on six threads and global and
detailed route on ten. It holds every RTL change made for closure (gate
enables registered a cycle ahead, the key table behind one gate level, a
candidate register per tile, the spine buses copied per row of tiles, the
root gates' token rule, the output gate's reset term), the top's 51 scan
chains, the new grid, and synthesis that maps register arrays per element.

Synthesis gave 8,592.8 um2 of the top's own cells. The scan stitch gave ten
core chains of 1,030 or 1,031 flops and a link chain of 984.

2 Clock tree
============

The clock stage brought both clocks' classes together by median (spec
section 2.4), at SS with placement parasitics, before timing repair.

.. code-block:: text

   [INFO FLW-0930] core_clk: 359 unit gates, 10143 gated flops, target 441.1 ps
   [INFO FLW-0931] round 4: targets 495.2 and 390.8 ps, 0 delay buffers, 4 root gates moved
   [INFO FLW-0934] core_clk ungated flops: 172, 489.7 to 602.2 ps, median 500.2 ps
   [INFO FLW-0934] core_clk gated flops: 10143, 444.5 to 553.6 ps, median 500.2 ps
   [INFO FLW-0934] link_clk ungated flops: 353, 375.9 to 441.0 ps, median 388.4 ps
   [INFO FLW-0934] link_clk gated flops: 637, 368.6 to 514.8 ps, median 390.8 ps

The image SRAMs' write clocks arrived at 391 to 406 ps, their read clocks at
505 to 524 ps and the weight SRAM at 602 ps. The tiles' flops sat at 485 to
570 ps. The end tiles' root gates take the clock port's own net, which
reaches them at about 185 to 215 ps, so tiles 0, 3, 4 and 7 sit 33 to 70 ps
after the target.

Setup repair left -41.4 ps on 56 endpoints, all accumulators of the network's
hidden units (``u_pt_net/g_lane[0].g_hidden[*].hidden_q``), which is 5.0% of
the period. Hold repair found 3,115 endpoints and finished with 4,993 hold
buffers at +15.0 ps against its 15 ps margin, without RSZ-0060.

.. code-block:: text

   [INFO RSZ-0046] Found 3115 endpoints with hold violations.
       final |       0 |    4993 |            0 |    +0.4% |  15.001 |   0.000 | u_replay/stage_col_q[3][3]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 4993 hold buffers.

3 Route
=======

Global route had no overflow, with 16.7% of the resources used and 685 mm of
wire.

.. code-block:: text

   Total          6003620       1005201           16.74%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 685142 um

Detailed route ran on ten threads with the committed settings (up to 64
passes) and finished clean in seven passes, 2 h 10 min and 22.9 GB at peak.
Fill, the final report and the GDS merged with the routed tile's followed.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27734.    (pass 0)
   [INFO DRT-0199]   Number of violations = 4637.     (pass 1)
   [INFO DRT-0199]   Number of violations = 3798.     (pass 2)
   [INFO DRT-0199]   Number of violations = 143.      (pass 3)
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 2:09:57[h:]min:sec. ... Peak memory: 22924040KB.

4 Sign-off
==========

Every check of the top's sign-off configuration but mutants ran on this
layout from a clean export of commit b23c91b (run ``top.r7``, six jobs, with
the tile's passing run ``tile.s5`` beside it). Mutants ran apart on the
sources: 26 of 30 and 20 of 20 at commit 5264332. Routing, LVS, DRC,
the gate-level runs of the final netlist, the RTL check, power, equivalence,
crossings, the bench and coverage pass. The following stay open.

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.070584 ns, u_replay/lookup_slot_q[0] to
                      u_replay/g_lookup[3].address_q[4]; 272 of 25124 endpoints miss
                      hold/func/SS: -0.022266 ns, scan_in[43] to u_sweep_ctl/descriptor_number[10]/SI; 2 endpoints
                      hold/func/FF: -0.013879 ns, scan_in[20] to u_tile_4/scan_in[0]; 5 endpoints
   OPEN  electrical   slew/func/SS: 28 pins over; worst input609/A 0.3557 ns (at most 0.32)
   OPEN  clocks       port_skew/func/SS/link_clk: 0.10906 ns (at most 0.083165), 56 of 315 port registers
                      slew/func/TT: 172.95 ps (at most 60), u_link_reset_sync/stage[0]/CLK; 37 of 11296 pins
   OPEN  ir           drop/VSS: 2.5163 % (at most 1.8), 17.6 mV at u_image_1/u_macro
                      drop/VDD: 2.1087 % (at most 1.8), 14.8 mV at u_image_3/u_macro

DRC ran on 249 of the die's 1,242 windows and found no marker in a judged
rule (263,728 markers lie in the 19 rules that stock blocks break too). Each
of gatesim, rtl, routing, power, drc and lvs failed only on its pending row,
which has nothing left under it and was removed. The run reads 85.5 mW at TT
and 578 mm of wire, and its verdict line follows.

.. code-block:: text

   SIGNOFF FAIL emtf_top (not signed off): 18 passed; failed: gatesim, rtl, routing, power, drc, lvs;
   open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults; not run: mutants, record

The figures against run 5's sign-off are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 5
     - Run 7
   * - Worst setup at SS
     - -265.0 ps, 474 endpoints
     - -70.6 ps, 272 endpoints
   * - Worst hold
     - -165.6 ps, 2,355 to 3,931 endpoints
     - -22.3 ps, 2 to 5 endpoints (scan ports)
   * - Router markers
     - 23,225 (one pass)
     - 0
   * - LVS
     - 1,389 shorts
     - pass
   * - Gate-level runs of the final netlist
     - 11 of 22
     - pass
   * - RTL check
     - 1,487 registers differ
     - pass
   * - Clock slew at TT
     - 137 ps
     - 173 ps (37 pins of the link reset synchronizer and its neighbours)
   * - Data slew at SS
     - 22 pins over
     - 28 pins over
   * - Static drop, VDD / VSS
     - not computed
     - 2.11% / 2.52%
   * - DRC markers in judged rules
     - 641
     - 0

5 Not done
==========

The own checks (scan shift through the 51 chains, four-state reset, flat
timing, power ratios, IR maps) were not run on this layout, and no ECO stage
was run on it. The setup misses are the replay's lookup and address paths,
which met after the tree with placement parasitics; the network's
accumulators that were the worst there are no longer the worst. The hold
misses are on scan ports into the first flop of a chain. The image SRAMs
carry the worst drop. Sign-off takes their power from their typical
Liberty views, since the configuration gives no macro power (23.3 mW for the
five SRAMs in the power record), where the requirements give 2.5 mW per
image SRAM and 2.0 mW for the weight SRAM for IR analysis and the grid
record used those. How much of the gap that explains was not checked.
