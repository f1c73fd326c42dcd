===================================================
emtf_top run 9: SRAM clock drivers, repair at global route
===================================================

1 Run
=====

Run 9 took the top from a clean export of commit a3f2a4c to GDS, with the
routed tile's views and GDS of run ``emtf_tile_4``. Synthesis, floorplan and
placement were taken from run 8, whose stage keys (digests of every input of
those stages) are equal at a3f2a4c. Every stage from the clock tree on ran on
twelve threads. Its changes against run 8 are the following.

- The clock stage gives any delay group with an SRAM clock pin a BUFx12
  driver (dbfcf10), for run 8's clock slew of 144.7 ps at TT.
- Slew and load repair (``repair_design``) joins setup and hold repair after
  global route, with margins of 20 ps for setup and 6 ps for hold there
  (a3f2a4c).

2 Clock tree
============

The clock stage's figures at SS with placement parasitics, before timing
repair, are as follows.

.. code-block:: text

   [INFO FLW-0931] round 0: targets 483.9 and 400.9 ps, 278 delay buffers at flops, 195 at gates, 6 root gates moved
   [INFO FLW-0931] round 4: targets 501.2 and 399.8 ps, 1 delay buffers at flops, 6 at gates, 5 root gates moved
   [INFO FLW-0934] core_clk ungated flops: 184, 500.8 to 527.4 ps, median 512.5 ps
   [INFO FLW-0934] core_clk gated flops: 10143, 499.7 to 559.5 ps, median 513.3 ps
   [INFO FLW-0934] link_clk ungated flops: 353, 388.9 to 415.8 ps, median 399.7 ps
   [INFO FLW-0934] link_clk gated flops: 637, 388.6 to 416.1 ps, median 399.8 ps

The ungated flops of ``link_clk`` now end at 415.8 ps (run 8: 441.1 ps) and
those of ``core_clk`` at 527.4 ps (run 8: 550.2 ps). Setup repair after the
tree found 121 endpoints. Hold repair found 2,883 endpoints and inserted 4,688
hold buffers (run 8: 4,559; goal under 2,000), ending at its 15 ps margin
without RSZ-0060.

3 Global route
==============

Global route had no overflow, with 16.8% of the resources used. With its
parasitics, setup read -74.7 ps and hold -4.4 ps. The repair step then found
60 slew and 5 load misses against its 20% margins (2 slew misses against the
limit itself), which ``repair_design`` mended with 18 buffers on 57 nets,
repaired setup on 602 endpoints (214 buffers, 1,202 cells resized, 945 of them
to a lower threshold) and hold on 8 (8 buffers). It ended at +14.5 ps of
setup and +0.8 ps of hold, in 19 min 39 s.

.. code-block:: text

   worst slack max -74.73
   worst slack min -4.42
   [INFO FLW-0970] grt: 2 slew and 0 load misses before repair
   [INFO RSZ-0038] Inserted 18 buffers in 57 nets.
   [INFO FLW-0971] grt: 0 slew and 0 load misses after repair_design
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   worst slack max 14.51
   worst slack min 0.83

4 Route and fill
================

Detailed route ended with no marker after six passes (27,695, 4,702, 3,657,
12, 4, 4 and 0 markers) in 1 h 40 min on twelve threads, with a peak of
23.8 GB. The grid step ran ahead of fill.

5 Sign-off of the routed database
=================================

Sign-off run ``top.b11`` (commit a3f2a4c, ``-D variant=base``) judged the
routed database ahead of the ECO, with every check but bench, coverage,
mutants, DRC and LVS; LVS and DRC ran apart in ``top.b11d``. Lock, placement,
size, structure, design, grid, equivalence, crossings, parasitics, corners,
constrained, exceptions and SDC pass, and LVS passes. Three checks are open.

.. code-block:: text

   OPEN  electrical   5 of 13 items passed
         fail slew/func/SS: 18 pins over; worst u_replay/g_bus_copy[0].u_hit_copy/_062_/Y 0.3541 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst u_config_rx/g_bus_copy[1].u_word_copy/_37_/Y 92.56 fF (at most 92.16)
   OPEN  slack        39 of 42 items passed
         fail setup/func/SS: -0.010233 ns (at least 0), u_cand_merge/pick_key[55]$_DFF_P_/QN to u_cand_merge/best[34]$_DFF_P_/D; 2 of 25148 endpoints miss, by 0.01174 ns in all
         fail hold/func/FF: -0.001833 ns (at least 0), scan_in[35] to u_tile_7/scan_in[0]; 2 of 25096 endpoints miss, by 0.002987 ns in all
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 80.558 ps (at most 60), g_lane[1].u_lane/kind_q[0]$_SDFF_PP0_/CLK; 17 of 11308 pins over

Against run 8 (``top.b10``) the setup miss falls from 17 endpoints to 2 at
the same -10.2 ps, the hold miss from -2.8 to -1.8 ps, the data slew from 47
pins (worst 513 ps) to 18 (worst 354 ps) and the clock slew from 48 pins at
144.7 ps to 17 at 80.6 ps.

The 17 clock pins hang on two delay nets of the clock stage, each driven by
one BUFx12 (``emtf_clock_delay_4112691`` of ``link_clk`` and
``emtf_clock_delay_1612666`` of ``core_clk``), and each net carries the
clock pins of two image SRAMs (``u_image_0`` and ``u_image_1``, write clocks
on the first and read clocks on the second, 25 fF each) besides 14 flops. At
FF the driver's output slew is 41 ps at 63.3 fF and the flops beside it read
59 to 63 ps. The data slew pins are the outputs of the spine's copy registers
(``g_bus_copy``) in the replay and configuration units and three input port
buffers, which were inside the 20% margin at global route.

6 ECO stage
===========

The ECO stage (``make eco-top``, files of commit 176e3eb) read the routed
database with the flow's extracted parasitics: setup -10.2 ps, hold -7.9 ps
(under the flow's constraints, see below) and 17 slew pins. Flavour swaps took setup to +5.5 ps and hold to -2.7 ps with 26
swaps; one slew driver could move. The slew misses then made the stage
repair and route the whole top again from its guides.

.. code-block:: text

   [INFO FLW-0940] eco start: setup -10.2 ps, hold -7.9 ps, setup TNS -11.7 ps
   [INFO FLW-0948] eco: flavour round 1, 22 setup swaps, setup 5.5 ps, hold -7.9 ps
   [INFO FLW-0948] eco: flavour round 1, 4 hold swaps, setup 5.5 ps, hold -2.7 ps
   [INFO FLW-0952] eco: slew round 1, 1 swaps, 17 pins over
   [INFO FLW-0940] eco after repair_design: setup 5.5 ps, hold -2.7 ps, setup TNS 0.0 ps
   [INFO FLW-0940] eco after setup repair: setup 21.3 ps, hold -2.7 ps, setup TNS 0.0 ps
   [INFO FLW-0940] eco after hold repair: setup 21.3 ps, hold 5.1 ps, setup TNS 0.0 ps
   [INFO FLW-0960] eco: 71 cells new or resized, 33 flavour swaps
   [INFO FLW-0961] eco: 99 nets with changed pins

The route of the whole top was stopped by hand 14 minutes into its first
pass. The ECO stage does not touch clock nets, so its result could not close
the clock slew of section 5, and that cause (two SRAM clock pins with flops
on one driver) is mended in the clock stage of run 10 (7d15a8b), which needed
the machine's memory for its own route. Run 9 therefore has no ECO result.

The flow's hold figure (-7.9 ps) differs from sign-off's (-1.8 ps). The
flow's constraints time both modes at once with the scan enable free, where
sign-off times each mode with its case analysis; the flow's worst hold path
was not printed, so which difference gives the 6 ps was not read. The flavour swaps stopped at -2.7 ps in the flow's view; the paths
left were not read.

7 DRC and LVS
=============

DRC and LVS of the routed GDS ran in ``top.b11d`` (``-D variant=base``,
three threads) beside the ECO stage and run 10's clock tree, and both pass:
LVS 7 of 7 items in 8 minutes, DRC 3 of 3 items in 68 minutes on 249 of the
die's 1,242 windows, with 447,071 markers in the 19 rules that stock blocks
also break, which sign-off does not judge.

8 Not run or not checked
========================

- Bench, coverage and mutants were not part of ``top.b11``; the draws at
  c30e555 (``tb/README.rst``) cover this RTL, which run 9 did not change.
- The ECO's route, the whole sign-off configuration, the own checks and the
  power step were not run on run 9.
