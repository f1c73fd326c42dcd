==============================================
emtf_tile ECO stage on the signed-off database
==============================================

1 Run
=====

The ECO stage (``flow/emtf_tile/eco.tcl``, make target ``eco-tile``) loads
the routed database with extracted parasitics at both corners, repairs slew,
setup and hold, legalizes the new cells with every other cell locked, removes
the wires of the nets whose pins changed and routes them again. It writes the
variant ``eco``, which the final report and the GDS merge then take up.

The final tile needs no ECO. Run ``emtf_tile_4`` is signed off with +19.8 ps
of setup and +4.9 ps of hold slack (section 6), so the stage is tested on a
deliberate hold miss. The flow's hold margin (``HOLD_SLACK_MARGIN``, 10 ps)
lies above the tile's +4.9 ps, and the stage repairs the 71 endpoints below
it, which gives it 74 cells to place and route.

Run ``emtf_tile_eco_2`` took the stage of commit 7f04883, then still without
its ``FLW-0920`` ending (section 4.2), on a copy of run
``emtf_tile_4``'s build folder (/var/cache/milo-emtf/h_tile5/eco) with
``make -o build/flow/emtf_tile/final.done eco-tile NUM_CORES=4``, so the
signed-off results were not touched. OpenROAD ran with jemalloc preloaded
(``OPENROAD_EXE`` pointing at a wrapper) and under a guard that stops the run
above 12 GB. Routes 1 to 3 below are those of its second start (section
4.3). Route 4 below was a scratch start of the committed stage in a
new session, with the wires of the two nets that routes 1 and 2 stopped on
removed before the route. The earlier run ``emtf_tile_eco`` (commit 3b0dd41, routes A to C
below) ran on seven threads.

The ECO stage has still not written a routed result, and no sign-off run
could be made on one.

2 Repair
========

Before any change the stage read the sign-off figures of run 4, so its
constraints and parasitics agree with sign-off. The repair was the same in
every run.

.. code-block:: text

   worst slack max 19.8
   worst slack min 4.9
   tns max 0.0
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 71 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 71 hold buffers.
   [INFO FLW-0912] eco: 74 cells new or resized
   [INFO FLW-0913] eco: 148 nets with changed pins rerouted

The worst hold endpoints are scan inputs of the ``u_halo`` delay lines. The
repair's own estimate of the worst hold slack rose from 4.9 ps to 10.0 ps, on
new nets that have no extracted parasitics yet. Legalization moved only the
74 new cells, by 7.2 um at most.

3 Route
=======

Each route in ``emtf_tile_eco_2`` began with 3 min 27 s of pin access. Every
pass of the router covered the whole die and took 18 to 19 minutes on four
threads. Every route stopped, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - Route
     - Nets without wires
     - Passes
     - End
   * - 1
     - 148
     - pass 0 to 20%
     - ``DRT-1231`` on ``net2964`` (scan enable, 26 pins)
   * - 2
     - 149
     - pass 0: 1,109 markers; pass 1: 873; pass 2 to 20%
     - ``DRT-1231`` on ``u_row_best/g_station[2].g_window.row_strips[41]``
   * - 3
     - 150
     - pass 0: 1,982 markers; pass 1 at 50%: 1,931
     - stopped by hand, since the count could not reach zero
   * - 4 (new session)
     - 150
     - pass 0: 1,109 markers; pass 1: 873; pass 2 to 35%
     - ``DRT-1231`` on ``u_rank/_0224_``, ended by ``FLW-0920``

.. code-block:: text

   [ERROR DRT-1231] Pin u_cfg/g_mask_station\[2\].g_mask_word\[0\].word\[13\]$_DFF_P_/SE does not have access point
   [INFO FLW-0914] eco: route 1 stopped on DRT-1231 at ..., net net2964 routed again
   [INFO DRT-0199]   Number of violations = 1109.
   [INFO DRT-0199]   Number of violations = 873.
   [ERROR DRT-1231] Pin u_row_best/g_station\[2\].g_window.pair_strips\[41\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_rank/level\[65\]$_DFF_P_/SI does not have access point
   [ERROR FLW-0920] eco: DRT-1231 at u_rank/level\[65\]$_DFF_P_/SI after the route had counted markers; ...

Each quarter of a pass rose to between 11.3 and 11.8 GB and fell back to
about 3 GB when it ended. The highest figure was 11.8 GB (11,478,208 KiB
resident) in pass 0 of route 3. Routes 1 to 3 took 1 h 27 min from the
stage's start to the stop, and route 4 ended after 48 min.

The earlier run ``emtf_tile_eco`` gave the following routes, all with the
repair above.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - A (2 um rule)
     - B (row rule)
     - C (no change)
   * - Nets without wires
     - 7,459
     - 819 (148 changed, 671 beside)
     - 0
   * - Markers after pass 0
     - 14,811 (19 min)
     - 3,704 (13 min)
     - stopped in pass 0
   * - End
     - stopped by the run's memory guard at 14.5 GB
     - stopped at the memory limit, 15.0 GB
     - ``DRT-1231`` on ``net2964`` in pass 0

4 Causes
========

4.1 DRT-1231
------------

``DRT-1231`` does not come from the new cells. Route C met it on the
unchanged database, and route 1 at the same pin of ``net2964``, which
neither the repair nor legalization touched. Pin access reports no pin
without an access point (``#stdCellPinNoAp = 0``), and the stops fall in
different passes, whose workers are offset from one another. This suggests
that a pin whose net keeps its old wire can lose its access point at the edge
of a worker, which was not confirmed in the router's source. A net
without a wire is routed from its guide and passed the same place, in routes
A, B and 2. The stage therefore destroys the wire of the net that the message
names and routes again, at most five times (``FLW-0914``, ``FLW-0915``).

Route 4 repeated route 2's passes exactly, with the same marker counts, and
passed the pin that had stopped route 2, but met a third net in pass 2. The
stops are therefore not confined to a few nets. Each of the router's passes
over the whole die can meet a new one, and each stop costs every pass before
it, so one net per stop does not bring the route to an end in useful time.

The row rule of commit 3b0dd41, which unrouted the nets of the cells beside
each new cell, was removed. It met ``net2964`` only by chance and unrouted
671 more nets.

4.2 Markers kept between routes
-------------------------------

A second ``detailed_route`` in the same session keeps the markers of the
first. Route 3 began pass 0 with route 2's 873 markers, ended it at 1,982
(1,109 new and 873 kept) and ran pass 1 at 873 above route 2's figures. The
router never clears the kept markers, so the count cannot reach zero. The
flow's small example design shows the same. After a capped first route that
ended with 4 markers, a second route in the same session stayed at 4 markers
for its last three passes, while the same database routed in a new session
reached 0 in its fourth pass.

A retry is therefore sound only if the stopped route had counted no marker,
as in route 1. The stage now ends with ``FLW-0920`` when ``DRT-1231`` comes
later, and names the net to unroute in a new session.

4.3 Memory
----------

Each quarter of a pass holds about 9 GB above the session until it ends,
nearly the same on four threads as on seven (route C). In a first start of
the run, with the timing data loaded, the session stood at 2.7 GB when
routing began. Its first route peaked at 11.9 GB, and its second was stopped
above the 12 GB cap in pass 0. The stage now drops the timing data before the route
(``sta::clear_sta``) and reads the constraints again afterwards for its SDC,
which took the session to 1.9 GB at the start of routing and the peak to
11.8 GB. Its post-route slack report was removed with the timing data, since
the final report extracts the layout and reports slack itself. jemalloc
returned each quarter's memory once the quarter ended. The C library's
allocator keeps it, and the full route of run ``emtf_tile_4`` held 11 to
13 GB after pass 0.

5 Figures before and after
==========================

No routed ECO result exists, so only the repair's own figures follow the
change. The following table gives them beside the signed-off figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Signed-off tile (run 4, ``tile.s5``)
     - After the ECO repair
   * - Worst setup slack, SS
     - +19.8 ps
     - no setup repair needed; not measured after routing
   * - Worst hold slack
     - +4.9 ps (FF)
     - +10.0 ps (repair's estimate, unrouted)
   * - Cells
     - 37,659 placed
     - 74 added
   * - Pins over the slew limit
     - 0
     - not measured
   * - Router markers
     - 0
     - 873 after pass 1 of route 2
   * - DRC markers / LVS shorts
     - 0 / 0
     - not run

6 Need for the ECO
==================

The final tile is signed off (run 4) with +19.8 ps of setup slack and +4.9 ps
of hold slack, and the ECO is not applied. The database of run 4 stays the
hand-off. The repair above adds 74 cells for hold margin alone and gains
nothing that a check or a target of the tile asks for. Hold inside the tile
loses 4 to 6 ps in flat timing at the top, so the ECO may be wanted once the
top's flat timing passes otherwise.

7 Not checked
=============

No sign-off run was made on an ECO result, so slack, electrical, routing and
DRC figures after the ECO are missing. The stage's antenna repair, fill and
second route, and the final report and GDS of the variant, were not reached.
A route with every wire removed and the guides kept, which would not meet
``DRT-1231`` on an old wire, was not tried. The full route of run
``emtf_tile_4`` took 56 min on eight threads and peaked at 13.8 GB with the C
library's allocator, so it is not known whether such a route fits within
12 GB. A route started in a new session for each stop was tried only by hand
(route 4), because the make target runs the stage as one session. The retry
and its ending messages (``FLW-0914`` to ``FLW-0920``) were exercised on
stubbed routes in a scratch session of the small example design, and on the
tile through route 1's stop and route 4's ending.
