====================================================
emtf_top run 8: balanced gates, slot copies, grid at fill
====================================================

1 Run
=====

Run 8 took the top from a clean export of commit f868178 to GDS, with the
routed tile's views and GDS of run ``emtf_tile_4``. Synthesis, floorplan and
placement ran at commit c30e555 and the clock stage at 62872df; neither
changed a file that those stages read. Every stage up to global route ran
on ten threads and the detailed route on eleven. Its
changes against run 7 are the following.

- The replay's lookup slot register has a copy for each station (RTL,
  fbdaa49), since the single copy drove 78 entry compares through a 162 ps
  wire in run ``emtf_top_7e``.
- The clock stage delays unit gates whose flops arrive early, gives a delay
  group whose sinks are far apart a driver per cluster, and hangs the track
  output gate on the link port's own net (spec section 2.4).
- Setup is repaired after global route (``grt_repair.tcl``).
- The grid reinforcement around the image SRAMs runs ahead of fill in the
  main flow instead of in the ECO.

2 Clock tree
============

The clock stage's figures at SS with placement parasitics, before timing
repair, are as follows.

.. code-block:: text

   [INFO FLW-0931] round 0: targets 483.9 and 400.9 ps, 266 delay buffers at flops, 195 at gates, 6 root gates moved
   [INFO FLW-0931] round 4: targets 501.2 and 399.9 ps, 2 delay buffers at flops, 6 at gates, 5 root gates moved
   [INFO FLW-0934] core_clk ungated flops: 184, 499.0 to 550.2 ps, median 512.5 ps
   [INFO FLW-0934] core_clk gated flops: 10143, 499.7 to 559.5 ps, median 513.3 ps
   [INFO FLW-0934] link_clk ungated flops: 353, 388.9 to 441.1 ps, median 399.6 ps
   [INFO FLW-0934] link_clk gated flops: 637, 388.6 to 416.1 ps, median 399.9 ps

Against run 7, the gated flops of ``core_clk`` spread over 60 ps instead of
109 ps and those of ``link_clk`` over 28 ps instead of 146 ps. The tiles'
flops sit at 508 to 560 ps, ``u_tile_7`` the latest. The stage was first
tried on run 7's placement, where the track output gate moved one level up
the tree still left its registers at 470.6 ps against a link target of
407.8 ps, and on the link port's net at 402.5 ps. A first route of run 8
with the one-level move was stopped by hand for that reason, before its
first pass ended.

Setup repair after the tree ended at +0.3 ps (run 7: -41.4 ps). Hold repair
found 2,878 endpoints and inserted 4,559 hold buffers (run 7: 4,993; goal
under 2,000), ending at +15.0 ps against its 15 ps margin without RSZ-0060.
The endpoints were not sorted by kind in this run.

.. code-block:: text

   [INFO RSZ-0094] Found 154 endpoints with setup violations.
       final |       0 |     137 |       16 |      1 |    10 |    +0.0% |    0.257 |        0.0 |        0.0 |      0 | u_pt_net/g_lane\[0\].product_low\[45\]$_DFF_P_/D
   [INFO RSZ-0046] Found 2878 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4559 hold buffers.

3 Global route
==============

Global route had no overflow, with 16.8% of the resources used (M7 3.0%).
With its parasitics, setup read -50.7 ps on the network's accumulators
(``u_pt_net``, 376 endpoints) and hold +0.5 ps. A first route of this
database was stopped, and setup repair after global route was added, which
took setup to -0.9 ps (77 buffers, 672 cells resized, 587 of them to a lower
threshold) with hold unchanged.

.. code-block:: text

   worst slack max -50.73
   [INFO RSZ-0094] Found 376 endpoints with setup violations.
       final |       0 |     672 |       77 |      7 |    30 |    +0.0% |   -0.332 |       -0.3 |       -0.3 |      1 | u_pt_net/g_lane\[2\].product_high\[10\]$_DFF_P_/D
   worst slack max -0.85
   worst slack min 0.52

4 Route and fill
================

Detailed route ended with no marker after five passes (27,836, 4,729, 3,664,
171, 6 and 0 markers) in 1 h 59 min on eleven threads, with a peak of
23.2 GB. A first route of the same database was stopped by the kernel's
out-of-memory killer after 50 minutes, while a tile sign-off run and a
mutant run took about 25 GB beside it. The grid step ran ahead of fill and
reinforced the same region as in run 7e.

.. code-block:: text

   grid: region 0.00 66.93 123.43 194.93 um, 80 M8 and M9 straps widened
   grid: VDD 108 M7 strap pieces, 713 V6 and 1524 V7 arrays
   grid: VSS 108 M7 strap pieces, 712 V6 and 1526 V7 arrays

5 Sign-off of the routed database
=================================

Sign-off run ``top.b10`` (commit e1ab156, ``-D variant=base``) judged the
routed database ahead of the ECO, with every check but bench, coverage,
mutants, DRC and LVS. LVS ran apart in ``top.b10d``. Both runs were stopped
by mistake with the script that had started them, ``top.b10`` before its
static drop and ``top.b10d`` before DRC, so static drop ran again in
``top.b10i`` and DRC in ``top.b10r``. The results
are below, against run 7e (sign-off run ``top.r8``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Run 8, routed
     - Run 7e, after its ECO
   * - Setup at SS, ``func``
     - -10.2 ps, 17 endpoints, 61.5 ps in all
     - -96.1 ps, 54 endpoints, 1.69 ns in all
   * - Hold at FF
     - -2.8 ps, 1 endpoint (a scan hop in ``g_lane[3].u_lane``)
     - +0.2 ps
   * - Data slew over 320 ps
     - 47 pins at SS, 37 at TT, 40 at FF
     - 0 at SS, 7 at TT, 27 at FF
   * - Clock slew over 60 ps at TT
     - 48 of 11,308 pins, worst 144.7 ps (``u_ring_ctl/slot_q[1]``)
     - 26 of 11,296 pins, worst 157.1 ps
   * - Link port register skew
     - within 83.2 ps
     - 91.2 ps
   * - Gate-level runs, equivalence, crossings, routing, power, grid, SDC
     - pass
     - pass
   * - Static drop at full load, VDD / VSS
     - 1.11% / 1.54% (``top.b10i``)
     - 1.12% / 1.47%
   * - LVS
     - pass (``top.b10d``)
     - pass (``top.r8d``)
   * - DRC
     - pass (``top.b10r``, 249 of 1,242 windows, 40 minutes on six threads)
     - pass (``top.r8d``)

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.010171 ns, u_replay/g_lookup[2].u_slot_copy/q[3]$_DFF_P_/QN to
                      u_replay/g_lookup[2].address_q[5]$_DFF_P_/D; 17 of 25148 endpoints miss, by 0.06151 ns in all
   OPEN  slack        hold/func/FF: -0.002751 ns, g_lane[3].u_lane/body_q[37]$_DFF_P_/QN to
                      g_lane[3].u_lane/body_q[35]$_DFF_P_/SI; 1 of 25096 endpoints miss
   OPEN  electrical   slew/func/SS: 47 pins over; worst input608/A 0.5134 ns, u_cand_merge/marks[12]$_SDFF_PP0_/SI 0.495 ns
   OPEN  clocks       slew/func/TT: 144.71 ps (at most 60), u_ring_ctl/slot_q[1]$_SDFFE_PP0P_/CLK; 48 of 11308 pins over
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed

The lookup paths still set the worst setup path, 86 ps better than with one
slot register. The two worst slew pins were over at global route already
(480 and 441 ps in the timing read there), and the repair after global route
takes only setup and hold, so repair_design belongs in that step too.

The worst clock slew pin sits on a delay net of the clock stage, whose BUFx2
(``emtf_clock_delay_7012720``) drives six flops of ``u_ring_ctl`` and the
write clock pin of ``u_image_3``. The stage sizes a delay driver by the
number of its loads (BUFx2 up to eight), while an SRAM clock pin is 25 fF in
its Liberty view, about forty flop clock pins. Run 7e's worst pin was on a
delay buffer that drove the weight SRAM's clock pin as well, so the fix is
to size the driver of any group or cluster that holds an SRAM pin by its
load, which needs a new clock tree and another route. In run 8 five of the
nine SRAM clock pins hung on a BUFx2 delay driver. The clock stage was
changed after this run (dbfcf10) to give such groups a BUFx12.
Tried on run 7's placement without timing repair, all nine SRAM clock pins
came on BUFx12 drivers, at 405 to 529 ps against targets of 500 ps
(``core_clk``) and 408 ps (``link_clk``). Its clock slew after routing is
not known.

6 ECO stage
===========

The ECO stage's repair session (``make eco-top`` at e1ab156) read the routed
database with the flow's extracted parasitics and found it missing, so it
repaired. Its figures in the flow's view are below. Any changed net makes the
stage route the whole top again from its guides, about two hours, and that
route was not run in this session, so run 8 has no ECO result.

.. code-block:: text

   [INFO FLW-0940] eco start: setup -10.2 ps, hold -2.8 ps, setup TNS -61.5 ps
   [INFO FLW-0943] 0 far clock sinks moved
   [INFO FLW-0940] eco after repair_design: setup -6.2 ps, hold -13.3 ps, setup TNS -50.2 ps
   [INFO FLW-0940] eco after setup repair: setup 19.9 ps, hold -13.3 ps, setup TNS 0.0 ps
   [INFO FLW-0940] eco after hold repair: setup 19.9 ps, hold 5.7 ps, setup TNS 0.0 ps

Flavour swaps were then tried on the same routed database, since a swap
between the kit's R, L and SL flavours of a cell keeps its footprint and its
pin shapes (the three LEF macros of a cell differ only in the implant
obstruction) and so leaves every wire in place. The procedure, now the ECO
stage's first step (``eco_vt_swap`` in ``flow/common/eco.tcl``, 176e3eb),
moves every cell on a path under a 5 ps setup margin one flavour faster
unless the hold slack at its output is within 3 ps of the 3 ps hold margin,
and moves the data-path cells of each path under the hold margin one flavour
slower, one at a time, keeping a swap only if the endpoint's hold slack rose
and the cell's setup slack stayed 3 ps above the setup margin. It swaps with
odb's ``swapMaster``: the resizer's ``replace_cell`` was tried first and left
the session's worst slack stale (-693 ps in the session against +5.2 ps when
the written database was read again).

.. code-block:: text

   [INFO FLW-0948] eco: flavour round 1, 99 setup swaps, setup -1.6 ps, hold -2.8 ps
   [INFO FLW-0948] eco: flavour round 1, 1 hold swaps, setup -1.6 ps, hold 4.0 ps
   [INFO FLW-0948] eco: flavour round 2, 5 setup swaps, setup 1.7 ps, hold 4.0 ps
   [INFO FLW-0948] eco: flavour round 3, 5 setup swaps, setup 5.2 ps, hold 4.0 ps
   [INFO FLW-0949] swaps 110 in 199 s

The written database, read again in a fresh session with the same
parasitics, gave 5.16 ps of setup and 4.02 ps of hold. The one hold swap is
the launching flop of the scan hop, ``g_lane[3].u_lane/body_q[37]``, from L to
R. The slew misses of the flow's view (59 pins, worst ``input608/A`` at
513 ps, a port's net) are not mended by swaps: one driver could move, and the
others are ports or already SL. Run 8 therefore still needs the repair and
the route of the whole top; its ECO stage was stopped at that route.

7 Own checks
============

The project's scan shift and four-state reset simulations ran on the routed
netlists of ``top.b10`` and the tile's ``tile.s7``. The shift simulation
passes through all 51 chains (52,680 scan flops, 11,432 shift cycles), and
the reset check passes. Flat timing of both levels' netlists with their
extracted parasitics reads the same misses as sign-off and nothing else. The
hold miss into ``u_tile_0`` of run 7e (-7.2 ps at FF) is gone.

.. code-block:: text

   FAIL: setup func SS: worst slack -0.010 ns
   pass: hold func SS: worst slack 0.001 ns
   pass: setup shift SS: worst slack 5.665 ns
   pass: hold shift SS: worst slack 0.015 ns
   FAIL: hold func FF: worst slack -0.003 ns
   FAIL: hold shift FF: worst slack -0.003 ns
   flat_timing: 7 passed, 3 failed

8 Not run or not checked
========================

- Bench, coverage and mutants were not part of ``top.b10``; the draws at
  c30e555 (``tb/README.rst``) cover this RTL.
- The ECO's route and the whole sign-off configuration were not run.
- The own power step (about an hour) was not run on run 8, so the power
  ratios stand at run 7's figures.
