=====================================
Idle and partial-load power ratios
=====================================

1 Runs
======

The figures in this record come from the power-ratio script
(scripts/power_checks.py) on synthesized netlists of both levels, taken from
the project flow's synthesis step (1_2_yosys.v, hierarchical, before the scan
swap). They are at TT, without a clock tree and without parasitics
(``--no-parasitics``), so they serve to compare RTL changes and are not
sign-off figures. Activity comes from the script's gate-level simulation of
the three workloads over the testbench's power window, which is 2,130 core
cycles for full and partial load and 810 for idle. The IR maps of the script
were not run in these runs. The power of each unit was read with
``report_power -instances`` in the same STA session as the script's own
report.

Each run is named by its folder under build/power/. The tile and the top
netlists of a run can come from different commits, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - Run
     - Tile RTL
     - Top RTL
     - Change
   * - ``base``
     - bf7dab4
     - bf7dab4
     - starting point
   * - ``v1``
     - 231e9f5
     - bf7dab4
     - pin payloads, row index stages, hit-slot and configuration gates
   * - ``v2``
     - 36a2268
     - bf7dab4
     - valid pins and tile index
   * - ``v3``
     - bd94d86
     - 9415338
     - one gate for the hit row and column pins, current top
   * - ``v4``
     - 5998d79
     - 5998d79
     - replay clock gates of the top, frozen RTL (folder build/power_s3/v4)

2 Results
=========

The standard-cell power of each workload and the two ratios are given below.
The specification's limits are 15% for idle and 40% for partial load.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 14 14

   * - Run
     - Full (mW)
     - Partial (mW)
     - Idle (mW)
     - Partial / full
     - Idle / full
   * - ``base``
     - 72.377
     - 39.414
     - 11.050
     - 54.5%
     - 15.3%
   * - ``v1``
     - 66.217
     - 33.519
     - 11.068
     - 50.6%
     - 16.7%
   * - ``v2``
     - 65.897
     - 33.258
     - 10.997
     - 50.5%
     - 16.7%
   * - ``v3``
     - 66.085
     - 33.294
     - 11.096
     - 50.4%
     - 16.8%
   * - ``v4``
     - 59.981
     - 27.145
     - 4.596
     - 45.3%
     - 7.7%

Both ratios still miss their limits. The idle ratio rose, because full load
fell while idle power, which is almost all in the top, stayed the same. In
every run the weight SRAM is enabled in 2 of the 810 idle cycles. In run
``v3`` the eight tiles draw 44.868 mW in full and 14.804 mW in partial load,
against 44.317 and 14.427 mW in run ``v2``, because the hit row and column
pins of all four stations now load together on any hit for the tile. Its top
draws 21.242 and 18.508 mW of its own.

The power of the eight tiles together and of the top's own units follows for
runs ``base`` and ``v2``, which share the top netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - Full, base
     - Full, v2
     - Partial, base
     - Partial, v2
     - Idle, base
     - Idle, v2
   * - ``row_best``
     - 17.552
     - 17.601
     - 5.044
     - 5.001
     - 0.611
     - 0.547
   * - ``zone_best``
     - 6.584
     - 6.414
     - 2.053
     - 1.827
     - 0.160
     - 0.175
   * - ``rank``
     - 5.913
     - 5.954
     - 1.687
     - 1.700
     - 0.210
     - 0.208
   * - ``halo_xchg``
     - 4.618
     - 4.520
     - 1.316
     - 1.281
     - 0.042
     - 0.042
   * - ``nms``
     - 3.275
     - 3.293
     - 0.902
     - 0.906
     - 0.085
     - 0.085
   * - ``row_decode``
     - 3.020
     - 2.708
     - 1.756
     - 1.230
     - 0.374
     - 0.371
   * - ``hit_store``
     - 2.848
     - 0.866
     - 2.097
     - 0.718
     - 0.062
     - 0.064
   * - ``tile_cfg``
     - 0.841
     - 0.695
     - 0.569
     - 0.411
     - 0.018
     - 0.020
   * - tile pins, control and pin gates
     - 6.030
     - 2.116
     - 4.985
     - 1.236
     - 0.006
     - 0.008
   * - ``pattern_match``
     - 0.158
     - 0.149
     - 0.123
     - 0.118
     - 0.088
     - 0.085
   * - eight tiles
     - 50.838
     - 44.317
     - 20.535
     - 14.427
     - 1.657
     - 1.604
   * - ``replay``
     - 9.410
     - 9.425
     - 8.760
     - 8.770
     - 7.092
     - 7.092
   * - ``pt_net``
     - 6.007
     - 6.007
     - 6.007
     - 6.007
     - 0.354
     - 0.354
   * - ``cand_merge``
     - 2.945
     - 2.945
     - 1.015
     - 1.015
     - 0.110
     - 0.110
   * - ``lane_rx`` (four)
     - 1.045
     - 1.045
     - 1.008
     - 1.008
     - 0.919
     - 0.919
   * - other top units and root gates
     - 2.159
     - 2.182
     - 2.111
     - 2.049
     - 0.920
     - 0.920
   * - top's own cells
     - 21.566
     - 21.604
     - 18.901
     - 18.849
     - 9.395
     - 9.395

3 Cause and fix in the tile
===========================

An ungated flop that holds its value draws about 19 uW and a clock gate
whose clock runs about 7 uW at these settings (in idle the 64 key-count flops
of ``replay`` draw 1.234 mW and its 240 key-entry gates 1.671 mW). Before the
change, every tile clocked about 158 flops and all 157 of its clock gates in
every cycle in which its root gate was open, whether or not it had work. The
hit row, column and tile pins took every hit broadcast to any tile, and the
hit-slot flops saw those values toggle on their inputs. In partial load the
root gates are open for about two thirds of each crossing in every tile,
because sweep-start and zone-end tokens open all of them, so this clocking
did not scale with the enabled tile-rows.

The fix keeps the tile's function and its pipeline as they were. The hit row
and column pins load only with a hit for this tile, the tile field and bank
with any hit or clear, and the token and configuration payloads only with
their valids. The zone, row and bank stages of the control pipe shift only
while a token is in flight, and the valid pins load only while a valid is
presented or still held. The 120 hit-slot gates sit behind one gate per bank
and the 16 configuration word gates behind one gate opened by a configuration
word. The tiles' share of partial-load power went from 40.4% to 32.6% of
their full-load power, against the 25% of the enabled tile-rows. With the
estimate of the specification fitted to the two loads, the tiles' power that
does not follow the tile-rows fell from 10.4 mW to 4.5 mW, and the whole
chip's from 28.4 mW (39% of full load) to 22.4 mW (34%). The estimate needs
at most 20%.

4 What remains
==============

The top's own cells draw 18.8 mW in partial load and 9.4 mW in idle, which
alone is 29% and 14% of full load. With the tiles as they are, partial load
meets 40% only if the top's own power in partial load falls to about 7 mW.
The largest causes found are the following.

- ``replay`` draws 7.1 mW in idle: 240 key-entry and 16 key-start gates that
  are clocked in every cycle (1.78 mW), the 64 ungated key-count flops
  (1.23 mW), the ungated fetch and consume counters of the prefetch queues
  (76 flops, about 1.47 mW), the pointer synchronizers (1.26 mW) and 24
  read-back address flops held by a multiplexer (0.22 mW).
- ``pt_net`` draws 6.0 mW in both loads, since it does the same work in
  each. In run ``v3`` 3.8 of its 5.8 mW is in combinational cells, mostly the
  multiply-accumulators, which step through 29 weight words in every
  crossing.
- ``lane_rx`` captures the 62-bit body of every link word, idle words
  included (1.0 mW in every workload).
- Every sweep-start and zone-end token opens all eight root gates for the
  tile drain, also in tiles without an enabled row in that zone and without a
  new configuration word. In run ``v3`` each root gate is open in 72% to 75%
  of the cycles of partial load and 91% of full load (transition density of
  the gated clock against that of ``core_clk``), although a tile is enabled in
  1.75 rows of each crossing on average in partial load.

These are all in the top's RTL, and the last one changes the clock gating
that the specification describes, so it needs a change there and its review.
Inside the tile, the row decode still draws 45% of its full-load power in
partial load, from the comparators and the input pins of its gated
registers, which follow each hit stored and each row token.

5 Timing and what was not checked
=================================

The tile of commit bd94d86 was placed privately with the project flow
(floorplan and placement, build/power/v3/tile). The die is 100.548 x
93.690 um at 52% utilization, and the worst setup slack at SS with an ideal
clock is +83.4 ps with no negative slack. The worst path runs from the tile
index register through the halo exchange to ``rank``, as before the change.
The enables of the new gates, timed in the same setup with placement
parasitics (build/power/ena.tcl), have the slacks listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Gate
     - Setup slack of the enable (ps)
   * - ``u_valid_pin_gate``
     - +84.6
   * - ``u_own_hit_gate``
     - +121.9
   * - ``u_hit_pin_gate``
     - +134.1
   * - ``u_token_pin_gate``
     - +146.6
   * - ``u_cfg_pin_gate``
     - +195.4
   * - ``u_hit_store`` bank gate
     - +219.9
   * - ``u_index_gate``
     - +346.5
   * - ``tile_cfg`` write gate
     - +469.2

The slack has an ideal clock. The tile's hit-slot flops now sit behind two
gates, which adds the delay of one gate to their clock before a clock tree
balances it, and no clock tree or hold repair was run. The power figures have
no clock tree, so the tree's own power and the root gates' load are not in
them, and the IR maps of the script were not run.

6 Clock gating in the top's replay unit
=======================================

Four changes to the replay unit stop registers that held their value from
being clocked in every core cycle. Each was committed on its own after the
top testbench passed 15 of 15 items with a latency of 107 cycles and 30
cycles per crossing (build/signoff/powertop.bench), as before. No equivalence
check was run. Every new gate takes ``scan_en`` on its test enable.

The savings in the table below are estimates from the per-instance power of
the replay unit in run ``base`` (idle), where one ungated flop draws about
19 uW and one clocked gate about 7 uW. They were not re-measured.

.. list-table::
   :header-rows: 1
   :widths: 14 50 18

   * - Commit
     - Change
     - Estimated saving (mW)
   * - f4241b1
     - one gate per key-table slot in front of its 60 entry gates and four
       start gates, opened in cycles that write the slot
     - 1.7, every workload
   * - 3968ad8
     - the 64 key-count flops are clocked by the slot gate, which also opens
       on reset and on the slot's clear
     - 1.2, idle
   * - ac21996
     - one gate per station for the fetch and consume queue control (76
       flops), opened while a word is fetched, in flight or consumed, and
       while the core is held in reset or restart
     - 1.4 idle, about half under load
   * - b16c010
     - one gate per station on the 24 read-back address flops, opened by a
       found key, in place of the hold multiplexer
     - 0.2

Commits 3968ad8, ac21996 and b16c010 wrote the arrays ``key_count_q``,
``consumed_q`` and ``rb_address_q`` under a separate gated clock per
element, which the synthesis took for memories. The top synthesis then
stopped at its final check (``Found 3 problems in 'check -assert'``). Commit
5998d79 keeps each of these in its own register inside the generate block,
and the top synthesizes again (build/power_top/synth, 395 clock gates in the
netlist). The top bench passed 15 of 15 items on it as well. None of the
three commits should be synthesized on its own.

The key-table entry and start flops now sit behind two gates in series. This
adds the delay of one gate to their clock before a clock tree balances it.
The power script was not run on the new top, and the enable slacks of the
new gates were not timed.

The idle-word gate for the 62 body flops of each link lane (about 0.8 mW
in idle) is not made. The lane capture has no test-enable input, so the gate
needs a ``scan_en`` port on it and its connection in the top level.

7 Run v4 on the frozen RTL
==========================

Run ``v4`` synthesized both levels of the frozen RTL (tile and top at
5998d79) with the project flow's synthesis settings and ran the power-ratio
script on them at TT, without a clock tree or parasitics and without the IR
maps. The tile netlist is identical to that of run ``v3``, so the change
against ``v3`` is the top's replay gates of section 6. The idle ratio now
meets its limit. The partial-load ratio still misses.

.. code-block:: text

   figure: full load standard-cell power 59.981 mW, SRAMs enabled in 2007 of 2130 core cycles
   figure: partial load standard-cell power 27.145 mW, SRAMs enabled in 1986 of 2130 core cycles
   figure: idle load standard-cell power 4.596 mW, SRAMs enabled in 0 of 780 core cycles
   pass: idle standard-cell power 7.7% of full load, at most 15%
   FAIL: partial standard-cell power 45.3% of full load, at most 40%
   pass: flops behind clock gates 99.1% (51653 of 52141), at least 92%
   pass: SLVT cells 32.0% (106906 of 334525), at most 35%

7.1 Idle window and the weight SRAM
-----------------------------------

The specification defines the idle workload as link idle words only, with a
configuration preamble of weights that ends before the measured window
(section 10.4). The script used to open the window at the first frame after
the last configuration word, as the testbench does. In the idle case that
frame comes two link cycles after the last weight word, while a configuration
word takes up to 8 link cycles to take effect (interface specification,
section 3.2). The last two weight writes of the preamble therefore reached the
weight SRAM in cycles 2 and 4 of the window, as a run of the old rule on the
``v4`` netlists shows (``u_weight/u_macro``, 2 of 810 cycles). These writes
belong to the preamble, not to the workload.

The script now opens the window at the first frame at least 8 link cycles
after the last configuration word. The idle window moves from stimulus line
53 to line 68 and holds 780 core cycles, with no SRAM enabled in any of them.
The full and partial windows are unchanged (line 68), since their preambles
end 13 link cycles before it. The testbench keeps its own rule.

7.2 Where the power goes
------------------------

The power of each unit in run ``v4`` is listed below in mW, from
``report_power -instances`` on the same activity. The SRAM macros are shown
for completeness and are not part of the ratios.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Full
     - Partial
     - Idle
   * - eight tiles
     - 44.865
     - 14.803
     - 1.595
   * - ``pt_net``
     - 5.471
     - 5.469
     - 0.189
   * - ``replay``
     - 3.955
     - 3.295
     - 1.230
   * - ``cand_merge``
     - 2.931
     - 0.984
     - 0.073
   * - ``sweep_ctl`` and root gates
     - 0.839
     - 0.714
     - 0.057
   * - other top units and ``lane_rx``
     - 1.920
     - 1.880
     - 1.452
   * - standard cells
     - 59.981
     - 27.145
     - 4.596
   * - SRAM macros
     - 23.335
     - 23.337
     - 23.287

By group, sequential cells draw 45.6, 17.1 and 2.5 mW of the whole, the
clock gates and the nets they drive 4.0, 2.3 and 0.4 mW, and combinational
cells 10.4, 7.8 and 1.7 mW (full, partial, idle). The netlists have no clock
tree, so the tree's own power is not in these figures and will add to every
workload on the final layout. The replay gates cut the top's own power from
21.2 to 15.1 mW in full load and from about 9.5 to 3.0 mW in idle.

7.3 What would close the partial-load ratio
-------------------------------------------

Partial load meets 40% at 23.99 mW, so 3.2 mW must go at the same full-load
power. The following RTL changes would close it. They are findings for after
the freeze, and none was made.

- The root gates. Every sweep-start and zone-end token opens all eight root
  gates for the tile drain, so each gated tile clock toggles in 72% of the
  cycles of partial load (91% in full) although a tile has an enabled row in
  1.75 rows of each crossing. The tiles draw 33% of their full-load power in
  partial load against the 25% of their enabled tile-rows. Opening a root
  gate on a zone-end token only for a tile with an enabled row in that zone,
  and on a sweep-start token only for a tile with new configuration, would
  bring the tiles near 25%, or about 11.2 mW, a saving of about 3.6 mW. This
  changes the opening conditions in section 10.1 of the specification and
  needs its review.
- ``pt_net`` draws 5.5 mW in both loads, mostly in the multiply-accumulators,
  which step through all 29 weight words for every crossing. Holding the
  operands of the unused track slots, and gating the product registers of a
  slot whose track is invalid, would remove the part of this that does not
  carry a track. No figure was measured for it.
- ``replay`` still draws 3.3 mW in partial load, of which the pointer
  synchronizers and the prefetch queues are the largest part. The idle-word
  gate of the ``lane_rx`` body flops (about 0.8 mW) needs a test-enable input
  on the lane receiver.

The first change alone would give about 39% by this estimate, which leaves
little margin once the clock tree is added, so the second is needed as well.

8 Run on the first top layout
=============================

The power script, extended to split each level into standard cells, clock
tree and SRAMs and to draw the IR maps (commit f42c8df), was run on the final
netlists and extracted parasitics of run ``emtf_top_5`` and of the tile of
run ``emtf_tile_4``, with the three workload simulations one after the other.
The final top netlist of run ``emtf_top_5`` fails the bench, so its activity
is not trusted and none of these figures is final. They show what the clock
tree adds to the ratios.

.. code-block:: text

   figure: full load standard-cell power 57.076 mW, SRAMs enabled in 2007 of 2130 core cycles
   figure: partial load standard-cell power 32.512 mW, SRAMs enabled in 1986 of 2130 core cycles
   figure: idle load standard-cell power 4.515 mW, SRAMs enabled in 0 of 780 core cycles
   FAIL: VDD drop at 1.25 times full load 3.05% (top 2.58%, tile 0.47%), at most 3%
   FAIL: VSS drop at 1.25 times full load 3.43% (top 2.97%, tile 0.46%), at most 3%
   pass: idle standard-cell power 7.9% of full load, at most 15%
   FAIL: partial standard-cell power 57.0% of full load, at most 40%
   power_checks: 14 passed, 3 failed

The run's figures against run ``v4`` on synthesized netlists are given below,
in mW.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``v4``, synthesized
     - ``emtf_top_5``, layout
     - Limit
   * - full load, standard cells
     - 59.981
     - 57.076
     -
   * - of which clock tree and gates
     - no tree
     - 26.110
     -
   * - partial load, standard cells
     - 27.145
     - 32.512
     -
   * - of which clock tree and gates
     - no tree
     - 14.432
     -
   * - idle, standard cells
     - 4.596
     - 4.515
     -
   * - partial against full
     - 45.3%
     - 57.0%
     - 40%
   * - idle against full
     - 7.7%
     - 7.9%
     - 15%

The clock tree draws 26.1 mW at full load, 21.2 mW of it in the tiles, and
14.4 mW in partial load. It follows the root gates, which open for every
sweep-start and zone-end token in all eight tiles (section 7.3), so it scales
with the tile-rows even less than the tiles' registers do. Without the tree
the layout gives 31.0 mW and 18.1 mW, or 58%, so the registers and logic of
this netlist miss the ratio as well. The activity of a netlist that fails the
bench can differ from the design's. The root-gate change of section 7.3 was
made later, in commit 848928a, and has not been measured on a layout. The idle ratio is met, and no SRAM is enabled in
the 780 cycles of the idle window.

The IR maps of the same run read 2.06% (VDD) and 2.38% (VSS) for the top at
full load, with the tiles' power at their abstracts, and 0.38% and 0.37% for
the busiest tile on its own layout. At 1.25 times full-load power the run's
sum is 3.05% and 3.43%, over the 3% limit. The worst node of the top is the supply
node of the image SRAM ``u_image_2`` in every workload. The map at 1.25 times
full load is the full-load map scaled, since the static solution is linear
in the load.

The tile's map first read 0.37% in idle as at full load, with its worst node
at the root buffer of its tree, and the tile's session read 1.07 mW in idle
where the flat run gives the tile 0.18 mW. OpenSTA warned that the clock pin
``core_clk`` had no transitions in the simulation and took the clock's own
waveform for it instead, so the whole tile tree toggled at 1.2 GHz. The tile's
session now defines a virtual clock (commit 2b5e7f5), and gives 0.181 mW in
idle and 5.058 mW at full load against 5.065 mW flat. The tile's maps were
drawn again on their own with the fixed session:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tile map
     - VDD before
     - VDD after
     - VSS after
   * - full load (``u_tile_7``)
     - 0.38%
     - 0.35%
     - 0.34%
   * - partial load (``u_tile_2``)
     - 0.37%
     - 0.27%
     - 0.26%
   * - idle (``u_tile_7``)
     - 0.37%
     - 0.00%
     - 0.00%

With the fixed tile maps, the sum at 1.25 times full load is 3.01% (VDD, top
2.58% and tile 0.43%) and 3.40% (VSS, top 2.97% and tile 0.42%), still over
3%. The whole script was not run again after the fix. One figure is not
explained: the top's map still reads 1.42% (VDD) at ``u_image_2`` in idle,
with no SRAM enabled and 4.5 mW drawn in all. A second idle session with
1e-12 W set for the SRAMs in place of 0 W gave the same 1.42%, so the SRAMs'
own figure is not the cause. The peak memory of the run was
7.1 GB, in the STA session of the full-load power.

9 Final layout of run 10
========================

The power step of the own checks ran on the final layout of run
``emtf_top_10`` after its ECO stage, with the netlists and extracted
parasitics of the sign-off runs ``top.e13`` and ``tile.s7`` and the script
of commit f1de6af. Its ratios, the split by level and its log lines are in
the run's record (``runs/emtf_top_10.rst`` section 7). The standard-cell
power and the two ratios are given below in mW at TT.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Workload
     - Eight tiles
     - Top's own
     - Whole
     - Ratio
     - Limit
   * - full
     - 39.847
     - 20.393
     - 60.240
     -
     -
   * - partial
     - 17.012
     - 17.934
     - 34.945
     - 58.0%, missed
     - 40%
   * - idle
     - 1.445
     - 5.376
     - 6.821
     - 11.3%, met
     - 15%

No image or weight SRAM enable is asserted in any of the 780 cycles of the
idle window. The static drops of the script's maps are given below. The
top's map takes the tiles' power at their abstracts and the requirements'
SRAM power, so its figures are estimates. The tile's map is that of the
tile that draws the most in the workload.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Map
     - Tile, VDD / VSS
     - Top, VDD / VSS
     - Sum at 1.25 times, VDD / VSS
   * - full load
     - 0.35% / 0.34% (``u_tile_7``)
     - 0.60% / 0.56%
     - 1.19% / 1.12%, at most 3%
   * - partial load
     - 0.24% / 0.24% (``u_tile_2``)
     - 0.60% / 0.56%
     -
   * - idle
     - 0.00% / 0.00% (``u_tile_7``)
     - 0.41% / 0.55%
     -

The top's maps, drawn by the script, are committed as
``runs/ir_top10_WORKLOAD_RAIL.png`` (full, partial, idle and full at 1.25
times, VDD and VSS). The worst node of every top map lies at ``u_image_0``,
the westmost image SRAM (VDD at its macro pin, VSS at a clock delay buffer
beside it), in the idle map too, where no SRAM is enabled. The idle drop
there was not traced further. The partial-load map reads as the full-load
one, and the SRAMs are enabled in nearly the same cycles in both workloads
(1,987 and 2,008 of 2,130).

10 Final layout of release run 2
================================

The power step of the own checks (``scripts/checks.sh top``) ran inside
release run ``release_2``, a ``make signoff`` of commit 61459d2 in a fresh
clone, on the final layouts of both levels with the netlists and extracted
parasitics of that run's sign-off runs ``emtf_tile`` and ``emtf_top``. This
is the layout and netlist of release 1.0. The standard-cell power and the
two ratios are given below in mW at TT, with the split that the script
prints.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 12 12 12

   * - Workload
     - Eight tiles: cells + clock tree
     - Top's own: cells + clock tree
     - Whole
     - Ratio
     - Limit
   * - full
     - 18.499 + 21.256 = 39.755
     - 13.525 + 7.438 = 20.963
     - 60.718
     -
     -
   * - partial
     - 7.545 + 9.342 = 16.887
     - 11.350 + 7.018 = 18.368
     - 35.255
     - 58.1%, missed
     - 40%
   * - idle
     - 1.324 + 0.115 = 1.439
     - 0.763 + 4.907 = 5.670
     - 7.109
     - 11.7%, met
     - 15%

The SRAMs draw 10.757 mW in full and partial load and 0 mW in idle by the
specification's figures, and about 23.3 mW in every workload by their
typical-only Liberty views; both are estimates and neither counts in the
ratios, which the requirements set on standard-cell power. No image or
weight SRAM enable is asserted in any of the 780 cycles of the idle window;
in full and partial load the SRAMs are enabled in 2,008 and 1,987 of 2,130
cycles.

The static drops of the script's maps are given below. The top's map takes
the tiles' power at their abstracts and the requirements' SRAM power, so its
figures are estimates. The tile's map is that of the tile that draws the
most in the workload, and each map's power agrees with the flat report
within 1%.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Map
     - Tile, VDD / VSS
     - Top, VDD / VSS
     - Sum at 1.25 times, VDD / VSS
   * - full load
     - 0.37% / 0.32% (``u_tile_7``)
     - 0.48% / 0.46%
     - 1.06% / 0.98%, at most 3%
   * - partial load
     - 0.25% / 0.22% (``u_tile_2``)
     - 0.48% / 0.46%
     -
   * - idle
     - 0.00% / 0.00% (``u_tile_7``)
     - 0.48% / 0.33%
     -

The top's maps are committed as ``runs/ir_rel2_WORKLOAD_RAIL.png`` (full,
partial, idle and full at 1.25 times, VDD and VSS), drawn by the script.

.. code-block:: text

   figure: full load standard-cell power 60.718 mW, SRAMs enabled in 2008 of 2130 core cycles
   figure: partial load standard-cell power 35.255 mW, SRAMs enabled in 1987 of 2130 core cycles
   figure: idle load standard-cell power 7.109 mW, SRAMs enabled in 0 of 780 core cycles
   pass: no SRAM enabled in the idle workload (0 of 780 cycles)
   pass: VDD drop at 1.25 times full load 1.06% (top 0.61%, tile 0.46%), at most 3% (estimate: the top's map takes the tiles' power at their abstracts)
   pass: VSS drop at 1.25 times full load 0.98% (top 0.58%, tile 0.40%), at most 3% (estimate: the top's map takes the tiles' power at their abstracts)
   pass: idle standard-cell power 11.7% of full load, at most 15%
   FAIL: partial standard-cell power 58.1% of full load, at most 40%

The figures differ from those of run ``emtf_top_10`` (section 9) by less
than 1 mW in each workload, and the ratios by 0.1 and 0.4 points.
