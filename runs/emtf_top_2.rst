======================================================
emtf_top run 2: reduced RTL, stopped in detailed route
======================================================

1 Run
=====

Run 2 took the top from synthesis to detailed route, on four threads, with the
RTL of the reduced network and candidate merge in the checkout of commit
3a5a751 and tile views written from the tile's clock-tree database (insertion
delay 267.5 ps at SS). The routed views of the tile did not exist yet.
Synthesis gave 49,683 cells without buffers and ties, 11,012 flops and
8,795 um2 with the SRAMs. The scan swap and stitch gave a core chain of 9,795
flops and a link chain of 984.

2 Placement
===========

Placement met the flow's checks except the reset ports, as in run 1, and
sign-off's early run on the placed database passed its five checks with the
tile's paths judged by those views (build/signoff/flowtop.early).

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: core_rst_n, link_rst_n
   PASS  sdc          21 of 21 items passed
   figures: timed_endpoints=48400 exceptions=10 excepted_endpoints=884

With ideal clocks at SS the worst setup slack of the top's own logic was
-35.3 ps, within the -42 ps allowed at this stage, and the total -982 ps
(build/flow/emtf_top/paths_place2.log).

.. code-block:: text

   units (start -> end)          endpoints   worst ps
   u_pt_net -> u_pt_net                 18      -34.7
   u_readback -> u_replay               17      -35.3
   u_replay -> u_readback               11      -15.5
   u_weight -> u_pt_net                 37      -21.7

3 Clock tree
============

With the tile and SRAM clock pins held off, the tree builder added 48 delay
cells on core_clk and 18 on link_clk. The unit gates' clock pins had a median
arrival of 384.1 ps, so the root gates went to nets at 118.0 and 146.3 ps,
13 to 258 um from their buffers. Repair after the tree found 8,126 hold
endpoints and inserted 12,587 hold buffers, most of them on scan hops and on
the lane inputs.

4 Routing
=========

Global route had no overflow, with M4 the most used layer at 24.6%.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1141547        256898           22.50%             0 /  0 /  0
   M4             1123993        276725           24.62%             0 /  0 /  0
   M7              710111         21565            3.04%             0 /  0 /  0
   Total          6242425       1007516           16.14%             0 /  0 /  0

Repair at global route spent 20 minutes on scan-enable paths and then looped
for 700 passes on one hold endpoint (u_ring_ctl/clear_q[1], scan input), so
it was stopped and global route was run again without repair. The flow now
skips it (SKIP_INCREMENTAL_REPAIR).

The tiles' pins had no access point in the first global route (DRT-0073 on
u_tile_0/cand_data[0] and others). Snapped to the site grid alone, the tiles
and SRAMs left their M4 and M5 pins off the routing tracks. For this run the
clock-tree database was patched: each macro was moved onto its tracks with
place_macro (at most 42 nm) and the grid was built again, after which
check_placement and both rails' connectivity passed. The floorplan script
now places the macros with place_macro from the start. Run once more on this
run's floorplan, it put every macro where the patch had, so a fresh run does
not need the patch.

5 Timing before detailed route
==============================

The following worst setup slacks were read at SS on the global-route
database with placement parasitics (build/flow/emtf_top/paths_grt.log).
Over all paths the worst setup slack was -111.3 ps, the total -98.3 ns
and the worst hold slack -31.4 ps. The worst path of all and every miss into the root gates and the
ring control start at the port scan_en, which the flow constraints time at
the core period while sign-off holds it at 0 in func and times it at 10 ns
in shift. The misses into the tile pins (-76.4 ps) are the tile chains'
scan_in ports, whose budget the flow also takes at the core period. Both are
left out of the table.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Units (start to end)
     - Endpoints
     - Worst (ps)
   * - u_replay to u_replay
     - 22
     - -108.1
   * - u_replay to u_readback
     - 40
     - -104.0
   * - u_tile_7 to u_cand_merge
     - 37
     - -87.7
   * - u_pt_net to u_pt_net
     - 343
     - -71.0
   * - u_readback to u_replay
     - 28
     - -65.3

The top's own logic therefore misses its clock by up to about 108 ps after
the tree, against -35.3 ps before it. The replay's broadcast and key-table
paths and tile 7's candidates, which cross from the west end to the centre of
the spine in one cycle, lost the most.

6 Picture
=========

The picture runs/emtf_top_layout.png shows the global-route database of this
run on M1 to M7, drawn by flow/common/picture.py from a DEF with the
tiles and SRAMs as their LEF abstracts: the eight tiles in two rows, the four
image SRAMs at the west end of the spine and the weight SRAM at the east end,
under the M7 straps.

7 Detailed route
================

Detailed route was stopped in its first pass, at 20% with 3,753 markers
after 23 minutes, when it held 14.4 GB beside the tile's own route of
13.3 GB and the machine had 7 GB left. At that rate the pass alone would
have taken about two hours.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 3753 violations.

8 Not checked
=============

No routed database exists, so nothing was extracted, the final report, the
GDS and the full sign-off run of the top were not run, and neither were the
IR drop with the bump sources, DRC and LVS. The GDS would also need the
routed tile's GDS, which did not exist yet.
