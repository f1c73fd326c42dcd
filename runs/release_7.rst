=================================================
Release run 7: the mended clock stage from empty
=================================================

1 Run
=====

Release run ``release_7`` runs ``make signoff NUM_CORES=12`` in a fresh
clone of d490d81 with an empty build folder. Its flow differs from that of
release run ``release_5`` by commit 919fe91, which mends the top's clock
stage and the ECO stage's match of its delay buffers (run record *Release
run 6: the top's clock stage mended for gated and ungated flops*). The tile is rebuilt because the machine came up without the build
cache. The run started at 04:40 UTC on 2026-12-30, and the stage markers
were written at the following times (UTC).

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Stage
     - Marker
   * - started
     - 04:40
   * - tile synthesis, floorplan, place
     - 04:43, 04:45, 04:52
   * - tile clock tree, global route
     - 04:56, 05:02
   * - tile route, final stage
     - 05:49, 05:53
   * - tile views
     - 05:55
   * - top synthesis, floorplan, place
     - 05:58, 06:00, 06:18
   * - top clock tree, global route
     - 06:34, 06:53
   * - top route, final stage
     - 08:41, 08:48

2 Tile
======

The tile's whole sign-off run gives SIGNOFF PASS with 28 checks, and its
record check reads its figures within their bounds (18 of 18). Its own
checks pass 12 of 12. Its figures equal those of release runs ``release_2``
and ``release_5``.

.. code-block:: text

   figures: ... synth_cells=35794 die_area_um2=9420.3 cell_area_um2=5237.4
     wire_length_um=2.167e+05 power_mw=4.1303 setup_slack_ns=0.010639
     hold_slack_ns=0.000865 ...
   SIGNOFF PASS emtf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

3 Top clock tree
================

The top's clock stage gave exactly the arrivals of trial 3 of release run
6 (run record *Release run 6: the top's clock stage mended for gated and
ungated flops*, section 2) at SS in its own view, with
placement parasitics and before timing repair.

.. code-block:: text

   [INFO FLW-0931] round 5: targets 483.3 and 489.1 ps (ungated 498.3 and 489.1 ps), 0 delay buffers at flops, 3 at gates, 0 root and unit gates moved
   [INFO FLW-0931] closing: 0 delay buffers at flops, 0 at gates
   [INFO FLW-0934] core_clk ungated flops: 184, 487.4 to 506.8 ps, median 496.3 ps
   [INFO FLW-0934] core_clk gated flops: 10143, 469.6 to 527.6 ps, median 483.3 ps
   [INFO FLW-0934] link_clk ungated flops: 353, 476.8 to 495.1 ps, median 490.3 ps
   [INFO FLW-0934] link_clk gated flops: 637, 477.6 to 494.4 ps, median 489.1 ps

Hold repair after the tree inserted 236 buffers at 1,089 endpoints (goal
under 2,000; release run 5: 3). Global route ended with no overflow, a
worst setup slack of -1.22 ps and a worst hold slack of -9.50 ps in the
flow's view with its margins (release run 5: -18.5 and -0.7 ps), after 256
buffers of setup repair and 137 of hold repair.

4 Top route and end of the run
==============================

The top's detailed route left 27,775, 4,622, 3,656, 118, 5 and 0 markers
after its passes, from 06:53 to 08:41 (1 h 48 min), and the final stage
ended at 08:48. The last reading of the run, after 08:48, found the ECO
stage running. The end of the session then stopped the run, and its build
folder and logs were lost with the machine. ``clock-classes`` was not read on this run's final
layout, ahead of the ECO or after it. The top's views, its sign-off run and
its own checks did not run. Release run ``release_8`` (run record *Release
run 8: the mended clock stage from empty, again*) repeats the run.
