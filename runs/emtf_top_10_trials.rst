=============================================
Clock-stage trials on the placement of run 10
=============================================

1 Hold buffers
==============

The clock stage of run ``emtf_top_10`` repaired hold with a 15 ps margin on
placement parasitics. It found 2,838 endpoints and inserted 4,357 buffers,
against the goal of fewer than 2,000. The worst endpoint of its progress
table is a lane input flop (``g_lane[*].u_lane/body_q``) in 309 of its 335
rows, starting at -53.3 ps. The lane inputs have a minimum input delay of 0
at the clock arrival of the reference register, so at FF each lane path must
cover the derates of both clock paths, the 8 ps uncertainty, the hold time
and the margin with data delay alone.

Two settings make that delay expensive. The flow's cell list leaves out
every ``xp`` cell of the kit, which includes its hold buffers
``HB1xp67`` to ``HB4xp67``, so the repair builds the delay from ``BUFx2``
cells of about 15 ps each at FF, where an ``HB4xp67`` gives about 36 ps. The
15 ps margin then takes most of the buffers. In run 10 the repair still
reached its margin on every endpoint, and global route's own repair, with a
6 ps margin, added 44 buffers.

In runs 9 and 10 and in both trials below, the repair also spent buffers on
one endpoint whose slack did not move. Run 10 held ``link_lane0[15]`` into ``g_lane[0].u_lane/body_q[15]``
at -24.3 ps for about 1,300 buffers. The cause of that was not found.

2 Hold trials
=============

Two trials ran the clock stage again on the placement of run 10 (its
``3_place.odb``), with the flow files of commit 53cacf7 and one added line in
the clock stage ahead of repair, which allows ``HB3xp67`` and ``HB4xp67`` in
every flavour (``unset_dont_use``). They ran on two threads and were not
routed. Slack is read by a separate session on each database, with the flow
constraints and placement parasitics, over both corners.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 14 16 16

   * - Clock stage
     - Margin
     - Hold endpoints
     - Buffers inserted
     - Hold slack after
     - Setup slack after
   * - run 10, no hold cells
     - 15 ps
     - 2,838
     - 4,357
     - +10.4 ps
     - +0.2 ps
   * - trial A, hold cells
     - 15 ps
     - 2,838
     - 2,854
     - not read
     - not read
   * - trial B, hold cells
     - 6 ps
     - 845
     - 919
     - +2.8 ps
     - -0.2 ps

Trial A reached zero hold TNS after 810 buffers. The remaining 2,044 went
to the margin, 1,500 of them while ``g_cand[0].data_q[31]`` (scan input)
stood at +7.9 ps. Trial B stood at -3.5 ps on one scan input of the replay
for about 160 buffers, then reached its margin.

.. code-block:: text

   trial B  [INFO RSZ-0046] Found 845 endpoints with hold violations.
            [INFO RSZ-0032] Inserted 919 hold buffers.
   run 10   [INFO RSZ-0046] Found 2838 endpoints with hold violations.
            [INFO RSZ-0032] Inserted 4357 hold buffers.

3 Late gated flops
==================

The gated and ungated ``core_clk`` flops of run 10's clock stage span 499.7
to 559.5 ps and 501.4 to 519.4 ps at SS, 58.1 ps in all against the goal of
50 ps (spec section 2.4). A dump of every clock sink's arrival on run 10's
clock-stage database, after its repair, finds 1,450 gated flops at 540 ps
or later, and 1,392 of them sit under three ``cand_merge`` slot gates
(``g_buffer[0]``, ``[1]`` and ``[3]``, 464 flops each). The clock stage moves a unit gate only when its flops miss
the target by more than 45 ps, and only to a net within 40 um.

Trial C repeated trial B with that tolerance at 20 ps. It moved 63 gate
clock pins (run 10: 10) and inserted 948 hold buffers, but the late tail
stayed, because no net near those gates arrives early enough.

.. code-block:: text

   run 10   [INFO FLW-0934] core_clk ungated flops: 184, 501.4 to 519.4 ps, median 510.3 ps
            [INFO FLW-0934] core_clk gated flops: 10143, 499.7 to 559.5 ps, median 513.3 ps
   trial C  [INFO FLW-0934] core_clk ungated flops: 184, 494.9 to 518.7 ps, median 511.6 ps
            [INFO FLW-0934] core_clk gated flops: 10143, 494.9 to 557.4 ps, median 515.2 ps

The span grew to 62.5 ps, so the tolerance stays at 45 ps. The three slot
gates need an earlier feed from the trunk, or their 464 flops split over
more gates, and neither was tried.

4 Next run
==========

The kit's hold buffers in the clock stage's repair and a 6 ps margin there,
equal to the margin of the repair after global route, bring the clock
stage's hold buffers under the goal of 2,000 in trial B. The change is not
in the flow yet, because the clean-checkout sign-off run was started on
commit 53cacf7 before the trials. The next top run is to take it.

Not checked: no trial was routed, so the buffers that global route's repair
and the ECO add with trial B's margin are not known. Setup after trial B
reads 0.4 ps worse than after run 10's clock stage, which the repair after
global route is expected to take, as it took run 10's -63.7 ps there.
