======================================================
emtf_tile run 3: six-pattern tile to GDS, capped route
======================================================

1 Run
=====

Run 3 took the six-pattern tile of commit d7bb708 from synthesis onwards with
the flow of run 2, on six threads. Synthesis gave 35,727 cells with 5,172
flops and 4,389 um2 of cells, against 38,484 cells and 4,664.6 um2 at eight
patterns. After the scan swap the cells took 4,766.5 um2, so the floorplan
script set a core of 98.334 x 91.260 um and a die of 100.494 x 93.420 um. The
five chains hold 1,034 or 1,035 flops each.

2 Results up to global route
============================

The following table gives the figures of each stage, setup at SS and hold at
SS and FF, with placement parasitics up to the clock stage and global-route
parasitics at global route.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Placement
     - Clock tree
     - Global route
   * - Worst setup slack
     - +57.2 ps (ideal clock)
     - see note
     - +2.0 ps
   * - Total negative setup slack
     - 0
     - see note
     - 0
   * - Worst hold slack
     - -0.4 ps (ideal clock)
     - see note
     - +9.8 ps
   * - Hold endpoints repaired
     -
     - 977 (1,760 buffers)
     - 131 (121 buffers)
   * - Cell area
     - 4,666 um2 (52.0%)
     - 5,070 um2 (56.5%)
     - 5,208 um2 (58.0%)

The clock stage's own report is written before the repair script that sources
the SDC again after the tree, so its slack figures are not the tile's and are
left out. The registers at the ports reached the clock 328 to 345 ps after
the clock port at SS, around a mean of 337 ps over all flops, and 165 to 179 ps
around 169 ps at FF. Global route had no overflow.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              221719        121797           54.93%             0 /  0 /  0
   M3              316935        145322           45.85%             0 /  0 /  0
   M4              244068         67917           27.83%             0 /  0 /  0
   Total          1172571        367011           31.30%             0 /  0 /  0

The early sign-off run on the placed tile (build/signoff/flowtile.early) passed
lock, placement taps, sdc, constrained and exceptions in both modes.

3 Detailed route
================

The detailed router ended its first pass with 18,612 markers and was down to
7,075 at 80% of its second pass when the kernel's out-of-memory killer stopped
it after 48 minutes, at 13.5 GB, for the second time in two runs. The route
was started once more at 06:05 with DETAILED_ROUTE_END_ITERATION=2 in the
environment, not in the committed settings, so that a routed database could
exist for the views. The router reads the cap as its last pass index, so it
runs three passes. The first two ended as follows.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18612.
       Completing 100% with 3705 violations.
   [INFO DRT-0199]   Number of violations = 3988.

The third pass ended at 3,295 markers. The keep-out check passed after
detailed route and again before the final report. Fill, the final report and
the GDS then completed. The final report, with parasitics extracted by OpenRCX,
gave the following figures.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Final (capped route)
   * - Worst setup slack, SS
     - -2.9 ps
   * - Total negative setup slack
     - -9.9 ps
   * - Worst hold slack
     - +1.2 ps
   * - Cell area
     - 5,208 um2 (58.0%)
   * - Signal wire
     - 215.5 mm
   * - Router markers
     - 3,295

The picture runs/emtf_tile.png was made from this GDS by make tile-picture.
The timing group of the sign-off (build/signoff/flowtile.timing) read -2.9 ps
worst setup at SS in func (8 of 10,437 endpoints), +5.4 ps hold, and passed
clocks, sdc, constrained, exceptions, corners and parasitics. Its electrical
check failed on 48 pins in ``u_halo`` over the 320 ps slew limit (worst 393 ps
at FF), a net that the flow repaired on estimated parasitics only. The full
sign-off run of the tile and the ECO target have not run. The cap
leaves markers that a full route would have removed, so this database is not
a sign-off candidate.
