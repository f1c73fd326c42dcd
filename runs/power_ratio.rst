=====================================================
Partial-load and idle power ratios of top run 7
=====================================================

1 Method
========

The power-ratio script (scripts/power_checks.py) was run on two netlist
sets of top run ``emtf_top_7`` (commit f42c8df, which holds every RTL change
of the top up to the zone-end and sweep-start rule of the root gates). The
tile in both is the final netlist of run ``emtf_tile_4`` with its own clock
tree, read with the flow's extracted parasitics of that layout for all eight
instances.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Top netlist and parasitics
     - What it leaves out
   * - ``syn7``
     - synthesized netlist (``1_2_yosys.v``, hierarchical, before the scan
       swap), no parasitics
     - the top's clock tree and every wire of the top
   * - ``cts7``
     - clock-stage database (``4_cts``, after the stage's timing repair,
       which inserted 4,993 hold buffers), written out as a netlist,
       parasitics estimated from the placement with the platform's layer
       resistance and capacitance
     - routing of the top; the estimate is not an extraction

Both runs are at TT. The activity is the script's gate-level simulation of
each workload on the same netlists, over a window of 2,130 core cycles for
full and partial load and 780 for idle, annotated on every pin of the
design. The script ran with ``--skip-ir``, so its IR items fail by design
and no IR map was drawn. The script's simulation does not check the outputs,
and the gate-level bench was not run on these netlists.

The split by unit and by kind of cell comes from a separate STA session
that loads the same netlists, parasitics and activity files and sums the
power of every leaf cell. Each flop, clock gate and clock buffer is classed by
the clock gates between it and the clock port, traced as the script traces
them. Its totals agree with the script's to 0.03 mW. A root gate's open share
is the activity of its output against that of ``core_clk``.

2 Ratios
========

The standard-cell power of each workload and the two ratios are given below,
in mW, with the earlier runs of the power record for comparison. The
specification's limits are 40% for partial load and 15% for idle.

.. list-table::
   :header-rows: 1
   :widths: 24 13 13 13 12 12 13

   * - Run
     - Full
     - Partial
     - Idle
     - Partial / full
     - Idle / full
     - Commit
   * - ``v4``, both synthesized
     - 59.981
     - 27.145
     - 4.596
     - 45.3%
     - 7.7%
     - 5998d79
   * - ``emtf_top_5``, final layout
     - 57.076
     - 32.512
     - 4.515
     - 57.0%
     - 7.9%
     - 62ce53c
   * - ``syn7``
     - 59.477
     - 33.870
     - 8.293
     - 56.9%
     - 13.9%
     - f42c8df
   * - ``cts7``
     - 59.646
     - 34.436
     - 6.402
     - 57.7%
     - 10.7%
     - f42c8df

.. code-block:: text

   figure: full load standard-cell power 59.646 mW, SRAMs enabled in 2008 of 2130 core cycles
   figure: partial load standard-cell power 34.436 mW, SRAMs enabled in 1987 of 2130 core cycles
   figure: idle load standard-cell power 6.402 mW, SRAMs enabled in 0 of 780 core cycles
   pass: no SRAM enabled in the idle workload (0 of 780 cycles)
   pass: idle standard-cell power 10.7% of full load, at most 15%
   FAIL: partial standard-cell power 57.7% of full load, at most 40%

The lines above are run ``cts7``'s. The tiles draw the same in both runs.
The top's own power differs in its make-up more than in its sum. In run
``syn7`` an ungated top flop draws about 16 uW and the top's flops 11.1 mW at
full load, against 4.7 mW in run ``cts7``, where the same flops sit behind
the tree. The top's clock nets in the synthesized netlist have no buffer
and no wire, and the cause of the difference was not traced further. Run
``cts7`` adds the tree (3.7 mW more in the top's clock group) and the hold
and placement buffers, so it is taken for the causes below. The top's
figures of run ``v4`` come from a synthesized top as well.

The split of each level into standard cells, clock tree and SRAMs follows,
in mW (full / partial / idle). The script counts as clock tree every cell
that drives a clock, clock gates included. The SRAM row is the
specification's figure scaled by the enabled cycles, and is not part of the
ratios.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level and group
     - ``syn7``
     - ``cts7``
     - Partial / full (``cts7``)
   * - eight tiles, cells
     - 18.720 / 7.687 / 1.332
     - 18.733 / 7.696 / 1.332
     - 41.1%
   * - eight tiles, clock tree
     - 21.130 / 9.332 / 0.113
     - 21.097 / 9.309 / 0.113
     - 44.1%
   * - top, cells
     - 16.571 / 13.893 / 4.394
     - 13.022 / 11.058 / 0.755
     - 84.9%
   * - top, clock tree
     - 3.056 / 2.957 / 2.455 (gates only)
     - 6.794 / 6.372 / 4.203
     - 93.8%
   * - SRAMs (estimate)
     - 10.757 / 10.757 / 0
     - 10.757 / 10.757 / 0
     -

3 Where the power goes
======================

The table below splits run ``cts7`` by top unit and, for the eight tiles
together, by kind of cell, in mW. The last column is the part's excess, its
partial-load power less 40% of its full-load power. The excesses add up, and
the partial-load ratio is met when their sum is zero or less. The clock-tree
cells of the top are listed apart from the units.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Full
     - Partial
     - Idle
     - Excess
   * - ``replay``
     - 3.196
     - 2.493
     - 0.393
     - 1.214
   * - ``pt_net``
     - 5.735
     - 5.734
     - 0.070
     - 3.440
   * - ``cand_merge``
     - 1.177
     - 0.474
     - 0.033
     - 0.003
   * - ``lane_rx`` (four)
     - 0.334
     - 0.311
     - 0.212
     - 0.178
   * - ``sweep_ctl``
     - 0.474
     - 0.401
     - 0.015
     - 0.211
   * - ``readback``
     - 0.210
     - 0.203
     - 0.018
     - 0.119
   * - ``ring_ctl``, ``track_tx``, ``config_rx``
     - 0.295
     - 0.293
     - 0.133
     - 0.174
   * - top tree trunk, port to the gates at the root
     - 4.012
     - 4.012
     - 4.012
     - 2.407
   * - top tree below the unit gates
     - 2.522
     - 2.113
     - 0.034
     - 1.104
   * - other top cells (1,644 placement buffers, root gates, candidate registers)
     - 1.884
     - 1.409
     - 0.039
     - 0.656
   * - top's own cells
     - 19.840
     - 17.442
     - 4.959
     - 9.506
   * - tile tree trunk, root gate to the unit gates
     - 6.083
     - 4.411
     - 0.005
     - 1.977
   * - tile tree below the unit gates
     - 14.673
     - 4.696
     - 0.107
     - -1.173
   * - tile unit gates and flops behind the root gate only
     - 0.687
     - 0.399
     - 0.000
     - 0.124
   * - tile flops behind unit gates
     - 11.799
     - 3.782
     - 0.119
     - -0.938
   * - tile logic (1.136 mW of it leakage)
     - 6.587
     - 3.718
     - 1.212
     - 1.083
   * - eight tiles
     - 39.830
     - 17.005
     - 1.444
     - 1.073
   * - whole
     - 59.670
     - 34.446
     - 6.403
     - 10.578

The top's cells by kind are as follows (full / partial / idle, mW).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Top cells
     - Power
   * - 240 key-table entry gates
     - 0.105 / 0.105 / 0.098
   * - 139 other gates at the clock root, 8 root gates
     - 0.155 / 0.143 / 0.058
   * - 516 ungated flops (167 core, 349 link)
     - 0.626 / 0.615 / 0.526
   * - 10,780 gated flops
     - 4.093 / 3.232 / 0.052
   * - tree trunk, 606 cells (110 BUFx12 leaf buffers 1.83 mW, 256 delay buffers 0.64 mW)
     - 4.012 / 4.012 / 4.012
   * - tree below the unit gates, 2,337 cells
     - 2.522 / 2.113 / 0.034
   * - logic, with the placement and hold buffers
     - 8.327 / 7.222 / 0.177

A root gate of a tile is open in 65.7% of the partial-load cycles (63.8% to
68.0% by tile), 90.6% of the full-load cycles and none of the idle cycles.

4 Cause
=======

The top holds the ratio up. Its own cells draw 87.9% of their full-load
power in partial load, because the top does the same work in both workloads
(60 hits written and replayed, three tracks read back and run through the
network in every crossing), and they give 9.51 mW of the 10.58 mW excess. A
part whose power is the same in both workloads adds 0.6 times that power to
the excess. Fitted to the estimate of the specification (section 10.4), run
``cts7`` gives 0.600 mW per enabled tile-row and 26.0 mW that does not follow
the tile-rows, 43.6% of full load against the 20% at which the ratio is met.

The power that does not follow the load is the following.

- ``pt_net`` draws 5.73 mW in both loads, mostly in the multiply-accumulator
  logic, and alone gives 3.44 mW of excess.
- The top's clock trunk draws 4.01 mW in every workload, idle included. It
  drives the 387 gates at the clock root (240 key-table entry gates among
  them), the 516 ungated flops and the SRAM clocks. The entry gates
  themselves draw 0.105 mW (1.60 mW in run ``syn7``, which matches the
  1.7 mW estimated for them, but rests on the unbuffered clock nets). They
  are about a quarter of the trunk's clock pins, so their share of the trunk
  is of the order of 1 mW, which was not measured.
- The top's tree below its unit gates draws 83.8% of its full-load power in
  partial load (2.11 mW), and ``replay`` 78.0% (2.49 mW).
- The tiles' clock trunk, from the root gate to the unit gates, follows the
  root gates. It draws 72.5% of its full-load power in partial load, the
  same proportion as the root gates' open time. It holds 33 delay buffers per
  tile, every one a BUFx24, which draw 2.88 of its 4.41 mW in partial load.
- The drain holds the root gates open. In partial load every token of a
  sweep falls in sweep cycles 0 to 6 (zone 0), and each keeps its tile's gate
  open for 13 cycles after it, so a tile with one enabled row is clocked for
  at least 14 of the 30 cycles of a crossing. The hit writes and the clear
  token of the next crossing add to that. The enabled tile-rows are 25% of
  full load, but the open time is 72.5% of it.
- Leakage is 1.51 mW in every workload (1.35 mW in the tiles), 0.90 mW of
  excess.

The ungated flops of the top draw 0.63 mW in every workload, so the
free-running units are a small part. The parts that follow the load are the
tiles' stage flops (32.1% of full load), the tiles' tree below the unit gates
(32.0%) and ``cand_merge`` (40.2%). Even tiles that drew exactly 25% of their
full-load power would leave an excess of 3.5 mW with the top as it is. The
ratio therefore needs both the top's same-work power to fall by about 6 mW
and the tiles to come near 25%.

5 Levers
========

The levers found are listed below with their estimated effect on run
``cts7``, in mW. Each saving is taken from the measured power of the cells
that it removes or shrinks, and none was tried. The ratio is that of the lever
alone. A lever that cuts power which follows the load saves power but moves
the ratio away from its limit.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 12 10 20

   * - Lever
     - Kind
     - Saving, full / partial
     - Excess change
     - Ratio
     - Note
   * - Top tree trunk with smaller leaf buffers and fewer delay buffers, taken as half the trunk power
     - flow
     - 2.01 / 2.01
     - -1.20
     - 56.3%
     - also -2.0 in idle
   * - Key-table entry gates behind one gate per slot again, with the clock stage balancing the two gate levels
     - RTL and flow
     - 1.1 / 1.1
     - -0.66
     - 56.9%
     - gates 0.1, trunk share about 1.0 (not measured)
   * - ``pt_net`` energy per operation halved (operands held between weight words, no clock on idle product registers)
     - RTL
     - 2.87 / 2.87
     - -1.72
     - 55.6%
     - half assumed, not measured
   * - Tile trunk and its delay buffers built from small cells, taken as 75% less trunk power
     - flow
     - 4.56 / 3.31
     - -1.48
     - 56.5%
     - tile signed off again
   * - Root gates open 10 points less of the partial-load cycles (drain ended by the pipeline's valids)
     - RTL
     - 0 / 0.73
     - -0.73
     - 56.5%
     - changes section 10.1
   * - Half the leakage, by fewer SLVT cells where slack allows (SLVT cells draw 81% of it)
     - flow
     - 0.75 / 0.75
     - -0.45
     - 57.2%
     - both levels
   * - Top tree below the unit gates with smaller buffers, taken as half
     - flow
     - 1.26 / 1.06
     - -0.55
     - 57.2%
     - 
   * - Tile tree below the unit gates built from small cells, 75% less
     - flow
     - 11.01 / 3.52
     - +0.88
     - 63.6%
     - saves power, ratio worse

The first seven together, with the open time 20 points shorter, would give
about 21.9 mW in partial and 47.1 mW at full load, or 46.5%, which still
misses the limit by 3.0 mW of excess. A ratio of 40% needs, in addition,
about 5 mW less of the power that is the same in both workloads, most of
which is in ``pt_net``, ``replay`` and the top's tree. No lever for that was
found.

The idle ratio is met with a margin of 4.3 points in run ``cts7``. The top's
clock trunk is 4.01 of the 6.40 mW of idle power, so the first lever would
also widen that margin.

6 What was not checked
======================

- The IR maps were not run, so the script's IR items fail in both runs.
- The gate-level bench was not run on either netlist set, so the activity
  comes from netlists whose outputs were not compared with the model.
- Run ``syn7`` has no clock tree and no wire in the top. Run ``cts7`` has the
  top's tree with placement estimates, and no routed or extracted top
  exists for commit f42c8df yet.
- The tile's parasitics are the flow's one extraction of its routed layout,
  read for the TT power.
- The SRAM power rests on the specification's figures and on typical-only
  Liberty, and it is not part of the ratios.
- The savings of section 5 are estimates from the measured power of the
  cells concerned. No lever was tried, and the power of new gates is not
  counted in them. The entry gates' share of the top's trunk is a count of
  clock pins, not a measurement.
- The split session is not part of the project's checks, and it was not
  tried on a bad input.
