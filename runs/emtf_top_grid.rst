=============================
Top power grid and IR drop
=============================

1 Drop of run 5
===============

The full-load run of the own checks on the final layout of run
``emtf_top_5`` read a static drop of 2.06% (VDD) and 2.38% (VSS) for the top,
against its share of 1.8% (``scripts/checks.sh top``, run record *Own checks
on the final layout of the tile*, section 4).

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 1.44e-02 V
   Percentage drop  : 2.06 %
   Net              : VSS
   Worstcase IR drop: 1.66e-02 V
   Percentage drop  : 2.38 %

The voltage files of that run show that the drop does not build up in the
mesh. Of 190,000 supply nodes per rail, 88% lie within 1 mV of the bump, and
the average drop is 0.25 mV. The worst nodes are the four image SRAMs at the
west end of the spine (11.2 to 14.4 mV on VDD, 10.6 to 16.6 mV on VSS),
followed by the weight SRAM (5.6 and 6.4 mV) and a group of clock buffers and
synchronizer flops in the row pieces between ``u_image_2`` and ``u_image_3``
(8.5 and 8.2 mV). The tiles' supply pins see at most 1.7 mV.

Both causes are in the top's M5. The supply pins of an SRAM are 18 M4 bars per
rail, and at the M5 pitch of 5.4 um exactly one strap per rail crossed each
8.36 um image SRAM, so its current of up to 3.6 mA passed 18 small V4 arrays
and a 0.12 um strap before it reached M6. The rows between two image SRAMs are
6 um long inside the 2 um halos, and a strap inside a halo crosses no rail. Such
a row was fed by one strap at one end, up to 3.8 um along the 0.018 um rails.

2 Change
========

``flow/emtf_top/pdn.tcl`` now draws M5 straps of the SRAMs' own grid at
1.08 um (eight per rail across an image SRAM) and connects them to the M6
straps, and draws the core's M5 at 2.7 um instead of 5.4 um. M6, M7, M8 and M9
are unchanged, so the M9 straps and the feed points under the bumps stay where
they were.

3 Proof on a layout
===================

The supply wires of run 5's final layout (the sign-off export of run
``emtf_top_5``) were removed, with its supply pins, and drawn again by
``pdngen`` from a grid script. The own check's IR script was then run on the
result unchanged: the same full-load activity, SPEF, instance powers of the
tiles and SRAMs, and bump model (50 um pitch, 16 um bumps, rails alternating).
Drawn again from the old script, the grid gave the same 123,990 supply shapes
as run 5 and the same 2.06% and 2.38%, so the method reproduces the check.

The ORFS floorplan target was also run from run 5's synthesized database in a
clean export with the new script. It finished without error, and its supply
wiring (217,536 shapes) is equal, shape for shape, to the wiring drawn on run
5's layout, so the figures below hold for the floorplan that the next top run
will build. Its log has the same 18 PDN-0110 warnings on M6 to M7 at a tile
edge as before, and 19 new ones between M5 and M6 at the image SRAMs' lower
halo edge, where a cut strap overlaps an M6 strap by 7 nm. Neither leaves a
shape unconnected. The 35 PDN-0195 via removals beside the weight SRAM in run
5's floorplan log no longer occur.

The drop at full load is given below for each step, in mV, with the worst
place. The limit of the top is 12.6 mV (1.8%).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Grid
     - VDD
     - VSS
     - Image SRAMs
     - Weight SRAM
     - Cells
     - Tile pins
   * - run 5
     - 2.06%
     - 2.38%
     - 14.4 / 16.6
     - 5.6 / 6.4
     - 8.5 / 8.2
     - 1.7 / 1.7
   * - SRAM straps at 1.08 um
     - 1.24%
     - 1.15%
     - 7.9 / 7.4
     - 2.3 / 2.4
     - 8.7 / 8.1
     - 1.7 / 1.7
   * - and core M5 at 2.7 um
     - 1.13%
     - 1.05%
     - 7.9 / 7.4
     - 2.3 / 2.4
     - 3.8 / 3.6
     - 1.7 / 1.7

The pictures below are the worst drop in every 1.5 um square, drawn by
``flow/common/ir_map.py`` from the voltage files, blue for no drop and red at
12.6 mV. Before the change (VDD, VSS):

.. image:: emtf_top_grid_vdd_before.png
.. image:: emtf_top_grid_vss_before.png

After the change (VDD, VSS):

.. image:: emtf_top_grid_vdd_after.png
.. image:: emtf_top_grid_vss_after.png

The flow's KLayout deck was run with its M4, V4, M5, V5 and M6 rules on three
windows of the streamed floorplan, old grid and new (the west end of the spine
with the image SRAMs, the centre and the east end with the weight SRAM). Both
give the same markers but for six more of V5.M6.AUX.2, a rule that stock
blocks break too. They come from one via of three by two cuts, placed eight
times where the weight SRAM's own straps end on the M6 strap along its lower
edge.

4 Routing resources
===================

The top's M5 supply metal grows from 1,643 to 3,313 um2, or from 3.8% to 7.7%
of the M5 area outside the tiles, where run 5 routed 40,238 um of signal wire
on M5. M7 keeps its 11,933 um2 of straps (10.1% of the die), so the signal
layer that crosses the tiles loses nothing.

5 Not checked
=============

The figures rest on activity from run 5's final netlist, whose bench runs
fail in sign-off, and on SRAM powers scaled by their enabled cycles, so they
are estimates. Sign-off's own IR check did not run, because its workload
fails on that netlist. The sign-off configuration's feed points on M9 do not
match run 5's die (324 points, some above its top edge at 261.63 um, where
``flow/emtf_top/sources.tcl`` prints 270 for this floorplan), so they must be
printed again before that check can judge the top. Placement, routing and
timing were not run on the new grid, and the other rules of the deck were not
run on it.
