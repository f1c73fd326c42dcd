==========================================
emtf_tile sign-off 1: first full run
==========================================

1 Run
=====

The whole sign-off configuration of the tile was run once on the database of
run ``emtf_tile_3`` (six patterns, checkout of commit d7bb708, a detailed route
capped at three passes), into build/signoff/tile.full.d7bb708. The run was not
recorded. Power comes from the top's workload at ``u_tile_0``.

2 Result
========

19 checks passed, among them design, bench, gatesim, equiv, rtl, coverage,
mutants, crossings, size, placement, grid, ir, power, parasitics, corners,
clocks, sdc, constrained and exceptions. The following failed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": cand_data[24]
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 48 pins over; worst u_halo/_1752_/B 0.3762 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.002902 ns (at least 0), work[9]$_SDFF_PP0_/QN to u_zone_best/held[26]$_DFF_P_/D; 8 of 10437 endpoints miss
   FAIL  lvs          6 of 7 items passed
           fail shorts: 149 shorts
   FAIL  routing      4 of 26 items passed
   FAIL  drc          3 of 8 items passed
   ERROR record       0 of 1 items passed
   figures: synth_cells=35727 die_area_um2=9388.1 cell_area_um2=5173.3 power_mw=5.1503
            setup_slack_ns=-0.002902 hold_slack_ns=0.005437

3 Diagnosis and fix
===================

Bit 24 of the candidate word is 0 by the interface specification, so it is now
listed under ``[[allow]]``; the structure check then passed 7 of 7 on the same
netlist (build/signoff/tile.structure). The routing, DRC and LVS failures are
the markers that the capped route left, and need a full detailed route. The
slew misses sit on halo nets that the flow repaired on estimated parasitics
only. The setup miss of 2.9 ps is on the zone merge, after the halo nets. The
tile's static IR drop and its power passed with the top's full-load activity.
The run is of the tile RTL before the clock-gating changes of commits 231e9f5
to bd94d86.
