=======================================================================
Release run 6: the top's clock stage mended for gated and ungated flops
=======================================================================

1 Cause
=======

On the final layout of release run ``release_5`` the own check
``clock-classes`` read 98.9 ps between a ``core_clk`` flop behind a unit
gate and an ungated one at SS (goal 50 ps), and 102.5 ps ahead of the ECO
stage. The clock stage's own figures already gave 469.3 to 589.4 ps for the
gated flops against 491.5 to 515.0 ps for the ungated ones.

The clock stage's database of release run 5 (``4_cts.odb``) was read with
placement parasitics, gate by gate. The 18 latest gates, the four first key
entry gates of station 0 among them, hung on the nets of BUFx2 delay
buffers that the stage had put ahead of other gates, ten or eleven clock
pins on one BUFx2:

.. code-block:: text

   flops max  clock pin  subtree  slew   pins  driver
   590.5 ps   481.7 ps   107.5 ps 182.6  11    u_replay/g_lookup\[0\].u_address_gate/emtf_clock_delay_66016555
   588.6 ps   481.8 ps   106.7 ps 187.7  10    u_replay/g_key_slot\[0\]...g_key_entry\[0\].u_entry_gate/emtf_clock_delay_43316321

The stage lists the nets that a late gate may take, and leaves out the
delay buffers' nets by name. ``insert_buffer`` places a new buffer in the
hierarchy of the pins that it drives, so most delay buffers are named
``u_replay/.../emtf_clock_delay_N``, and the pattern ``emtf_clock_delay*``
matched only those at the top of the hierarchy. A late gate therefore took
the net of a BUFx2 whose driver arrived at the right time before the move.
Several gates took the same net in one pass, its slew rose to about 180 ps,
each gate's own delay rose by about 20 ps, and the next round found them
late again and moved them on. The fifth and last round moved the key entry
gates once more and nothing measured that move. The same database held 949
delay buffers, 216 of them without a load, left behind by gates that had
moved away from them.

2 Trials on release run 5's placement
=====================================

Each trial ran the clock stage alone (``do-cts`` with
``EMTF_CTS_REPAIR=0``, 12 threads) on a copy of release run 5's placement
database, in a clone of the flow outside the build folder. Figures are the
stage's own (FLW-0934), ``core_clk`` at SS with placement parasitics,
before timing repair; "apart" is the largest difference between a gated
and an ungated flop.

.. list-table::
   :header-rows: 1
   :widths: 8 44 24 12 12

   * - Trial
     - Change to the clock stage
     - Gated / ungated (ps)
     - Apart
     - Tile flops (ps)
   * - none
     - release run 5 (c499328)
     - 469.3 to 589.4 / 491.5 to 515.0
     - 97.9 ps
     - 507.8 to 571.5
   * - 1
     - delay buffers matched at the end of their name; every gate, root
       gates too, keeps the net on which it was measured nearest its
       wanted time, goes back to it when it lands more than 5 ps further
       off, and takes at most three new nets; the last of six rounds only
       returns gates; idle delay buffers removed before each round
     - 502.6 to 542.0 / 503.4 to 539.5
     - 38.6 ps
     - 546.0 to 651.2
   * - 2
     - as 1, but root gates keep their own rule and move in every round but
       the last; a net takes at most four gates in one pass
     - 469.6 to 527.6 / 471.9 to 496.8
     - 55.7 ps
     - 472.4 to 571.3
   * - 3
     - as 2, and ungated flops and SRAM clock pins aim at the middle of the
       gated flops' range where that is later than the median
     - 469.6 to 527.6 / 487.4 to 506.8
     - 40.2 ps
     - 472.4 to 571.3
   * - 4
     - as 3, with 6 ps in place of 12 ps as the tolerance of ungated groups
       and early gates
     - 479.5 to 512.0 / 491.7 to 531.1
     - 51.6 ps
     - 500.4 to 566.3

Trial 1 met the goal at the stage but returned root gates to nets that
the clock net repair had rebuilt since they were measured: the root gates
of the end tiles went back to nets deep in the buffered port chain (289.6
and 293.8 ps at their clock pins, against 218.5 and 222.8 ps in release
run 5), and the tiles' flops reached 651 ps against a target of 515 ps. One
pass in round 2 had also put 94 gates on one leaf net, which then arrived
about 50 ps later, and the target moved from 466.8 to 514.4 ps in one
round. Trial 2 keeps the root gates' rule and bounds the gates a net takes
in one pass. Its target settled at 483.3 ps, but the candidate merge's
four slot gates, whose 464 flops each sit behind about 165 ps of subtree,
stayed 32 to 37 ps after the median with no earlier net within 40 um, and
the ungated flops, aimed at the median, came as early as 471.9 ps. Trial
3 aims the ungated class at the middle of the gated range instead and
leaves the gates' moves unchanged (the same 148 moves as trial 2). Trial
4 tightened the tolerances, and 56 gates went back to their best net
after moves; ungated groups overshot to 531.1 ps, and delay buffers never
take delay away. Trial 3's rule is commit 919fe91. It ends with about 600
delay buffers, all with a load, against release run 5's 949.

The figures at the clock stage do not carry over to the final layout
exactly: release run 2 read 49.8 ps at the stage and 57.6 ps on its final
layout with derates, and release run 5 97.9 and 98.9 ps.

3 Release run 6
===============

Release run ``release_6`` ran ``make signoff NUM_CORES=12`` in a fresh clone
of 46a16d2 with an empty build folder, on a machine that came up without the
build cache, so the tile was rebuilt too. It started with ``make final-tile
tile-views`` beside ``make synth-top``, which stopped at the top's synthesis
because that reads the tile's slow Liberty view. ``make signoff`` redid it.
The stage markers were logged at the following times (2026-12-29, UTC).

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Stage
     - Marker
   * - tile synthesis, floorplan, place
     - 06:59, 07:00, 07:06
   * - tile clock tree, global route
     - 07:08, 07:13
   * - tile route and final stage
     - 07:58
   * - tile views
     - 07:58
   * - top synthesis, floorplan
     - 08:01, 08:03
   * - top place
     - 08:20
   * - top clock tree
     - 08:34

The top's clock stage log (``4_1_cts.log``) gave exactly the figures of
trial 3, so the placement reproduced ``release_5``'s. It reported these
arrivals at SS in the stage's own view:

.. list-table::
   :header-rows: 1
   :widths: 30 15 35

   * - Class
     - Flops
     - Arrival, ps (median)
   * - ``core_clk`` ungated
     - 184
     - 487.4 to 506.8 (496.3)
   * - ``core_clk`` gated
     - 10,143
     - 469.6 to 527.6 (483.3)
   * - ``link_clk`` ungated
     - 353
     - 476.8 to 495.1 (490.3)
   * - ``link_clk`` gated
     - 637
     - 477.6 to 494.4 (489.1)

The session that started the run ended during the top's global or detailed
route, which stopped the run. Nothing later was logged, and the build folder
and its logs were lost with the machine. The tile's sign-off run, which ran
beside the top's flow, left no verdict that was read. No final layout of the
mended clock stage exists, and ``clock-classes`` on a final layout was not
read, so the figure of ``release_5`` (98.9 ps) stands in ``signoff/pending``.
From an empty build folder ``make signoff`` takes about nine hours, longer
than a session, so a release run needs a build folder that survives the
session or a resume from the last stage marker.
