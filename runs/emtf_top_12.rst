=====================================================================
emtf_top run 12: tile inputs buffered at global route, far leaf flops
=====================================================================

1 Run
=====

Run 12 is a validation run of the flow changes made for run 11's two
sign-off misses (``runs/emtf_top_11.rst`` section 7). It ran in a folder
holding run 11's build of the tile and of the top up to placement, with the
files of commit e4fb3a7, on twelve threads:

- the tile was not rebuilt: its routed database, its views and its sign-off
  run are those of run 11 (release run 1's tile, views written again at
  d8e2d63);
- the top's synthesis, floorplan and placement are run 11's, whose stage
  keys are equal at e4fb3a7; the clock tree, global route, detailed route,
  finish, ECO stage and views ran anew;
- then the whole sign-off configuration of the top ran, and the project's
  own checks of the top (``scripts/checks.sh top``).

It is not one ``make signoff`` run.

The changes against run 11 are the following.

- The clock stage moves a flop that lies more than 40 um from its leaf
  net's driver and from every other sink of that leaf to the leaf of the
  same tree with the nearest pin (3f6dccf). On run 11's clock-stage
  database one flop qualified, the ``link_clk`` synchronizer flop that
  failed sign-off's clock slew check.
- The global-route stage gives every tile input whose driver stands more
  than 60 um away a buffer of its own (``BUFx4f``) 10 um from the pin,
  ahead of its repairs (3f6dccf). On run 11 the tile inputs driven from
  86 to 125 um away read up to 92 ps more transition once routed and
  extracted than global route estimated (``u_tile_4/halo_lo_in[45]``:
  73.7 ps estimated, 165.7 ps routed; in its extracted net the 25 fF of
  coupling to two neighbouring halo wires sits at the far end of one
  2.3 kohm segment).
- The setup margin at the tiles' clock pins went from 60 to 25 ps, with a
  report after each repair of tile inputs whose edge would cost more than
  their slack and the margin allow (e4fb3a7).

A first start at 3f6dccf, with the 60 ps margin, ended global route at
-29.9 ps in the flow's view on ``u_tile_4/hit_valid[3]``, behind a new
buffer with a 15 ps edge: the margin for a 150 ps edge was counted on top
of the buffer that removed the edge. On that database every tile input
with less than 200 ps of slack had an edge of 23 ps or less, and the
largest edges (112 ps, halo bits driven by the neighbouring tile) had over
200 ps of slack, which is the ground for the 25 ps margin. That start was
stopped in its first detailed-route pass, and the run began again from the
clock stage at e4fb3a7.

2 Clock tree and repair
=======================

The far-flop step moved the one flop it found:

.. code-block:: text

   [INFO FLW-0937] u_ring_ctl/u_release_sync/meta\[0\]$_DFF_P_/CLK moves from clknet_leaf_32_link_clk (129.1 um from its next pin) to clknet_leaf_7_link_clk (2.9 um)
   [INFO FLW-0939] 1 far flops moved to a nearer leaf
   [INFO FLW-0934] core_clk ungated flops: 184, 495.1 to 513.0 ps, median 500.1 ps
   [INFO FLW-0934] core_clk gated flops: 10143, 492.7 to 544.9 ps, median 509.4 ps
   [INFO FLW-0934] link_clk ungated flops: 353, 402.9 to 421.4 ps, median 414.8 ps
   [INFO FLW-0934] link_clk gated flops: 637, 404.9 to 440.9 ps, median 415.0 ps

The ``core_clk`` flops span 52.2 ps, as in run 11 (goal 50 ps). Setup
repair after the tree found 206 endpoints; hold repair found 1,070 and
inserted 1,098 hold buffers without RSZ-0060 (run 11: 1,100; goal under
2,000). The stage took 12 min.

3 Global route
==============

Global route had no overflow on any layer (M2 24.3%, M4 24.8% used). The
stage read setup at -55.4 ps and hold at -8.6 ps in the flow's view before
repair, with 32 slew misses. It buffered 322 tile inputs beside their pins,
then mended 524 slew misses with 525 buffers (0 left), repaired setup on
599 endpoints (RSZ-0062 for the 20 ps margin) and hold with 146 buffers.
It ended at -14.1 ps of setup (TNS -47.5 ps) and +4.7 ps of hold in the
flow's view, where the tile inputs carry the 25 ps margin:

.. code-block:: text

   [INFO FLW-0972] grt: 322 tile inputs buffered beside the pin
   [INFO FLW-0971] grt: 0 slew and 0 load misses after repair_design
   [INFO FLW-0986] grt: 0 tile inputs with an edge that costs more than slack and margin; least left 1.1 ps at u_tile_4/hit_valid[0] (edge 25.4 ps, slack -14.1 ps)

The worst paths run from the replay's second bus copy
(``u_replay/g_bus_copy[1]``, placed at x = 117 um beside the SRAMs) to the
hit inputs of ``u_tile_4`` at x = 428 um, about 370 ps of data path. The
stage took 17 min 43 s. Detailed route was started from there, at 1.7% of
the period in the flow's view and +10.9 ps without the margin.

4 Detailed route and ECO stage
==============================

Detailed route ended with no marker after eight passes (28,063, 4,687,
3,718, 142, 8, 7, 7 and 0 markers) in 1 h 40 min 52 s at a peak of 24.0 GB.

The ECO stage read the routed database at -20.7 ps of setup and -2.2 ps of
hold in the flow's view. Flavour swaps (26 for setup, 7 for hold) took them
to +5.2 and +3.3 ps with no slew or load miss, so no net changed and the
routed wires stood; there was no second route:

.. code-block:: text

   [INFO FLW-0940] eco start: setup -20.7 ps, hold -2.2 ps, setup TNS -22.3 ps
   [INFO FLW-0940] eco after flavour swaps: setup 5.2 ps, hold 3.3 ps, setup TNS 0.0 ps
   [INFO FLW-0947] eco: no timing, slew or load miss, no repair
   [INFO FLW-0986] eco: 0 tile inputs with an edge that costs more than slack and margin; least left 21.6 ps at u_tile_3/hit_valid[0] (edge 22.3 ps, slack 5.2 ps)
   [INFO FLW-0968] eco: no net changed, the routed wires stand
   [INFO FLW-0953] eco: 0 slew and 0 load misses on the routed ECO database

5 Sign-off
==========

The whole sign-off configuration of the top ran on the ECO database
(``build/signoff/emtf_top`` of the run's folder, twelve threads). The
electrical and clock checks that run 11 failed pass: no tile input over the
model's 150 ps limit, and clock slew 45.2 ps at TT (limit 60 ps; run 11:
71.8 ps). Setup passes at every mode and corner (+9.4 ps at SS). Four
checks fail:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 160 s
           fail hold/func/SS: -4.5e-05 ns (at least 0), scan_in[47] to u_pt_net/g_lane[1].g_hidden[7].hidden_q[11]$_DFF_P_/SI; 1 of 25096 endpoints miss, by 4.5e-05 ns in all
           fail hold/shift/SS: -4.5e-05 ns (at least 0), scan_in[47] to u_pt_net/g_lane[1].g_hidden[7].hidden_q[11]$_DFF_P_/SI; 1 of 25096 endpoints miss, by 4.5e-05 ns in all
   FAIL  routing      5 of 6 items passed, 1117 s
           fail rules/Corner_Spacing/M3: 1 in build/signoff/emtf_top/routing/violations.txt: hit_row[33] and net15362 at 166.491 111.210 um
   FAIL  levels       0 of 1 items passed, 0 s
           fail emtf_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 53.47, recorded as 86.034 (within 1.72)
   SIGNOFF FAIL emtf_top (not signed off): 26 passed; failed: routing, slack, levels, record; not applicable: frozen, antenna, rebuilt, faults

- Hold: one scan input path misses by 0.05 ps at SS. The flow's view of the
  same database read it at +3.3 ps. Both count the port's budget from the
  register nearest the mean clock arrival: sign-off, one corner loaded,
  takes ``u_pt_net/g_view[0].word_q[20]`` at 429.6 ps, and the flow, with
  the slow and fast corners loaded at once, takes
  ``u_pt_net/g_lane[0].product_high[21]`` at 432.9 ps. The data path and
  the capture clock are equal in both reports. 39fbe71 makes the flow's
  constraints hold 10 ps inside the port budgets: on this database that
  reads the path at -6.7 ps at SS and 11 input ports below 0 at FF, for
  hold repair to mend. That change has not run through a layout.
- Routing: the router's checker, run afresh by sign-off, finds one Corner
  Spacing marker on M3 between ``hit_row[33]`` and ``net15362``, which the
  router's own count at the end of detailed route (0) did not hold. The
  same check on the router's output (``5_2_route.odb``, a box around the
  place) shows it too, so it comes from detailed route, not from a later
  stage. Runs 10 and 11 and release run 1 passed this check.
- Levels and record: this run's folder had no sign-off run of the tile, so
  sign-off found no judgement of the tile's GDS, and the top's power left
  out the tile's share (53.5 mW against 86.0 mW recorded). Section 6 gives
  these checks run again with run 11's tile sign-off in place.

Its other figures (``report.json`` of the run): static drop 1.34% (9.4 mV)
on the worse rail, DRC 0 violations (456,189 markers in the rules that
stock blocks also break), port register skew 32.2 ps, clock skew 57.3 ps,
cell area 9,339.0 um2, 59,878 placed cells, utilization 73.9%, mutants 26
of 30 and control 100%.

6 Levels, record and own checks
===============================

With run 11's tile sign-off run copied into the run's folder, sign-off's
power, levels and record checks ran again on the same database (``--only
power,levels,record``, into ``build/signoff/emtf_top.plr``):

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       2 of 2 items passed, 0 s
   figures: power_mw=86.512
   SIGNOFF PARTIAL emtf_top (not signed off): 3 passed; not run: lock, design, bench, ...

So of the whole run's four failed checks, slack and routing stand.

The top's own checks ran on the run's final netlists and on the parasitics
of its sign-off run, with the tile's netlist and parasitics from run 11's
tile sign-off. Scan shift passes through all 51 chains (52,680 scan flops,
11,432 shift cycles), the four-state reset and utilization pass, and flat
timing of both levels passes in every mode and corner:

.. code-block:: text

   pass: setup func SS: worst slack 0.006 ns
   pass: hold func SS: worst slack 0.014 ns
   pass: setup shift SS: worst slack 5.664 ns
   pass: hold shift SS: worst slack 0.023 ns
   pass: hold func FF: worst slack 0.001 ns
   pass: hold shift FF: worst slack 0.004 ns
   === flat-timing: pass (475 s)

Flat timing's worst setup (+6 ps) is 3.4 ps below sign-off's (+9.4 ps),
which times the tiles by their model; run 11 read both at +11.0 ps. The
25 ps setup margin at the tiles' model therefore left +6 ps in flat timing
on this layout. Flat timing reads hold at SS at +14 ps, where sign-off's
port path misses by 0.05 ps (section 5).

The power step ran to its end (2,978 s). It fails only on the partial-load
ratio, as on every run since run 7; its figures, in mW at TT:

.. code-block:: text

   figure: full load standard-cell power 60.717 mW, SRAMs enabled in 2008 of 2130 core cycles
   figure: partial load standard-cell power 35.248 mW, SRAMs enabled in 1987 of 2130 core cycles
   figure: idle load standard-cell power 7.117 mW, SRAMs enabled in 0 of 780 core cycles
   pass: VDD drop at 1.25 times full load 1.08% (top 0.62%, tile 0.46%), at most 3% (estimate: the top's map takes the tiles' power at their abstracts)
   pass: VSS drop at 1.25 times full load 0.98% (top 0.58%, tile 0.40%), at most 3% (estimate: the top's map takes the tiles' power at their abstracts)
   pass: idle standard-cell power 11.7% of full load, at most 15%
   FAIL: partial standard-cell power 58.1% of full load, at most 40%
   power_checks: 22 passed, 1 failed
   checks: 7 passed, 1 failed

The tile-input buffers and the far-flop move left full and partial power
within 0.02 mW of run 11 (60.706 and 35.242 mW).

The picture ``runs/emtf_top_12.png`` is the run's final GDS after the ECO
stage, drawn by ``flow/common/picture.py`` at 600 pixels wide with the
tile's abstract and the SRAMs' LEF.

7 Open after run 12
===================

- The port hold margin (39fbe71) has not run through a layout, and the flow
  has no repair of markers that the router's count leaves. One trial, the
  wire of ``net15362`` destroyed on the ECO stage's placed database and the
  router run again with every other wire kept, spent about 30 min in the
  router's first pass, which ended at 2,105 markers; its second pass ended
  at 2,096, and the trial was stopped there. A marker repair by a partial
  route costs about as much as the whole route.
- The ``core_clk`` span between gated and ungated flops is 52.2 ps (goal
  50 ps).
