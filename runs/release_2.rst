==============================================
Release run 2: make signoff from a clean clone
==============================================

1 Run
=====

Release run ``release_2`` is one ``make signoff NUM_CORES=12`` in a fresh
clone of commit 61459d2, with an empty build folder. It rebuilt the tile and
the top from RTL to GDS, the top's ECO stage included, built the hand-off
views of both levels, ran the whole sign-off configuration of each level and
then the project's own checks of each level. Every stage of the flow ran on
twelve threads. The tile's sign-off and checks ran beside the top's flow
from synthesis to global route, as the Makefile arranges. Commit 61459d2
holds the flow of validation run ``emtf_top_12`` (e4fb3a7) and the ports'
hold margin in the flow's constraints (39fbe71, 61459d2). The run started
at 15:14 and ended at 20:25 (5 h 11 min), with ``make signoff`` ending in an
error because the top's own checks fail the partial-load ratio (section
3.3).

The stage times are given below, read from the flow's logs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Tile
     - Top
     - Peak memory (top)
   * - synthesis, floorplan and placement
     - 10 min
     - 15 min
     - 3.1 GB
   * - clock tree and repair
     - 2 min 29 s
     - 11 min 31 s
     - 2.0 GB
   * - global route and repair
     - 4 min 1 s
     - 17 min 19 s
     - 3.2 GB
   * - detailed route
     - 33 min 59 s
     - 1 h 32 min
     - 23.1 GB
   * - fill, report and GDS
     - 3 min
     - 6 min
     -
   * - ECO stage
     - none
     - 9 min (three sessions, report and GDS)
     -
   * - views
     - 2 min
     - 2 min
     -
   * - whole sign-off run
     - 8 min
     - 25 min
     -
   * - own checks
     - 3 min 30 s
     - 1 h 12 min (power step 46 min)
     -

2 Tile
======

The tile routed with no marker. Its whole sign-off run
(``build/signoff/emtf_tile`` of the run, about 8 minutes) gives SIGNOFF PASS
with 28 checks, and its own checks pass 12 of 12. Its figures equal those of
release run ``release_1`` to the last digit read (setup +10.639 ps at SS,
hold +0.865 ps at FF, 4.130 mW, 5,237.4 um2 of cells), since the tile's RTL,
constraints and flow settings did not change between the two commits.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - ``release_2``
   * - setup slack at SS
     - +10.6 ps
   * - hold slack at FF (at SS)
     - +0.9 ps (+23.9 ps)
   * - clock slew at TT
     - 27.0 ps
   * - clock insertion at SS, own check against the model
     - 259.6 to 337.1 ps; 337.1 ps in the model
   * - static drop at full load
     - 0.29%
   * - cell area, utilization
     - 5,237.4 um2, 58.5% (starting utilization 53.9%)
   * - power in sign-off's workload
     - 4.130 mW
   * - mutants, all and control
     - 30 of 30, 18 of 20 (survivors 97 and 101)

.. code-block:: text

   SIGNOFF PASS emtf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   checks: 12 passed, 0 failed

``signoff run signoff/emtf_tile.toml --release`` on the run's results (own
output folder ``build/signoff/emtf_tile.release``, started while the top's
clock stage ran) gives SIGNOFF PASS with the same 28 checks and figures.

The tile's timing model was compared with the tile's own timing of its
layout (``make compare-views``, inside ``make views``). It passes 3 of 3
(the abstract, and the model at SS and at FF; TT is not compared), where
release run 1 failed by 24.8 ps on the earliest clock-to-output of
``cand_``: the model now gives earliest arcs as the layout does (d8e2d63).
At both corners every input arc and the insertion delay agree within
0.1 ps, and no clock-to-output arc of the model is later than the layout's;
the model is earlier by up to 4.7 ps at SS and 6.6 ps at FF, both on the
earliest ``scan_out`` arc. The earliest ``cand_`` clock-to-output is
415.5 ps in the layout and 415.0 ps in the model at SS, 253.6 and 252.8 ps
at FF.

3 Top
=====

3.1 Flow
--------

Synthesis gave the same netlist size as release run 1 and run 12, and the
clock stage's arrivals at SS with placement parasitics are those of runs 11
and 12: ungated and gated ``core_clk`` flops at 495.1 to 513.0 ps and 492.7
to 544.9 ps (medians 500.1 and 509.4 ps; the latest gated flop 49.8 ps
after the earliest ungated one, and the gated flops alone spanning
52.2 ps), ``link_clk`` flops at 402.9 to 440.9 ps. On the final layout the
own check ``clock-classes``, added afterwards (12f5f8f), reads the two
``core_clk`` classes up to 57.6 ps apart at SS with derates (54.8 ps
without), against the goal of 50 ps (``doc/integration.rst`` section 4.2). One far synchronizer
flop moved to a nearer leaf, as in run 12. Hold repair after the tree found
1,070 endpoints and inserted 1,224 buffers (goal under 2,000; run 12:
1,098, whose constraints had no hold margin at the ports).

Global route had no overflow. Its repair mended 34 slew misses, buffered
322 tile inputs beside their pins and ended at -26.1 ps of setup and
+4.4 ps of hold in the flow's view, which holds 25 ps of extra setup
margin at the tiles' clock pins (run 12: -14.1 ps). Its one warning
(FLW-0986) named ``u_tile_4/hit_tile[5]``, where the input edge would cost
9.4 ps more than slack and margin leave. Detailed route ended with no marker
after seven passes (28,255, 4,688, 3,502, 141, 9, 1 and 0 markers) in
1 h 32 min, at a peak of 23.1 GB.

The routed database read -0.7 ps of setup and +0.2 ps of hold in the flow's
view, better than global route's estimate. The ECO stage swapped 33 cells
between threshold flavours, which changed no net, and ended at +6.9 ps of
setup and +3.1 ps of hold; the least margin left at a tile input was
27.1 ps (``u_tile_3/hit_valid[3]``).

.. code-block:: text

   [INFO FLW-0940] eco start: setup -0.7 ps, hold 0.2 ps, setup TNS -1.0 ps
   [INFO FLW-0948] eco: flavour round 2, 5 setup swaps, setup 6.9 ps, hold 3.1 ps
   [INFO FLW-0944] eco: 33 flavour swaps
   [INFO FLW-0947] eco: no timing, slew or load miss, no repair
   [INFO FLW-0961] eco: 0 nets with changed pins

3.2 Sign-off
------------

The whole sign-off run of the top (``build/signoff/emtf_top`` of the run,
25 minutes) gives SIGNOFF PASS with 30 checks, and its record check reads
its figures within the recorded bounds (19 of 19). Its main figures are
given below beside those of release run 1 and validation run 12.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``release_2``
     - ``release_1``
     - ``emtf_top_12``
   * - setup slack at SS
     - +6.9 ps
     - +11.1 ps
     - +9.4 ps
   * - hold slack at FF (at SS)
     - +3.1 ps (+18.2 ps)
     - +3.1 ps
     - -0.05 ps at SS
   * - clock slew at TT (at most 60 ps)
     - 45.3 ps
     - 55.5 ps
     - 45.2 ps
   * - port register skew at SS, ``core_clk`` and ``link_clk``
     - 20.8 ps and 22.4 ps
     - 27.6 ps and 29.3 ps
     - 32.2 ps, the worse of the two
   * - static drop at full load, VDD and VSS (at most 1.8%)
     - 1.15% and 1.40%
     - 1.15% and 1.57%
     - 1.08% and 1.34%
   * - router markers, DRC, LVS
     - 0, 0 violations, pass
     - 0, 0 violations, pass
     - 1, 0 violations, pass
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - synthesized cells, utilization
     - 52,633, 73.9%
     - 52,633, 73.9%
     - 52,633, 73.9%
   * - power in sign-off's workload (SRAMs 68.5 mW of it)
     - 86.512 mW
     - not read
     - 86.512 mW (run again with the tile's sign-off run beside it)

.. code-block:: text

   PASS  slack        42 of 42 items passed, 166 s
   PASS  clocks       16 of 16 items passed, 452 s
   PASS  routing      6 of 6 items passed, 643 s
   PASS  lvs          7 of 7 items passed, 686 s
   PASS  ir           2 of 2 items passed, 731 s
   PASS  mutants      2 of 2 items passed, 1383 s
   PASS  drc          3 of 3 items passed, 1480 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS emtf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The hold miss of run 12 on a scan input port (-0.05 ps at SS) is gone:
with 10 ps of hold kept inside the port budgets in the flow's constraints,
the same path (``scan_in[47]`` to a ``u_pt_net`` register's scan input)
reads +25.0 ps at SS, the worst hold of any input port there; the worst
hold at SS, +18.2 ps, is on a register-to-register scan path in
``u_replay`` (the sign-off run's timing table for ``func`` at SS). The routed database has no router marker, so run
12's lone Corner Spacing marker did not recur; the flow still has no step
that would find and mend one.

3.3 Own checks
--------------

The top's own checks ran on the run's final netlists and on the parasitics
of its two sign-off runs, and pass 7 of 8 steps. Scan shift passes through
all 51 chains (52,680 scan flops in 11,432 shift cycles), the four-state
reset and utilization pass, and every spoiled input fails as it must. Flat
timing of both levels passes in every mode and corner, where it failed on
release run 1.

.. code-block:: text

   pass: setup func SS: worst slack 0.007 ns
   pass: hold func SS: worst slack 0.018 ns
   pass: setup shift SS: worst slack 5.679 ns
   pass: hold shift SS: worst slack 0.022 ns
   pass: hold func FF: worst slack 0.001 ns
   pass: hold shift FF: worst slack 0.005 ns
   flat_timing: 10 passed, 0 failed

Flat setup at SS (+7 ps) agrees with sign-off's (+6.9 ps), which times the
tiles by their Liberty model; hold at FF is +1 ps flat against +3.1 ps at
sign-off. The power step passes every item but the partial-load ratio:
flops behind clock gates 99.0% (52,156 of 52,684), one root gate per tile,
SLVT cells 24.6% (89,044 of 362,209), no SRAM enabled in the 780 cycles of
the idle window, idle at 11.7% of full load and the IR maps at 1.06% (VDD)
and 0.98% (VSS) for both levels at 1.25 times full load. Partial load is
58.1% against 40%. Its figures, split by level, and its maps are in
``runs/power.rst`` section 10.

.. code-block:: text

   figure: full load standard-cell power 60.718 mW, SRAMs enabled in 2008 of 2130 core cycles
   figure: partial load standard-cell power 35.255 mW, SRAMs enabled in 1987 of 2130 core cycles
   figure: idle load standard-cell power 7.109 mW, SRAMs enabled in 0 of 780 core cycles
   pass: idle standard-cell power 11.7% of full load, at most 15%
   FAIL: partial standard-cell power 58.1% of full load, at most 40%
   checks: 7 passed, 1 failed

4 Release
=========

``signoff run NAME.toml --release`` on the run's results, each in an output
folder of its own, gives SIGNOFF PASS at both levels: the tile with 28
checks (started beside the top's clock stage) and the top with 30 checks
(on six cores, beside the top's own checks, 50 minutes). A first ``--release``
run of the top, started beside the top's plain sign-off run, was stopped
for memory, and a second one, beside the own checks and a sign-off run of
the tile with ``--record``, lost its mutant step to the kernel's
out-of-memory killer (Yosys ended while reading the RTL); neither gives a
verdict, and the third run named above stands. One start with both
``--release`` and ``--record`` was refused by the command, which compares a
release with the record and writes the record only in a run of its own.

``runs/signoff.csv`` was renewed from the run in sign-off runs of their own
with ``--record``: the whole configuration of the tile, and the checks
placement, parasitics, slack, power and routing of the top, whose figures
are the ones that differ from run 10's record (setup and hold slack, power,
cell area, wire length).

Commit 61459d2 is release 1.0. Both levels give SIGNOFF PASS from this one
``make signoff`` of a clean clone, with and without ``--release``, and the
project's own checks pass except the partial-load power ratio, which three
changes have left at 58.1% (``signoff/pending``). The design is therefore
released with that miss open and is not signed off in full.

5 Commands as a new user
========================

``.ci/run`` (which runs ``make test``, with mutants left out) passed 21 of
21 steps in 983 s on two threads in a fresh clone of commit 61459d2 with an
empty HOME, run beside the top's detailed route. ``make signoff`` is this
run, and ``make views``, ``make top-picture`` and ``make tile-picture`` ran
in its clone (the pictures in about 40 seconds). Nothing was found that
does not work as the README describes.
