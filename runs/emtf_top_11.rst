=====================================================================
emtf_top run 11: repair margins at the tile's model, the kit's hold buffers
=====================================================================

1 Run
=====

Run 11 is a validation run of the flow changes made after release run 1
(``runs/release_1.rst``), whose own flat timing failed. It ran in a copy of
release run 1's build folder, with the files of commit d8e2d63, on twelve
threads, the thread count of ``make signoff NUM_CORES=12``:

- the tile was not rebuilt: its routed database and its sign-off run are
  release run 1's, and its views were written again by the new
  ``flow/emtf_tile/views.tcl``;
- the top's synthesis is release run 1's, whose stage key is equal at
  d8e2d63; floorplan, placement, clock tree, global route, detailed route,
  finish, ECO stage and views ran anew, since the tile's timing model is an
  input of the floorplan stage;
- then the whole sign-off configuration of the top ran, and the project's
  own checks of the top (``scripts/checks.sh top``).

Since every stage of the flow has given the same result at a fixed thread
count, a ``make signoff NUM_CORES=12`` from a clean checkout of d8e2d63 is
expected to rebuild this run's layout of both levels; that was not run.

The changes against release run 1 are the following.

- The tile's timing model gives each output a second clock-to-output arc,
  the latest arc's tables less the port's spread between its latest and its
  earliest path, so that its earliest arcs follow the layout (2fe3cf3). The
  model of release run 1 gave the earliest ``cand_`` arc 24.8 ps late at SS.
- The tile's timing model carries a 150 ps input transition limit on every
  input but the clock (9995749), and the top's clock, global-route and ECO
  stages raise the setup uncertainty at each tile's clock pin by 60 ps and
  the hold uncertainty at the candidate registers beside each tile by 10 ps
  (``flow/emtf_top/model_margins.tcl``, 9995749, 2fe3cf3, d8e2d63). Release
  run 1's flat timing read setup 63 ps worse than the model behind a tile
  input reached with a 164 ps edge.
- Hold repair after the tree may use the kit's hold buffers HB3xp67 and
  HB4xp67, at a 6 ps margin instead of 15 ps (9995749), as in trial B of
  ``runs/emtf_top_10_trials.rst``.

Two earlier starts decided nothing: a ``make signoff NUM_CORES=12`` in a
clean clone of 9995749 was stopped during the tile's synthesis, and a first
start of this run's folder at 9995749 was stopped in the top's floorplan,
both to take in the model's earliest arcs (2fe3cf3) first.

A first start of the clock stage stopped on the margin script's count of
candidate registers (376 found, 400 assumed, since synthesis keeps 46 of the
49 data bits of each); d8e2d63 mended the check, and the clock stage ran
again from the same placement.

2 Tile views
============

The tile's views of release run 1's routed database, written again, pass
the comparison of model and layout at both corners (``make
compare-views``; 3 passed, 0 failed), where release run 1's failed at SS.
The figures are in ``doc/integration.rst`` section 2.4. The view script's
log reads:

.. code-block:: text

   [INFO FLW-0916] earliest arcs on 176 outputs, largest spread 28.1 ps      (slow)
   [INFO FLW-0916] earliest arcs on 176 outputs, largest spread 16.2 ps      (fast)
   [INFO FLW-0913] transition limit of 150 ps on 242 input pins and buses of the model

Sign-off's slack check on release run 1's top with these views
(``--only slack``) read hold -1.4 ps at SS from ``u_tile_2/cand_data[41]``
into ``g_cand[2].data_q[41]``, where it had read the path as met with the
old views; flat timing had read it at -9.6 ps.

3 Floorplan and placement
=========================

The tile's input transition limit adds work to the repairs ahead of the
tree. The floorplan's repair found 883 slew misses and inserted 3,027
buffers (release run 1: 475 and 2,311); the repair after placement found
217 slew misses and inserted 414 buffers (86 and 486).

4 Clock tree and repair
=======================

The clock stage's figures at SS with placement parasitics, before timing
repair:

.. code-block:: text

   [INFO FLW-0931] round 4: targets 506.6 and 415.0 ps, 13 delay buffers at flops, 47 at gates, 4 root gates moved
   [INFO FLW-0934] core_clk ungated flops: 184, 495.1 to 513.0 ps, median 500.1 ps
   [INFO FLW-0934] core_clk gated flops: 10143, 492.7 to 544.9 ps, median 509.4 ps
   [INFO FLW-0934] link_clk ungated flops: 353, 395.2 to 422.5 ps, median 414.8 ps
   [INFO FLW-0934] link_clk gated flops: 637, 404.9 to 440.9 ps, median 415.0 ps
   [INFO FLW-0985] model margins: setup uncertainty 85 ps at 8 tile clock pins, hold uncertainty 18 ps at 376 cand_ capture registers

The ``core_clk`` flops span 492.7 to 544.9 ps, 52.2 ps from the earliest to
the latest sink (release run 1: 517.7 to 580.3 ps, 59.8 ps over both
classes; goal 50 ps). The placement differs from release run 1's, so this
gain is not the work of a clock-stage change.

Setup repair after the tree found 215 endpoints and ended at +0.1 ps on
``u_tile_4/hit_tile[5]`` (in the view with the margins). Hold repair found
1,072 endpoints and inserted 1,100 hold buffers, ending at +6.0 ps without
RSZ-0060 (release run 1: 2,658 endpoints and 4,293 buffers; goal under
2,000).

5 Global route
==============

Global route had no overflow on any layer (M2 24.3%, M4 24.8% used). In the
view with the margins, setup read -65.9 ps and hold -19.4 ps before repair,
with 47 slew misses. Repair mended 619 slew misses with 631 buffers, setup
on 585 endpoints (231 buffers, 1,165 cells resized, 20 cloned; RSZ-0062 for
the 20 ps margin, the worst at ``u_pt_net/g_lane[0].acc[18]``) and hold with
231 buffers. The stage ended at -0.9 ps of setup (one endpoint) and +5.1 ps
of hold (release run 1: +7.0 and +5.8 ps), and detailed route was started
from there.

6 Detailed route and ECO stage
==============================

Detailed route ended with no marker after six passes (28,657, 4,920, 3,745,
145, 2 and 0 markers) in 1 h 35 min at a peak of 23.7 GB (release run 1:
eight passes, 1 h 26 min, 23.2 GB).

The ECO stage read the routed database at -0.0 ps of setup and +1.2 ps of
hold in the flow's view, which holds the margins of section 1. Flavour
swaps (18) took them to +5.6 and +3.7 ps. Two tile inputs stayed over the
model's 150 ps transition limit, ``u_tile_4/halo_lo_in[45]`` at 163.6 ps and
``[47]`` at 161.2 ps, which no flavour swap mends, since a tile output
drives them. So the stage repaired the database (4 buffers on 9 nets, 27
cells new or resized) and routed the whole top again from its guides:
six passes (28,264, 4,994, 3,686, 161, 6 and 0 markers) in 1 h 35 min at a
peak of 24.2 GB. On the routed ECO database the flow read +11.0 ps of setup,
+3.9 ps of hold and 3 slew misses.

.. code-block:: text

   [INFO FLW-0940] eco start: setup -0.0 ps, hold 1.2 ps, setup TNS -0.0 ps
   [INFO FLW-0952] eco: slew round 2, 0 swaps, 2 pins over
   [INFO FLW-0960] eco: 27 cells new or resized, 20 flavour swaps
   [INFO FLW-0964] eco: route ended with 0 router markers
   [INFO FLW-0948] eco: routed ECO database, setup 11.0 ps, hold 3.9 ps
   [INFO FLW-0953] eco: 3 slew and 0 load misses on the routed ECO database

The ECO's route moved the halo nets between ``u_tile_3`` and ``u_tile_4``
again, so other bits of the same bus came out over the limit. The repairs
at global route keep slews 40% inside the limits; the routed halo nets
between those two tiles exceeded the estimate by more than that, for a
reason not traced.

7 Sign-off
==========

The whole sign-off configuration of the top ran on the ECO database
(``build/signoff/emtf_top`` of the run's folder, twelve threads, beside the
own checks). Setup and hold pass at every mode and corner (+11.0 ps of setup
at SS, +0.8 ps of hold at FF, +1.5 ps at SS), as do the logic, layout,
routing, LVS, IR, power and bench checks. Two checks fail:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 132 s
           fail slew/func/SS: 3 pins over; worst u_tile_4/halo_lo_in[47] 0.1866 ns (at most 0.15), u_tile_4/halo_lo_in[41] 0.1565 ns (at most 0.15)
           fail slew/func/TT: 1 pins over; worst u_tile_4/halo_lo_in[47] 0.1587 ns (at most 0.15)
   FAIL  clocks       14 of 16 items passed, 452 s
           fail slew/func/TT: 71.843 ps (at most 60), u_ring_ctl/u_release_sync/meta[0]$_DFF_P_/CLK; 1 of 11308 pins over

- The slew misses are the tile model's new input transition limit (150 ps)
  at three bits of the halo bus from ``u_tile_3`` into ``u_tile_4``
  (section 6). Sign-off judges a Liberty pin limit as the flow does.
- The clock slew miss is one sink, the first stage of the ring's release
  synchronizer, at 71.8 ps at TT against 60 ps (release run 1: 55.5 ps
  worst). Read on the ECO database, the flop sits at x = 127.5 um on the
  ``link_clk`` leaf net ``clknet_leaf_32_link_clk``, whose BUFx12 driver
  stands at x = 254.7 um beside its other three sinks (an INVx13 clock load
  and two flops of ``u_track_tx`` at x = 317 um), so 127 um of wire
  (32.2 fF) hangs on that leaf. The tree builder put the sink there; the
  ECO stage moves far sinks of the clock stage's delay-buffer nets only, not
  of the builder's leaf nets.

The verdict and the other main figures:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 134 s
   PASS  ir           2 of 2 items passed, 687 s
   PASS  lvs          7 of 7 items passed, 702 s
   PASS  mutants      2 of 2 items passed, 1567 s
   PASS  drc          3 of 3 items passed, 1720 s
   SIGNOFF FAIL emtf_top (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Its figures (``report.json`` of the run): static drop 1.37% (9.6 mV) on the
worse rail, DRC 0 violations (458,929 markers in the rules that stock
blocks also break), port register skew 37.0 ps, clock slew 71.8 ps at TT,
cell area 9,335.7 um2, 59,779 placed cells, utilization 73.9%, power
86.5 mW in sign-off's workload. So run 11 is not signed off.

8 Own checks
============

The top's own checks ran on the run's final netlists and on the parasitics
of its sign-off run, beside the sign-off run, with the tile's netlist and
parasitics from release run 1's tile sign-off. Scan shift passes through all
51 chains (52,680 scan flops, 11,432 shift cycles), the four-state reset and
utilization pass, and flat timing of both levels passes in every mode and
corner, where release run 1's failed:

.. code-block:: text

   pass: setup func SS: worst slack 0.011 ns
   pass: hold func SS: worst slack 0.020 ns
   pass: setup shift SS: worst slack 5.675 ns
   pass: hold shift SS: worst slack 0.022 ns
   pass: hold func FF: worst slack 0.001 ns
   pass: hold shift FF: worst slack 0.005 ns
   === flat-timing: pass (475 s)

Flat timing's worst setup equals sign-off's (+11.0 ps), where release
run 1's read 29 ps less than sign-off's, and its worst hold at FF (+1 ps)
is about sign-off's (+0.8 ps).

The power step had read the full and partial workloads when this record was
written, and its idle workload, the drop at 1.25 times full load and the
step's verdict had not finished. Its figures so far, in mW at TT:

.. code-block:: text

   figure: full load standard-cell power 60.706 mW, SRAMs enabled in 2008 of 2130 core cycles
   figure: partial load standard-cell power 35.242 mW, SRAMs enabled in 1987 of 2130 core cycles
   pass: full load IR maps of the top, tiles in place (estimate): VDD 0.49%, VSS 0.47% (share 1.8% at full load)
   pass: full load IR maps of u_tile_7: VDD 0.37%, VSS 0.32% (share 0.6% at full load)

Partial load is 58.1% of full load (release run 1: 58.1%), so the ratio
stays missed.

The picture ``runs/emtf_top_11.png`` is the run's final GDS after the ECO
stage, drawn by ``flow/common/picture.py`` at 600 pixels wide with the
tile's abstract and the SRAMs' LEF. ``u_tile_3`` stands at the east end of
the upper row and ``u_tile_4`` below it, so the halo bus between them
crosses the spine beside the weight SRAM.

9 Open after run 11
===================

- Tile input edges: the halo bus between ``u_tile_3`` and ``u_tile_4``
  needs slew margin that lasts through the routes; the repairs at global
  route keep 40% inside the limit, and the routed edges came out up to 24%
  over it.
- Clock slew: a far sink of a tree builder's leaf net needs the move that
  the ECO stage already makes for the clock stage's delay-buffer nets.
- The ECO stage's second whole route makes a clean ``make signoff`` about
  1 h 35 min longer than release run 1's (5 h 8 min).
