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

Every figure below names the run and the commit that produced it. The runs
behind them are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Run
     - Commit
     - State
   * - ``emtf_tile_4``, sign-off runs ``tile.s5`` and ``tile.s7``
     - bfce430 (layout), 7703508 and e1ab156 (sign-off)
     - tile signed off, SIGNOFF PASS with 27 checks in each sign-off run
   * - ``emtf_top_10``
     - 7d15a8b (layout, with the synthesis, floorplan and placement of run
       ``emtf_top_8``), 133176a (ECO stage)
     - an earlier top with the same RTL, floorplan, grid and pins as
       release run 2, named where a figure is its own; routed with no
       router marker. Its ECO stage swapped 16
       cells between the kit's threshold flavours and changed no net (run
       record *emtf_top run 10: a driver for each SRAM clock pin*, sections
       4 and 6).
   * - sign-off runs ``top.b12`` and ``top.e13``
     - 7d15a8b
     - ``top.b12`` judged the routed database ahead of the ECO with every
       check but bench, coverage, mutants, routing, DRC and LVS. ``top.e13``
       ran the timing, clock, electrical and parasitics checks on the ECO
       database (sections 5 and 6 of that record).
   * - whole sign-off run ``emtf_top``
     - f1de6af
     - the whole sign-off configuration on the ECO database of run
       ``emtf_top_10``, SIGNOFF PASS with 29 checks (section 8 of that
       record)
   * - checks run on ``emtf_top_10``
     - f1de6af (scripts)
     - the project's own checks on the ECO database of run ``emtf_top_10``,
       with the parasitics of ``top.e13`` and ``tile.s7`` (run record *Own
       checks on the final layouts*, section 3)
   * - release run ``release_2``
     - 61459d2
     - release 1.0: one ``make signoff`` in a fresh clone, both levels
       from RTL to GDS, the hand-off views, the whole sign-off run of each
       level (SIGNOFF PASS, 28 and 30 checks) and the project's own checks
       (run record *Release run 2: make signoff from a clean clone*)

The hand-off is release 1.0, the results of release run ``release_2``: its
GDS, abstract, timing models, netlists, SPEF and SDC (section 9) are the
views to integrate, and section 10.2 gives its sign-off figures. Its tile
is the same layout as the tile of release run ``release_1``, whose timing
model section 2.4 compares. The figures of the top in sections 3 to 8 come
from release run 2, its sign-off runs and its checks run, where the text
names no other run; figures of runs ``emtf_top_10`` and ``emtf_top_7``,
whose floorplan is the same, are named as theirs. The design is released with
one open miss, the partial-load power ratio, and is not signed off in full
(section 10).

The RTL changed after release 1.0 in one place (a89b871): a status request
presented in the link cycle in which a status word is launched is answered
by that word (interface specification, section 7). The last finished layout
with that RTL is release run ``release_5`` (c499328). It gives SIGNOFF PASS
at both levels, but its clock tree misses the goal of section 4.2 by more
than release 1.0's, so it does not replace release 1.0 (section 10.1).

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
by ``flow/emtf_tile/views.tcl``, from an SDC without a driving cell on any
port, because ``write_timing_model`` adds a driver's delay to every arc. It
holds no derates. Two edits follow the written model:

- Earliest clock-to-output. ``write_timing_model`` gives each output one
  arc, taken from the latest path, so the first models gave the earliest
  ``cand_`` clock-to-output 22.4 to 24.8 ps later than the layout at SS and
  hid hold misses at the top. Each output now has a second arc with the same
  tables less the port's spread between its latest and its earliest path at
  that corner (rise and fall apart, without derates, at the 10 fF load). The
  second arc carries ``sdf_cond : "EARLIEST"``, because OpenSTA keeps only
  one of two arcs that are alike in every attribute; with both, OpenSTA and
  sign-off take the earlier arc for hold and the later for setup.
- Input transition limit. Every setup and hold arc is one value, taken at a
  0 ps edge at the pin. A slower edge lengthens the tile's first stages: in
  release run 1 a pin-gate enable behind ``hit_valid[2]``, reached with a
  164 ps edge at the top, met setup 63 ps later than the model's arc. Every
  input but ``core_clk`` therefore carries ``max_transition : 150`` (ps), and
  a top must keep its edges at the tile's inputs within it and leave setup
  margin for the delay that such an edge adds (about 0.38 ps a ps of edge,
  so up to 57 ps, estimated from that one path). A 0 ps edge gives the
  shortest path behind the pin, so the hold arcs ask the most that an edge
  within the limit can need, and hold needs no such margin for the edge.

A top timed with the mode's 5% derates applies them to its own cells only,
so the tile's clock and input paths inside the hold arcs go without them.
In OpenSTA a clock uncertainty set on the tile's ``core_clk`` pin
replaces the clock's for hold as well as setup. On run ``emtf_top_13`` the
flat timing of both levels read hold at ``u_tile_7/hit_col[9]`` at FF
22 ps worse than the top's flow, which kept a setup margin on that pin:
8 ps of clock uncertainty that the pin's own had replaced and 14 ps of
derates (run record *emtf_top run 14: hold margin at the tiles' inputs*,
section 2). A top timed with the model needs that hold margin at the
tile's inputs.

The script ``scripts/compare_views.py`` times the same ports on the final
netlist with its extracted parasitics and on the model, both from an ideal
edge at ``core_clk`` and 0 ps edges at the inputs, with 10 fF loads, and
compares the worst arc of each port group, setup and hold of each input group
and the latest and earliest clock-to-output of each output group. The table
below gives the run on the views that validation run ``emtf_top_11`` built
with this script from the routed tile of release run 1
(build/flow/emtf_tile/views/compare.txt of that run), in ps. Release run
``release_2`` rebuilt the same tile (equal sign-off figures to the last
digit read) and its ``make compare-views`` passed 3 of 3, with the same SS
and FF figures as below; the hold arcs
of the input groups other than ``hit_`` strobes agree within 0.1 ps as well
and are left out. Setup and
hold are the requirements at the port against the edge at the clock port.
Negative setup means that data may arrive after that edge.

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
     - 337.1
     - 337.1
     - 0.0
     - 220.6
     - 220.6
     - 0.0
   * - ``hit_`` strobes, setup
     - 113.2
     - 113.2
     - 0.0
     - 30.6
     - 30.6
     - 0.0
   * - ``hit_`` strobes, hold
     - 181.3
     - 181.3
     - 0.0
     - 132.1
     - 132.1
     - 0.0
   * - ``hit_`` payload, setup
     - -110.4
     - -110.4
     - 0.0
     - -96.3
     - -96.3
     - 0.0
   * - ``swp_`` strobes, setup
     - 66.1
     - 66.1
     - 0.0
     - -0.1
     - -0.1
     - 0.0
   * - ``swp_`` payload, setup
     - -76.2
     - -76.2
     - 0.0
     - -70.4
     - -70.4
     - 0.0
   * - ``cfg_valid``, setup
     - 40.8
     - 40.8
     - 0.0
     - -10.6
     - -10.6
     - 0.0
   * - ``cfg_`` payload, setup
     - -135.1
     - -135.1
     - 0.0
     - -103.4
     - -103.4
     - 0.0
   * - ``halo_lo_in``, setup
     - -89.0
     - -89.0
     - 0.0
     - -84.7
     - -84.7
     - 0.0
   * - ``halo_hi_in``, setup
     - -107.7
     - -107.7
     - 0.0
     - -92.9
     - -92.9
     - 0.0
   * - ``tile_id``, setup
     - -142.9
     - -142.9
     - 0.0
     - -108.6
     - -108.6
     - 0.0
   * - ``core_rst_n``, setup
     - -117.3
     - -117.3
     - 0.0
     - -101.1
     - -101.1
     - 0.0
   * - ``cand_``, clock to output, latest
     - 509.9
     - 509.3
     - -0.6
     - 299.4
     - 298.8
     - -0.5
   * - ``cand_``, clock to output, earliest
     - 415.5
     - 415.0
     - -0.4
     - 253.6
     - 252.8
     - -0.8
   * - ``halo_lo_out``, latest
     - 538.8
     - 538.1
     - -0.6
     - 313.6
     - 313.0
     - -0.6
   * - ``halo_lo_out``, earliest
     - 434.8
     - 432.3
     - -2.5
     - 257.8
     - 255.7
     - -2.2
   * - ``halo_hi_out``, latest
     - 579.6
     - 577.7
     - -1.9
     - 332.9
     - 331.3
     - -1.6
   * - ``halo_hi_out``, earliest
     - 447.4
     - 444.0
     - -3.4
     - 267.3
     - 263.3
     - -3.9
   * - ``scan_out``, latest
     - 482.2
     - 479.1
     - -3.2
     - 283.6
     - 280.6
     - -3.0
   * - ``scan_out``, earliest
     - 419.4
     - 414.7
     - -4.7
     - 253.7
     - 247.2
     - -6.6

The insertion delay and every setup and hold arc of the inputs agree within
0.1 ps, the latest clock-to-output within 3.2 ps and the earliest within
6.6 ps, the model being the earlier. The script judges each arc against the
larger of 5 ps and 5% of the layout's figure and passes at both corners
(3 passed, 0 failed with the abstract check). The models of runs
``emtf_tile_4`` and release run 1, written before the earliest arcs were
added, failed it at SS on the earliest ``cand_`` arc (+22.4 and +24.8 ps). The
script does not compare ``scan_in``, which has no arc in ``func``, and it
does not vary the edge at the inputs, so the input transition limit rests on
the one path measured in release run 1.

At the top the flow raises the setup uncertainty at each tile's
``core_clk`` pin by 25 ps over the clock's own and the hold uncertainty at the
candidate registers beside each tile by 10 ps, and buffers every tile input
whose driver stands more than 60 um away 10 um from the pin, so that the
edges at the tile inputs with little slack stay small
(``flow/emtf_top/model_margins.tcl``), in the clock, global-route and ECO
stages. Sign-off reads the constraints without them. Flat timing across both
levels (``scripts/checks.sh top``) is the check that covers the paths across
the tile's edge.

3 Top
=====

3.1 Outline and placement
-------------------------

The die is 452.196 x 261.630 um (118,308 um2, within the die-area goal of
120,000 um2), and its core 450.036 x 259.470 um (sign-off run ``emtf_top``
of release run 2). The spine runs west to east through the middle, with
tiles 0 to 3 above it in R0 from west to east and tiles 4 to 7 below it in
R180 from east to west. Channels between tiles are 10 um. The macros of
release run 2 sit as follows, read from its ECO database.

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

The block has 429 signal ports and the two supply ports ``VDD`` and
``VSS``, which lie on M9 beneath the bumps (section 3.3). The signal ports
are grouped by edge as follows, read from the ECO database of release
run 2.

.. list-table::
   :header-rows: 1
   :widths: 10 50 8 32

   * - Edge
     - Pins
     - Layer
     - Span (um)
   * - west
     - ``link_lane0`` to ``link_lane3``, ``link_frame``
     - M4
     - y 115.4 to 140.1, on the spine
   * - west
     - ``scan_in[40]`` to ``scan_in[43]``, ``scan_in[49]``,
       ``scan_in[50]``, ``scan_out[40]``, ``scan_out[41]``
     - M4
     - y 112.5 to 154.7
   * - east
     - ``trk_data``, ``trk_valid``, ``scan_out[49]``, ``scan_out[50]``
     - M4
     - y 103.8 to 149.7, on the spine
   * - north
     - ``core_clk``, ``core_rst_n``, ``scan_en``
     - M5
     - x 221.1 to 231.1, at the centre channel
   * - north
     - scan ports of chains 0 to 19 (tiles 0 to 3), ``scan_in[44]``,
       ``scan_in[45]``, ``scan_in[48]``, ``scan_out[43]``,
       ``scan_out[44]``, ``scan_out[46]``, ``scan_out[47]``
     - M5
     - tile chains above their tiles
   * - south
     - ``link_clk``, ``link_rst_n``
     - M5
     - x 221.1 and 221.2, at the centre channel
   * - south
     - scan ports of chains 20 to 39 (tiles 4 to 7), ``scan_in[46]``,
       ``scan_in[47]``, ``scan_out[42]``, ``scan_out[45]``,
       ``scan_out[48]``
     - M5
     - tile chains below their tiles

Both clocks and their resets enter through the centre channel between
``u_tile_1`` and ``u_tile_2``, so that the trunks to both ends of the spine
are equal. Each tile chain's ports sit on the die edge straight across the
tile from the tile's scan pins. The pin script puts the inputs of chains 49
and 50 (the last core chain and the link chain) on the west edge of the spine
and their outputs on the east edge. It gives chains 40 to 48 no region, so
their ports lie where the pin placer put them. ``scan_in`` and ``scan_out``
are 51 bits wide (``SCAN_CHAINS``). ``trk_`` has no flow control, so the
serializer must take a word in each link cycle in which ``trk_valid`` is 1.

3.3 Bumps, supply grid and IR drop
----------------------------------

VDD and VSS bumps alternate on a 50 um array over the whole die, tiles
included, so the nearest bumps of one rail are 70.7 um apart. Each rail is fed
on the M9 straps under its bumps, taking a 16 um pad. The tile has M1 and M2
rails and M5 and M6 straps, and its M6 straps are its supply pins. The top adds
its own M5 straps in the spine and over every SRAM, M7 straps over the whole
die and M8 and M9 straps beneath the bumps, which carry power only. Ahead of
fill, the flow's grid step widens the M8 and M9 straps within one bump pitch
of the image SRAMs to 2.0 um and puts M7 straps on the free tracks there. In
release run 2 it widened 80 M8 and M9 straps in the region x 0 to 123.4 um,
y 66.9 to 194.9 um, and added 101 M7 strap pieces on VDD and 104 on VSS.
Widths and pitches are given in the specification, section 10.3.

The static drop limit is 3% per rail at 1.25 times full-load power, which is
2.4% at full-load power, shared as 0.6% for a tile and 1.8% for the top
(specification, section 10.3). The drops of the two levels add. The chip's
bump and package drop is outside this limit. Sign-off takes each SRAM's power
from its typical Liberty view at the workload's activity, about three times
the figures that the requirements give for IR analysis (2.5 mW per image SRAM
and 2.0 mW for the weight SRAM), which the project's own maps use. The
measured drops at full load are the following.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Level
     - VDD
     - VSS
     - Run
   * - tile, share 0.6%
     - 0.29%
     - 0.26%
     - sign-off run ``emtf_tile`` of release run 2 (61459d2), tile fed at
       its M6 pins
   * - top, share 1.8%, sign-off
     - 1.15%
     - 1.40%
     - sign-off run ``emtf_top`` of release run 2 (61459d2), SRAMs at
       their Liberty power
   * - top, share 1.8%, own maps
     - 0.48%
     - 0.46%
     - checks run of release run 2 (61459d2), SRAMs at the requirements'
       power, tiles drawn at their abstracts (estimate)

By sign-off's figures the two levels add to 1.44% on VDD and 1.65% on VSS at
full load, within the 2.4% that the limit leaves at that power. The own
maps' sum at 1.25 times full load is given in section 8. On release run 2
the top is within its share by either SRAM power. Both methods put its worst
node at the image SRAMs. Sign-off reads 8.02 mV at ``u_image_3`` on VDD and
9.79 mV at ``u_image_0`` on VSS. The own maps put the worst VDD node at a
clock buffer beside ``u_image_0`` and the worst VSS node at ``u_image_2``.
The image SRAMs sit between a VDD bump and a VSS bump at the west end of the
spine, so each rail reaches half of them only across 50 to 60 um of the mesh
above M6 (specification, section 10.3), and the grid step reinforces that
region for this reason. The maps are described in section 8.

4 Clocks
========

4.1 Clock ports
---------------

``core_clk`` (0.8316 ns) enters on the north edge and ``link_clk``
(1.6633 ns) on the south edge, both at the centre channel (section 3.2).
Their uncertainties are given in the specification, section 2.1. No phase
relation between them is assumed, but the core clock must run at least twice
as fast as the link clock, as it does when both are derived from the
40.08 MHz bunch-crossing clock as 30 and 15 times its frequency. The block
generates no clock. In ``shift`` both ports carry the 100 MHz test clock as
two unrelated clocks, with ``scan_en`` held at 1.

4.2 Insertion delay and skew
----------------------------

The insertion delay and skew of each clock are given below, from the clock
port to the register clock pins. The tile's figures are read with extracted
parasitics and without derates. The top's come from flat timing of both
levels' final netlists with their extracted parasitics and with derates, as
the earliest and latest register and their difference.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Clock
     - Insertion delay (ps)
     - Skew (ps)
     - Run
   * - tile ``core_clk``, SS
     - 259.6 to 337.1
     - 77.4
     - release run 2, checks run of the tile
   * - tile ``core_clk``, FF
     - 156.0 to 220.6
     - 64.6
     - release run 2, view comparison
   * - top ``core_clk``, ``func``, SS
     - 405.2 to 589.0
     - 183.8
     - release run 2, checks run
   * - top ``core_clk``, ``func``, FF
     - 243.3 to 382.9
     - 139.6
     - release run 2, checks run
   * - top ``link_clk``, ``func``, SS
     - 321.6 to 420.3
     - 98.7
     - release run 2, checks run
   * - top ``link_clk``, ``func``, FF
     - 199.3 to 261.3
     - 62.0
     - release run 2, checks run
   * - top ``core_clk``, ``shift``, SS
     - 412.2 to 506.3
     - 94.1
     - release run 2, checks run
   * - top ``core_clk``, ``shift``, FF
     - 252.0 to 302.8
     - 50.8
     - release run 2, checks run
   * - top ``link_clk``, ``shift``, SS
     - 321.6 to 404.8
     - 83.2
     - release run 2, checks run
   * - top ``link_clk``, ``shift``, FF
     - 200.4 to 261.3
     - 60.9
     - release run 2, checks run

No limit applies to the insertion delay or the spread. The same flat timing
passes setup at SS (+7 ps in ``func``) and hold at SS and FF (worst +1 ps,
at FF in ``func``) in both modes. In ``shift`` the latest ``core_clk``
register reads 82.7 ps earlier at SS than in ``func``, and that difference
between the modes was not traced.

The clock stage of release run 2 brings every class of sink of a clock to
one target at SS with placement parasitics (specification, section 2.4).
Its last round aimed at 506.6 ps on ``core_clk`` and 415.0 ps on
``link_clk``. Before timing repair the ``core_clk`` flops behind unit gates
arrived at 492.7 to 544.9 ps (median 509.4 ps) and the ungated ones at 495.1
to 513.0 ps (median 500.1 ps). The ``link_clk`` flops arrived at 404.9 to
440.9 ps behind gates and 402.9 to 421.4 ps ungated. The middle of each
tile's flops lay at 507.3 ps (``u_tile_2``) to 554.5 ps (``u_tile_7``), so
the end tiles are clocked up to 48 ps after the target. Their root gates
hang on the clock port's own net, which still reaches them late. Hold repair
after the tree inserted 1,224 buffers (section 10.1).

On the final layout the flat timing check reads the clock arrival at every
register clock pin of the top by sink class, at SS in ``func`` with both
levels' extracted parasitics (checks run of commit 12f5f8f on release run
2's sign-off netlists and parasitics; ``scripts/flat_timing.py``).

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Sinks
     - Count
     - Arrival with derates (ps)
     - Arrival without derates (ps)
   * - ``core_clk`` flops behind unit gates
     - 10,143
     - 469.2 to 530.1 (median 492.5)
     - 446.9 to 504.8 (median 469.1)
   * - ``core_clk`` ungated flops
     - 179
     - 472.5 to 506.3 (median 488.5)
     - 450.0 to 482.2 (median 465.2)
   * - image SRAM read clocks, weight SRAM
     - 5
     - 478.1 to 504.4
     - 455.4 to 480.4
   * - tile flops
     - 41,376
     - 480.9 to 589.0 (median 528.4)
     - 458.0 to 561.0 (median 503.3)
   * - ``link_clk`` flops behind unit gates
     - 637
     - 380.9 to 420.3 (median 392.9)
     - 362.8 to 400.3 (median 374.2)
   * - ``link_clk`` ungated flops
     - 349
     - 368.4 to 404.8 (median 386.7)
     - 350.9 to 385.5 (median 368.3)

A flop behind a unit gate of ``core_clk`` and an ungated one are up to
57.6 ps apart with derates (54.8 ps without), against the goal of 50 ps
(section 10.1). The latest gated flops are those of the candidate merge's
four slot gates, each of which clocks 464 flops spread over about 115 um of
the spine: their medians lie 26 to 31 ps after the median of all gated
flops (without derates). The earliest ungated flops are the core reset
synchronizer's (450.0 ps without derates) and four control registers of
the replay (452.6 ps). The clock stage moves a gate only to a tree net
within 40 um, and none near the slot gates arrives early enough; it
balances an ungated group by its mean arrival. The flow at HEAD builds the
top's tree differently (section 10.1).

Sign-off run ``emtf_top`` of release run 2 measures the clock slew at every
clock pin and the skew of the port registers. It reads a worst clock slew of
45.3 ps against 60 ps at TT (at ``u_readback/feature_value[103]``), with none
of the 11,308 clock pins over. The port register skew is given in section 5.
The top's tree is built from the tile's insertion delay in its slow timing
model, so a tile rebuilt with a different tree needs a new top tree.

4.3 Root gates
--------------

Each tile's clock passes one root gate in the spine (``u_root_gate_0`` to
``u_root_gate_7``, each an ICGx4), placed at that tile's clock pin. The gate
opens for work of its own tile and while the core domain is in reset
(specification, section 10.1), and takes ``scan_en`` on its test enable.
Inside the tile each unit and stage register group has its own gate. On the
final netlists of release run 2 (checks run), 99.0% of the flops
(52,156 of 52,684) sit behind a clock gate and 78.2% behind two or more,
with exactly one root gate per tile.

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
pin clock gates, which are clocked ahead of the registers. The hold budgets
of the top's ports are 0 ps against the mean arrival; the top's flow works
to 10 ps inside them, because the register whose clock stands nearest the
mean differs between the flow, which loads both corners at once, and
sign-off, which loads one (3.3 ps apart at SS on run ``emtf_top_12``).
Sign-off times the paths through the ports against these budgets. It also requires the clock of
every port register to arrive within 5% of the period of the mean arrival
(41.6 ps on ``core_clk``, 83.2 ps on ``link_clk``). The worst figures at the
ports are the following.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Level and run
     - Inputs
     - Outputs
     - Port register skew at SS
   * - tile, release run 2, sign-off run ``emtf_tile`` (61459d2)
     - met, within the +10.6 ps setup and +0.9 ps hold of all paths
     - +27.2 ps setup at SS (``halo_hi_out[7]``), +60.4 ps hold at FF
       (``cand_data[29]``)
     - 26.9 ps
   * - top, release run 2, sign-off run ``emtf_top`` (61459d2)
     - met, within the +6.9 ps setup and +3.1 ps hold of all paths. The
       worst hold at SS, +25.0 ps, starts at ``scan_in[47]``.
     - +109.2 ps setup at SS (``scan_out[37]``, from ``u_tile_7``),
       +57.9 ps hold at FF (``trk_data[36]``)
     - ``core_clk`` 20.8 ps (20 port registers), ``link_clk`` 22.4 ps (315
       port registers), none over the limit

At SS the mean arrival at the port registers of release run 2 is 461.9 ps
on ``core_clk`` and 367.5 ps on ``link_clk``. The link skew comes from a
register of the lane receivers (``g_lane[0].u_lane/body_q[26]``), which is
clocked 22.4 ps before that mean (345.0 ps), and the core skew from a
register of the network (``u_pt_net/g_lane[1].product_high[7]``), clocked
20.8 ps before it (441.1 ps).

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
interface specification, section 6.3, and derived in the specification, section
8.3. A minimum length is a time with the clock running: 12 core periods at any
phase, which can hold only 11 rising edges, and 8 link periods likewise. A
``link_frame`` n link cycles after a rise is one sampled at the n-th rising
edge of ``link_clk`` after the rise, or later. With ``link_clk`` slower than
half the ``core_clk`` frequency, a core reset must not fall before the first
crossing processed in full after the previous core reset (specification,
section 8.2). The effect of each reset at the ports is given in the interface
specification, section 6.

7 Test access
=============

Scan is full. The two flops of each domain's reset synchronizer are the only
flops off the chains. Each chain stays within one clock domain and shifts on
that domain's clock port at 100 MHz, with ``scan_en`` at 1. The chains of
release run 2 are given below, as its flow stitched them and as the shift
simulation of its checks run measured them on its final netlists.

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
     - release run 2, tile and top
   * - top core chains
     - 40 to 49
     - 1,032 each, 10,320 in all
     - release run 2
   * - top link chain
     - 50
     - 984
     - release run 2

Chain 5k + i is chain i of tile k. The tile chains reach top ports directly,
and chains 40 to 49 run west to east along the spine. The shift simulation
(scripts at commit 61459d2) passed through all 51 chains and 52,680 scan
flops. It shifted 11,432 cycles, more than any chain needs, and took each
chain's length from its output. The tile chains are the longest, so a full
load or unload takes 1,035 shift cycles, or 10.35 us at 100 MHz. The
four-state reset simulation of the same run held the resets for the minimum
lengths of section 6 (12 core and 8 link cycles), ran 640 core cycles after
them, and found ``trk_valid``, ``trk_data`` and the ten SRAM enables known
after reset.

8 Power
=======

Power is read at TT from the final netlists of both levels with their
extracted parasitics, and with each workload's activity from a gate-level
simulation of the workload on the same netlists (specification, section
10.4). The measured windows are 2,130 core cycles for full and partial load
and 780 for idle. The standard-cell power of a level is its cells other than
the SRAMs. The clock tree is every cell that drives a clock, clock gates
included, and it is part of the standard-cell power. The table below gives
the final layouts of release run 2 (the top's ECO database and the tile)
with the parasitics of its sign-off runs ``emtf_top`` and ``emtf_tile``, in
mW, from the power step of its checks run (scripts of commit 61459d2). The
SRAM column is an estimate, because the SRAMs have typical-only Liberty
views. It takes the requirements' 2.5 mW per image SRAM and 2.0 mW for the
weight SRAM, scaled by the share of cycles in which each is enabled.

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
     - 18.499
     - 21.256
     - 0
     - 39.755
   * - full
     - top's own
     - 13.525
     - 7.438
     - 10.757
     - 31.720
   * - partial
     - eight tiles
     - 7.545
     - 9.342
     - 0
     - 16.887
   * - partial
     - top's own
     - 11.350
     - 7.018
     - 10.757
     - 29.125
   * - idle
     - eight tiles
     - 1.324
     - 0.115
     - 0
     - 1.439
   * - idle
     - top's own
     - 0.763
     - 4.907
     - 0
     - 5.670

The typical-only Liberty views give 23.3 mW for the five SRAMs in every
workload, idle included, against 10.8 mW by the requirements' figures.
Sign-off run ``emtf_top`` of release run 2 reads 86.5 mW at TT in its
workload run, 68.5 mW of it in macros, which counts each tile at the
4.130 mW of its own sign-off run and each SRAM at its Liberty power. The
ratios compare standard-cell power, clock tree included and SRAMs left out,
against the specification's limits as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ratio
     - Limit
     - Release run 2, checks run
   * - partial load against full load
     - at most 40%
     - 58.1% (35.255 of 60.718 mW), missed
   * - idle against full load
     - at most 15%
     - 11.7% (7.109 mW), met
   * - SRAM enables in the idle window
     - none
     - none in 780 core cycles, met

Run ``emtf_top_10``, which has the same RTL, floorplan, grid and pins, gave
58.0% and 11.3%, and its standard-cell power lies within 0.5 mW of release
run 2's in every workload (run record *Idle and partial-load power ratios*,
sections 9 and 10).

The clock tree is 47% of full-load standard-cell power and 46% of
partial-load power. The eight tiles draw within 0.2 mW of what they drew in
run ``emtf_top_7`` in every workload, and the top's own clock tree draws
4.907 mW in idle against 3.971 mW there. The partial-load ratio is held up
by power that does not follow the load. The split of that power by unit was
not measured on release run 2. On the clock-stage database of run 7 (run
``cts7``), ``pt_net`` drew 5.7 mW in both loads and the top's clock trunk
4.0 mW in every workload. Each token held its tile's root gate open for 13
cycles after it, and a root gate was open in 65.7% of the partial-load
cycles (run record *Partial-load and idle power ratios of top run 7*,
sections 3 and 4). The static drops of release run 2 at full load, with the
tiles in place, follow in % of the supply.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Map
     - VDD
     - VSS
     - Limit
   * - top, full load (estimate)
     - 0.48
     - 0.46
     - 1.8 share
   * - busiest tile (``u_tile_7``), full load
     - 0.37
     - 0.32
     - 0.6 share
   * - sum at 1.25 times full load
     - 1.06
     - 0.98
     - 3.0

The top's map takes its own cells' activity, each tile's power from the flat
report drawn over the tile's abstract, and each SRAM at the requirements'
power, so it is an estimate. The tile's map takes the activity of its
busiest instance in the top's full-load workload, which draws 5.05 mW
against the 4.13 mW of the tile's own sign-off workload, and it reads more
than the tile's sign-off in section 3.3. In partial load the top reads the
same 0.48% and 0.46% and the busiest tile (``u_tile_2``) 0.25% (VDD) and
0.22% (VSS). In idle the top reads 0.48% and 0.33%. In every workload the
top's worst VDD node lies at a clock buffer beside ``u_image_0``. Its worst
VSS node lies at ``u_image_2`` in full and partial load and at
``u_image_3`` in idle.

``scripts/power_checks.py`` writes these figures, the IR maps of both rails
for the three workloads (the top with the tiles in place, and the busiest
tile on its own layout), the full-load maps at 1.25 times full-load power and
the idle SRAM enables by cycle. Each map is a PNG of the worst drop in each
square, from white through yellow to red at 3% of the supply, black above
it. The static solution is linear in the load, so the maps at 1.25 times
full-load power are the full-load maps with every drop scaled by 1.25. The
power behind each map must agree within 2% with the flat report's figure for
the same cells. On release run 2 the worst difference is 0.9%, at
``u_tile_7`` in full load. The top's maps of release run 2 are shown in the
run record *Idle and partial-load power ratios*, section 10.

9 Hand-off views
================

``make views`` builds the views of both levels into build/, the tile's from
its final database and the top's from the final database of its ECO (flow
variant ``eco``). Nothing of them is committed. The views are listed below.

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
     - the top's netlist, SPEF and SDC from its ECO database, one session a
       mode, and its GDS
   * - ``make compare-views``
     - the comparison of section 2.4 (build/flow/emtf_tile/views/compare.txt)
   * - ``make views``
     - all three
   * - ``make tile-picture``, ``make top-picture``
     - the layout pictures in runs/ from the final GDS (the top's from the
       ECO's GDS)

The tile's views were built on run ``emtf_tile_4`` in 1 min 49 s, each
session under 1.4 GB. The top's views named above were built with
``make top-views`` from the ECO database of run ``emtf_top_10``, in that
run's own folder rather than from a clean checkout. Their three SPEF files
are copies of the one extraction of that database.

``make signoff`` builds ``make views`` as part of its run. In release run
``release_1`` (a fresh clone of commit 53cacf7, run record *Release run 1:
make signoff from a clean clone*) every view of both levels was built from a
clean checkout, the tile's in 1 min 26 s and the top's in 1 min 18 s. Its
``compare-views`` step failed as on run ``emtf_tile_4``, on the earliest
``cand_`` clock-to-output at SS (24.8 ps against 20.8 ps allowed).

The hand-off views of release 1.0 are those of release run ``release_2``
(a fresh clone of commit 61459d2, run record *Release run 2: make signoff
from a clean clone*), built by ``make views`` inside its ``make signoff``:
the tile's GDS, abstract, netlist, SPEF and Liberty model at SS, TT and FF
and SDC of both modes in about 2 minutes, and the top's netlist, SPEF, SDC
of both modes and merged GDS from its ECO database in about 2 minutes. Its
``compare-views`` step passes 3 of 3.

10 Known limitations and open items
===================================

Release 1.0 is commit 61459d2. Release run ``release_2`` built it from a
clean checkout with one ``make signoff`` and gives SIGNOFF PASS at both
levels, the tile with 28 checks and the top with 30, and ``signoff run
--release`` on its results gives SIGNOFF PASS at both levels. The project's
own checks pass at both levels except the partial-load power ratio, so the
design is released with that miss open and is not signed off in full.

10.1 Open items
---------------

``power_ratio_partial`` and ``clock_classes`` stand in signoff/pending,
because a project script fails on each on the last finished layout. The
hold-buffer goal is listed here only. The table gives the figures of
release run ``release_2`` (release 1.0) and of release run ``release_5``
(c499328, the RTL of a89b871).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - State
   * - ``power_ratio_partial``
     - 58.1% of full load against 40% on release 1.0's layout (35.255 of
       60.718 mW at TT, own checks of release run 2) and 58.5% on release
       run 5's. Three changes were made for it: the tile's pin and stage
       gating, the top's replay gates and the root gates' token rule
       (848928a, 0c859ab). The top's power that does not follow the load
       (``pt_net`` 5.7 mW and the top's clock trunk 4.0 mW, measured on run
       7's clock-stage database) and the tiles' 13-cycle drain hold the
       ratio up, and the levers found add to about 46.5% (run record
       *Partial-load and idle power ratios of top run 7*, section 5).
   * - gated and ungated flops (goal)
     - Missed. At SS with both levels' extracted parasitics and the mode's
       derates, a ``core_clk`` flop behind a unit gate and an ungated one
       are up to 57.6 ps apart on release 1.0's layout (54.8 ps without
       derates) and up to 98.9 ps on release run 5's (94.1 ps without),
       against a goal of 50 ps. The own check ``clock-classes`` reads this
       figure. On release 1.0 the latest gated flops are those of the candidate merge's
       four slot gates (section 4.2). On release run 5 they are those behind
       the first key entry gate of station 0 in each key slot, which its
       clock stage put on the nets of its own BUFx2 delay buffers, up to
       eleven gates on one, and moved in its last round with no round after
       it (run record *Release run 6: the top's clock stage mended for gated
       and ungated flops*, section 1). The clock stage of 919fe91 mends this
       for every gate and reads 40.2 ps at the stage on release run 5's
       placement, with placement parasitics. No final layout of it has been
       read yet.
   * - hold buffers (goal)
     - Met: hold repair after the tree inserted 1,224 buffers on release
       1.0's layout and 3 on release run 5's, which mended its 1,233
       endpoints mostly by resizing, against the goal of fewer than 2,000,
       since the clock stage may use ``HB3xp67`` and ``HB4xp67`` at a 6 ps
       margin (9995749).

10.2 Sign-off of release run 2
------------------------------

The whole sign-off runs of release run ``release_2`` (commit 61459d2) give
the following figures (run record *Release run 2: make signoff from a clean
clone*, sections 2 and 3).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - tile
     - top
   * - setup, ``func`` SS
     - +10.6 ps
     - +6.9 ps
   * - hold, FF (SS)
     - +0.9 ps (+23.9 ps)
     - +3.1 ps (+18.2 ps)
   * - clock slew at TT, against 60 ps
     - 27.0 ps
     - 45.3 ps, none of 11,308 pins over
   * - port register skew at SS
     - 26.9 ps
     - 20.8 ps on ``core_clk``, 22.4 ps on ``link_clk``
   * - data slew and load
     - none over
     - none over (worst 116.9 ps at ``u_tile_2/hit_bank`` against the
       tile's 150 ps limit)
   * - static drop, VDD / VSS at full load
     - 0.29% (worse rail), against 0.6%
     - 1.15% / 1.40%, against 1.8%
   * - power in sign-off's workload
     - 4.130 mW
     - 86.512 mW (SRAMs 68.5 mW, each tile 4.13 mW)
   * - bench, coverage, mutants
     - pass (30 of 30, 18 of 20)
     - pass (1,388 of 1,388 lines, 403 of 403 branches, 26 of 30 and
       20 of 20)
   * - routing, DRC, LVS
     - pass
     - pass (no router marker, DRC 0 judged violations, LVS 7 of 7 items)
   * - ECO
     - none needed
     - 33 flavour swaps, no net changed

10.3 Sign-off of run emtf_top_10
--------------------------------

Sign-off judged run ``emtf_top_10`` three times: on the routed database
before the ECO (``top.b12``), on the ECO database with the timing, clock,
electrical and parasitics checks (``top.e13``), and on the ECO database with
the whole configuration (``emtf_top``). The figures are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 28 22 28

   * - Check
     - Routed database, ``top.b12``
     - ECO database, ``top.e13``
     - ECO database, ``emtf_top``
   * - setup, ``func`` SS
     - -9.4 ps, 2 of 25,148 endpoints, in ``u_cand_merge``
     - +5.4 ps
     - +5.4 ps
   * - hold, FF
     - -1.6 ps, 1 endpoint (a write address of ``u_image_1``)
     - +3.2 ps
     - +3.2 ps
   * - data slew and load
     - none over (worst slew 279.4 ps against 320 ps at SS)
     - none over
     - none over
   * - clock slew at TT
     - 53.2 ps against 60 ps, none of 11,308 pins over
     - the same
     - the same
   * - port register skew at SS
     - 19.4 ps on ``core_clk``, 23.0 ps on ``link_clk``
     - the same
     - the same
   * - static drop, VDD / VSS
     - 1.14% / 1.58%
     - not run
     - 1.14% / 1.58%
   * - gate-level runs, RTL check, equivalence, crossings, power
     - pass (gate-level 24 of 24, 86.0 mW at the workload)
     - not run
     - pass
   * - bench, coverage, mutants
     - not run
     - not run
     - pass (coverage 1,388 of 1,388 lines and 403 of 403 branches,
       mutants 26 of 30 and 20 of 20 in control)
   * - routing, DRC, LVS
     - not run
     - not run
     - pass (no open or short, DRC 0 violations in 258 rules, LVS 7 of 7
       items)

The ECO stage swapped 16 cells between the kit's threshold flavours, 9 one
flavour faster on setup paths and 7 one flavour slower on hold paths. A swap
keeps the cell's footprint and pins, so no wire changed and the wires of the
routed database stand in the ECO database. A first run of the stage lost the
wires of 60 nets (sign-off run ``top.e12``) and was discarded. The stage now
compares its count of signal nets without wires with the routed database's
before it writes (run record *emtf_top run 10: a driver for each SRAM clock
pin*, section 6). The project's own checks ran on the ECO database (sections
4.2, 7 and 8) and pass, apart from the partial-load ratio.

10.4 Limitations
----------------

Further limitations of the hand-off follow.

- The SRAMs have typical-only Liberty views and empty GDS cells. SRAM timing
  and power are estimates, and the SRAMs carry 10% derates in timing.
- Sign-off and the project's IR maps take different SRAM power (section
  3.3). The top's maps draw each tile's power over its abstract, so they do
  not include the drop inside the tile and are estimates. The tile's own drop
  is measured on its layout with the activity of the busiest tile.
- The top's worst node is at the image SRAMs in every workload, idle
  included, where the top's map reads 0.41% (VDD) and 0.55% (VSS) with no
  SRAM enabled. The cause was not traced on the idle map.
- The tile's model takes its input arcs at a 0 ps edge and is used up to
  its 150 ps input transition limit; the cost of an edge (about 0.385 ps
  of setup per ps) rests on one measured path, and the top's 25 ps setup
  margin relies on the edges at the tile inputs with little slack staying
  small (section 2.4).
  The models written before 2fe3cf3 (runs ``emtf_tile_4`` and release run
  1) give an earliest clock-to-output up to 24.8 ps later than the layout
  at SS, which makes hold into and between tiles look better at the top
  than it is.
- The end tiles are clocked up to 59 ps after the top's target (section
  4.2; on release run 2, ``u_tile_7`` at about 554.5 ps against a target of
  505.3 ps in the clock stage), and hold repair after the tree needed 4,357
  buffers on run 10 and 1,224 on release run 2 (section 10.1).
- The tile's ECO stage has written a routed result only on a deliberate
  hold miss (run ``emtf_tile_eco_3``), routing the whole tile again from its
  guides. The hand-off tile is the routed database of release run 2, which
  needs no ECO, as the tile of run ``emtf_tile_4`` needed none (run record *emtf_tile ECO
  stage on the signed-off database*, section 6).
- Each sign-off run's SPEF is one extraction, read for every corner, so the
  FF figures carry the SS wire parasitics (section 9).
- Sign-off's LVS traces the GDS's metal and vias to the cells' pins, since
  the kit has no LVS deck, and extracts no device. It takes the SRAMs as
  their LEF pins and traces the tiles to their pins. Its DRC deck ran on 249
  of the die's 1,242 windows, and it does not judge the 449,983 markers in
  the 19 rules that stock blocks also break.
- Equivalence and the RTL check compare with ``scan_en`` at 0 only, and 58
  of the RTL check's 36,545 compare points rest on 64 random runs of 20,000
  cycles rather than a proof. Sign-off's power takes activity from a run
  without cell delays, so glitch power is left out.
- The tile's abstract obstructs M1 to M6 over the whole tile. A top built
  with an earlier abstract of the same tile has the same blockages, but not
  the keep-out rectangles and property of section 2.2.
