=========
Flow runs
=========

1 Runs
======

Each flow run of a level is listed below with the commit it was started from
and the last stage it reached. Setup and hold slack are the worst at that
stage, setup at SS and hold at SS and FF, with the stage's own parasitics
(placement estimates up to the clock tree, global-route estimates at global
route, extracted parasitics after detailed route). Overflow is the global
router's total, the DRC count is the detailed router's markers, and the area is
the cell area with its utilization of the core. A run that decided something
has a record of its own.
The sign-off run of the tile and the trial placements made while the RTL was
reworked follow the flow's own runs, each with the record that holds it. Runs
of CI, which start from an empty build folder at every landing, are not listed.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 10 10 10 9 8 15

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``emtf_tile_1``
     - 752d6fc
     - clock tree
     - +51.5 (placement)
     - 0
     - -0.3 (placement)
     - not run
     - not run
     - 4,908 (51.7%) placed
   * - ``emtf_tile_2``
     - d07646b
     - detailed route, stopped
     - +1.5
     - 0
     - +10.0
     - 0
     - not run
     - 5,452 (57.5%)
   * - ``emtf_top_1``
     - 00b4264
     - clock tree, stopped
     - -96.6 (placement)
     - -26,904 (placement)
     - -102.8 (clock tree, before repair)
     - not run
     - not run
     - 10,768 placed cells
   * - ``emtf_tile_3``
     - d7bb708
     - GDS, detailed route capped at three passes
     - -2.9
     - -9.9
     - +1.2
     - 0
     - 3,295
     - 5,208 (58.0%)
   * - ``emtf_top_2``
     - 3a5a751
     - detailed route, stopped
     - -111.3 (global route, placement parasitics)
     - -98,308 (same)
     - -31.4 (same)
     - 0
     - not run
     - not read
   * - ``emtf_top_3``
     - 6b65ce1
     - placement
     - +14.1 (placement)
     - 0 (placement)
     - -12.0 (placement)
     - not run
     - not run
     - not read
   * - ``emtf_top_4``
     - 2d0ddb5
     - clock tree, stopped by hold repair (RSZ-0060)
     - -75.0 (clock tree, placement parasitics)
     - -1,173 (same)
     - -56.5 (same, after 12,665 buffers)
     - not run
     - not run
     - 84,810 placed (73%)
   * - ``emtf_tile_4``
     - bfce430
     - GDS and views, full detailed route; whole sign-off at 7422a1d
     - +19.8 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0
     - 5,228 (58%)
   * - ``emtf_top_5``
     - 62ce53c
     - GDS, tree without repair, detailed route capped at one pass; whole sign-off
     - -265.0 (sign-off)
     - -15,440 (sign-off)
     - -165.6 (sign-off)
     - 0
     - 23,225
     - 8,530 (top's own cells)
   * - ``emtf_top_6``
     - af0d263
     - clock tree, stopped in hold repair
     - -51.8 (placement); -71.0 (clock tree)
     - -541.5 (placement)
     - -130.2 (clock tree, repair stalled)
     - not run
     - not run
     - 8,554 (top's own cells, synthesized)
   * - ``emtf_top_7``
     - f42c8df with the clock stage of 33c68d9
     - GDS; every sign-off check but mutants (``top.r7``)
     - -70.6 (sign-off)
     - -5,492 (sign-off)
     - -22.3 (sign-off)
     - 0
     - 0
     - 8,593 (top's own cells, synthesized)
   * - ``emtf_top_7e`` (record ``emtf_top_eco.rst``)
     - b4cfd6d (ECO) on ``emtf_top_7``
     - ECO to GDS; sign-off without bench, coverage and mutants (``top.r8`` and ``top.r8d`` at 4a35557)
     - -96.1 (sign-off)
     - -1,689 (sign-off)
     - +0.2 (sign-off, FF)
     - 0
     - 0
     - 9,185 (cell area of the top's own cells)
   * - ``emtf_top_8`` (record ``emtf_top_8.rst``)
     - f868178 (c30e555 to placement, 62872df for the clock stage)
     - GDS before the ECO; sign-off without bench, coverage and mutants on the routed database (``top.b10``, ``top.b10i``, ``top.b10d``, ``top.b10r`` at e1ab156), DRC and LVS pass
     - -10.2 (sign-off)
     - -61.5 (sign-off)
     - -2.8 (sign-off, FF)
     - 0
     - 0
     - top's own cells, not read
   * - ``emtf_top_9`` (record ``emtf_top_9.rst``)
     - a3f2a4c (placement of run 8; ECO stage at 176e3eb)
     - GDS before the ECO; sign-off without bench, coverage and mutants on the routed database (``top.b11``, ``top.b11d`` at a3f2a4c), DRC and LVS pass; ECO route stopped
     - -10.2 (sign-off)
     - -11.7 (sign-off)
     - -1.8 (sign-off, FF)
     - 0
     - 0
     - 9,207.5 (sign-off's cell area)
   * - ``emtf_top_10`` (record ``emtf_top_10.rst``)
     - 7d15a8b (placement of run 8; ECO stage at 133176a)
     - GDS after the ECO (16 flavour swaps, no net changed); sign-off of the routed database (``top.b12``), timing, clock and electrical checks of the ECO database (``top.e13``), whole sign-off run ``emtf_top`` at f1de6af: SIGNOFF PASS; a first ECO run lost 60 nets' wires (``top.e12``)
     - +5.4 (sign-off, after the ECO; -9.4 before)
     - 0 (after the ECO; -10.5 before)
     - +3.2 (sign-off, FF, after the ECO; -1.6 before)
     - 0
     - 0
     - 9,280 (sign-off's cell area, routed database)
   * - ``release_1``, tile (record ``release_1.rst``)
     - 53cacf7
     - GDS and views from a clean clone by ``make signoff``; whole sign-off run SIGNOFF PASS (28 checks), ``--release`` SIGNOFF PASS
     - +10.6 (sign-off)
     - 0
     - +0.9 (sign-off, FF)
     - 0
     - 0
     - 5,237 (58.5%)
   * - ``release_1``, top (record ``release_1.rst``)
     - 53cacf7
     - GDS after the ECO (37 flavour swaps, no net changed) and views from a clean clone by ``make signoff``; whole sign-off run SIGNOFF PASS (30 checks)
     - +11.1 (sign-off, after the ECO; -1.7 before)
     - 0
     - +3.1 (sign-off, FF, after the ECO; -1.0 before)
     - 0
     - 0
     - 9,274 (sign-off's cell area)
   * - ``emtf_top_11`` (record ``emtf_top_11.rst``)
     - d8e2d63 (synthesis and tile of ``release_1``; tile views anew)
     - GDS after the ECO (20 flavour swaps, 27 cells, whole top routed again) and views; whole sign-off run SIGNOFF FAIL on electrical (3 tile input edges over the model's 150 ps limit) and clocks (one pin at 71.8 ps at TT); own flat timing passes
     - +11.0 (sign-off, after the ECO; -0.0 in the flow's view with margins before it)
     - 0
     - +0.8 (sign-off, FF)
     - 0
     - 0
     - 9,336 (sign-off's cell area)
   * - ``emtf_top_12`` (record ``emtf_top_12.rst``)
     - e4fb3a7 (placement and tile of ``emtf_top_11``; a first start at 3f6dccf stopped in detailed route)
     - GDS after the ECO (33 flavour swaps, no second route) and views; whole sign-off run SIGNOFF FAIL on slack (hold -0.05 ps at SS on one scan input port path) and routing (one Corner Spacing marker on M3), and on levels and record for want of the tile's sign-off run in the folder, which pass when run again with it; own flat timing passes
     - +9.4 (sign-off; -14.1 at global route and -20.7 on the routed database in the flow's view with margins, +5.2 after the swaps)
     - 0
     - -0.05 (sign-off, SS); +1 (flat timing, FF)
     - 0
     - 0 (router); 1 (sign-off's checker)
     - 9,339 (sign-off's cell area)
   * - ``release_2``, tile (record ``release_2.rst``)
     - 61459d2
     - GDS and views from a clean clone by ``make signoff``; whole sign-off run SIGNOFF PASS (28 checks), ``--release`` SIGNOFF PASS; view comparison 3 of 3; own checks 12 of 12
     - +10.6 (sign-off)
     - 0
     - +0.9 (sign-off, FF)
     - 0
     - 0
     - 5,237 (58.5%)
   * - ``release_2``, top (record ``release_2.rst``)
     - 61459d2
     - GDS after the ECO (33 flavour swaps, no net changed) and views from a clean clone by ``make signoff``; whole sign-off run SIGNOFF PASS (30 checks); own checks pass but the partial-load ratio
     - +6.9 (sign-off, after the ECO; -0.7 before it and -26.1 at global route, in the flow's view with margins)
     - 0
     - +3.1 (sign-off, FF, after the ECO; +0.2 before)
     - 0
     - 0
     - 9,346 (sign-off's cell area)
   * - clock-stage trials A, B, C and E on release run 2's placement (record ``emtf_top_13.rst``, section 3)
     - 12f5f8f with one clock-stage change each
     - clock stage only; gated against ungated ``core_clk`` flops at most 49.8 ps apart in release run 2, A stopped, B 63.4 ps (stronger gates), C 72.9 ps (gates split), E 36.6 ps with 1,024 hold buffers (d569898)
     - +0.1 (E, after the stage's repair)
     - not read
     - not read
     - not run
     - not run
     - not read
   * - ``emtf_top_13`` (record ``emtf_top_13.rst``)
     - d569898 (tile, synthesis, floorplan and placement of ``release_2``, unchanged)
     - ``make signoff``: tile sign-off and checks pass again; top routed clean, ECO repaired setup and hold (26 hold buffers, 35 cells) and routed again clean from its guides; ``clock-classes`` 40.8 ps (passes), sign-off's slack passes, own flat timing misses hold at FF by 5.8 ps into ``u_tile_7``; whole sign-off run SIGNOFF FAIL with 29 checks passed, its routing rules item killed (exit -9) beside the flat timing sessions; change reverted (e3bf269)
     - -15.3 (global route, flow's view with margins); -18.2 on the routed database before the ECO, +20.0 after its repair (flow's view)
     - -34.5 (global route)
     - +2.5 (global route); +5.0 after the ECO's repair (flow's view)
     - 0
     - 0 (both routes)
     - not read
   * - ``emtf_top_14`` (record ``emtf_top_14.rst``)
     - 6481f43, ECO stage b58d5e5 (build folder of ``emtf_top_13``)
     - ``make signoff``: tile sign-off and checks pass again; clock stage as run 13 with 23 ps of hold uncertainty at the tiles' clock pins; top routed clean; before the ECO ``clock-classes`` 49.2 ps (passes) and no tile input among the worst hold paths at FF; ECO stopped on RSZ-0074, mended (b58d5e5), repaired setup and hold (88 hold buffers, 96 cells) and routed again from its guides, clean; on the final layout ``clock-classes`` 45.0 ps (passes), own flat timing passes (setup +9 ps at SS, hold +1 ps at FF), sign-off's slack, clocks, electrical and parasitics pass (setup +9.2, hold +3.9 ps at FF); whole sign-off run SIGNOFF FAIL with 28 checks passed, routing and DRC failing at one VSS via stack that a router patch on M4 faces at 12 nm; own checks pass but the partial-load ratio (57.7%); merged (0e733e8)
     - -13.0 (global route, flow's view); -6.4 on the routed database, +9.2 on the routed ECO database (flow's view and sign-off)
     - -40.5 (global route)
     - -8.1 (global route, after legalization); -18.9 on the routed database, +3.9 at FF on the routed ECO database (flow's view and sign-off)
     - 0
     - 0 by the router (both routes); sign-off's routing check: 0 on the route ahead of the ECO, 2 rules at one place on the ECO's route
     - not read
   * - ``emtf_top_14`` with the supply-stack step (record ``emtf_top_14.rst`` section 10)
     - 88ec3aa's ``supply_vias.py`` on run 14's final database, then the ECO stage's swap, report and GDS steps
     - one VSS stack removed; no flavour swap; sign-off with ``-D variant=fix``: routing, DRC, LVS, grid, power (86.03 mW) and IR (1.36%) pass
     - +9.2 (run 14, unchanged)
     - 0
     - +3.9 (run 14, FF, unchanged)
     - 0
     - 0 (sign-off's routing check)
     - not read
   * - ``release_3``, tile (record ``release_3.rst``)
     - fdf0c34
     - GDS and views from a clean clone by ``make signoff``, byte-identical to ``release_2``'s views; whole sign-off run SIGNOFF PASS (28 checks); own checks 12 of 12
     - +10.6 (sign-off)
     - 0
     - +0.9 (sign-off, FF)
     - 0
     - 0
     - 5,237 (58.5%)
   * - ``release_3``, top (record ``release_3.rst``)
     - fdf0c34
     - synthesis to GDS ahead of the ECO in the same clone; placement, clock tree and routed database byte-identical to run 14's (route markers by pass 28,200, 4,607, 3,596, 109 and 0 in 2 h 9 min, beside other jobs); stopped before its ECO stage, which 88ec3aa changes, to be taken up at a later commit
     - -13.0 (global route, flow's view)
     - -40.5 (global route)
     - -8.1 (global route, after legalization)
     - 0
     - 0 (router); the routed database is run 14's, which passes sign-off's routing check
     - not read
   * - ``release_4``, tile (record ``release_4.rst``)
     - 477bb73 (stages), 301bf0a (sign-off)
     - GDS and views from a clean clone; whole sign-off run SIGNOFF PASS (28 checks), figures equal to ``release_2``'s; own checks 12 of 12
     - +10.6 (sign-off)
     - 0
     - +0.9 (sign-off, FF)
     - 0
     - 0
     - 5,237 (58.5%)
   * - ``release_4``, top (record ``release_4.rst``)
     - 301bf0a
     - synthesis to GDS ahead of the ECO, route markers by pass 28,434, 4,683, 3,633, 112, 1 and 0 in 2 h 0 min; ECO repair session (79 cells new or resized, setup +20.1 ps and hold +5.0 ps in the flow's view); its route of the whole top ended with the session, and again at b324a52 in pass 2 (28,638 and 4,776 markers after passes 0 and 1) by a stop of the machine
     - -18.5 (global route, flow's view); +2.0 (routed, flow's view)
     - -44.7 (global route)
     - -0.7 (global route); -24.5 (routed, flow's view)
     - 0
     - 0 (router)
     - not read
   * - top placement for the floorplan check (record ``release_4.rst``, section 4)
     - 477bb73, with the tile's early views
     - placement, on two threads; floorplan check 29 items on the floorplan and 28 on the placement, crossing check alone 7 of 7
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - ``release_5``, tile (record ``release_5.rst``)
     - b324a52
     - GDS and views from a clean clone; whole sign-off run SIGNOFF PASS (28 checks), ``--release`` SIGNOFF PASS, figures equal to ``release_2``'s; own checks 12 of 12
     - +10.6 (sign-off)
     - 0
     - +0.9 (sign-off, FF)
     - 0
     - 0
     - 5,237 (58.5%)
   * - ``release_5``, top, first ECO (record ``release_5.rst``)
     - b324a52
     - synthesis to GDS, route markers by pass 28,434, 4,683, 3,633, 112, 1, 1 and 0 in 2 h 16 min; ECO route 28,638, 4,776, 3,954, 177 and 0 in 1 h 50 min; whole sign-off run SIGNOFF FAIL (routing, DRC and LVS from patches dropped by the ECO's last session, port skew 56.7 ps, one slew 331 ps, record)
     - -18.5 (global route, flow's view); +20.1 (ECO repair, flow's view); +8.7 (sign-off)
     - -44.7 (global route)
     - -0.7 (global route); +5.0 (ECO repair, flow's view); +2.7 (sign-off)
     - 0
     - 30,494 minimum-area markers on M2 and others (sign-off)
     - not read
   * - ``release_5``, top, second ECO (record ``release_5.rst``)
     - c499328
     - ECO stage again from the same final database: 4 port registers' gates moved, ECO route 28,370, 4,892, 3,683, 151 and 0 in 1 h 46 min; SIGNOFF PASS with ``--record`` (29 checks) and with ``--release`` (30 checks); own checks 9 of 11 (partial load 58.5%, ``clock-classes`` 98.9 ps)
     - +13.9 (sign-off)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0
     - 9,458 (23.6%)
   * - ``release_6`` (record ``release_6.rst``, section 3)
     - 46a16d2
     - tile to views and top to its clock tree from a clean clone (arrivals equal to trial 3's); stopped by the end of the session during the top's route, logs lost with the machine
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``release_7`` (record ``release_7.rst``)
     - d490d81
     - tile to views, SIGNOFF PASS (28 checks), own checks 12 of 12; top to its final stage from a clean clone (clock stage's arrivals equal to trial 3's, route markers by pass 27,775, 4,622, 3,656, 118, 5 and 0 in 1 h 48 min); stopped by the end of the session during the ECO stage, logs lost with the machine
     - -1.22 (global route, flow's view)
     - not read
     - -9.50 (global route, flow's view)
     - 0
     - 0 (router)
     - not read
   * - ``release_8`` (record ``release_8.rst``)
     - cc1fd6c
     - ``make signoff NUM_CORES=12`` from an empty build folder, flow of d490d81: tile to views, SIGNOFF PASS (28 checks), own checks 12 of 12; top to its global route (clock stage's arrivals equal to release_7's; sink classes 49.4 ps apart with global-route parasitics); stopped 6 minutes into the top's detailed route, which could not end in the session, and goes on from that marker
     - -1.22 (global route, flow's view)
     - not read
     - -9.50 (global route, flow's view)
     - 0
     - not run
     - not read
   * - clock-stage trials on ``release_8``'s placement (record ``release_8.rst``, section 5)
     - cc1fd6c and trial edits
     - clock tree without repair: every measurement on global-route parasitics (stopped before its first delay round, incremental global route about 18 minutes a step on one thread); clock wires limited to 60 um (rounds did not settle, classes 82.8 ps apart at the stage); a global route of ``release_8``'s clock-stage database with clock nets on M5 to M7 (82.7 ps apart, 50.1 ps on the platform's M4 to M7)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - clock-stage trials 1 to 4 on ``release_5``'s placement (record ``release_6.rst``, section 2)
     - 919fe91 and trial edits
     - clock tree without repair; gated and ungated ``core_clk`` flops 38.6, 55.7, 40.2 and 51.6 ps apart at the stage (97.9 ps in ``release_5``); trial 3 is 919fe91
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - ``emtf_tile_eco``
     - 3b0dd41
     - ECO on the database of ``emtf_tile_4``, route stopped at 15 GB in its second pass
     - +19.8 (before the ECO)
     - 0
     - +4.9 before, +10.0 after repair (repair's estimate)
     - not run
     - 2,260 at 60% of pass 2
     - 5,228 and 74 new cells
   * - ``emtf_tile_eco_2``
     - 7f04883
     - ECO on the database of ``emtf_tile_4`` (74 cells); every route stopped on DRT-1231, the last two in pass 2 at different nets; not routed
     - +19.8 (before the ECO)
     - 0
     - +4.9 before, +10.0 after repair (repair's estimate)
     - not run
     - 873 after pass 1
     - 5,228 and 74 new cells
   * - ``emtf_tile_eco_3``
     - 4a35557
     - ECO on the database of ``emtf_tile_4`` (74 cells), routed from the guides in a session of its own, clean after pass 7; GDS; slack, electrical, routing and clocks pass (``so_eco``)
     - +14.8 (sign-off)
     - 0
     - +8.7 (sign-off)
     - not run
     - 0
     - 5,228 and 74 new cells
   * - ``emtf_tile_signoff_1`` (record of that name)
     - d7bb708
     - whole sign-off configuration on the database of ``emtf_tile_3``
     - -2.9
     - -9.9
     - +5.4
     - not run
     - 68 rule markers, 149 shorts
     - 5,173 cells
   * - ``tile.s5`` (record ``emtf_tile_4.rst``, section 7)
     - 7703508
     - whole sign-off configuration on the database of ``emtf_tile_4``
     - +19.8
     - 0
     - +4.9
     - 0
     - 0
     - 5,228 cells
   * - ``tile.s7`` (record ``emtf_tile_4.rst``, section 7)
     - e1ab156
     - whole sign-off configuration on the database of ``emtf_tile_4`` again, SIGNOFF PASS
     - +19.8
     - 0
     - +4.9
     - 0
     - 0
     - 5,228 cells
   * - ``tile.s6`` (record ``emtf_tile_4.rst``, section 7)
     - 62872df
     - whole sign-off configuration on the database of ``emtf_tile_4``, SIGNOFF PASS
     - +19.8
     - 0
     - +4.9
     - 0
     - 0
     - 5,228 cells
   * - clock-stage trials on run 7's placement (record ``emtf_top_8.rst``, sections 2 and 5)
     - 3d91695, 62872df, dbfcf10
     - clock stage only; the output gate one level up left its registers 80 ps late, on the port's net on target; SRAM groups on BUFx12
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - clock-stage trials A, B and C on run 10's placement (record ``emtf_top_10_trials.rst``)
     - 53cacf7 with the kit's hold buffers allowed in the clock stage
     - clock stage only; A: 2,854 hold buffers at a 15 ps margin, B: 919 at 6 ps (run 10: 4,357); C: gate tolerance 20 ps, gated and ungated span 62.5 ps (run 10: 58.1)
     - -0.2 (B, placement parasitics)
     - not read
     - +2.8 (B, placement parasitics)
     - not run
     - not run
     - not read
   * - all three fixes, ``3_place`` (record ``emtf_top_gatesim.rst``)
     - 59f4f7f with the three fixes
     - placement of the frozen RTL rebuilt; sign-off's rtl (pass) and gatesim (22 of 22) only
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - grid on run 5's layout (record ``emtf_top_grid.rst``)
     - 6573690
     - run 5's final database with its grid drawn again; own IR check only (1.13% / 1.05%)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - ``cts7`` (record ``power_ratio.rst``)
     - f42c8df
     - run 7's clock-stage database; power script only (partial 57.7%, idle 10.7%)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - ``tile_p8`` (record *Tile size and patterns*)
     - 13f0ba4
     - placement, eight patterns, ideal clock
     - +61.7
     - 0
     - not read
     - not run
     - not run
     - not read
   * - ``tile_p6`` (record *Tile size and patterns*)
     - 13f0ba4
     - placement, six patterns, ideal clock
     - +71.5
     - 0
     - not read
     - not run
     - not run
     - not read
   * - ``power_v3_tile`` (record *Idle and partial-load power ratios*)
     - bd94d86
     - placement, ideal clock
     - +83.4
     - 0
     - not read
     - not run
     - not run
     - not read
   * - ``top_trial`` (record *Top size of own cells*)
     - 9415338
     - global placement and resizing, ideal clocks
     - +7.1
     - 0
     - not read
     - not run
     - not run
     - not read

2 Records
=========

The following records give the cause and fix of each run that changed the flow.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Record
     - Subject
   * - ``emtf_tile_1.rst``
     - 5,492 hold buffers on scan hops between clock gates; chains kept by gate
   * - ``emtf_tile_2.rst``
     - global route met with 1,737 hold buffers; detailed route lost to memory
   * - ``emtf_tile_3.rst``
     - six-pattern tile to GDS; full routes lost to memory, capped route left 3,295 markers
   * - ``emtf_top_1.rst``
     - tile and SRAM clock pins held off the tree builder; root gates hung by arrival
   * - ``emtf_top_2.rst``
     - reduced RTL to detailed route; macros on their pin tracks; no repair at global route; route stopped for memory
   * - ``emtf_top_3.rst``
     - placement of the fixed flow meets setup with ideal clocks
   * - ``emtf_top_4.rst``
     - views of the tile's clock-tree database; hold repair at the tree stops at the buffer limit
   * - ``emtf_tile_4.rst``
     - frozen RTL to GDS with a full route in 56 minutes; strobe budget of 35%; whole sign-off passes
   * - ``emtf_top_5.rst``
     - first top layout to GDS with the tree unrepaired and one routing pass; whole sign-off run
   * - ``emtf_top_6.rst``
     - clock stage brought to one target per clock, trials on run 4's placement and run 6; hold repair stalled on an overshot delay
   * - ``emtf_top_7.rst``
     - the designed tree and every closure change, routed clean to GDS, with its sign-off run
   * - ``emtf_top_gatesim.rst``
     - cause of the gate-level and RTL mismatch of run 5's final netlist
   * - ``emtf_top_grid.rst``
     - the top's grid strengthened over the SRAMs and the spine
   * - ``power_ratio.rst``
     - partial-load and idle power ratios of run 7's netlists, causes and levers
   * - ``emtf_tile_eco.rst``
     - ECO stage on the signed-off tile, tested on a deliberate hold miss: 74 cells; routes around the old wires stopped on DRT-1231, the whole tile routed clean from the guides in a session of its own; not applied, since the final tile needs no ECO
   * - ``emtf_top_eco.rst``
     - ECO stage on run 7: clock edits, slew, setup and hold repair, grid around the image SRAMs; routes around old wires stopped on DRT-1231, the whole top routed again from guides
   * - ``emtf_top_13.rst``
     - gated and ungated clock sinks 57.6 ps apart on release run 2's final layout, traced to the slot gates; clock-stage trials; the chosen rule routed, 40.8 ps apart, but flat hold missed into the latest tile, so reverted
   * - ``emtf_top_14.rst``
     - why the flow read hold at the tiles' inputs 22 ps better than flat timing; run 13's clock rule with a hold margin there, through route and ECO; whole sign-off run and own checks on the final layout; a router patch against a supply via stack, and the ECO step that removes such stacks
   * - ``release_3.rst``
     - first part of release run 3 (fdf0c34): tile signed off, top through a route byte-identical to run 14's, stopped before its ECO stage
   * - ``release_4.rst``
     - release run 4, the RTL of a89b871: tile signed off again, top through its route and the ECO's repair session, ECO route unfinished in two sessions
   * - ``release_5.rst``
     - release run 5, ``make signoff`` of b324a52 from an empty build folder: tile signed off with and without ``--release``; the top's first sign-off failed on three faults of its ECO stage, mended in c499328, whose ECO stage then ran again, and the top signed off with and without ``--release``
   * - ``release_6.rst``
     - the top's clock stage left gated and ungated flops 98.9 ps apart because late gates took delay buffers' nets; four clock-stage trials on release run 5's placement; release run 6 of the mended stage
   * - ``release_7.rst``
     - release run 7, ``make signoff`` of d490d81 from an empty build folder: tile signed off again, top to its final stage with the mended clock stage, stopped during the ECO stage
   * - ``release_8.rst``
     - release run 8, ``make signoff`` of cc1fd6c (the flow of d490d81) from an empty build folder: tile signed off again, top to its global route; the classes' spread at global route traced to the trunk's third-level nets; clock-stage trials on global-route parasitics (stopped) and with 60 um clock wires (no mend)
   * - ``emtf_tile_signoff_1.rst``
     - first full sign-off run of the tile on the capped route: 19 checks pass
