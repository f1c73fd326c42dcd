==================================================
emtf_top run 10: a driver for each SRAM clock pin
==================================================

1 Run
=====

Run 10 took the top from a clean export of commit 7d15a8b to GDS, with the
routed tile's views and GDS of run ``emtf_tile_4``. Synthesis, floorplan and
placement were taken from run 9, whose stage keys are equal at 7d15a8b. The
clock tree and global route ran on four threads, beside run 9's ECO and its
sign-off runs, and the detailed route and the later stages on twelve. Its
changes against run 9 are the following.

- The clock stage gives each SRAM clock pin a delay driver of its own,
  placed at the pin, apart from the flops of its group (7d15a8b), for run 9's
  clock slew of 80.6 ps at TT on 17 pins.
- Slew and load repair after global route keeps 40% and 35% inside the
  limits instead of 20% (7d15a8b), for run 9's 18 slew pins and one load pin
  on the spine's copy nets.
- The ECO stage first swaps cell flavours, which keeps every wire, and
  swaps again on the extracted wires of its own route (176e3eb, eec9693).

2 Clock tree
============

The clock stage's figures at SS with placement parasitics, before timing
repair, are as follows.

.. code-block:: text

   [INFO FLW-0931] round 0: targets 483.9 and 400.9 ps, 298 delay buffers at flops, 195 at gates, 6 root gates moved
   [INFO FLW-0931] round 4: targets 501.3 and 400.4 ps, 1 delay buffers at flops, 5 at gates, 5 root gates moved
   [INFO FLW-0934] core_clk ungated flops: 184, 501.4 to 519.4 ps, median 510.3 ps
   [INFO FLW-0934] core_clk gated flops: 10143, 499.7 to 559.5 ps, median 513.3 ps
   [INFO FLW-0934] link_clk ungated flops: 353, 388.9 to 409.0 ps, median 398.8 ps
   [INFO FLW-0934] link_clk gated flops: 637, 388.6 to 416.1 ps, median 400.4 ps
   [INFO FLW-0936] u_image_0/u_macro/wclk at 393.7 ps
   [INFO FLW-0936] u_image_0/u_macro/rclk at 518.1 ps
   [INFO FLW-0936] u_weight/u_macro/clk at 501.5 ps

The ungated flops of both clocks now spread over 18 ps (``core_clk``) and
20 ps (``link_clk``), against 27 ps in run 9. The image SRAMs' write clocks
sit at 392.1 to 407.1 ps and their read clocks at 502.1 to 518.1 ps.

Setup repair after the tree found 101 endpoints. Hold repair found 2,838
endpoints and inserted 4,357 hold buffers (run 9: 4,688; goal under 2,000),
ending at its 15 ps margin without RSZ-0060. Its progress table shows where
the buffers go: from iteration 300 to about 2,900 the repair stayed on one
lane input, ``link_lane0[15]`` through its input buffer to
``g_lane[0].u_lane/body_q[15]``, at -24.3 ps, and from iteration 1,400 on the
hold TNS stood at -3,964.4 ps while about 1,300 buffers went in. Run 9's table
shows the same endpoint at -24.4 ps. Why those buffers moved nothing was not
found; with ideal clocks the path reads +0.3 ps at FF.

.. code-block:: text

      1400 |  1926 buffers | WNS -24.297 | TNS -3964.358 | g_lane[0].u_lane/body_q[15]$_DFF_P_/D
      2800 |  3208 buffers | WNS -24.297 | TNS -3964.358 | g_lane[0].u_lane/body_q[15]$_DFF_P_/D
      3000 |  3818 buffers | WNS -13.450 | TNS  -927.385 | g_lane[1].u_lane/body_q[32]$_DFF_P_/D
     final |  4357 buffers | WNS  15.000 | TNS     0.000

3 Global route
==============

Global route had no overflow, with 16.7% of the resources used. With its
parasitics, setup read -63.7 ps and hold -12.7 ps. The repair step found
418 slew misses against its 40% margin (2 against the limit itself), which
``repair_design`` mended with 432 buffers on 360 nets and 116 resized cells.
Setup repair on 596 endpoints (251 buffers, 1,181 cells resized, 876 of them
to a lower threshold) stopped short of its 20 ps margin (RSZ-0062), and hold
repair found 45 endpoints (44 buffers). The step ended at -2.9 ps of setup
and +4.8 ps of hold, in 23 min 24 s on four threads.

.. code-block:: text

   worst slack max -63.69
   worst slack min -12.73
   [INFO FLW-0970] grt: 2 slew and 0 load misses before repair
   [INFO RSZ-0038] Inserted 432 buffers in 360 nets.
   [INFO FLW-0971] grt: 0 slew and 0 load misses after repair_design
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 44 hold buffers.
   worst slack max -2.88
   worst slack min 4.78

4 Route and fill
================

Detailed route ended with no marker after eight passes (28,288, 4,967,
3,733, 131, 3, 1, 1 and 0 markers) in 1 h 28 min on twelve threads, with a
peak of 24.1 GB. The grid step ran ahead of fill.

5 Sign-off of the routed database
=================================

Sign-off run ``top.b12`` (commit 7d15a8b, ``-D variant=base``) judged the
routed database ahead of the ECO, with every check but bench, coverage,
mutants, routing, DRC and LVS. Lock, size, placement, structure, crossings,
design, equivalence, parasitics, corners, grid, macros, power, exceptions,
constrained, SDC, gate-level runs (24 of 24), RTL check, static drop (1.14%
VDD and 1.58% VSS against 1.8%) and levels pass. Clocks and electrical pass
in every item; they fail only because the pending rows of run 9 had nothing
left under them. Slack is open by little.

.. code-block:: text

   OPEN  slack        39 of 42 items passed
         fail setup/func/SS: -0.009358 ns (at least 0), u_cand_merge/pick_key[9]$_DFF_P_/QN to u_cand_merge/best[38]$_DFF_P_/D; 2 of 25148 endpoints miss, by 0.01051 ns in all
         fail hold/func/FF: -0.001649 ns (at least 0), u_ring_ctl/pointer_q[1][4]$_SDFF_PP0_/QN to u_image_1/u_macro/waddr_in[4]; 1 of 25096 endpoints miss, by 0.001649 ns in all

So each SRAM clock pin on a driver of its own closed the clock slew (run 9:
80.6 ps on 17 pins), and the wider margins of the repair after global route
closed data slew and load (run 9: 18 and 1 pins). Global route read -2.9 ps
of setup after its repair and the routed database -9.4 ps.

6 ECO stage
===========

The ECO stage read the routed database with the flow's extracted parasitics
(setup -9.4 ps, hold -1.6 ps, no slew or load miss, as sign-off) and swapped
16 cells' flavours: 9 one flavour faster on paths under its 5 ps setup margin and 7 one
flavour slower on hold paths. No cell was added or moved, so no net changed
and the routed wires stand. The third session extracted the written database
again and found the same margins, so it swapped nothing.

.. code-block:: text

   [INFO FLW-0940] eco start: setup -9.4 ps, hold -1.6 ps, setup TNS -10.5 ps
   [INFO FLW-0958] eco: 0 signal nets without wires on the routed database
   [INFO FLW-0948] eco: flavour round 1, 9 setup swaps, setup 5.4 ps, hold -1.6 ps
   [INFO FLW-0948] eco: flavour round 1, 7 hold swaps, setup 5.4 ps, hold 3.2 ps
   [INFO FLW-0944] eco: 16 flavour swaps
   [INFO FLW-0957] eco: 0 signal nets without wires after flavour swaps, as on the routed database
   [INFO FLW-0947] eco: no timing, slew or load miss, no repair
   [INFO FLW-0968] eco: no net changed, the routed wires stand
   [INFO FLW-0948] eco: routed ECO database, setup 5.4 ps, hold 3.2 ps
   [INFO FLW-0953] eco: 0 slew and 0 load misses on the routed ECO database
   [INFO FLW-0955] eco: the routed ECO database keeps its margins, no swap

A first run of the stage (files of eec9693) swapped inside the incremental
global route that the repair opens. That route removed the wires of every
net whose cell changed master, and the stage then counted no changed net by
pin position and kept the database: sign-off run ``top.e12`` found 60 nets
without parasitics, and the third session, extracting them as open, read
-18.8 ps of hold and swapped 16 more cells. The swaps now run before the
incremental route opens, and each session compares its count of signal nets
without wires against the routed database's (133176a). The stage was run
again on the same routed database with those files.

Sign-off's timing, clock and electrical checks on the result (run
``top.e13``, commit 7d15a8b's configuration) read the same margins as the
flow: setup +5.4 ps at SS and hold +3.2 ps at FF in both modes, with slack,
electrical and parasitics passing in every item.

7 Own checks
============

``scripts/checks.sh top`` ran on the ECO database's netlist and the
parasitics of sign-off run ``top.e13``, with the tile's of ``tile.s7``
(scripts/ of commit f1de6af, unchanged since; folder /var/cache/milo-emtf/chk10/out). The scan
shift simulation passes through all 51 chains (52,680 scan flops, 11,432
shift cycles), the four-state reset check and the utilization check pass,
and flat timing of both levels' netlists with their extracted parasitics
passes in every mode and corner:

.. code-block:: text

   pass: setup func SS: worst slack 0.005 ns
   pass: hold func SS: worst slack 0.003 ns
   pass: setup shift SS: worst slack 5.699 ns
   pass: hold shift SS: worst slack 0.034 ns
   pass: hold func FF: worst slack 0.003 ns
   pass: hold shift FF: worst slack 0.003 ns
   flat_timing: 10 passed, 0 failed

The power step ran on the same inputs (``scripts/power_checks.py`` with
``--jobs 2 --reuse``, after the first try was stopped during the idle
simulation; the full and partial simulations of that try were kept). It
passes 22 of its 23 items. The partial-load ratio is missed, as on run 7.

.. code-block:: text

   pass: flops behind clock gates 99.0% (52156 of 52684), at least 92%
   pass: SLVT cells 24.6% (89010 of 362513), at most 35%
   figure: full load standard-cell power 60.240 mW, SRAMs enabled in 2008 of 2130 core cycles
   figure: partial load standard-cell power 34.945 mW, SRAMs enabled in 1987 of 2130 core cycles
   figure: idle load standard-cell power 6.821 mW, SRAMs enabled in 0 of 780 core cycles
   pass: no SRAM enabled in the idle workload (0 of 780 cycles)
   pass: VDD drop at 1.25 times full load 1.19% (top 0.75%, tile 0.43%), at most 3%
   pass: VSS drop at 1.25 times full load 1.12% (top 0.70%, tile 0.42%), at most 3%
   pass: idle standard-cell power 11.3% of full load, at most 15%
   FAIL: partial standard-cell power 58.0% of full load, at most 40%

The split by level, in mW at TT, is given below with run 7's figures
(``runs/checks.rst`` section 2.3) in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Group
     - Full
     - Partial
     - Idle
   * - eight tiles, cells
     - 18.750 (18.733)
     - 7.703 (7.696)
     - 1.332 (1.332)
   * - eight tiles, clock tree
     - 21.097 (21.097)
     - 9.309 (9.309)
     - 0.113 (0.113)
   * - top's own, cells
     - 13.205
     - 11.168
     - 0.753
   * - top's own, clock tree
     - 7.188
     - 6.766
     - 4.623

The tiles draw what they drew in run 7. Against run 7's final layout
(59.808, 34.490 and 6.172 mW), full load rose by 0.43 mW, partial load by
0.46 mW and idle by 0.65 mW. The idle rise is in the top's clock tree (4.623
against 3.971 mW), which runs in every workload, and it was not split
further. The idle margin fell from 4.7 to 3.7 points. The cause of the
partial-load miss is unchanged (``runs/power_ratio.rst`` section 4). The IR
figures of this step take the requirements' SRAM power and the tiles'
power at their abstracts, so they are estimates beside sign-off's 1.14% and
1.58% at full load.

8 Whole sign-off
================

Sign-off run ``emtf_top`` (clean export of commit f1de6af, the whole
configuration with ``--record``, twelve threads, 29 minutes) judged the ECO
database of run 10 and gives SIGNOFF PASS: 29 checks pass, and frozen,
rebuilt, antenna (the kit has no antenna rules), faults (none listed) and
record (written, not compared) do not apply. Its figures are in
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        setup +5.4 ps at SS, hold +3.2 ps at FF (func and shift)
   PASS  clocks       clock slew 53.2 ps at TT (at most 60); port skew 19.4 ps core_clk, 23.0 ps link_clk
   PASS  mutants      26 of 30 caught (86.7%, at least 85), 20 of 20 in control
   PASS  coverage     1,388 of 1,388 lines, 403 of 403 branches
   PASS  drc          0 violations in 258 rules (449,983 markers in rules that stock blocks also break)
   PASS  ir           1.14% VDD, 1.58% VSS at full load
   SIGNOFF PASS emtf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slack, clock and drop lines above are read from the run's report; the
check lines of the log give only pass counts. This run is not the
clean-checkout ``make signoff`` that the release asks for: synthesis,
floorplan and placement came from run 8's build, whose stage keys are equal,
the clock tree and global route ran on four threads and the rest on twelve,
and the ECO stage ran on twelve with the files of 133176a, which the commit
of the sign-off run holds.
