======================================================
emtf_tile run 2: global route met, detailed route lost
======================================================

1 Run
=====

Run 2 took the tile of commit d07646b (eight patterns) from synthesis to
detailed route, with the scan chains kept by clock gate and a hold margin of
10 ps (record ``emtf_tile_1``). Synthesis, floorplan and placement gave the
same cells and core as run 1.

2 Results up to global route
============================

The clock stage found 831 hold endpoints and inserted 1,737 hold buffers,
against 3,609 and 5,492 in run 1. The tree reached the flops 317 to 390 ps
after the clock port at SS. Global route had no overflow, with the highest use
on M2 and M3.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              234791        129427           55.12%             0 /  0 /  0
   M3              336045        162045           48.22%             0 /  0 /  0
   M4              257388         74050           28.77%             0 /  0 /  0
   Total          1239327        395250           31.89%             0 /  0 /  0

The repair at global route left the following figures, with global-route
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Global route
   * - Worst setup slack, SS
     - +1.5 ps
   * - Total negative setup slack
     - 0
   * - Worst hold slack
     - +10.0 ps (the margin)
   * - Cell area
     - 5,452 um2 (57.5%)
   * - Antenna violations
     - 0

3 Detailed route
================

The detailed router ended its first pass with 20,509 markers and took about
20 minutes a pass on six threads, with up to 13 GB of memory. In the second
pass the machine ran out of memory and the kernel stopped the router
(signal 9). The restarted route was stopped in its second pass when the tile
RTL moved to six patterns, since a routed tile of the old RTL would not be
handed off. Detailed route, fill, GDS and sign-off of this RTL were therefore
not reached.
