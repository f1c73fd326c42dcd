======================================================
emtf_top run 6: the clock tree brought to one target
======================================================

1 Trials on run 4's placement
=============================

The clock stage was rewritten (flow/emtf_top/clock.tcl) and tried first on
the placed database of run 4 (frozen RTL, commit 2d0ddb5), in a scratch
folder on four threads, with the routed tile's views of run ``emtf_tile_4``.
The tree builder now runs with ``-no_insertion_delay``, so it balances each
net of the tree on its own and inserts no delay cells. The stage then reads
the arrival of every sink class at SS with placement parasitics and brings
each class to the gated flops' median (spec section 2.4).

With the tree builder's output alone, the classes were as follows.

.. code-block:: text

   core_clk ungated flops      139   322 to 373 ps, median 345 ps
   core_clk behind one gate   6147   417 to 524 ps, median 476 ps
   core_clk behind two gates  3456   559 to 601 ps, median 577 ps (key table)
   link_clk ungated flops      349   284 to 371 ps, median 303 ps
   link_clk behind one gate    637   371 to 604 ps, median 398 ps
   unit gate subtree delay         83 to 164 ps, 240 ps for a key slot gate

Four versions of the stage were tried before the one that was kept.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Version
     - Result
   * - Gates moved to any net of the tree that arrives at the target less
       their subtree delay (15 ps tolerance)
     - 113 to 120 gates moved each round and the gated flops' median rose
       from 468 to 571 ps: each move onto a far net of the trunk adds its wire
       and load to every branch below that net
   * - Gates moved only within 40 um and only when 45 ps off; root gates
       chasing their miss with an adjusted aim
     - medians within 1.3 ps (ungated 527.8 ps, gated 525.1 ps), but the root
       gates moved to far early nets every round and the target drifted by
       16 ps a round
   * - Root gates within 60 um, the clock port's own net where every net
       nearby is too late, and ICGx4 root gates (an ICGx1 took 85 ps to drive
       a tile's clock pin)
     - tiles at 497 to 572 ps against a target of 524 ps; the end tiles' root
       gates reach no net earlier than about 190 ps
   * - Each SRAM clock pin behind a buffer of its own
     - two write clocks at 640 and 752 ps, because the group's delay steps
       were taken behind one weak buffer; dropped

A trial with timing repair on the second version found 7,966 hold endpoints
and added 6,620 hold buffers, most of them on scan hops between flops of
different gates in the spine-ordered chain. The scan stitch now keeps the
flops of one gate together within each chain (flow/emtf_top/stitch.tcl),
as the tile's stitch already does.

2 Run 6
=======

Run 6 took commit af0d263 (the RTL changes up to the candidate register per
tile and the row copies of the spine buses, key table behind one gate level,
51 scan chains, the new grid) through synthesis, floorplan, placement and
the clock stage on eight threads. Synthesis gave 49,399 cells. The scan
stitch gave ten core chains of 1,029 or 1,030 flops and a link chain of 984.
Placed setup at SS with ideal clocks was -51.75 ps (TNS -541.5 ps), all on
``u_pt_net`` multiplier products of lane 0, within about 6% of the period.

The clock stage brought the classes of ``core_clk`` within 1 ps by median.

.. code-block:: text

   [INFO FLW-0930] core_clk: 359 unit gates, 10135 gated flops, target 474.6 ps
   [INFO FLW-0934] core_clk ungated flops: 172, 474.2 to 594.8 ps, median 485.0 ps
   [INFO FLW-0934] core_clk gated flops: 10135, 442.6 to 558.0 ps, median 486.0 ps
   [INFO FLW-0934] link_clk ungated flops: 353, 387.5 to 531.4 ps, median 405.8 ps
   [INFO FLW-0934] link_clk gated flops: 637, 365.9 to 502.5 ps, median 390.5 ps

Setup repair left -71.0 ps on 56 endpoints (``u_pt_net`` hidden
accumulators). Hold repair found 3,109 endpoints, against 8,222 in run 4,
but stopped moving at -130.2 ps on ``g_lane[3].u_lane/body_q[46]`` after
3,239 buffers, and the run was stopped there.

.. code-block:: text

   [INFO RSZ-0046] Found 3109 endpoints with hold violations.
        0 |  0 |    0 | 0 | +0.0% | -179.111 | -26692.207 | g_lane[3].u_lane/body_q[46]$_DFF_P_/D
     2560 |  0 | 3239 | 0 | +0.3% | -130.229 | -10197.044 | g_lane[3].u_lane/body_q[46]$_DFF_P_/D

The lane receivers' 64 flops are ungated and had been delayed to the target
by one BUFx2 that drove all of them, which overshot by about 140 ps (link
ungated flops up to 531 ps against a target of 391 ps), so their input port
path, budgeted from the mean clock arrival, missed hold by that much. The
delay steps are now taken ahead of the leaf driver, where each buffer drives
one input (commit 33c68d9). On run 4's placement this put the link's
ungated flops at 380.9 to 434.5 ps and the SRAM write clocks at 401.8 to
434.5 ps.

3 Before and after
==================

The table compares the tree of run 4 with run 6's, at SS with placement
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 4
     - Run 6
   * - ``core_clk`` ungated against gated flops
     - 664 ps against 497 ps
     - 485.0 ps against 486.0 ps (medians)
   * - Key-table flops
     - 586 to 605 ps
     - within the gated range (one gate level)
   * - Delay cells in the tree
     - 130, on the trunk
     - 261, ahead of ungated groups only
   * - Hold endpoints before repair
     - 8,222
     - 3,109
   * - Hold repair
     - 12,665 buffers, stopped by RSZ-0060
     - 3,239 buffers, stalled at -130.2 ps (lane receiver), stopped

4 Not done
==========

Run 6 did not reach global route. The end tiles' flops arrive up to 85 ps
after the target (spec section 2.4). Clock slew was not measured on this
tree.
