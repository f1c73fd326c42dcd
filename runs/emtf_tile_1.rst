=====================================
emtf_tile run 1: hold buffers on scan
=====================================

1 Run
=====

The tile was taken from synthesis to the clock tree at commit 752d6fc, with
the stage keys and views of commit f529777, on six threads. Synthesis gave
38,484 cells with 5,200 flops and 4,664.6 um2 of cells. After the scan swap the
cells took 5,043.6 um2, which the floorplan script turned into a core of
100.980 x 93.960 um at 54% (die 103.140 x 96.120 um). Placement met setup with
ideal clocks, with a worst slack of +51.5 ps at SS, and the routing demand was
low. The run was stopped after the clock stage because timing repair had to
insert 5,492 hold buffers.

2 Diagnosis
===========

The repair log of the clock stage read as follows.

.. code-block:: text

   [INFO RSZ-0046] Found 3609 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5492 hold buffers.

Of the loads that the hold buffers drive, 2,687 were scan inputs (SI), 1,998
were further hold buffers and only about 750 were functional inputs. The tree
spreads the flops' clock arrival from 312 to 372 ps at SS (about 35 ps at FF),
mainly between the branches of different clock gates, while flops on one gate
lie within a few picoseconds. The chains were stitched by position alone, so
about 2,870 of the 5,200 scan hops joined flops of different gates. A hop with
no logic on it then needs the whole skew as delay. A rebuild of the tree with
-balance_levels left the spread and the count of hold misses unchanged, so the
tree settings were kept.

3 Fix
=====

The chains now keep the flops of each clock gate together, in the order of the
gates' mean position along the serpentine, and within a gate nearest first
(flow/common/scan_stitch.tcl, proc scan_group). This cuts the hops between
gates to about 300, for about 9 mm more scan wire in the tile. The hold margin
was lowered from 15 to 10 ps beyond the SDC's 8 ps, which still covers the 4 to
6 ps that hold inside a block loses in flat timing. Both changes went into run 2.

The following table compares the clock stage of both runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock stage
     - Run 1 (752d6fc)
     - Run 2 (d07646b)
   * - Hold endpoints before repair
     - 3,609
     - 831
   * - Hold buffers inserted
     - 5,492
     - 1,737
   * - Clock arrival at flops, SS
     - 312 to 372 ps
     - 317 to 390 ps

The cell area after the repair of run 1 was not read, since the run stopped
there. Run 2 reached 5,452 um2 (57.5%) at global route.
