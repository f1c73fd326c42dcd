==============================================
emtf_tile ECO stage on the signed-off database
==============================================

1 Run
=====

The ECO stage runs in two sessions. The first (``flow/emtf_tile/eco.tcl``)
loads the routed database with extracted parasitics at both corners, repairs
slew, setup and hold, legalizes the new cells with every other cell locked,
updates the global route of the changed nets and writes a checkpoint
(``6_0_eco_placed.odb`` and its SDC). The second
(``flow/emtf_tile/eco_route.tcl``) reads the checkpoint, stops if a net of
two or more pins has no route guide, removes every signal wire, routes the
whole tile from the guides, stops on any router marker or antenna violation,
places fill, connects the supplies, checks the keep-out and writes the fill
stage of the variant ``eco``. The final report and the GDS merge then take up
that variant.

The final tile needs no ECO. Run ``emtf_tile_4`` is signed off with +19.8 ps
of setup and +4.9 ps of hold slack (section 6), so the stage is tested on a
deliberate hold miss. The flow's hold margin (``HOLD_SLACK_MARGIN``, 10 ps)
lies above the tile's +4.9 ps, and the stage repairs the 71 endpoints below
it, which gives it 74 cells to place and route.

Run ``emtf_tile_eco_3`` took the two sessions of commit 4a35557 (the first
session with an earlier wording of one comment) on a copy of run
``emtf_tile_4``'s build folder (/var/cache/milo-emtf/h_tile5/eco), so the
signed-off results were not touched. A copy of the makefile ran the two
sessions in turn (section 7), with
``make -o build/flow/emtf_tile/final.done eco-tile NUM_CORES=4``. OpenROAD
ran with jemalloc preloaded (``OPENROAD_EXE`` pointing at a wrapper) and under
a guard that would stop the run above 11.7 GB, below 6 GB of available memory
or at 07:45 UTC. The top's ECO route ran beside it on eleven threads.

The earlier runs ``emtf_tile_eco`` (commit 3b0dd41) and ``emtf_tile_eco_2``
(commit 7f04883) routed in the repair's own session around the old wires, and
none of their routes finished (section 3.2).

2 Repair
========

Before any change the stage read the sign-off figures of run 4, so its
constraints and parasitics agree with sign-off. The repair was the same in
all three runs.

.. code-block:: text

   worst slack max 19.8
   worst slack min 4.9
   tns max 0.0
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 71 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 71 hold buffers.
   worst slack max 19.8
   worst slack min 10.0
   [INFO FLW-0912] eco: 74 cells new or resized
   [INFO FLW-0913] eco: 148 nets with changed pins

The worst hold endpoints are scan inputs of the ``u_halo`` delay lines. The
repair's own estimate of the worst hold slack rose from 4.9 ps to 10.0 ps, on
new nets that have no extracted parasitics yet. Legalization moved only the
74 new cells, by 7.2 um at most. The first session took under two minutes.

3 Route
=======

3.1 From the guides
-------------------

The route session found a guide on every net of two or more pins, removed
37,442 signal wires and routed the tile from the guides. Pin access took
2 min 30 s. The following table gives each pass beside the same pass of run
``emtf_tile_4``'s full route, which ran on eight threads with the C library's
allocator.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Pass
     - Markers, ECO route
     - Time, ECO route (4 threads)
     - Markers, run 4
     - Time, run 4 (8 threads)
   * - 0
     - 18,341
     - 20 min 35 s
     - 18,385
     - 11 min 56 s
   * - 1
     - 3,769
     - 28 min 35 s
     - 3,613
     - 16 min 33 s
   * - 2
     - 3,116
     - 23 min 00 s
     - 3,034
     - 14 min 43 s
   * - 3
     - 100
     - 13 min 46 s
     - 108
     - 8 min 28 s
   * - 4
     - 11
     - 57 s
     - 5
     - 1 min 21 s
   * - 5
     - 4
     - 11 s
     - 1
     - 15 s
   * - 6
     - 4
     - 10 s
     - 0
     - 3 s
   * - 7
     - 0
     - 14 min 09 s
     - none
     - none

The detailed route took 1 h 41 min, against 53 min for run 4's on twice the
threads. Four markers were left after pass 6 on M2 and M3, and the router's
pass 7 (its stubborn tiles) cleared them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4.
   Viol/Layer          M2     M3
   Metal Spacing        0      2
   Recheck              1      0
   Short                0      1

The session's peak was 10.5 GB by the router's own count (10,758,004 KiB
resident for the whole process group, in pass 1), against 13.5 GB in run 4's
route, and the machine kept at least 15 GB available throughout. No
``DRT-1231`` came in any pass. The session then found no antenna violation,
placed 38,531 fill cells and found the keep-out clear.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:36:43, elapsed time = 01:41:27, memory = 1701.92 (MB), peak = 10512.31 (MB)
   [INFO FLW-0917] eco: route ended with 0 router markers
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 38531 filler instances.
   [INFO FLW-0908] keep-out 12.0 um square is clear

The routed ECO tile has 217,150 um of wire and 446,193 vias, against
216,910 um and 445,244 vias after run 4's route.

3.2 Around the old wires
------------------------

In run ``emtf_tile_eco_2`` each route around the old wires began with 3 min
27 s of pin access. Every pass of the router covered the whole die and took
18 to 19 minutes on four threads. Every route stopped, as the following table
shows.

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
stage's start to the stop. Route 4 was a scratch start of the stage in a new
session, with the wires of the two nets that routes 1 and 2 stopped on removed
before the route, and it ended after 48 min.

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

``DRT-1231`` did not come from the new cells. Route C met it on the
unchanged database, and route 1 at the same pin of ``net2964``, which
neither the repair nor legalization touched. Pin access reported no pin
without an access point (``#stdCellPinNoAp = 0``), and the stops fell in
different passes, whose workers are offset from one another. This suggests
that a pin whose net keeps its old wire can lose its access point at the edge
of a worker, which was not confirmed in the router's source. A net without a
wire is routed from its guide and passed the same place, in routes A, B, 2
and 4, and the route from the guides (section 3.1) met no ``DRT-1231``.

Route 4 repeated route 2's passes exactly, with the same marker counts, and
passed the pin that had stopped route 2, but met a third net in pass 2. The
stops are therefore not confined to a few nets, and unrouting one net per
stop does not bring a route around the old wires to an end in useful time.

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

A retry in the repair's session is therefore sound only before the router
has counted a marker. The stage no longer retries (the messages ``FLW-0914``
to ``FLW-0920`` went with the retry). It routes once, in a session of its
own, and the same argument keeps it from repairing antennas with a second
route: the kit has no diode cell, and an antenna violation ends the stage.

4.3 Memory
----------

Each quarter of a pass holds about 9 GB above the session until it ends,
nearly the same on four threads as on seven (route C). The route session
loads no timing data and stood at 0.8 GB when pin access ended. jemalloc
returned each quarter's memory once the quarter ended. The C library's
allocator keeps it, and the full route of run ``emtf_tile_4`` held 11 to
13 GB after pass 0.

5 Figures before and after
==========================

The variant's final report (``do-6_report``) and a sign-off run on it gave
the following figures. The sign-off run (folder
/var/cache/milo-emtf/h_tile5/so_eco) read the tile's configuration with its
files pointed at the variant, through a scratch copy outside the repository,
with ``signoff run ... --only slack,electrical,routing,clocks -j 4``. All four
checks passed (SIGNOFF PARTIAL, as ``--only`` gives). The table sets the
figures beside the signed-off tile.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Signed-off tile (run 4, ``tile.s5``)
     - ECO, final report
     - ECO, sign-off checks
   * - Worst setup slack, SS
     - +19.8 ps
     - +14.8 ps
     - +14.8 ps
   * - Worst hold slack
     - +4.9 ps (FF)
     - +8.2 ps
     - +8.7 ps (FF)
   * - Setup TNS
     - 0
     - 0
     - 0
   * - Slew, capacitance and fanout violations
     - 0
     - 0 / 0 / 0
     - 0 (pass)
   * - Router markers
     - 0
     - 0
     - 0 (pass)
   * - Wire length, vias
     - 216,910 um, 445,244
     - 217,150 um, 446,193
     - 217,151 um, 446,193
   * - Cells
     - 37,659 placed
     - 74 added
     - not measured
   * - Clock slew, skew, port skew
     - 23.3 ps, 46.4 ps, 20.7 ps
     - not reported
     - 23.4 ps, 45.2 ps, 20.0 ps

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 174 s
   PASS  slack        30 of 30 items passed, 174 s
   PASS  routing      6 of 6 items passed, 185 s
   PASS  clocks       10 of 10 items passed, 324 s
   figures: wire_length_um=2.1715e+05 period_ns=0.8316 setup_slack_ns=0.014769 hold_slack_ns=0.00865

Hold rose by 3.8 ps, short of the 10 ps that the repair aimed at on unrouted
nets. Setup fell by 5.1 ps with no setup repair, since every net was routed
again.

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

Only the four sign-off checks above ran on the variant. DRC, LVS, antennas,
IR drop, power and the logic checks were not run on it, and neither were flat
timing at the top nor the tile's views.

The run used a copy of the makefile whose ``eco-tile`` recipe runs the
route session after the repair and copies the fill stage's SDC to
``6_final.sdc`` before the final report, as the top's ``eco-top`` does. The
committed target of commit 7473d1e has the same recipe.

The marker stop (``FLW-0916``) and the antenna stop (``FLW-0923``) were not
seen to fail on a bad input. The guide check (``FLW-0921``) was, on a copy of
run 4's database with the guides of ``net2964`` cleared. The route was run
once, so whether pass 7 clears the last markers every time is not known.
