==============================================
Own checks on the final layouts
==============================================

1 Tile
======

The project's own checks (``make checks CHECKS_LEVEL=tile``, which runs
``scripts/checks.sh tile``) were run on the final results of run
``emtf_tile_4`` (RTL 5998d79, routed with no router marker): its final
netlist, database and SPEF, its floorplan database and its slow timing model.
The run folder is build/signoff/checks.tile. The single SPEF of the run was
read for every corner.

Every tile-level check passed, and each spoiled input failed its check with
the expected line. The results are given below.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Check
     - Figure
     - Spoiled input
   * - scan shift
     - five chains of 1,034 to 1,035 flops, all 5,172 scan flops
     - one flop bypassed, fails
   * - four-state reset (Icarus)
     - three control outputs known after reset
     - reset pins tied off, fails
   * - starting utilization
     - 53.9% against 54%, final 59.0% (fill and taps left out)
     - three quarters of the cells removed, fails at 13.5%
   * - insertion delay
     - 330.2 ps at SS, equal to the timing model's 330.2 ps, skew 65.1 ps
     - model at ten times its value, fails

.. code-block:: text

   pass: the chains shift through all 5172 scan flops
   pass: every control output is known after reset (3 signals)
   pass: starting utilization 53.9% against 54%
   pass: tile insertion delay 330.2 ps against 330.2 ps in its timing model (0.0%, at most 5%)
   checks: 12 passed, 0 failed

The top's clock tree places each root gate from the insertion delay in the
tile's slow timing model, so the check compares the two. The first trial on
the tile of run ``emtf_tile_3`` read 297.0 ps against 282.8 ps, exactly the
5% late derate. The timing model is written without derates, so the check now
removes them before it reads the latency, and the tile of run ``emtf_tile_4``
agrees within 0.1 ps.

2 Top, run emtf_top_7
=====================

2.1 Run
-------

``scripts/checks.sh top`` was run on the final layout of run ``emtf_top_7``
(commit f42c8df, sign-off run ``top.r7`` at b23c91b): its final netlist,
database and SPEF, and the floorplan database of the flow run. Each tile
instance takes the final netlist, database and SPEF of the tile's sign-off
run ``tile.s5`` (layout of run ``emtf_tile_4``). The scripts were those of
commit d946726, with 4 threads and one workload simulation at a time. The
whole run took 1 h 40 min. Its largest process used 7.1 GB, and the two
flat timing sessions together 9.3 GB. The power step was then run again with the
scripts of commit 000f802, which correct the IR maps (section 2.4), on the
same inputs and the same three workload simulations.

The verdict, figure and time of each step are given below.

.. list-table::
   :header-rows: 1
   :widths: 18 52 12 18

   * - Step
     - Figure
     - Time
     - Result
   * - scan shift
     - 51 chains through all 52,668 scan flops: 40 tile chains of 1,034
       and 1,035 flops, 10 core chains of 1,030 and 1,031, the link chain of
       984; 11,420 shift cycles
     - 640 s
     - pass
   * - four-state reset (Icarus)
     - 12 control signals known after reset (``trk_valid``, ``trk_data``
       and the ten SRAM enables)
     - 90 s
     - pass
   * - utilization
     - starting 20.2%, final 22.8% of the 40,121 um2 left free by tiles and
       SRAMs, reported only
     - 2 s
     - pass
   * - flat timing
     - setup -70.6 ps in func at SS, hold -6.4 ps in func and -5.7 ps in
       shift at FF
     - 571 s
     - fail
   * - flat timing, spoiled
     - 2 ns uncertainty on ``core_clk`` fails hold
     -
     - pass
   * - power
     - partial-load ratio 57.7%, every other item met
     - 3,882 s
     - fail
   * - power, spoiled
     - every tile cell moved to SLVT fails at 86.4%
     -
     - pass

.. code-block:: text

   === scan-top: pass (640 s)
   === reset-top: pass (90 s)
   === utilization-top: pass (2 s)
   === flat-timing: FAIL (571 s)
   === flat-spoiled: pass (failed as expected: FAIL: hold)
   === power: FAIL (3882 s)
   === spoil-power: pass (1 s)
   === power-spoiled: pass (failed as expected: FAIL: SLVT cells)
   checks: 6 passed, 2 failed

2.2 Flat timing
---------------

The flat run reads both levels' netlists and SPEF in one session. Setup in
func at SS misses by the same -70.6 ps as sign-off, on the replay's lookup
paths (``u_replay/lookup_slot_q[0]`` to
``u_replay/g_lookup[3].address_q[4]``). Every other setup check is met.

.. code-block:: text

   FAIL: setup func SS: worst slack -0.071 ns
   pass: hold func SS: worst slack 0.004 ns
   pass: setup shift SS: worst slack 8.786 ns
   pass: hold shift SS: worst slack 0.009 ns
   FAIL: hold func FF: worst slack -0.006 ns
   FAIL: hold shift FF: worst slack -0.006 ns
   flat_timing: 7 passed, 3 failed

The hold misses at FF are not the ones that sign-off reports. In func the
worst are the top's bus copy registers into the tile's pin registers
(``u_config_rx/g_bus_copy[0].u_word_copy/q[0]`` to
``u_tile_0/cfg_data_pin[0]`` at -6.4 ps, ``u_tile_0/hit_row_pin[11]`` at
-6.2 ps). There the capture clock reaches the tile's flop at 346.6 ps
through the root gate and the tile's own tree, and the launch at 221.2 ps.
Sign-off times the tiles through their timing models and does not report
these paths, and the difference was not traced. In shift the worst is
``u_ring_ctl/status_number[2]`` to ``u_ring_ctl/release_q[1]`` at -5.7 ps on
``link_clk``. The scan-port hold misses of sign-off (-22.3 ps at SS and
-13.9 ps at FF) do not appear in the flat run. The port budgets refer to
the mean clock arrival at the registers, which the flat run takes over the
tiles' flops as well. This is the likely cause, but it was not traced.

The insertion delays read by the flat run are given below, in ps, as the
earliest and latest register and their difference. No limit applies to
them.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Mode
     - SS
     - FF
   * - ``core_clk``
     - func
     - 353.2 to 589.4 (236.2)
     - 210.1 to 369.4 (159.3)
   * - ``link_clk``
     - func
     - 294.1 to 486.2 (192.2)
     - 178.3 to 311.9 (133.5)
   * - ``core_clk``
     - shift
     - 392.6 to 540.2 (147.6)
     - 233.4 to 334.2 (100.7)
   * - ``link_clk``
     - shift
     - 303.7 to 392.3 (88.6)
     - 179.4 to 243.2 (63.7)

2.3 Power ratios and idle SRAM enables
--------------------------------------

The standard-cell power of each workload at TT, with the flat session's
parasitics and the activity of the script's gate-level simulation, is given
below in mW. The windows are 2,130 core cycles for full and partial load
and 780 for idle. Run ``cts7`` of the power-ratio record, on the clock-stage
database of the same run, is given for comparison.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 18 18

   * - Database
     - Full
     - Partial
     - Idle
     - Partial / full
     - Idle / full
   * - ``emtf_top_7`` clock stage (``cts7``)
     - 59.646
     - 34.436
     - 6.402
     - 57.7%
     - 10.7%
   * - ``emtf_top_7`` final layout
     - 59.808
     - 34.490
     - 6.172
     - 57.7%
     - 10.3%

.. code-block:: text

   figure: full load standard-cell power 59.808 mW, SRAMs enabled in 2008 of 2130 core cycles
   figure: partial load standard-cell power 34.490 mW, SRAMs enabled in 1987 of 2130 core cycles
   figure: idle load standard-cell power 6.172 mW, SRAMs enabled in 0 of 780 core cycles
   pass: no SRAM enabled in the idle workload (0 of 780 cycles)
   pass: idle standard-cell power 10.3% of full load, at most 15%
   FAIL: partial standard-cell power 57.7% of full load, at most 40%

The partial-load ratio misses as on the clock-stage database, and for the
causes given in the power-ratio record. No SRAM enable is asserted in any
cycle of the idle window. The idle power fell by 0.23 mW from run ``cts7``,
0.23 mW of it in the top's clock tree (3.971 against 4.203 mW). Flops behind
clock gates are 99.0% (52,156 of 52,672), one root gate drives each tile,
and SLVT cells are 24.8% (89,463 of 360,099).

2.4 IR maps
-----------

The IR maps solve each rail of the tile and of the top at TT in a database
session of OpenROAD. The tile's map takes the activity of its busiest
instance. The top's map takes its own cells' activity, each tile's power from
the flat report and each SRAM's power from the requirements' figures (2.5 mW
per image SRAM and 2.0 mW for the weight SRAM), scaled by its share of enabled
cycles. The worst drops are given below, in percent of the supply, VDD / VSS.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Workload
     - Tile (instance)
     - Top, tiles in place
     - Top's worst node
   * - full
     - 0.35% / 0.34% (``u_tile_7``)
     - 1.13% / 1.05%
     - ``u_image_0`` (VDD), ``u_image_2`` (VSS)
   * - partial
     - 0.24% / 0.24% (``u_tile_2``)
     - 1.13% / 1.05%
     - same
   * - idle
     - 0.00% / 0.00% (``u_tile_7``)
     - 0.77% / 0.72%
     - same

At full load the tile's drop is within its 0.6% share and the top's within
its 1.8%. At 1.25 times full load the two add to 1.85% on VDD and 1.74% on
VSS, against 3%.

.. code-block:: text

   pass: VDD drop at 1.25 times full load 1.85% (top 1.41%, tile 0.43%), at most 3% (estimate: the top's map takes the tiles' power at their abstracts)
   pass: VSS drop at 1.25 times full load 1.74% (top 1.31%, tile 0.42%), at most 3% (estimate: the top's map takes the tiles' power at their abstracts)
   power_checks: 22 passed, 1 failed

These figures are estimates, because the SRAM power is the requirements'
figure and the top's map draws each tile's power over its abstract. Sign-off
run ``top.r7`` reads 2.11% and 2.52% on the same layout, with the worst node
at the image SRAMs as well. Its power is that of the SRAMs' typical-only
Liberty views, 68.6 mW of macro power in its workload, where the maps above
take 10.8 mW for the five SRAMs.

The first run of the power step read the SPEF of each level without warning
that part of it was lost. The SPEF reader of the database session reported
more than 1,000 nets and instances not found (STA-1648 and STA-1650, at the
message limit) in both levels, every one a net or buffer of the clock tree
named after a gated clock below the top module
(``clknet_3_3_0_u_row_decode/match_clk``). Such a name holds a slash in a
flat name, and the reader looks it up as a hierarchical path. In the tile,
1,109 drivers were left without parasitics and 160 with part of them. The
flat sessions read the same SPEF from the netlists and lose nothing.

The script now gives every net with a slash in its flat name its extracted
total capacitance as a lumped wire load, which the power calculation uses
only on a net that has no parasitic network. On the tile, lumped loads on the
736 unread clock nets alone and on all 30,378 nets with a slash gave 5.029
and 5.023 mW. The power behind each map must also agree within 2% with the
flat report's figure for the same cells. A tile SPEF without its clock tree
nets (``tests/cases/spoil_spef.py``) fails that check at 4.5% (4.835 against
5.063 mW). The power behind the maps before and after the change is given
below, in mW, with the flat report's figure.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Map
     - Before (d946726)
     - After (000f802)
     - Flat report
   * - ``u_tile_7``, full load
     - 4.89
     - 5.023
     - 5.063
   * - ``u_tile_2``, partial load
     - 2.19
     - 2.226
     - 2.242
   * - ``u_tile_7``, idle
     - 0.181
     - 0.181
     - 0.181
   * - top's own cells, full load
     - 19.6
     - 19.919
     - 19.962

The figures before the change are the solver's own totals, to three digits.
The worst drops moved by at most 0.001 point, since the added power sits in
the clock trees and not at the worst nodes.

3 Top, run emtf_top_10
======================

``scripts/checks.sh top`` was run on the final layout of run
``emtf_top_10`` after its ECO stage, with the parasitics of sign-off run
``top.e13`` and the tile's of ``tile.s7`` (scripts of commit f1de6af). Every
step passed but the partial-load ratio of the power step. The figures and
the power split are in the run's record (``runs/emtf_top_10.rst``
section 7). The power step was stopped once during the idle simulation and
run again with ``--reuse`` on the full and partial simulations of the first
try.

4 Before and after
==================

The top's figures on the final layouts of runs 5, 7 and 10 are given below.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - ``emtf_top_5``
     - ``emtf_top_7``
     - ``emtf_top_10``
   * - scan chains, scan flops
     - 42, 52,100
     - 51, 52,668
     - 51, 52,680
   * - flat setup, func SS
     - -265 ps
     - -70.6 ps
     - +5 ps
   * - flat hold, func SS / FF
     - -161 ps / -106 ps
     - +4.4 ps / -6.4 ps
     - +3 ps / +3 ps
   * - ``core_clk`` insertion spread, func SS
     - 203 ps
     - 236.2 ps
     - 176.8 ps
   * - partial / idle ratio
     - not finished
     - 57.7% / 10.3%
     - 58.0% / 11.3%
   * - top's map at full load, VDD / VSS
     - 2.06% / 2.38%
     - 1.13% / 1.05%
     - 0.60% / 0.56%

The figures of run 5 came from a netlist whose gate-level bench runs failed.
Those of run 7 come from a netlist whose gate-level runs pass in sign-off
run ``top.r7``.

5 Clock arrival by sink class, release run 2
============================================

The step ``clock-classes`` (``scripts/flat_timing.py --classes-only``,
commit 12f5f8f) reads the clock arrival at every register clock pin of the
top in one session at SS in ``func``, with both levels' netlists and
extracted parasitics, first with the mode's derates and then without them.
It sorts each pin by the first cell other than a buffer or an inverter on
the way back to the clock port: a clock gate (flops behind unit gates), the
port (ungated flops), and SRAM and tile pins apart. It fails where a
``core_clk`` flop behind a unit gate and an ungated one are more than 50 ps
apart with derates, which is the clock-tree goal of the specification's
clocking section. It was run by hand on release run 2's sign-off netlists
and parasitics (the release ran before the step existed), in 4 min:

.. code-block:: text

   figure: core_clk func SS derated gated sinks: 10143, 469.2 to 530.1 ps, median 492.5 ps
   figure: core_clk func SS derated ungated sinks: 179, 472.5 to 506.3 ps, median 488.5 ps
   figure: core_clk func SS nominal gated sinks: 10143, 446.9 to 504.8 ps, median 469.1 ps
   figure: core_clk func SS nominal ungated sinks: 179, 450.0 to 482.2 ps, median 465.2 ps
   figure: core_clk func SS nominal late gate u_cand_merge/g_buffer[2].u_slot_gate/u_icg: 464 flops, latest 504.8 ps, median 500.0 ps
   FAIL: gated and ungated core_clk flops up to 57.6 ps apart at SS with the mode's derates (54.8 ps without), goal 50 ps

The other classes are in ``doc/integration.rst`` section 4.2. The clock
stage counts the five SRAM clock pins with the ungated flops (184 there,
179 here). With ``tests/cases/spoil_gates.sdc`` (every clock gate six times
slower on late paths) the step reads 197.4 ps with derates and fails, as
``classes-spoiled`` expects.

6 Not checked
=============

- The check of the maps' power against the flat report was seen to fail on
  the spoiled SPEF in a session run by hand on the full-load simulation.
  ``scripts/checks.sh`` has no step for it, because it needs the workload
  simulations.
- The lumped loads give each unread net its capacitance at the driver, so
  the slews on those nets in the database sessions are not the extracted
  ones. The tile's remaining 0.8% is on the nets that were read in part, and
  it was not traced further.
- The power step was run again with ``--reuse``, on the workload
  simulations of the first run, which the change does not touch.
- Each sign-off run's SPEF files are one extraction, copied for every
  corner, so the FF figures carry the SS wire parasitics.
- The flat run reports the worst paths of each group, not the count of
  failing endpoints. The cause of the scan-port hold figures that differ from
  sign-off was not traced.
- The specification sets no utilization for the top, so that step gives
  figures only.
- The final database of run 7's ECO (run ``emtf_top_7e``) was not checked.
