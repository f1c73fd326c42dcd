==================================================================
Release run 4, first part: the RTL of a89b871, tile and top flow
==================================================================

1 Run
=====

Release run ``release_4`` builds the design from a fresh clone of the
repository with an empty build folder, on twelve threads, for the RTL of
a89b871, in which a status request that arrives as its status word is
launched is answered by that word. The tile was built by ``make final-tile
tile-views NUM_CORES=12`` at 477bb73, started at 22:37. No input of the
tile's stages changed between 477bb73 and the later commits, so its stages
stand for them by their content keys. At 23:54 the clone was moved to
301bf0a and ``make eco-top views NUM_CORES=12`` started the top from
synthesis. The tile's whole sign-off run and its own checks ran at 301bf0a
beside the top's placement, as ``make signoff`` runs them. The first part
ran beside the CI emulation of f047329 (``.ci/run``, eight threads) and
other jobs of two threads each, so its stage times are longer than those
of release run 2.

2 Tile
======

The tile routed with no marker. Its stage times and the router's markers by
pass are given below, read from the flow's logs.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Stage
     - Time
   * - synthesis, floorplan and placement
     - 11 min
   * - clock tree and global route
     - 9 min 27 s
   * - detailed route
     - 49 min 11 s, markers by pass 18,111, 3,518, 3,053, 109 and 0, peak
       14.5 GB
   * - fill, report, GDS and views
     - 6 min

Its whole sign-off run (``build/signoff/emtf_tile`` of the clone, 13
minutes) gives SIGNOFF PASS with 28 checks, and its own checks pass 12 of
12. The figures equal those of release runs 2 and 3 to the last digit read.

.. code-block:: text

   figures: ... cell_area_um2=5237.4 ... power_mw=4.1303 period_ns=0.8316
     setup_slack_ns=0.010639 hold_slack_ns=0.000865 timed_endpoints=21246
   SIGNOFF PASS emtf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   checks: 12 passed, 0 failed

3 Top
=====

The top's stages took the following times, read from the flow's logs and
the stage markers of the build folder.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Time
   * - synthesis
     - 2 min 50 s
   * - floorplan
     - 1 min 24 s
   * - placement
     - 20 min 35 s (global placement 13 min 41 s)
   * - clock tree and repair
     - 21 min 49 s
   * - global route and repair
     - 26 min 40 s
   * - detailed route
     - 1 h 59 min 55 s, markers by pass 28,434, 4,683, 3,633, 112, 1 and 0,
       peak 23.8 GB
   * - fill, report and GDS
     - 7 min 31 s
   * - ECO stage, repair session
     - about 4 minutes

The floorplan check of the top (``scripts/check_floorplan.py --level
emtf_top``, f047329) passes 28 of 28 items on the placed database: both
rows in place and orientation, channels of 9.948 to 10.044 um between
tiles and 10.0 um between image SRAMs, and every pin rule.

Hold repair after the tree found 1,233 endpoints below its margin and
inserted 3 hold buffers, resizing the rest. Global route ended with no
overflow, and its repair inserted 285 hold buffers and left setup at
-18.5 ps (TNS -44.7 ps) and hold at -0.7 ps in the flow's view, which keeps
50 ps of setup and 23 ps of hold uncertainty at the tiles' clock pins. Run ``emtf_top_14``, the same
flow on the RTL before a89b871, read -13.0 ps and -40.5 ps there.

Sign-off's crossing check, run alone with the configuration of f047329 on
the routed database ahead of the ECO (``--only crossings`` with that
database named as the variant's final one), passes 7 of 7 items with 3,184
crossings and none unlisted.

The ECO stage's repair session read the routed database and repaired it as
follows (flow's view).

.. code-block:: text

   [INFO FLW-0940] eco start: setup 2.0 ps, hold -24.5 ps, setup TNS 0.0 ps
   [INFO FLW-0944] eco: 67 flavour swaps
   [INFO FLW-0940] eco after setup repair: setup 20.1 ps, hold -19.7 ps, setup TNS 0.0 ps
   [INFO RSZ-0046] Found 51 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 70 hold buffers.
   [INFO FLW-0940] eco after hold repair: setup 20.1 ps, hold 5.0 ps, setup TNS 0.0 ps
   [INFO FLW-0960] eco: 79 cells new or resized, 8 flavour swaps

Since cells were added, the stage then routes the whole top again from the
repaired database's guides, which took 2 h 1 min in run 14. That route
started at 03:27 and was ended with the session, before it finished.

The picture below is the routed top ahead of the ECO stage (base
``6_final.gds``), drawn by ``flow/common/picture.py`` with the options of
``make top-picture``.

.. image:: release_4_top_route.png

4 Placement for the floorplan check
===================================

Beside this run, a second clone of 477bb73 built the tile to placement and
its early views, and the top with those views through synthesis, floorplan
and placement, on two threads (the top's placement took 957 s), to develop
the top's floorplan check of a1dcc47. The check passed 29 items on that
floorplan, with the pins placed in its own session, and 28 on the
placement, and the spoiled floorplan failed 10 of 29. Sign-off's crossing
check, run alone on that placement with the narrowed entries of f047329,
passed 7 of 7 with no unlisted crossing. No timing of that placement was
read.

5 What was not run
==================

The top's ECO route, the supply-stack, swap, report and GDS steps of its
ECO stage, the top's views, its whole sign-off run, its own checks and
``signoff run --release`` of either level were not run in this part. The
top's stages up to its final stage and the ECO's repair session are kept by
their content keys in the clone's build folder, so a ``make signoff`` of a
later commit with the same flow inputs resumes at the ECO stage, whose
repair session takes about 4 minutes before its route, if that folder is
still there. From an empty build folder ``make signoff``
takes about seven hours.

6 Resumed ECO stage
===================

The clone was moved to b324a52 in the next session and ``make signoff
NUM_CORES=12`` was started again at 03:51. No input of the top's stages up
to its final stage had changed, so make resumed at the ECO stage. Its repair
session repeated the lines of section 3 (setup +20.1 ps, hold +5.0 ps, 70
hold buffers, 79 cells new or resized). The route of the whole top counted
the following markers.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pass
     - Markers
     - Time
   * - 0
     - 28,638
     - 28 min
   * - 1
     - 4,776
     - about 30 min
   * - 2
     - not reached
     - started at 05:20

The machine was stopped at about 05:30, during pass 2, and its build
folders were lost with it. The tile's whole sign-off run at b324a52, beside
the route, gave SIGNOFF PASS with 28 checks, and the tile's own checks
passed 12 of 12. The route, the top's views, its sign-off run and its own
checks were not reached. Release run ``release_5`` repeats the whole build
from an empty folder.
