==========================================================
Release run 8: the mended clock stage from empty, again
==========================================================

1 Run
=====

Release run ``release_8`` runs ``make signoff NUM_CORES=12`` in a fresh
clone of cc1fd6c with an empty build folder. Its flow, constraints and RTL
are those of d490d81 and of release run ``release_7`` (run record *Release
run 7: the mended clock stage from empty*), whose build folder was lost
with the machine during its ECO stage. The flow differs from that of
release run ``release_5`` by commit 919fe91, which mends the top's clock
stage and the ECO stage's match of its delay buffers. The run started at
06:34 UTC on 2027-01-01, and the stage markers were written at the
following times (UTC).

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Stage
     - Marker
   * - started
     - 06:34
   * - tile synthesis, floorplan, place
     - 06:39, 06:42, 06:53
   * - tile clock tree, global route
     - 06:59, 07:09
   * - tile route, final stage
     - 08:38, 08:44
   * - tile views
     - 08:47
   * - top synthesis, floorplan, place
     - 08:53, 08:57, 09:25
   * - top clock tree, global route
     - 09:49, 10:24

The stages took 1.5 to 1.9 times as long as in release run ``release_7``
(top placement 28 against 18 minutes, the tile's detailed route 1 h 29 min
against 47 min, with the same markers by pass). The machine of this run has 15 cores of a 2.0 GHz Xeon.

The top's detailed route, which took 1 h 48 min in release run 7, could
not end before the end of the session at this speed. The run was therefore
stopped at 10:30, 6 minutes into that route, with its stage markers up to
the top's global route kept in its build folder. The same ``make signoff``
of cc1fd6c goes on from the top's detailed route.

2 Tile
======

The tile routed with no marker after five passes (18,111, 3,518, 3,053,
109 and 0 markers), as in release runs ``release_4`` and ``release_5``.
Its whole sign-off run, beside the top's placement, gives SIGNOFF PASS with
28 checks, and its record check reads its figures within their bounds (18
of 18). Its own checks pass 12 of 12. Its figures equal those of release
runs ``release_2``, ``release_5`` and ``release_7``.

.. code-block:: text

   figures: ... synth_cells=35794 die_area_um2=9420.3 cell_area_um2=5237.4
     wire_length_um=2.167e+05 power_mw=4.1303 setup_slack_ns=0.010639
     hold_slack_ns=0.000865 ...
   SIGNOFF PASS emtf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   checks: 12 passed, 0 failed

3 Top clock tree
================

The top's clock stage gave the arrivals of release run ``release_7``, line
for line, and so those of trial 3 of release run 6 (run record *Release
run 6: the top's clock stage mended for gated and ungated flops*, section
2), at SS in its own view, with placement parasitics and before timing
repair.

.. code-block:: text

   [INFO FLW-0931] round 5: targets 483.3 and 489.1 ps (ungated 498.3 and 489.1 ps), 0 delay buffers at flops, 3 at gates, 0 root and unit gates moved
   [INFO FLW-0931] closing: 0 delay buffers at flops, 0 at gates
   [INFO FLW-0934] core_clk ungated flops: 184, 487.4 to 506.8 ps, median 496.3 ps
   [INFO FLW-0934] core_clk gated flops: 10143, 469.6 to 527.6 ps, median 483.3 ps
   [INFO FLW-0934] link_clk ungated flops: 353, 476.8 to 495.1 ps, median 490.3 ps
   [INFO FLW-0934] link_clk gated flops: 637, 477.6 to 494.4 ps, median 489.1 ps

Hold repair after the tree inserted 236 buffers at 1,089 endpoints, as in
release run 7.

The own check's sink classes were also read on the clock stage's database
after its repair (``4_cts.odb``), in a development session of the top's
flow with the slow corner alone, the mode's constraints and derates, and
placement parasitics; the check itself reads the final layout with
extracted parasitics, so this is an estimate. Gated ``core_clk`` flops
arrive at 470.1 to 528.2 ps and the ungated ones (179; the check counts the
five SRAM clock pins apart) at 490.0 to 510.6 ps, up to 40.5 ps apart
(38.6 ps without derates). The latest gated flops are behind the four slot
gates of ``u_cand_merge`` (464 flops each, latest 524.2 to 528.2 ps).

4 Top global route
==================

Global route ended with no overflow and 686,838 um of wire, as in release
run 7. Its repair buffered 388 tile inputs beside the pin, inserted 628
buffers for slew, 256 for setup and 137 for hold, and left a worst setup
slack of -1.22 ps and a worst hold slack of -9.50 ps in the flow's view
with its margins, the figures of release run 7.

The sink classes were read again on the global-route database
(``5_1_grt.odb``) as in section 3, with global-route parasitics. Gated
``core_clk`` flops arrive at 486.7 to 556.2 ps and ungated ones at 506.8 to
535.5 ps, up to 49.4 ps apart (47.1 ps without derates). The latest are
again the flops behind the four slot gates of ``u_cand_merge`` (548.2 to
556.2 ps), and the earliest gated ones are behind key entry gates of
station 1 (486.7 ps). Gate by gate against the placement estimate, the
subtree below a gate (mean flop arrival less the gate's clock pin) grew by
a median of 3.4 ps, while the arrival at the gates' clock pins grew by 12
to 36 ps depending on the branch of the trunk: by 13 to 15 ps at key entry
gates of station 1 and by 33 to 36 ps at key entry gates of station 3. The
spread between the classes thus comes from the trunk's wires, which the
clock stage measures with placement estimates.

The clock paths to three gates were read stage by stage with both
parasitics: a late key entry gate of station 3 (slot 2, entry 7), an early
one of station 1 (slot 2, entry 8) and the first slot gate of
``u_cand_merge``. Down to the third level of the builder's tree, the
global-route reading is 7 to 10 ps later on every path, evenly. The gates
part at the nets of the third level's second buffers, which drive 18 or 24
loads (48 to 57 fF). The wire from ``clkbuf_3_1_1_core_clk`` to
``clkbuf_leaf_17_core_clk``, ahead of the station 3 gate, takes 6.3 ps
estimated from placement and 20.1 ps on global route (slew 65.0 against
90.5 ps at the leaf buffer), and the leaf buffer then takes 4.5 ps more;
the wire from the same net to ``clkbuf_leaf_54_core_clk``, ahead of the
station 1 gate, takes 4.7 and 6.5 ps. The slot gate hangs on such a net
itself (``clkbuf_3_7_1_core_clk``, 18 loads): its wire takes 19.4 and
22.9 ps.

.. code-block:: text

   placement   global route   pin
     6.3 ps      20.1 ps      clkbuf_leaf_17_core_clk/A  (from clkbuf_3_1_1, 24 loads)
    41.5 ps      46.0 ps      clkbuf_leaf_17_core_clk/Y
     4.7 ps       6.5 ps      clkbuf_leaf_54_core_clk/A  (from clkbuf_3_1_1, 24 loads)
    19.4 ps      22.9 ps      u_cand_merge/g_buffer[0].u_slot_gate/u_icg/CLK (from clkbuf_3_7_1, 18 loads)

Neither reading is the own check, which reads the final layout with
extracted parasitics; in release run 2 the extracted arrivals were lower
than the clock stage's estimates (run record *emtf_top run 13: slot gates
moved to earlier nets in the clock stage*, section 2).

5 Trials on this run's clock-stage inputs
===========================================

Read as in sections 3 and 4 on the clock-stage database after a full
global route of it in a development session (two threads), the classes
are 50.1 ps apart (gated 486.8 to 553.8 ps, ungated 505.2 to
536.9 ps), so a global route of the clock-stage database gives the global
route stage's figure within 1 ps.

One trial ran the clock stage (``do-cts`` with ``EMTF_CTS_REPAIR=0``, 12
threads) on a copy of this run's placement, in a clone of cc1fd6c outside
the build folder, with every measurement of the stage taken on
global-route parasitics: a full global route with the platform's layer
adjustment and clock layers (M4 to M7) at the first measurement (3 min),
then an incremental global route of the changed nets before each later
one, and the clock nets' own repair on placement estimates. The first
global route and the first placement of the unit gates ran; after the
stage's first detailed placement, which moves cells across the die, each
incremental global route took about 18 minutes on one thread. The trial
was stopped before its first delay round, and it gave no arrivals. It is
not part of the flow.

The platform routes clock nets on M4 to M7, while the top's estimates take
clock wires at M5's values. A global route of this run's clock-stage
database with the clock nets held to M5 to M7 (a development session, six
threads) read the classes 82.7 ps apart (gated 474.5 to 580.4 ps, ungated
497.7 to 529.1 ps), so that layer range is no mend.

A second trial ran the clock stage the same way with the stage's clock net
repair limited to wires of 60 um (``repair_clock_nets -max_wire_length
60``, once after the builder and in every later repair), so that the
trunk has no long wire whose estimate could fall short. It buffered 17
nets with 31 buffers, and its rounds did not settle: the fifth round moved
110 gates, the sixth raised the target to 561.4 ps, and the stage ended
with gated ``core_clk`` flops at 558.3 to 649.9 ps and ungated ones at
602.8 to 641.1 ps, 82.8 ps apart with placement estimates. It is no mend.

Whether the final layout of this run meets the goal is not known: the own
check reads it with extracted parasitics, which the clock stage's
placement estimates and the global-route parasitics both differ from.
