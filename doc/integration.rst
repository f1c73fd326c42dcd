===========================
milo-emtf integration notes
===========================

1 Block
=======

``emtf_top`` is the sector track finder, hardened as one die in ASAP7. It
holds eight placements of the hardened tile ``emtf_tile`` (``u_tile_0`` to
``u_tile_7``), four 64 x 64 hit-image SRAMs and one 256 x 32 weight SRAM. It
needs two clocks, two resets and one supply (VDD and VSS), and has no analog
content, power switches or retention. Supply enters from bumps over the whole
die, tiles included.

Every figure below names the run and the commit that produced it. The tile is
signed off on run ``emtf_tile_4`` (layout at commit bfce430, sign-off run
``tile.full2`` at commit 7422a1d). The top is not signed off. Its newest
layout is run ``emtf_top_5`` (commit 62ce53c), a first layout whose tree had
no timing repair and whose detailed route stopped after one pass, so its
figures serve for planning only. Figures of the final top are marked "not yet
measured" until a run of the final database gives them.

2 Tile
======

2.1 Outline and pins
--------------------

The tile is 100.548 x 93.690 um in R0 (run ``emtf_tile_4``). Signal pins lie
on the die edge, and the tile routes on M1 to M6. The pins are grouped by edge
as follows, counted in the tile's abstract.

.. list-table::
   :header-rows: 1
   :widths: 16 46 12 10 16

   * - Edge (R0)
     - Pins
     - Count
     - Layer
     - Span (um)
   * - south (spine)
     - ``hit_``, ``swp_``, ``cfg_``, ``cand_``, ``core_clk``,
       ``core_rst_n``, ``tile_id``, ``scan_``
     - 163
     - M5
     - x 6.0 to 91.8
   * - west
     - ``halo_lo_``
     - 122
     - M4
     - along the edge
   * - east
     - ``halo_hi_``
     - 122
     - M4
     - y 24.3 to 58.1, below the keep-out
   * - north
     - none
     - 0
     -
     -

In R180 (south row of the top) the spine edge faces north and the low halo
faces east, so neighbouring tiles in a row face each other.

2.2 Keep-out
------------

A 12 x 12 um keep-out for the thermal diode and the process monitor sits in
the tile's north-east corner in R0, at x 88.548 to 100.548 um and y 81.690 to
93.690 um. It holds no cell and no M1 to M4 wire. Its rows stop at its edge,
and the M1 and M2 rails stop there too. The abstract carries it in two forms:
as M1 to M4 rectangles in the macro's obstructions and as the macro property
``EMTF_KEEPOUT_PLACEMENT``, since LEF has no placement blockage inside a
macro and the kit defines no overlap layer. The abstract also obstructs every
layer that the tile uses (M1 to M6) over the whole tile, so the top never
routes across a tile below M7. The monitor and the diode are not part of
this design.

2.3 Supply pins
---------------

The tile's supply pins are its M6 straps, 17 for VDD and 17 for VSS, each
0.288 um wide and running from x 1.08 to 99.468 um at a pitch of 5.4 um. The
top's M7 straps land on them. The tile has M1 and M2 rails and M5 and M6
straps of its own.

2.4 Timing model
----------------

The tile's timing model is written at SS, TT and FF, one session a corner,
from an SDC without a driving cell on the clock port, because
``write_timing_model`` adds the driver's delay to every arc. It holds no
derates. The script ``scripts/compare_views.py`` times the same ports on the
final netlist with its extracted parasitics and on the model, both from an
ideal clock edge at ``core_clk`` with 10 fF loads, and compares the worst arc
of each port group. The table below gives the run on the views of run
``emtf_tile_4`` (build/flow/emtf_tile/views/compare.txt of that run), in ps.
Setup and hold are the requirements at the port against the edge at the clock
port. Negative setup means that data may arrive after that edge.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Arc
     - SS layout
     - SS model
     - SS diff
     - FF layout
     - FF model
     - FF diff
   * - clock insertion delay
     - 330.2
     - 330.2
     - 0.0
     - 209.2
     - 209.2
     - 0.0
   * - ``hit_`` strobes, setup
     - -7.7
     - -7.7
     - 0.0
     - -27.0
     - -27.0
     - 0.0
   * - ``hit_`` payload, setup
     - -99.6
     - -99.6
     - 0.0
     - -92.1
     - -92.1
     - 0.0
   * - ``swp_`` strobes, setup
     - -58.3
     - -58.3
     - 0.0
     - -54.7
     - -54.7
     - 0.0
   * - ``swp_`` payload, setup
     - -93.9
     - -93.9
     - 0.0
     - -78.3
     - -78.3
     - 0.0
   * - ``cfg_valid``, setup
     - -51.4
     - -51.4
     - 0.0
     - -50.6
     - -50.6
     - 0.0
   * - ``cfg_`` payload, setup
     - -102.6
     - -102.6
     - 0.0
     - -89.9
     - -89.9
     - 0.0
   * - ``halo_lo_in``, setup
     - -114.5
     - -114.5
     - 0.0
     - -99.4
     - -99.4
     - 0.0
   * - ``halo_hi_in``, setup
     - -102.3
     - -102.3
     - 0.0
     - -91.1
     - -91.1
     - 0.0
   * - ``tile_id``, setup
     - -121.4
     - -121.4
     - 0.0
     - -100.9
     - -100.9
     - 0.0
   * - ``core_rst_n``, setup
     - -108.2
     - -108.2
     - 0.0
     - -96.1
     - -96.1
     - 0.0
   * - ``cand_``, clock to output, latest
     - 496.7
     - 496.1
     - -0.6
     - 287.7
     - 287.3
     - -0.5
   * - ``cand_``, clock to output, earliest
     - 392.4
     - 414.8
     - +22.4
     - 237.9
     - 249.4
     - +11.6
   * - ``halo_lo_out``, latest
     - 538.1
     - 537.5
     - -0.7
     - 309.2
     - 308.5
     - -0.6
   * - ``halo_lo_out``, earliest
     - 432.5
     - 451.7
     - +19.2
     - 256.5
     - 265.6
     - +9.1
   * - ``halo_hi_out``, latest
     - 538.8
     - 533.9
     - -4.9
     - 311.9
     - 307.2
     - -4.7
   * - ``halo_hi_out``, earliest
     - 435.9
     - 454.8
     - +18.9
     - 258.5
     - 266.8
     - +8.3
   * - ``scan_out``, latest
     - 486.0
     - 482.7
     - -3.3
     - 287.2
     - 282.1
     - -5.1
   * - ``scan_out``, earliest
     - 423.5
     - 439.4
     - +15.9
     - 257.6
     - 261.6
     - +4.0

The insertion delay and every setup and hold arc of the inputs agree within
0.1 ps. The latest clock-to-output agrees within 5.1 ps. The earliest
clock-to-output of the model is 15.9 to 22.4 ps later than the layout's at SS
and 4.0 to 11.6 ps later at FF, so hold on paths from a tile output (into the
top, and from one tile's halo to its neighbour) is read up to 22 ps better
at the top than flat timing reads it. The script judges each arc against the
larger of 5 ps and 5% of the layout's figure, and fails at SS on the earliest
``cand_`` arc. The script does not compare ``scan_in``, which has no arc in
``func``. Flat timing across both levels (``scripts/checks.sh top``) is the
check that covers these paths.

3 Top
=====

3.1 Outline and placement
-------------------------

The die is 452.196 x 261.630 um (run ``emtf_top_5``). The spine runs west to
east through the middle, with tiles 0 to 3 above it in R0 from west to east and
tiles 4 to 7 below it in R180 from east to west. Channels between tiles are
10 um. The macros of run ``emtf_top_5`` sit as follows, read from its GDS.

.. list-table::
   :header-rows: 1
   :widths: 30 24 22 24

   * - Instance
     - Lower-left corner (um)
     - Orientation
     - Size (um)
   * - ``u_tile_0`` to ``u_tile_3``
     - x 10.032, 120.528, 231.120, 341.664; y 157.968
     - R0
     - 100.548 x 93.690
   * - ``u_tile_7`` to ``u_tile_4``
     - x 10.020, 120.564, 231.156, 341.700; y 10.014
     - R180
     - 100.548 x 93.690
   * - ``u_image_0`` to ``u_image_3``
     - x 9.99, 28.35, 46.71, 65.07; y 116.928
     - MY
     - 8.36 x 28
   * - ``u_weight``
     - x 433.836, y 109.920
     - R0
     - 8.36 x 42

The image SRAMs sit at the west end beside the lane receivers and the weight
SRAM at the east end beside the network and the track transmitter. The SRAM
GDS cells of the kit are empty, so the GDS holds their outline only.

3.2 Pins
--------

The block's pins are grouped by edge as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 54 32

   * - Edge
     - Pins
     - Clock
   * - west
     - ``link_lane0`` to ``link_lane3``, ``link_frame``, ``core_clk``,
       ``link_clk``, ``core_rst_n``, ``link_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - ``link_clk`` for the lanes
   * - east
     - ``trk_data``, ``trk_valid``
     - ``link_clk``

``trk_`` has no flow control, so the serializer must take a word in each link
cycle in which ``trk_valid`` is 1.

3.3 Bumps, supply grid and IR drop
----------------------------------

VDD and VSS bumps alternate on a 50 um array over the whole die, tiles
included, so the nearest bumps of one rail are 70.7 um apart. Each rail is fed
on the M9 straps under its bumps, taking a 16 um pad. The tile has M1 and M2
rails and M5 and M6 straps, and its M6 straps are its supply pins. The top adds
its own M5 straps in the spine and over every SRAM, M7 straps over the whole
die and M8 and M9 straps beneath the bumps, which carry power only. Widths and
pitches are given in the specification, section 10.3.

The static drop limit is 3% per rail at 1.25 times full-load power, which is
2.4% at full-load power, shared as 0.6% for a tile and 1.8% for the top
(specification, section 10.3). The drops of the two levels add. The chip's
bump and package drop is outside this limit. The measured drops at full load
are the following.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Level
     - VDD
     - VSS
     - Run
   * - tile, share 0.6%
     - 0.28%
     - 0.27%
     - sign-off run ``tile.full2`` on ``emtf_tile_4``, tile fed at its pins
   * - top, share 1.8%, grid of run 5
     - 2.06%
     - 2.38%
     - ``scripts/power_checks.py`` on ``emtf_top_5``, tiles at their
       abstracts (estimate)
   * - top, share 1.8%, current grid
     - 1.13%
     - 1.05%
     - the same method on the layout of ``emtf_top_5`` with the current grid
       (run record *Top power grid and IR drop*, estimate)
   * - top, final
     - not yet measured
     - not yet measured
     -

On the grid of run ``emtf_top_5`` the top's drop misses its share. It builds
up at the image SRAMs, whose M4 supply bars the grid reached only where an M5
strap crossed them. The current grid adds M5 straps over every SRAM for that
reason. The maps are described in section 8.

4 Clocks
========

4.1 Clock ports
---------------

``core_clk`` (0.8316 ns) and ``link_clk`` (1.6633 ns) enter as ports on the
west edge. Their uncertainties are given in the specification, section 2.1.
No phase relation between them is assumed, but the core clock must run at
least twice as fast as the link clock, as it does when both are derived from
the 40.08 MHz bunch-crossing clock as 30 and 15 times its frequency. The
block generates no clock. In ``shift`` both ports carry the 100 MHz test
clock as two unrelated clocks, with ``scan_en`` held at 1.

4.2 Insertion delay and skew
----------------------------

The insertion delay and skew of each clock are given below, from the clock
port to the register clock pins, with extracted parasitics and without
derates for the tile, and from flat timing of both netlists with derates for
the top.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Clock
     - Insertion delay (ps)
     - Skew (ps)
     - Run
   * - tile ``core_clk``, SS
     - 265.1 to 330.2
     - 65.1
     - ``emtf_tile_4``
   * - tile ``core_clk``, FF
     - 209.2 (latest)
     - not read
     - ``emtf_tile_4``
   * - top ``core_clk``, SS, flat
     - 428 to 631
     - 203
     - ``emtf_top_5``, tree without repair
   * - top ``link_clk``, SS, flat
     - not read
     - 152
     - ``emtf_top_5``
   * - top, final
     - not yet measured
     - not yet measured
     -

The top's tree is built from the tile's insertion delay in its slow timing
model, so a tile rebuilt with a different tree needs a new top tree.

4.3 Root gates
--------------

Each tile's clock passes one root gate in the spine (``u_root_gate_0`` to
``u_root_gate_7``), placed at that tile's clock pin. The gate opens for work
of its own tile and while the core domain is in reset (specification, section
10.1), and takes ``scan_en`` on its test enable. Inside the tile each unit and
stage register group has its own gate. On the final netlists of run
``emtf_top_5``, 99.1% of the flops (51,616 of 52,104) sit behind a clock gate
and 85.7% behind two or more, with exactly one root gate per tile.

5 Port budgets and I/O timing
=============================

The top's link ports are budgeted against ``link_clk`` (interface
specification, section 1.2). The tile's ports are budgeted against the mean
clock arrival at its registers, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Outside the port
     - Left inside
   * - top ``link_lane0`` to ``link_lane3``, ``link_frame``
     - input, 750 ps
     - 913.3 ps
   * - top ``trk_data``, ``trk_valid``
     - output, 665 ps
     - 998.3 ps
   * - top ``scan_in``, ``scan_out``
     - 40% of the chain clock's period
     - 60%
   * - tile strobes (``hit_valid``, ``hit_tile``, ``swp_valid``,
       ``swp_zone_end``, ``swp_start``, ``swp_clear``, ``cfg_valid``)
     - input, 35% (291.1 ps)
     - 540.5 ps
   * - every other tile input
     - input, 60% (499.0 ps)
     - 332.6 ps
   * - tile outputs (``cand_``, ``halo_lo_out``, ``halo_hi_out``,
       ``scan_out``)
     - output, 60% (499.0 ps)
     - 332.6 ps

The strobes keep a smaller share outside because they also enable the tile's
pin clock gates, which are clocked ahead of the registers. The tile met
these budgets at sign-off of run ``emtf_tile_4`` with +19.8 ps setup and
+4.9 ps hold. At the top, run ``emtf_top_5`` gives -265.0 ps setup and
-165.6 ps hold in its own sign-off, and the final top is not yet measured.

6 Resets
========

``core_rst_n`` and ``link_rst_n`` are active low and independent. Either may
assert at any time, because assertion is asynchronous and release passes a
two-stage synchronizer inside the block. Both clocks must run while a reset is
low. The sequence at power-up is the following:

1. Start both clocks.
2. Hold ``core_rst_n`` low for at least 12 core cycles and ``link_rst_n`` low
   for at least 8 link cycles. The two may overlap in any way.
3. Release both. The first crossing processed in full is the first whose
   ``link_frame`` comes 14 or more link cycles after the later release.
4. Send the configuration preamble (thresholds, masks, weights) in that
   crossing or later.

The minimum lengths and the first crossing after a reset of one domain alone
(13 link cycles after a link reset, 12 after a core reset) are given in the
interface specification, section 6.3, and derived in the specification,
section 8.3. The effect of each reset at the ports is given in the interface
specification, section 6.

7 Test access
=============

Scan is full. The two flops of each domain's reset synchronizer are the only
flops off the chains. Each chain stays within one clock domain and shifts on
that domain's clock port at 100 MHz, with ``scan_en`` at 1. The chains are
given below.

.. list-table::
   :header-rows: 1
   :widths: 26 16 30 28

   * - Chains
     - Ports
     - Flops
     - Run
   * - five per tile, 40 in all
     - 0 to 39
     - 1,034 or 1,035 each, 5,172 a tile
     - ``emtf_top_5`` and ``emtf_tile_4``
   * - top core chains
     - 40 to 49
     - about 974 each (9,740 in all)
     - planned at commit a0e57eb
   * - top link chain
     - 50
     - 984
     - ``emtf_top_5``
   * - final top
     - 0 to 50
     - not yet measured
     -

Chain 5k + i is chain i of tile k. The tile chains reach top ports directly.
Run ``emtf_top_5`` predates the split of the top's core flops into ten chains
and had one core chain of 9,740 flops. Its shift simulation passed through all
42 of its chains (52,100 flops) in 10,852 shift cycles. With ten core chains
the longest chain is a tile chain, so a full load takes about 1,035 shift
cycles, or 10.4 us at 100 MHz.

8 Power
=======

Power is read at TT from the final netlists of both levels with their
extracted parasitics, and with each workload's activity from a gate-level
simulation of the workload over the measured window (specification, section
10.4). The standard-cell power of a level is its cells other than the SRAMs,
clock tree included. The SRAM figures are estimates, because the SRAMs have
typical-only Liberty views. The table below gives run ``emtf_top_5`` with the
tile of run ``emtf_tile_4``, in mW (power folder of the run, commit f42c8df
of the script). The SRAM column takes the specification's 2.5 mW per image
SRAM and 2.0 mW for the weight SRAM, scaled by the share of cycles in which
each is enabled. The final top netlist of run ``emtf_top_5`` fails the bench,
so none of these figures is final.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 16 18 16

   * - Workload
     - Level
     - Standard cells
     - Clock tree
     - SRAMs (estimate)
     - Total
   * - full
     - eight tiles
     - 18.757
     - 21.177
     - 0
     - 39.934
   * - full
     - top's own
     - 12.209
     - 4.933
     - 10.757
     - 27.899
   * - partial
     - eight tiles
     - 7.872
     - 9.954
     - 0
     - 17.826
   * - partial
     - top's own
     - 10.208
     - 4.478
     - 10.757
     - 25.443
   * - idle
     - eight tiles
     - 1.332
     - 0.113
     - 0
     - 1.445
   * - idle
     - top's own
     - 0.681
     - 2.389
     - 0
     - 3.070
   * - any
     - final top
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured

The SRAMs' typical-only Liberty gives 23.3 mW for the five SRAMs in every
workload, idle included, against 10.8 mW by the specification's figures. The
ratios compare standard-cell power, clock tree included and SRAMs left out,
against the specification's limits as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 20 24 22

   * - Ratio
     - Limit
     - Run ``emtf_top_5`` (not final)
     - Final
   * - partial load against full load
     - at most 40%
     - 57.0% (32.512 of 57.076 mW)
     - not yet measured
   * - idle against full load
     - at most 15%
     - 7.9% (4.515 mW)
     - not yet measured
   * - SRAM enables in the idle window
     - none
     - none in 780 core cycles
     - not yet measured

The clock tree is 46% of full-load standard-cell power and stays at 44% of
it in partial load, since the root gates of run ``emtf_top_5`` open for every
sweep-start and zone-end token in all tiles (``runs/power.rst``, section 8). The static drops of the same run at full
load, with the tiles in place, follow in % of the supply. The tile's maps were
drawn again with commit 2b5e7f5 of the script, which fixed the tile's clock
activity in its IR session, and the sums take those.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Map
     - VDD
     - VSS
     - Limit
   * - top, full load (estimate)
     - 2.06
     - 2.38
     - 1.8 share
   * - busiest tile (``u_tile_7``), full load
     - 0.35
     - 0.34
     - 0.6 share
   * - sum at 1.25 times full load
     - 3.01
     - 3.40
     - 3.0
   * - final top
     - not yet measured
     - not yet measured
     - 3.0

``scripts/power_checks.py`` writes these figures, the IR maps of both rails
for the three workloads (the top with the tiles in place, and the busiest
tile on its own layout), the full-load maps at 1.25 times full-load power and
the idle SRAM enables by cycle. Each map is a PNG of the worst drop in each
square, from white through yellow to red at 3% of the supply, black above
it. The static solution is linear in the load, so the maps at 1.25 times
full-load power are the full-load maps with every drop scaled by 1.25.

9 Hand-off views
================

``make views`` builds the views of both levels from their final databases
into build/. Nothing of them is committed. The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - View
     - ``emtf_tile`` (build/flow/emtf_tile/views)
     - ``emtf_top`` (build/flow/emtf_top/views)
   * - GDS
     - ``emtf_tile.gds``
     - ``emtf_top.gds``, with the tile's GDS merged
   * - LEF abstract
     - ``emtf_tile.lef``
     - none, the top is the die
   * - Liberty timing model
     - ``emtf_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - none
   * - Verilog netlist
     - ``emtf_tile.v``
     - ``emtf_top.v``, tiles as instances
   * - SPEF
     - ``emtf_tile_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``emtf_top_slow.spef``, ``_typical.spef``, ``_fast.spef``
   * - SDC
     - ``emtf_tile_func.sdc``, ``emtf_tile_shift.sdc``
     - ``emtf_top_func.sdc``, ``emtf_top_shift.sdc``

ASAP7 has one set of extraction rules, so the SPEF of every corner holds the
same extraction, and each corner is set by its Liberty. A flat analysis reads
the top's SPEF and each tile's SPEF with ``read_spef -path u_tile_k``. The
hand-off SDCs carry the driving cells and the port delays as set from the
layout's mean clock arrival, with propagated clocks. The targets are the
following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Builds
   * - ``make tile-views``
     - the tile's views from its routed database, one OpenROAD session a
       corner and one for ``shift``
   * - ``make top-views``
     - the top's netlist, SPEF and SDC from its routed database, one session
       a mode, and its GDS
   * - ``make compare-views``
     - the comparison of section 2.4 (build/flow/emtf_tile/views/compare.txt)
   * - ``make views``
     - all three
   * - ``make tile-picture``, ``make top-picture``
     - the layout pictures in runs/ from the final GDS

The tile's views were built on run ``emtf_tile_4`` in 1 min 49 s and the
top's on run ``emtf_top_5`` in 1 min 37 s, each session under 1.4 GB.

10 Known limitations and open items
===================================

The top is not signed off, and every figure of its final layout is still to
be measured. The following items stand open in signoff/pending, each with the
figures of run ``emtf_top_5`` unless named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - State
   * - ``emtf_top:slack``
     - -265.0 ps setup and -165.6 ps hold at SS, tree without repair
   * - ``emtf_top:routing``, ``drc``, ``lvs``
     - 23,225 router markers after one routing pass, 641 DRC markers and
       1,389 shorts in the GDS
   * - ``emtf_top:gatesim``, ``emtf_top:rtl``
     - the final netlist fails 11 of 22 bench runs and differs from the RTL
       in 1,487 registers; the causes (synthesis register names, a bench race
       and the track output gate at the first reset edge) are found in the run
       record *emtf_top run 5: gate-level and RTL mismatch of the netlist*,
       with fixes from commit 49c821a, and a final run is still to show them
   * - ``emtf_top:power``, ``emtf_top:ir``
     - not computed by sign-off, because its workload run fails on the final
       netlist
   * - ``emtf_top:electrical``, ``emtf_top:clocks``
     - 22 data pins over the slew limit, clock slew 137 ps against 60 ps,
       port register skew 92 ps against 42 ps
   * - ``flat_timing``
     - setup -265 ps and hold -161 ps in ``func`` at SS, core clock skew
       203 ps
   * - ``ir_maps``
     - top 2.06% (VDD) and 2.38% (VSS) at full load against its 1.8% share
   * - ``power_ratio_partial``
     - 45.3% against 40% on synthesized netlists (run ``v4``) and 57.0% with
       the clock tree on run ``emtf_top_5`` (section 8); the root gates now
       open for zone-end and sweep-start tokens only where the token concerns
       the tile (commit 848928a), not yet measured
   * - ``power_ratio_idle``, ``sram_idle``
     - met on synthesized netlists (7.7%, no enable), not yet on final
       layouts

Further limitations of the hand-off follow.

- The SRAMs have typical-only Liberty views and empty GDS cells. SRAM timing
  and power are estimates, and the SRAMs carry 10% derates in timing.
- The tile's model gives an earliest clock-to-output up to 22.4 ps later than
  the layout at SS (section 2.4), which makes hold into and between tiles
  look better at the top than it is.
- The top's IR maps take each tile's power at its abstract, so they do not
  include the drop inside the tile, and are estimates. The tile's own drop
  is measured on its layout with the activity of the busiest tile.
- The top's worst node in every workload is the supply node of
  ``u_image_2``, which still reads 1.42% (VDD) in idle, with no SRAM enabled
  and 4.5 mW drawn in all. The SRAM's own figure is not the cause, since the
  map is the same with 1e-12 W set for the SRAMs in place of 0 W. The run
  record *Top power grid and IR drop* finds the rows between image SRAMs fed
  from one end on that grid, which would explain it, but this was not checked
  on the idle map.
- The tile's abstract obstructs M1 to M6 over the whole tile. A top built
  with an earlier abstract of the same tile has the same blockages, but not
  the keep-out rectangles and property of section 2.2.
