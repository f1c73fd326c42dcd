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
