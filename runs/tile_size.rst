======================
Tile size and patterns
======================

1 Result
========

The tile was synthesized with the project flow (flow/emtf_tile/config.mk,
hierarchical synthesis, before the scan swap) at three sizes of the pattern
bank. The RTL is commit fd022e2, with ``NUM_PATTERNS`` set through the top
parameter ``PATTERNS`` for each run. Cells and area are the totals of
synth_stat.txt in each run folder under build/tile_rtl/.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 26 16

   * - ``NUM_PATTERNS``
     - Cells
     - Area (um2)
     - Flops
     - Run folder
     - Commit
   * - 6
     - 35,727
     - 4,389
     - 5,172
     - build/tile_rtl/final_p6
     - fd022e2
   * - 8
     - 38,347
     - 4,667
     - 5,200
     - build/tile_rtl/final_p8
     - fd022e2
   * - 10
     - 41,825
     - 5,009
     - 5,324
     - build/tile_rtl/final_p10
     - fd022e2

Going from six to eight patterns adds 2,620 cells and from eight to ten 3,478,
mostly in ``rank`` and in the matched-hit search of ``row_best``. Six patterns
give the count nearest the 26,000-cell estimate and are the chosen bank size.
The count then stays 37% above the estimate, within the 52,000-cell ceiling.
The package, the reference model and the bench cases move to six patterns
together. Until they do, the RTL and the model both run with eight.

2 Where the cells are
=====================

The units at eight patterns are listed below (build/tile_rtl/final_p8).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Unit
     - Cells
     - Flops
   * - ``row_best``
     - 13,392
     - 1,240
   * - ``row_decode``
     - 6,713
     - 252
   * - ``rank``
     - 5,496
     - 384
   * - ``hit_store``
     - 3,139
     - 1,352
   * - ``zone_best``
     - 2,987
     - 376
   * - ``nms``
     - 2,039
     - 288
   * - ``halo_xchg``
     - 1,786
     - 688
   * - ``pattern_match``
     - 1,218
     - 0
   * - ``tile_cfg``
     - 1,057
     - 462
   * - pin registers and control pipe
     - 363
     - 158

The estimate of 21,000 cells besides the flops does not hold, since the
measured count is 33,147. About 6,400 of the cells are inverters and 2,900
are buffers. The kit's plain flop
(``DFFHQNx1``) has only an inverted output, and synthesis keeps every unit
apart, so each flop whose output leaves its unit or feeds another flop gets
an inverter (``hit_store`` has 1,360 inverters for its 1,352 flops). The
same flow with ``SYNTH_HIERARCHICAL=0``, which flattens the tile before
mapping, gives 33,600 cells and
4,273 um2 at eight patterns (build/tile_rtl/flat_p8) and 30,972 cells and
4,033 um2 at six (build/tile_rtl/flat_p6).

3 Changes
=========

The restructured pipeline (threshold and suppression in parallel, groups of
six in ``row_best``, a three-list merge in ``zone_best``) was already in the
RTL at the start of these runs. Two further changes were made.
``pattern_match`` sent one bit per key strip, pattern and station, so most of
its port bits repeated a window of a neighbouring key strip and synthesis gave
each a buffer. It now sends one window vector per station and class, and
``rank`` picks its bits. The same rewrite let the tile elaborate at ten
patterns, where the loop over key strips had run past the front end's unroll
limit. Then the vectors were cut to the window starts that some pattern uses.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - RTL at eight patterns
     - Cells
     - Area (um2)
     - Run folder
   * - before (commit 752d6fc)
     - 38,484
     - 4,665
     - build/tile_rtl/flow
   * - class vectors (commit 13f0ba4)
     - 38,154
     - 4,646
     - build/tile_rtl/size_p8
   * - used starts only (commit fd022e2)
     - 38,347
     - 4,667
     - build/tile_rtl/final_p8

Three other rewrites were synthesized and dropped. A read multiplexer of the
bank in ``hit_store`` saved 311 cells but added 43 um2 (build/tile_rtl/varA).
An explicit column predecode in ``row_decode`` alone added 732 cells
(build/tile_rtl/varB). Selecting the best pattern's window strips in
``row_best`` before the lowest-hit search, so that the search spans one
window instead of the reach of all patterns, grew that unit from 12,959 to
16,810 cells (build/tile_rtl/varC).

The mapping of a unit whose RTL is unchanged moves by up to about 430 cells
between runs of otherwise different RTL (``row_best`` maps to 12,959 cells at
13f0ba4 and to 13,392 at fd022e2), so smaller differences in the totals are
not significant. The last change took 138 cells from ``pattern_match`` and
102 from ``rank``.

4 Timing at placement
=====================

The tile at commit 13f0ba4 and eight patterns was placed with the project
flow (build/tile_rtl/flow1) and timed in the functional mode at SS, with scan
flops, 5% derates, 25 ps setup uncertainty and an ideal clock. The worst
setup slack is +61.7 ps and the total negative slack is 0.

.. code-block:: text

tns max 0.00 worst slack max 61.74 halo_hi_out[31] (output)
307.64  245.90   61.74 (MET)
u_row_best/g_group[2].g_entry[2].g_station[2].field[4]$_DFF_P_/D  782.95
708.39   74.57 (MET)

In the same run the clock gate enables have at least 140.8 ps of slack, and
5,038 of the 5,200 flops (96.9%) are behind clock gates.

The same RTL at six patterns was placed in the same way
(build/tile_rtl/flow_p6). The following table compares the two placements.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 14 18 18

   * - ``NUM_PATTERNS``
     - Die (um)
     - WNS (ps)
     - TNS (ps)
     - Gated flops
     - Run folder
   * - 6
     - 100.764 x 93.690
     - +71.5
     - 0
     - 5,010 of 5,172
     - build/tile_rtl/flow_p6
   * - 8
     - 103.032 x 95.850
     - +61.7
     - 0
     - 5,038 of 5,200
     - build/tile_rtl/flow1

The clock tree's insertion delay and skew are not in these figures, since
neither run went past placement.
