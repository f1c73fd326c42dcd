=========================================================
emtf_top run 5: first layout to GDS, tree without repair
=========================================================

1 Run
=====

Run 5 took the placed top of run 4 (commit 2d0ddb5, the frozen RTL, die
452.196 x 261.630 um) on to GDS, on eight threads, in
/var/cache/milo-emtf/runs/top4. Repair after the tree had stopped run 4
(``RSZ-0060``), and a second try with a 30% buffer ceiling (commit d40ef78)
was still adding hold buffers after 45 minutes with the worst hold slack and
the total unchanged (-56.5 ps and -856 ps, 13,575 buffers), so it was
stopped. The two misses sit on one scan hop into the replay's pointer
synchronizer, which also misses setup by 111.5 ps, so no buffer can mend
both. Run 5 therefore built the tree without timing repair
(``EMTF_CTS_REPAIR=0``, commit 62ce53c), so that a first layout and a whole
sign-off run exist. The tree, global route and placement of the macros and
root gates are as in run 4, with the timing views of the tile's clock-tree
database; fill, the final report and the GDS used the routed tile's views
and GDS of run ``emtf_tile_4``.

2 Route
=======

Global route had no overflow, with 15.1% of the resources used and 632 mm of
estimated wire. Detailed route was capped at its first pass
(``DETAILED_ROUTE_END_ITERATION=0`` in the environment, not in the committed
settings) so that the GDS and the sign-off run could finish in the session.
The pass took 39 minutes and 20.2 GB, and left 23,225 markers, 14,239 of
them on M2, mostly in the spine. 169 markers touch a tile's abstract and 14
an SRAM's.

.. code-block:: text

       Completing 100% with 15993 violations.
   [INFO DRT-0199]   Number of violations = 23225.
   Elapsed time: 38:45.07[h:]min:sec. ... Peak memory: 20155940KB.

   7637 Lef58EolKeepOut   7232 Recheck   3252 Short   2767 Metal Spacing
   1571 Lef58SpacingEndOfLine   642 Lef58CutSpacingTable   123 Cut Short

The flow's final report read a static drop of 6.85% on VDD with its own
source model, which is not the sign-off's bump model. The picture
runs/emtf_top_layout.png was drawn from this GDS by flow/common/picture.py
(M1 to M7): the eight tiles in two rows with the spine between them.

3 Sign-off
==========

The whole sign-off configuration of the top ran on this layout with
``--record`` (build/signoff/top.full of the sign-off folder
/var/cache/milo-emtf/runs/topso, commit 62ce53c, with the tile's passing run
``emtf_tile_4`` beside it). It passed lock, placement, size, design, equiv,
grid, parasitics, corners, macros, bench, constrained, exceptions, sdc,
coverage, mutants and goals, and took 36 minutes. The tile's run satisfied the
levels check, whose pending row was then removed. The figures went to
runs/signoff.csv. The following failed or stayed open.

.. code-block:: text

   FAIL  structure    8 constant outputs not listed: trk_data[10], trk_data[11], trk_data[4] ...
   FAIL  crossings    3180 crossings with no [[crossing]] entry
   FAIL  electrical   slew/func/SS: 22 pins over; worst place13124/A 0.3784 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.26502 ns, 474 of 23996 endpoints miss
                      hold/func/SS: -0.16561 ns, scan_in[40] to u_replay/u_pointer_sync/meta[2]$_DFF_P_/SI
   ERROR power        the workload test=workload fails on the final netlist
   OPEN  ir           (same)
   FAIL  gatesim      11 of 22 items passed (every run on the final netlist but one seed of idle)
   FAIL  clocks       slew/func/TT: 137.21 ps (at most 60); port_skew/func/SS/core_clk: 0.091782 ns
   OPEN  lvs          1389 shorts
   OPEN  routing      4 of 39 items passed
   FAIL  rtl          1487 of 10404 registers' next states differ from the RTL
   OPEN  drc          641 markers in 12 rules on 249 of the die's 1242 windows
   FAIL  levels       nothing fails under the pending row emtf_top:levels: remove the row
   SIGNOFF FAIL emtf_top (not signed off): 16 passed; failed: gatesim, rtl, structure,
     crossings, power, clocks, electrical, levels; open: routing, ir, drc, lvs, slack

Two of the failures were in the sign-off configuration and were mended after
the run. Bits 11:4 of ``trk_data`` are 0 in both output words of the
interface specification, and are now listed as constant outputs. The clock
crossings, the Gray counts and request and acknowledge pair into
``sync_2ff`` and the FIFO and table words that those counts qualify, are now
listed. On the same netlist, ``--only structure`` then passed 7 of 7 and
``--only crossings`` 7 of 7 (commits 26423dc and 6c10664, folder
/var/cache/milo-emtf/runs/topx).

The slack, slew, clock and routing failures follow from the tree without
repair and the one routing pass. The gate-level and RTL failures were not
explained in the session. The synthesized netlist passes every bench run
without delays and equivalence between the synthesized and the final netlist
passes with ``scan_en`` at 0, yet the final netlist fails 11 runs and the RTL
check finds 1,487 registers and 12 SRAM write-address pins whose next state
differs from the RTL. One reading, not tested, is that the clock stage's
edits (root gates and SRAM clock pins moved between nets of the tree) change
which gate clocks a register. Power and IR could not be computed, because
the sign-off takes their activity from the failing workload run.

4 Own checks
============

``scripts/checks.sh top`` ran on the sign-off run's final netlists and
parasitics (build/signoff/checks.top). The scan shift passed through all 42
chains and 52,100 scan flops, and the four-state reset simulation passed.
Flat timing across both levels, with each tile's SPEF by instance, read the
following.

.. code-block:: text

   figure: core_clk func SS insertion delay 427.7 to 631.0 ps, skew 203.3 ps
   figure: link_clk func SS insertion delay 341.4 to 493.0 ps, skew 151.6 ps
   FAIL: setup func SS: worst slack -0.265 ns
   FAIL: hold func SS: worst slack -0.161 ns
   pass: setup shift SS: worst slack 3.905 ns
   FAIL: hold shift SS: worst slack -0.119 ns
   FAIL: hold func FF: worst slack -0.106 ns
