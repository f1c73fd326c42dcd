==============================================
Release run 1: make signoff from a clean clone
==============================================

1 Run
=====

Release run ``release_1`` is one ``make signoff NUM_CORES=12`` in a fresh
clone of commit 53cacf7, with an empty build folder. It rebuilt the tile and
the top from RTL to GDS, the top's ECO stage included, built the hand-off
views of both levels, ran the whole sign-off configuration of each level and
then the project's own checks of each level. Every stage of the flow ran on
twelve threads. The tile's sign-off and checks ran beside the top's flow
from synthesis to global route, as the Makefile arranges. The run started at
21:21 and ended at 02:29 (5 h 8 min), with ``make signoff`` ending in an error because
the top's own checks failed (section 3.3).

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
     - 14 min
     - 3.1 GB
   * - clock tree and repair
     - 2 min 19 s
     - 13 min 31 s
     - 2.0 GB
   * - global route and repair
     - 4 min 19 s
     - 16 min 23 s
     - 3.2 GB
   * - detailed route
     - 31 min 48 s
     - 1 h 26 min 20 s
     - 23.2 GB
   * - fill, report and GDS
     - 3 min
     - 6 min
     - 3.8 GB
   * - ECO stage (three sessions, report and GDS)
     - none
     - 9 min 45 s
     -
   * - views
     - 1 min 26 s
     - 1 min 18 s
     -
   * - whole sign-off run
     - 8 min
     - 27 min
     -
   * - own checks
     - 3 min 30 s
     - 1 h 17 min
     -

2 Tile
======

The tile routed with no marker after four optimization passes. Its whole
sign-off run (``build/signoff/emtf_tile`` of the run) gives SIGNOFF PASS with
28 checks, and its own checks pass 12 of 12. Its figures differ from those
of run ``emtf_tile_4``, and the cause of the
difference was not traced.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``release_1``
     - ``emtf_tile_4`` (``tile.s7``)
   * - setup slack at SS
     - +10.6 ps
     - +19.8 ps
   * - hold slack at FF
     - +0.9 ps
     - +4.9 ps
   * - clock slew at TT
     - 27.0 ps
     - not read
   * - static drop at full load
     - 0.29%
     - 0.27%
   * - cell area, utilization
     - 5,237.4 um2, 58.5%
     - 5,228 um2, 59.0%
   * - power in sign-off's workload
     - 4.130 mW
     - 4.133 mW
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

.. code-block:: text

   SIGNOFF PASS emtf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   checks: 12 passed, 0 failed

The tile's timing model was compared with the tile's own timing of its
layout (``make compare-views``). It fails as for run ``emtf_tile_4``, on the
earliest clock-to-output of ``cand_`` at SS, which the model gives 24.8 ps
later than the layout (20.8 ps allowed).

The pictures of the run's final GDS (``runs/release_1_tile.png`` and
``runs/release_1_top.png``) were drawn by ``flow/common/picture.py`` with the
Makefile's picture settings at 400 and 600 pixels wide.

3 Top
=====

3.1 Flow
--------

The clock stage met its targets as in run 10, with ungated and gated
``core_clk`` flops at 520.5 to 538.6 ps and 517.7 to 580.3 ps at SS with
placement parasitics (a span of 59.8 ps against the goal of 50 ps). Its hold
repair found 2,658 endpoints and inserted 4,293 buffers (goal under 2,000).
Global route had no overflow. Its repair mended 2 slew misses with 424
buffers and ended at +7.0 ps of setup and +5.8 ps of hold (run 10: -2.9 ps
and +4.8 ps). Detailed route ended with no marker after eight passes (29,224,
4,904, 3,804, 210, 7, 6, 6 and 0 markers) in 1 h 26 min, at a peak of
23.2 GB.

The routed database read -1.7 ps of setup and -1.0 ps of hold with the
flow's extraction. The ECO stage swapped 37 cells between threshold
flavours, which changed no net, and ended at +11.1 ps of setup and +1.7 ps
of hold.

.. code-block:: text

   [INFO FLW-0940] eco start: setup -1.7 ps, hold -1.0 ps, setup TNS -1.7 ps
   [INFO FLW-0948] eco: flavour round 1, 13 setup swaps, setup 11.1 ps, hold -1.0 ps
   [INFO FLW-0948] eco: flavour round 1, 24 hold swaps, setup 11.1 ps, hold 1.7 ps
   [INFO FLW-0968] eco: no net changed, the routed wires stand
   [INFO FLW-0953] eco: 0 slew and 0 load misses on the routed ECO database

3.2 Sign-off
------------

The whole sign-off run of the top (``build/signoff/emtf_top`` of the run,
27 minutes) gives SIGNOFF PASS with 30 checks, and its figures lie within 2%
of run 10's record (``runs/signoff.csv``), as its record check reads. Its
main figures are given below beside those of run 10's whole run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``release_1``
     - ``emtf_top_10`` (run ``emtf_top``)
   * - setup slack at SS
     - +11.1 ps
     - +5.4 ps
   * - hold slack at FF
     - +3.1 ps
     - +3.2 ps
   * - clock slew at TT (at most 60 ps)
     - 55.5 ps
     - 53.2 ps
   * - port register skew at SS, ``core_clk`` and ``link_clk``
     - 27.6 ps and 29.3 ps
     - 19.4 ps and 23.0 ps
   * - static drop at full load, VDD and VSS (at most 1.8%)
     - 1.15% and 1.57%
     - 1.14% and 1.58%
   * - DRC, LVS
     - 0 violations, pass
     - 0 violations, pass
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - synthesized cells, utilization
     - 52,633, 73.9%
     - 52,633, 73.9%

.. code-block:: text

   PASS  slack        42 of 42 items passed, 149 s
   PASS  clocks       16 of 16 items passed, 523 s
   PASS  mutants      2 of 2 items passed, 1464 s
   PASS  drc          3 of 3 items passed, 1620 s
   SIGNOFF PASS emtf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3.3 Own checks
--------------

The top's own checks ran on the run's final netlists and on the
parasitics of its two sign-off runs. Scan shift, four-state reset and
utilization pass. Flat timing of both levels fails in func mode at SS and
FF, where sign-off, which times each tile by its Liberty model, passes.

.. code-block:: text

   FAIL: setup func SS: worst slack -0.018 ns
   FAIL: hold func SS: worst slack -0.010 ns
   pass: setup shift SS: worst slack 5.689 ns
   pass: hold shift SS: worst slack 0.036 ns
   FAIL: hold func FF: worst slack -0.008 ns
   pass: hold shift FF: worst slack 0.007 ns
   flat_timing: 7 passed, 3 failed

The reports list six failing paths at SS and three at FF, the worst of
each group, and do not count failing endpoints. The setup misses (-18.0, -11.1 and
-10.3 ps) run from the replay's bus copy registers into the enables of the
pin gates of ``u_tile_2`` and ``u_tile_5`` (``u_valid_pin_gate``,
``u_own_hit_gate``), through the tile's input buffer, three hold buffers
that the tile's own repair placed and an OR tree. The hold misses (-9.6 ps
at SS, -7.5 ps at FF) run from ``cand_data`` of the same two tiles into the
top's candidate registers. The model gives the earliest ``cand_``
clock-to-output 24.8 ps later than the tile's layout at SS (section 2), so
sign-off reads those hold paths that much better than they are. The setup
arc of the ``hit_`` strobes agrees with the layout at the compared pin, and
why the flat setup of the pin gates reads worse than the model was not
traced. The same checks passed on run ``emtf_top_10`` with the tile of run
``emtf_tile_4`` (setup +5 ps, hold +3 ps), whose sign-off margins were
+19.8 ps and +4.9 ps against this tile's +10.6 ps and +0.9 ps.

The power step passes 22 of its 23 items, as on run 10, and misses the
partial-load ratio. Its figures follow, in mW at TT, with those of run 10
(``runs/emtf_top_10.rst`` section 7) in parentheses.

.. code-block:: text

   figure: full load standard-cell power 60.418 mW, SRAMs enabled in 2008 of 2130 core cycles
   figure: partial load standard-cell power 35.077 mW, SRAMs enabled in 1987 of 2130 core cycles
   figure: idle load standard-cell power 7.054 mW, SRAMs enabled in 0 of 780 core cycles
   pass: no SRAM enabled in the idle workload (0 of 780 cycles)
   pass: VDD drop at 1.25 times full load 1.17% (top 0.71%, tile 0.46%), at most 3%
   pass: VSS drop at 1.25 times full load 1.07% (top 0.67%, tile 0.40%), at most 3%
   pass: idle standard-cell power 11.7% of full load, at most 15%
   FAIL: partial standard-cell power 58.1% of full load, at most 40%
   checks: 6 passed, 2 failed

Partial load is 58.1% (58.0%) and idle 11.7% (11.3%). Flops behind clock
gates are 99.0% and SLVT cells 24.6% (89,329 of 363,620). The top's own
checks passed 6 of 8 steps, with scan shift through all 51 chains, the
four-state reset and every spoiled input failing as it must.

4 Release
=========

Both levels give SIGNOFF PASS in the run, and ``signoff run
NAME.toml --release`` on the run's results (own output folders, 8 and 28
minutes) gives SIGNOFF PASS at both levels too. The project's own checks do
not all pass: flat timing of the top fails (section 3.3) and the
partial-load ratio is missed. So the design is not signed off, and commit
53cacf7 is not named a release. Flat timing is a new miss with no attempt
made on it yet, so the release does not go on past it. The next top and
tile runs need margin on the tile's ``cand_`` outputs and pin-gate inputs at
the top, or a tile model whose earliest clock-to-output agrees with its
layout.

5 Commands as a new user
========================

The README's commands were run in fresh clones with an empty HOME. ``.ci/run``
(which runs ``make test``, with mutants left out) passed 21 of 21 steps in
945 s on two threads. ``make model``, ``make bench`` (design and bench, 16 of
16 runs) and ``make bench-faults`` (7 planted faults caught, 12 clean runs)
passed as written. ``make signoff`` is this run. ``make views`` ran inside
it and built every view. Its tile timing model comparison fails, as listed
in section 2, which makes ``make views`` end with an error after the views
are written. Nothing else was found that does not work as the README
describes.
