====================================================
emtf_top run 7: the designed tree, to detailed route
====================================================

1 Run
=====

Run 7 took the top from a clean export of commit f42c8df with the clock stage
of commit 33c68d9, which is the flow of that commit, towards GDS, with the
routed tile's views and GDS of run ``emtf_tile_4``. Synthesis,
floorplan, placement and the clock stage ran on six threads and global and
detailed route on ten. It holds every RTL change made for closure (gate
enables registered a cycle ahead, the key table behind one gate level, a
candidate register per tile, the spine buses copied per row of tiles, the
root gates' token rule, the output gate's reset term), the top's 51 scan
chains, the new grid, and synthesis that maps register arrays per element.

Synthesis gave 8,592.8 um2 of the top's own cells. The scan stitch gave ten
core chains of 1,029 or 1,030 flops and a link chain of 984.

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
passes) and about 21 GB. Its first passes fell as the tile's did, but each
took 20 to 35 minutes at the top.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27734.    (pass 0)
   [INFO DRT-0199]   Number of violations = 4637.     (pass 1)
   [INFO DRT-0199]   Number of violations = 3798.     (pass 2)
       Completing 40% with 2148 violations.           (pass 3)

4 Not done
==========

The work stopped during the fourth pass of detailed route, so run 7 has no
routed database, GDS or sign-off run, and the own checks (scan shift, reset,
flat timing, power and IR on the final layout) were not run on it. Its
slack at the clock stage is the last figure of the current flow: -41.4 ps of
setup on the network's hidden-unit accumulators and +15.0 ps of hold, with
placement parasitics. The own checks' IR figure for the new grid comes from
run 5's layout (runs/emtf_top_grid.rst), and the power ratios from run 7's
clock-stage database (runs/power_ratio.rst).
