=================================================
emtf_top run 4: clock tree stopped by hold repair
=================================================

1 Run
=====

Run 4 took the top through the make targets from a clean export of commit
2d0ddb5 (six threads, later eight), with the BUFx12 clock tree, the clock
wire estimate on M5 and the routed tile's die of 100.548 x 93.690 um, which
gave a top die of 452.196 x 261.630 um. The views of the placed tile carry no
clock tree (clock to cand_valid 133 ps at SS, max_clock_tree_path 1663 ps), so
the top ran on views written by the tile's own views script from the tile's
clock-tree database, one session per corner. Their LEF equals the placed
tile's, and they give a clock to cand_valid of 385 ps and a
max_clock_tree_path of 306.2 ps at SS.

Synthesis, floorplan and placement passed. The scan stitch gave a core chain
of 9,740 flops and a link chain of 984. As before, detailed placement ran
without the flow's check on the two asynchronous reset ports.

2 Clock tree
============

The tree builder added 130 delay cells. The unit gates' clock pins had a
median arrival of 447.3 ps, against 384.1 ps in run 2, so the BUFx12 list did
not shorten the tree. The root gates went to nets at 123 to 167 ps.

.. code-block:: text

   [INFO CTS-0037] Total number of delay buffers: 130
   [INFO FLW-0918] tile insertion 306.2 ps, gate median 447.3 ps, root gate target 141.2 ps

Setup repair left 44 endpoints, the worst at -75.0 ps on the scan_in pin of
a tile chain, which the flow times at the core period. Hold repair then found 8,222
endpoints and stopped the stage after 12,665 buffers.

.. code-block:: text

   [INFO RSZ-0046] Found 8222 endpoints with hold violations.
       0 |  0 |     0 | 0 | +0.0% | -162.958 | -52784.645 | u_replay/u_pointer_sync/meta[2]$_DFF_P_/SI
   final |  0 | 12665 | 0 | +1.1% |  -56.496 |   -856.083 | u_replay/u_pointer_sync/q[13]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The worst hold misses are on the scan inputs of the replay's pointer
synchronizer. Over the last thousand passes the worst slack and the total did
not move while buffers were still added. A second try with the same inputs
stopped the same way, with the same figures.

3 Diagnosis
===========

The tree was built once more in a scratch folder and stopped before repair,
to read the hold paths (SS, placement parasitics). The tree builder sorts the
clock gates among the macro sinks and delays the register tree to match them,
by twelve delay cells on the trunk of ``core_clk_regs`` (delaybuf_96 to
delaybuf_107). Ungated flops are therefore clocked at about 664 ps and flops
behind unit gates at about 497 ps, so every scan hop and data path from a
gated flop into an ungated one misses hold by up to that skew.

.. code-block:: text

   Startpoint: u_replay/g_fetch[0].fetch_q[6]$_SDFF_PP0_
   Endpoint: u_replay/u_pointer_sync/q[13]$_DFF_P_
     496.6 ^ u_replay/g_fetch[0].fetch_q[6]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     426.3 ^ delaybuf_107_core_clk/Y (BUFx12_ASAP7_75t_L)
     664.5 ^ u_replay/u_pointer_sync/q[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -129.3   slack (VIOLATED)

A second scratch tree with ``-no_insertion_delay`` left out those delay cells
but missed hold by more (-301.6 ps, total -57.3 ns before repair). There the
ungated flops are clocked at about 306 to 324 ps and the key-table flops of
the replay, behind a slot gate and an entry gate, at about 586 to 605 ps.
The tree builder thus balances neither way across the unit gates, and the
skew between gated and ungated branches (170 to 280 ps) is what hold repair
spent its buffers on. The fix is in the tree, not in hold repair.

4 Result
========

The table compares this run with run 2 at the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 2
     - Run 4
   * - Unit gate median arrival
     - 384.1 ps
     - 447.3 ps
   * - Delay cells in the tree
     - 66
     - 130
   * - Hold endpoints before repair
     - 8,126
     - 8,222
   * - Hold buffers
     - 12,587
     - 12,665, stopped by RSZ-0060
   * - Worst setup after repair, SS
     - not read
     - -75.0 ps (a tile scan_in pin)

5 Open
======

No clock-tree database was written, so global and detailed route, fill, the
GDS merged with the tile's GDS and the full sign-off run of the top were not
run. The routed tile views (tile run 4, no router markers) were ready for the
merge but were not used. The layout picture was not redrawn and still shows
run 2.

The next run must balance the gated branches against the ungated ones
within the tree (for example by building the trees below the unit gates
first and hanging each gate by its arrival, as the root gates already are),
and the tile chains' scan_in ports need a budget that holds in func as well
as in shift. The RTL causes of
the setup misses listed for run 2 stand: tile 7's candidates reach the
candidate merge at the centre of the spine in one cycle, and the replay's
broadcast and key-table paths.
