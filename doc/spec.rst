=======================
milo-emtf specification
=======================

1 Design
========

milo-emtf is the Level-1 endcap muon track finder for one 60-degree sector, so
twelve chips cover both endcaps. Hits from four muon stations arrive on four
64-bit link lanes and are stored at full precision in four hit-image SRAMs. In
the following crossing they are replayed to eight identical tiles and swept
through them one zone-bitmap row per core cycle. Each tile matches a fixed
pattern bank at its 48 key strips and returns its best four candidates per
zone. The top cancels ghosts, keeps the best three tracks of the crossing,
reads their hits back, assigns transverse momentum with a small INT8 network
and sends the tracks out on the link clock.

The design has two levels in ASAP7. ``emtf_tile`` is hardened once and placed
eight times as ``u_tile_0`` to ``u_tile_7``. ``emtf_top`` holds the tiles, five
SRAM macros and about 48,000 cells of its own. The planned sizes were
corrected at RTL freeze to the synthesized counts of the frozen RTL, about
36,000 cells for the tile and 48,000 for the top's own logic (section 9.3),
about 336,000 cells in all. Port and word layouts are given in the interface
specification.

1.1 Main figures
----------------

The geometry and rates below are used throughout this document.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Quantity
     - Value
     - Note
   * - Stations (link lanes)
     - 4
     - lane s carries station s
   * - Zones
     - 4
     -
   * - Strips per zone and station
     - 2,688
     - zone strip 0 to 2687
   * - Rows per zone
     - 7
     - 384 strips each
   * - Rows per crossing
     - 28
     - one row per core cycle
   * - Tiles
     - 8
     - 48 key strips per row
   * - Halo
     - 15 strips
     - per station and side
   * - Hits per crossing
     - at most 60
     - at most 15 per station
   * - Crossing
     - 15 link cycles
     - 30 core cycles
   * - Patterns (``NUM_PATTERNS``)
     - 6
     - 8 planned, 6 to 10 accepted
   * - Tracks per crossing
     - at most 3
     -

1.2 Units
---------

The top is divided into the following units.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Domain
     - Function
   * - ``lane_rx`` (four)
     - link
     - word capture, kind, station and strip checks, hits-first rule, SRAM
       write, configuration word extraction
   * - ``ring_ctl``
     - link
     - slot counter and frame checks, crossing numbers, completion, write
       pointers, end-pointer table, release count, overflow, error flags,
       reset handshake
   * - ``config_rx``
     - link to core
     - configuration FIFO, register file, tile configuration bus, weight
       writes, status request
   * - ``replay``
     - core
     - ring reads, strip conversion, hit broadcast, clear tokens, key table,
       enable matrix, readback port
   * - ``sweep_ctl``
     - core
     - sweep scheduling, row tokens, bank release, tile root clock enables
   * - ``cand_merge``
     - core
     - candidate capture, ghost cancellation, best three
   * - ``readback``
     - core
     - key lookup, hit readback, features, feature buffer, crossing release
   * - ``pt_net``
     - core
     - network on 12 multiply-accumulators, weight SRAM reads and writes
   * - ``track_tx``
     - core to link
     - track FIFO, status words, ``trk_`` output registers

The tile is divided into the following units.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``hit_store``
     - two banks of 15 hit slots per station (valid, row, column), filled
       from the hit bus when the tile index matches, cleared by a clear token
   * - ``row_decode``
     - compares slot rows with the current row and builds the masked 4 x 48
       row bitmap
   * - ``halo_xchg``
     - sends 15 edge strips per station to each neighbour and aligns the
       received halos, giving 78 strips per station
   * - ``pattern_match``
     - one hit bit per key strip, pattern and station from window ORs with
       shared partial ORs
   * - ``rank``
     - quality per key strip and pattern, best pattern per key strip
   * - ``nms``
     - non-maximum suppression within the tile
   * - ``row_best``
     - the row's best four with their matched hits
   * - ``zone_best``
     - the zone's best four over seven rows, sent on ``cand_`` at zone end
   * - ``tile_cfg``
     - strip masks and quality thresholds, applied from the next sweep

SRAMs, clock gates and synchronizers sit behind the wrappers
``hit_image_ram``, ``weight_ram``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``. ``clock_gate`` instantiates ``ICGx1_ASAP7_75t_R``.

2 Clocks and modes
==================

2.1 Clocks
----------

The block has two functional clocks and a test clock. Clock names are the SDC
names and the port names.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 14 12 28

   * - Clock
     - Period
     - Frequency
     - Setup uncertainty
     - Hold uncertainty
     - Loads
   * - ``core_clk``
     - 0.8316 ns
     - 1.2025 GHz
     - 25 ps
     - 8 ps
     - tiles, replay to track formatting, SRAM read ports, weight SRAM
   * - ``link_clk``
     - 1.6633 ns
     - 601.2 MHz
     - 50 ps
     - 8 ps
     - lane receivers, ring control, SRAM write ports, output registers
   * - shift, on both ports
     - 10 ns
     - 100 MHz
     - 25 ps
     - 8 ps
     - all scan flops

The core clock is 30 times and the link clock 15 times the 40.08 MHz
bunch-crossing frequency. The two are asynchronous. The core period is rounded
down from 0.83167 ns, which makes the constraint slightly tighter than the
trigger needs.

2.2 Modes and corners
---------------------

There are two modes. In ``func`` the clocks run as above and ``scan_en`` is 0.
In ``shift`` both clock ports carry the 100 MHz test clock as two unrelated
clocks and ``scan_en`` is 1. Chains never mix domains, so no lockup latch is
needed, and the clock gates are open through their test enables.

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF. Cells and
nets carry 5% on-chip-variation derates. The SRAM macros carry 10%, because
their Liberty views are typical only.

2.3 Clock-domain crossings
--------------------------

Each signal that passes between ``link_clk`` and ``core_clk`` is one of the
following.

.. list-table::
   :header-rows: 1
   :widths: 42 16 42

   * - Signal
     - Direction
     - Form
   * - ring write pointer, per station, 6 bits
     - link to core
     - Gray code, two-flop synchronizer
   * - completed-crossing count, 3 bits
     - link to core
     - Gray code, two-flop synchronizer
   * - end-pointer table entries
     - link to core
     - held stable from before the count that announces them until released
   * - released-crossing count, 3 bits
     - core to link
     - Gray code, two-flop synchronizer
   * - configuration FIFO pointers
     - both
     - Gray code, two-flop synchronizer
   * - track FIFO pointers
     - both
     - Gray code, two-flop synchronizer
   * - FIFO storage
     - both
     - held stable while announced by the write pointer
   * - reset request and acknowledge, each direction
     - both
     - single bit, two-flop synchronizer
   * - image SRAM entries
     - link to core
     - two-clock macro, read only after the write pointer shows them

Each of these paths is bounded to one core period with clock latency ignored
and is left out of hold checks. The bound keeps the skew between the bits of a
Gray count below one period of either clock.

2.4 Clock trees
---------------

Every clock sink of a domain is brought to one target insertion delay at
SS. The sinks of ``core_clk`` fall into five classes: flops behind unit
clock gates, which are most of the top's flops, ungated flops, the read
clocks of the image SRAMs and the weight SRAM's clock, and the flops of
each tile, which sit behind the tile's root gate and the tile's own tree.
``link_clk`` has the same classes without the tiles, and the image SRAMs'
write clocks are its SRAM class.

The target follows from the gated flops. The tree builder balances each net
of the tree on its own, so the unit gates reach the leaf level of the trunk
with the ungated flops, at about 345 ps at SS, and each gate's own subtree
adds 85 to 165 ps, the most for the candidate merge's slot gates. The
gated flops' median arrival, about 470 to 530 ps at SS, is therefore the
target, and every other class is moved to it rather than the reverse:

- ungated flops get delay buffers ahead of them on their leaf net, one at a
  time, until their mean arrival is within 12 ps of their own target, the
  middle of the gated flops' range where that is later than the median. The
  slot gates' flops stay 30 to 40 ps after the median, and every gated flop
  is to be within 50 ps of every ungated one (see the goal below). A group
  whose sinks lie more than 40 um apart gets a delay buffer for each cluster
  of sinks, so that no delay buffer drives a long wire,
- an SRAM clock pin joins the nearest ungated leaf net and is delayed with
  it, on a BUFx12 of its own placed at the pin, apart from the flops of its
  group, since an SRAM clock pin loads about as much as forty flops (25 fF)
  and two of them on one driver with 14 flops gave 80.6 ps of clock slew at
  TT in run ``emtf_top_9``,
- a unit gate whose flops are late by more than 45 ps moves to a tree net
  within 40 um that arrives the gate's subtree delay before the target. Only
  nets of the tree builder and of the clock net repair qualify, never a delay
  buffer's net, and a net takes at most four gates in one pass, since its
  arrival was measured without them,
- a unit gate whose flops are early by more than 12 ps gets delay buffers
  ahead of its clock pin, one at a time, since no net of the trunk arrives
  later than the leaf level,
- the track output gate takes the net above its leaf buffer, because its
  registers sit behind two buffer levels of their own and are port
  registers of ``link_clk``,
- each tile's root gate moves to the tree net that puts the middle of the
  tile's own insertion delay (265 to 330 ps at SS, 298 ps in the middle, from
  its timing model) on the target, with its own delay to the tile pin
  measured. The root gates are ICGx4, since an ICGx1 takes about 85 ps to
  drive a tile's clock pin. Where no net nearby arrives early enough, as at
  the ends of the spine, the root gate takes the clock port's own net.

The goal for the finished tree is that no ``core_clk`` flop behind a unit
gate is clocked more than 50 ps before or after an ungated one at SS, read
on the final layout with both levels' extracted parasitics and the mode's
derates; the own check ``clock-classes`` reads it (``runs/checks.rst``
section 5).

Moving pins loads the tree, so the target is measured again and the steps
are repeated in rounds until nothing moves, at most six. Each round moves
unit gates whose flops are more than 15 ps late again, and a move is
measured in the next round. A unit gate that lands more than 5 ps further
from its wanted time than on the best net measured for it goes back to that
net and stays there, and no unit gate takes more than three new nets. In
the last round gates may only go back, so the stage never ends on a move
that it has not measured. Delay buffers left without a load by a move are
removed before each round. The clock stage writes the figures of each
class into its log. The table below gives them for run ``emtf_top_10``
(commit 7d15a8b) at SS with placement parasitics, before timing repair.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Sinks
     - Count
     - Arrival
     - Median
   * - ``core_clk`` flops behind unit gates
     - 10,143
     - 499.7 to 559.5 ps
     - 513.3 ps
   * - ``core_clk`` ungated flops
     - 184
     - 501.4 to 519.4 ps
     - 510.3 ps
   * - tile flops, middle of each tile's range
     - 8 tiles
     - 508.4 to 560.4 ps
     -
   * - image SRAM read clocks, weight SRAM
     - 5
     - 501.5 to 518.1 ps
     -
   * - ``link_clk`` flops behind unit gates
     - 637
     - 388.6 to 416.1 ps
     - 400.4 ps
   * - ``link_clk`` ungated flops
     - 353
     - 388.9 to 409.0 ps
     - 398.8 ps
   * - image SRAM write clocks
     - 4
     - 392.1 to 407.1 ps
     -

In run ``emtf_top_7``, built without the early-gate step, the gated flops of
``core_clk`` spread from 444.5 to 553.6 ps and those of ``link_clk`` from
368.6 to 514.8 ps. The end tiles (``u_tile_0`` and ``u_tile_7`` the most)
land up to 60 ps after the target, because even the clock port's own net,
buffered along the spine, reaches their root gates about 190 ps after the
port. This skew is left to hold repair on the paths into those tiles. Scan
chains keep the flops of one gate together, so only the hops between gates
see the skew between branches as a hold requirement.

Timing repair follows the tree in the same stage. Hold is repaired 6 ps
beyond the clock's uncertainty, and the repair may use the kit's hold
buffers HB3xp67 and HB4xp67, which the platform's list of cells to avoid
bars with every other fractional-drive cell: on run ``emtf_top_10``'s
placement they took the hold buffers from 4,357 (BUFx2 alone, 15 ps) to 919
(``runs/emtf_top_10_trials.rst``). The top times each tile by its timing
model, whose input arcs are taken at a 0 ps edge and which states a 150 ps
input transition limit (``doc/integration.rst`` section 2.4), so the clock,
global-route and ECO stages raise the setup uncertainty at each tile's clock
pin by 25 ps and the hold uncertainty at the candidate registers beside each
tile by 10 ps. An edge costs about 0.385 ps of setup per ps behind the pin
(63 ps behind a 164 ps edge, on the one path measured), so 25 ps covers a
65 ps edge. Sign-off and the flat timing check read the constraints without
these margins.

The setup margin holds only where the edges at the tile inputs stay small or
the slack is large. Global route's estimate reads long nets into the tiles
short of their routed edges: in run ``emtf_top_11`` the inputs driven from
86 to 125 um away read up to 92 ps more once routed and extracted, and three
halo bits into ``u_tile_4`` ended over the limit. So the global-route stage
gives every tile input whose driver lies more than 60 um away a buffer of its
own 10 um from the pin (``BUFx4f``), ahead of its repairs, and the long wire
ends at a cell input, whose limit is 320 ps. With these buffers (first run
at 3f6dccf, margin then 60 ps) every tile input with less than 200 ps of
slack at global route had an edge of 23 ps or less, and the largest edges
(112 ps, halo bits driven by the neighbouring tile) had over 200 ps of
slack, which is the ground for the 25 ps margin. After their repairs the
global-route and ECO stages report each tile input whose edge would cost
more than its slack and the margin allow.

The tree builder clusters each clock's sinks by count, and in run
``emtf_top_11`` it hung one link reset synchronizer flop on a leaf whose
driver and other sinks stood 127 um away (71.8 ps of clock slew at TT at
sign-off). The clock stage therefore moves a flop that lies more than 40 um
from its leaf's driver and from every other sink of that leaf to the leaf of
the same tree with the nearest pin, before its delay rounds. The ECO stage
on the routed database moves a sink of a delay buffer's net
that lies more than 40 um from every other sink of that net to the nearest
leaf net of its clock. In run ``emtf_top_7``, before the clock stage split
such groups, this was the link reset synchronizer's first stage, 148 um from
the seven flops that shared its buffer.

Sign-off holds the registers on port paths within 5% of the period of their
mean arrival, and the first and last flops of a scan chain can sit behind a
clock gate that the clock stage left up to 45 ps after its target. The ECO
stage therefore moves the gate of every port register that arrives more
than 3% of the period after the port registers' mean to a net of the
ungated tree within 40 um whose driver arrives that much earlier, ahead of
its timing repair. Only flops that a port reaches through buffers alone are
counted. In release run ``release_5`` the first flop of one chain arrived
65.2 ps after the mean of the core clock's 20 port registers in the flow's
view, and four gates moved.

3 Data flow of a crossing
=========================

3.1 Steps
---------

A crossing is 15 link cycles. Lane s carries the hits of station s, sorted by
zone and strip upstream, followed by idle or configuration words.
``link_frame`` marks the first slot of each crossing.

1. **Capture.** Each lane receiver registers its word, checks it and writes a
   hit into its station's image SRAM at the next link edge. The ring word is
   the lane word with the station field replaced by the crossing number
   modulo 4. A crossing is complete at the first link cycle in which every
   lane has shown a non-hit word, or at the end of its 15th slot.
2. **Ring.** The write pointer of each station crosses to the core as a Gray
   code. The completed-crossing count crosses as a 3-bit Gray code and
   announces an entry of the end-pointer table, which is held stable.
3. **Replay.** The core reads each new entry as its pointer arrives, routes
   it by the crossing number it carries, converts its strip to a row, a tile
   and a column and broadcasts one hit per station per cycle to all tiles. A
   clear token for the crossing's bank comes first. The key table records
   each hit, and the enable matrix records which tiles have work in which
   rows.
4. **Sweep.** Once the crossing is complete and replayed, the sweep issues row
   tokens 0 to 27 on consecutive cycles, each with a stage enable per tile,
   followed at each zone's last row by a zone-end token.
5. **Tile pipeline.** Each tile decodes its 48 columns of the row, exchanges
   halos, matches patterns, ranks, suppresses non-maxima, keeps the row's
   best four and merges them into the zone's best four. At each zone end it
   sends four candidates to the top.
6. **Selection.** The top cancels ghosts within each zone and keeps the best
   three tracks of the crossing.
7. **Readback and momentum.** The key table gives the ring address of each
   track hit. The top reads the hits back, forms twelve INT8 features per
   track and runs the network.
8. **Output.** The track words cross to the link clock and leave on
   ``trk_data``.

3.2 Latency budget
------------------

Latency is counted in core cycles from the link edge that samples a
crossing's last hit word to the link edge that launches its last track word.
The limit is 120 cycles. At the other clock ratios of the integration notes,
section 4.1, the limits are the same times: 120 and 117 periods of the rated
core clock. The budget follows, with the running total.

.. list-table::
   :header-rows: 1
   :widths: 56 14 14 16

   * - Step
     - Cycles
     - Total
     - Unit
   * - Capture, SRAM write, Gray pointer update
     - 4
     - 4
     - ``lane_rx``, ``ring_ctl``
   * - Pointer synchronizer, replay read, spine and tile pin registers
     - 6
     - 10
     - ``replay``
   * - Replay wait behind readback
     - 3
     - 13
     - ``replay``
   * - Sweep of 28 rows
     - 28
     - 41
     - ``sweep_ctl``
   * - Tile pipeline, decode to zone result
     - 13
     - 54
     - tile
   * - Candidate transfer to the top, with the spine's candidate register
     - 7
     - 61
     - tile, spine, ``cand_merge``
   * - Ghost cancellation and best three
     - 5
     - 66
     - ``cand_merge``
   * - Key lookup and readback of twelve hits
     - 7
     - 73
     - ``readback``, ``replay``
   * - Feature extraction
     - 2
     - 75
     - ``readback``
   * - Network, 29 weight words and pipeline
     - 32
     - 107
     - ``pt_net``
   * - Crossing to the link clock, three track words
     - 10
     - 117
     - ``track_tx``

The tile's timing is given by the package constants ``TILE_DECODE_DEPTH``,
``TILE_CAND_DEPTH`` and ``TILE_DRAIN``, and the readback port's by
``RB_LATENCY``. The latency run measures 107 cycles, and 109 cycles to the
link edge at which the receiver samples the last track word.

Every tile's ``cand_`` outputs pass one register in the spine beside the
tile before they reach ``cand_merge`` at the centre of the spine, because the
far tiles' candidates cannot cross half the spine in the cycle in which they
leave the tile. This register adds one cycle to the candidate transfer, so the
budget rose from 116 to 117 cycles. Its data flops are gated by the tile's
``cand_valid``.

3.3 Throughput
--------------

The design accepts one crossing per 15 link cycles without end. Two resources
set the core's rate. A sweep takes 28 cycles and sweeps start at least 29
cycles apart. A network run takes 29 weight reads and one free SRAM cycle, 30
cycles in all, which equals the crossing period.

Because sweeps need 29 cycles and crossings arrive every 30, a sweep that
waits behind the previous one catches up by one cycle per crossing. A sweep
therefore starts no later than it would for a crossing whose last hit is in
slot 14. A network run that starts late passes its delay on to the next run,
but by the budget no run starts later than it would for a crossing that ends
in slot 14 and waits the full three cycles behind readback. The 120-cycle
limit applies to a crossing that does not wait behind its predecessor. A
crossing that ends early after one that ended late waits for the 29-cycle
spacing, but by the budget its tracks still leave within 117 cycles of the
link edge that presents its 15th slot. A status word sent just ahead of a
waiting group delays it by one link cycle beyond these bounds.

These bounds hold for crossings 15 link cycles apart. After a frame error that
cuts a crossing with hits to k slots, later runs start up to 30 - 2k cycles
late until two crossings of 15 slots without hits in a row, and the delay of
each later short crossing adds to it. A crossing cut short leaves within 117 cycles of
the link edge at which its 15th slot would have come, plus the delay left by
the short crossings before it. The next crossing ends 2k core cycles after the short
one at a 2:1 clock ratio, but its sweep and its network run wait for the
short crossing's sweep and its 30-cycle run, and each later sweep and run
again takes one crossing period, so the delay passes from run to run
unchanged. With ``core_clk`` at exactly twice ``link_clk`` and three tracks in
every crossing, a crossing's last track word leaves 106 core cycles after its
last hit word before such an error, and 106 + (30 - 2k) cycles after it from
then on. A cut to fewer than four slots, two or three short crossings in a
row, or a short crossing while an earlier delay lasts, can bring the next
crossings onto unreleased slots instead, and they are dropped with the ring
overflow flag (section 7.2), so after a single short crossing with no earlier
delay the worst case is k = 4, with 128 core cycles. A crossing with hits but
without tracks is still swept, and sweeps catch up by only one cycle per
crossing. A crossing without hits frees only the tile bank of its own parity,
so one can leave part of the delay, which passes on as before. At a core
faster than twice the link, the delay drains by each crossing's excess over
30 core cycles. The requirements bound the latency of a crossing without
contention, which these cases are not.

4 Geometry
==========

4.1 Rows, tiles and columns
---------------------------

A hit's zone z and zone strip give its row, tile and column as follows.

.. code-block:: text

   row          r  = 7*z + strip / 384          (0 to 27)
   row in zone  rz = r % 7
   tile         k  = (strip % 384) / 48          (0 to 7)
   column       c  = strip % 48                  (0 to 47)

Tile k's key strips in row r are the zone strips rz*384 + 48*k + c for
c = 0 to 47. The same geometry applies to all four stations.

4.2 Halo
--------

Each tile extends its row bitmap by 15 strips per station on each side, giving
78 strips with index j = 0 to 77. Strip j is zone strip base - 15 + j, with
base = rz*384 + 48*k. The sources are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Index j
     - Source
   * - 0 to 14
     - lower neighbour, columns 33 to 47. For tile k > 0 this is tile k-1 in
       row r. For tile 0 it is tile 7 in row r-1.
   * - 15 to 62
     - the tile's own columns 0 to 47
   * - 63 to 77
     - upper neighbour, columns 0 to 14. For tile k < 7 this is tile k+1 in
       row r. For tile 7 it is tile 0 in row r+1.

The tiles form a ring because a pattern window near a row end reaches into the
previous or next row of the zone. Across a zone boundary the halo reads zero,
which affects tile 0 when rz = 0 and tile 7 when rz = 6. A halo also reads
zero when its valid bit is 0, as it is in a bubble or from a neighbour whose
stage enable is off. Neighbours see masked strips as empty, because masks are
applied before the halo leaves the tile.

Tile 0's low halo for row r leaves tile 7 one cycle before tile 0 needs it,
and tile 7's high halo for row r leaves tile 0 one cycle after. Each halo input
therefore passes a fixed number of registers chosen by ``tile_id``, one more
than usual at tile 0's low input and one fewer at tile 7's high input, so that
all halos of a row reach the match stage in the same cycle.

5 Tile function
===============

5.1 Pattern bank
----------------

``NUM_PATTERNS`` (N) sets the bank size, between 6 and 10. Pattern p, for
p = 0 to N-1, has class c = p/2 (integer division) and sign +1 for even p and
-1 for odd p. The station levers are d = (-1, 0, +1, +2) for stations 0 to 3,
so station 1 is the key station. The window of pattern p in station s, in
strips relative to the key strip, is

.. code-block:: text

   centre = sign * (c+1) * d[s]
   half   = 0 for s = 1, otherwise c+1
   window = centre-half .. centre+half

The widest reach is 3(c+1) strips in station 3, which is 15 at c = 4, so all
windows of a bank of up to ten patterns lie within the halo. The design uses
N = 6, the value that came nearest the tile's 26,000-cell estimate in trial
synthesis (section 9.1). For N = 8, the planned bank, the windows are the
following.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 16 14 14 14 14

   * - p
     - Class
     - Sign
     - Straightness
     - Station 0
     - Station 1
     - Station 2
     - Station 3
   * - 0
     - 0
     - \+
     - 3
     - -2..0
     - 0
     - 0..2
     - 1..3
   * - 1
     - 0
     - \-
     - 3
     - 0..2
     - 0
     - -2..0
     - -3..-1
   * - 2
     - 1
     - \+
     - 2
     - -4..0
     - 0
     - 0..4
     - 2..6
   * - 3
     - 1
     - \-
     - 2
     - 0..4
     - 0
     - -4..0
     - -6..-2
   * - 4
     - 2
     - \+
     - 1
     - -6..0
     - 0
     - 0..6
     - 3..9
   * - 5
     - 2
     - \-
     - 1
     - 0..6
     - 0
     - -6..0
     - -9..-3
   * - 6
     - 3
     - \+
     - 0
     - -8..0
     - 0
     - 0..8
     - 4..12
   * - 7
     - 3
     - \-
     - 0
     - 0..8
     - 0
     - -8..0
     - -12..-4

With N = 6, the design's value, patterns 6 and 7 are dropped and the straightness of the others
falls by one (2, 2, 1, 1, 0, 0). With N = 10, pattern 8 (station 0 -10..0,
station 2 0..10, station 3 5..15) and pattern 9 (station 0 0..10, station 2
-10..0, station 3 -15..-5) are added and the straightness of the other
patterns rises by one. With an odd N the widest class has only its positive
pattern. Throughput does not depend on N, only the resolution of the bend classes does.

5.2 Quality and best pattern
----------------------------

The station hit h[p][s] is the OR of the masked, halo-extended bitmap of
station s over the window of pattern p. The number of stations hit is
nst[p] = h[p][0] + h[p][1] + h[p][2] + h[p][3]. With the class limit
C = (N-1)/2 (integer division) the quality is

.. code-block:: text

   q[p] = 8 * nst[p] + (C - c)

The quality is 6 bits wide. Bits 5:3 hold the number of stations and bits 2:0
the straightness, and the largest quality is 36, for N = 10.

The best pattern of a key strip has the largest q, with ties going to the lower
p, so between the two signs of a class the positive one wins. The key strip is
valid if nst is at least 1 and q is at least the threshold of the row's zone.
The reset threshold of 16 therefore needs two stations for any N, because
one station gives at most 12. The value qv is q for a valid key strip and 0
otherwise.

5.3 Non-maximum rule
--------------------

Key strip k of the tile survives if

.. code-block:: text

   qv[k] > 0  and  (k == 0  or qv[k] >  qv[k-1])
              and  (k == 47 or qv[k] >= qv[k+1])

so of two equal neighbours the lower strip survives. The rule stops at the tile
edge. Duplicates in neighbouring tiles usually share hits, and the top's
ghost cancellation removes them.

5.4 Row best four
-----------------

The surviving key strips are ordered by q descending and then by column
ascending, and the first four form the row's best four. For each candidate and
station the matched hit is the lowest strip inside the best pattern's window
that holds a hit. Its offset is that strip minus the key strip, -15 to 15,
with a hit flag. A station without a hit in the window has flag 0 and offset
0.

5.5 Zone best four and candidate output
---------------------------------------

The row results of a zone are merged into the zone's best four, ordered by q
descending and then by zone strip ascending. Zone strips are unique within a
tile, so no tie remains. A row adds to the zone result only when its row token
was valid, the tile's stage enable was set and its masked, halo-extended
bitmap holds a hit. The last condition is a bit of the control pipe, so that a
row whose only hits are masked does not merge the previous row's result a
second time.

At each zone-end token the tile sends its four candidates on ``cand_``, one per
cycle, best first, ``TILE_CAND_DEPTH`` cycles after the token reaches its pins.
``cand_valid`` is 1 for a candidate that exists and 0 otherwise, and falls
after the fourth cycle. The zone registers then clear for the next zone.

5.6 Strip masks and thresholds
------------------------------

Each tile holds a mask bit per station and column (192 bits). A masked strip
reads 0 in all rows, in the tile and in the halo it sends. Each zone has a
quality threshold, common to all tiles.

Written values go to pending copies. The active copies take the pending values
at the sweep-start token and are staged along the pipeline, so that rows of
the previous sweep still in flight keep the old values. A write therefore
applies to all rows of the next sweep and to no row of the sweep in progress.
A write that reaches the tile pins in the same cycle as ``swp_start`` applies
from the sweep after.

5.7 Pipeline and control pipe
-----------------------------

Row valid, the stage enable, zone end, halo valid, the row-has-hits bit and
the sweep start travel in a small control pipe. It is clocked whenever the
tile's root clock gate is open. The zone, row and bank stages that travel with
it shift only while a token is in flight. Data stage groups are gated by the
stage enable, and the stages after the halo exchange also by the row-has-hits
bit. The pin registers of a transfer load only with that transfer's valid, so
a tile takes the row and column of its own hits only. ``zone_best`` and the
``cand_`` registers are enabled on row valid or zone end, and stay enabled
until the four candidates of a zone have been sent and ``cand_valid`` has
fallen. A tile's outgoing halo is valid when its row token is valid and its
stage enable is set. None of this gating changes what is seen at the ports.

Tile inputs are registered at the pins and outputs leave registers. The tile
port budgets leave 60% of the core period to the top, so a tile input reaches
its first register and a tile output leaves its last register within the
remaining 40%. The transfer strobes (``hit_valid``, ``hit_tile``,
``swp_valid``, ``swp_zone_end``, ``swp_start``, ``swp_clear`` and
``cfg_valid``) are an exception. They also enable the pin registers' clock
gates, whose clock arrives about 150 ps ahead of the tile's registers, so the
top gets 35% of the core period for them. The top drives each of them straight
from a register.

The last register of the ``hit_``, ``swp_`` and ``cfg_`` buses is held once for
each row of tiles, so that no register drives eight tile pins across the die.
Copy 0 drives the north row (tiles 0 to 3) and copy 1 the south row (tiles 4
to 7). Both copies load in the same cycle, so every tile sees a transfer in
the same cycle as before. Each copy is its own ``spine_reg`` instance, because
synthesis merges equal registers within a module. The per-tile bits of
``swp_enable`` and the ``cand_`` registers are single copies already.

6 Top function
==============

6.1 Ring
--------

Each station's image SRAM is a ring of 64 entries written in arrival order,
with a 6-bit write pointer that wraps. Crossings are numbered with 12 bits from
0, counting from the first crossing after a link reset, and crossings without
hits are counted as well. The ring word carries the crossing number modulo 4
in bits 61:60.

The link side keeps an end-pointer table per crossing and announces completed
crossings to the core with a 3-bit Gray count. The core returns released
crossings as a 3-bit Gray count, which the link side converts with its copy
of the end pointers. A crossing is released when its ring entries are no
longer needed, after its readback, and releases come in crossing order. A
crossing without hits is released as soon as it is announced, and a crossing
without tracks once its best three is known. A crossing that starts while its
crossing slot (number modulo 4) is not yet released is dropped whole, and sets
the ring overflow flag if it holds a hit, so no hit overwrites an entry that
is not yet released.

6.2 Replay, tile banks and key table
------------------------------------

Tiles keep hits in two banks, chosen by the crossing number modulo 2. Before the
first hit of each crossing that has hits, the replay sends a clear token for
that crossing's bank, and after a restart it clears both banks. A crossing
without hits sends nothing to the tiles. The replay of crossing n+2 waits until
the sweep of crossing n, which uses the same bank, has decoded its last row in
every tile. The replay of a crossing with hits also starts, with its clear
token, only after the sweep has taken the previous crossing with hits, because
one enable matrix serves both. The replay reads one entry per station per core
cycle, twice the rate at which the lanes write, so it catches up after such a
wait.

Readback has priority on the SRAM read ports, and the replay waits at most
three cycles behind it.

The key table has a slot per crossing in flight (crossing number modulo 4).
Each slot holds, per station, the crossing's start pointer in the ring and up
to 15 entries of row, tile and column in arrival order. A lookup returns the
first entry in arrival order that matches, and the ring address is the start
pointer plus the entry's index, modulo 64. Two hits on one strip of a station
set the same bitmap bit, and the first to arrive represents the strip in the
readback.

6.3 Sweep and stage enables
---------------------------

A sweep starts when all of the following hold:

- the completed-crossing count shows the crossing complete,
- the replay has passed the crossing's end pointer in every station,
- the previous sweep started at least 29 cycles earlier.

Row token r is issued in sweep cycle r, for r = 0 to 27. Tile k is enabled in
row r if any of the following holds:

- tile k holds a hit in row r,
- its lower neighbour holds a hit in row r at column 33 or above,
- its upper neighbour holds a hit in row r at column 14 or below.

The neighbours are those of section 4.2, so for tile 0 the lower neighbour is
tile 7 in row r-1 and for tile 7 the upper neighbour is tile 0 in row r+1,
except across a zone boundary. The hits counted are unmasked. A row with no
enabled tile is a bubble (``swp_valid`` = 0). The zone-end token comes in sweep
cycle 7z+6 for each zone z in which some tile was enabled in some row.
``swp_start`` is 1 in sweep cycle 0 of each sweep. A crossing without hits
has no sweep.

6.4 Ghost cancellation and best three
-------------------------------------

Ghost cancellation works per zone over its 32 candidates (eight tiles, four
each). Up to three times, the best remaining candidate (q descending, then
zone strip ascending) is kept, and every remaining candidate that shares a hit
with it is removed. Two candidates share a hit when both have the flag of one
station set and their absolute strips there (key strip plus offset) are equal.
Only kept candidates cancel. If A shares a hit with B, B shares another hit
with C, and A ranks above B above C, then A and C are kept, because B is
removed before it can cancel anything.

The kept candidates of all zones are ordered by q descending, zone ascending
and strip ascending. The first three are the crossing's tracks, with ranks 0
to 2. A crossing with fewer kept candidates has fewer tracks.

6.5 Readback and features
-------------------------

For each track and each station with its flag set, the absolute strip gives a
row, a tile and a column (section 4.1). The key table of the crossing's slot
gives the ring address, and the ring word gives the hit's bend, theta and fine
phi. Three INT8 features are formed per station s:

.. code-block:: text

   x[3s]   = 8*offset + fine[3:1]            (-120 to 127)
   x[3s+1] = bend, sign-extended             (-8 to 7)
   x[3s+2] = theta - 128                     (-128 to 127)

A station without a hit gives 0, 0 and 0. A one-crossing feature buffer sits
ahead of the network.

6.6 Momentum network
--------------------

The network has 12 inputs, 8 hidden neurons with ReLU and one output. Weights
and biases are signed INT8, and the shifts are unsigned 4-bit values. It
computes

.. code-block:: text

   a[j] = sum(i = 0..11) x[i] * W1[j][i] + 64 * b1[j]
   h[j] = min(127, max(0, a[j]) >> sh1)
   o    = sum(j = 0..7) h[j] * W2[j] + 64 * b2
   pt   = min(255, max(0, o) >> sh2)

Weight set k occupies SRAM words 32k + w, for w = 0 to 28. Byte b of a word is
bits 8b+7:8b, and the layout is the following.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Word w
     - Byte 0
     - Byte 1
     - Byte 2
     - Byte 3
   * - 3j+m (j = 0..7, m = 0..2)
     - W1[j][4m]
     - W1[j][4m+1]
     - W1[j][4m+2]
     - W1[j][4m+3]
   * - 24
     - b1[0]
     - b1[1]
     - b1[2]
     - b1[3]
   * - 25
     - b1[4]
     - b1[5]
     - b1[6]
     - b1[7]
   * - 26
     - W2[0]
     - W2[1]
     - W2[2]
     - W2[3]
   * - 27
     - W2[4]
     - W2[5]
     - W2[6]
     - W2[7]
   * - 28
     - b2
     - sh1 in bits 3:0
     - sh2 in bits 3:0
     - unused

Words 29 to 31 of each set are unused. A run reads the 29 words in order from
the set selected when it starts, and the three tracks share each word, so the
12 multiply-accumulators are three tracks by four weights. The shifts come
with the last word, so the unit keeps the second-layer weights until it has
read it. The widths follow from the ranges of the operands, and no sum can
overflow its register.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Value
     - Range
     - Width
   * - x[i] times W1[j][i]
     - -16,256 to 16,384
     - 16 bits signed
   * - Four products of one weight word
     - -65,024 to 65,536
     - 18 bits signed
   * - a[j], twelve products and 64 b1[j]
     - -203,264 to 204,736
     - 19 bits signed
   * - h[j]
     - 0 to 127
     - 7 bits
   * - h[j] times W2[j]
     - -16,256 to 16,129
     - 16 bits signed
   * - o, eight products and 64 b2
     - -138,240 to 137,160
     - 19 bits signed
   * - pt
     - 0 to 255
     - 8 bits

6.7 Weight SRAM schedule
------------------------

There is one network run per crossing with at least one track. A run starts no
earlier than one free SRAM cycle after the previous run's last read, so runs
are at least 30 cycles apart. A weight write waits for a cycle without a
network read, which is at most 29 cycles.

Under full load all crossings have tracks and the SRAM has one free cycle per
crossing, so the sustained rate is one weight write per crossing. Without
network runs configuration words are applied as fast as the lanes deliver
them. Configuration words are applied in arrival order, so a word behind a
waiting weight write waits too. The configuration FIFO of eight words takes a
burst of eight words at the link rate in any case. A configuration word that
arrives while the FIFO is full is dropped and sets the configuration FIFO
overflow flag. A status request does not enter the FIFO, so it never waits
behind a weight write and is never dropped by a full FIFO. Weights are best
changed in service by writing an inactive set and then selecting it.

6.8 Track output
----------------

The network's results are formatted into track words and cross to the link
clock through the track FIFO. A crossing's group of track words starts only
when all of its words are in the FIFO, and they then leave in rank order on
consecutive link cycles. Status words are sent between groups.

7 Memories and main sizes
=========================

7.1 SRAM macros
---------------

The design has five SRAM macros, each behind a wrapper module.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 12 14 16

   * - Instance
     - Wrapper
     - Macro
     - Words x bits
     - Size
     - Ports
   * - ``u_image_0`` to ``u_image_3``
     - ``hit_image_ram``
     - ``fakeregfile_64x64``
     - 64 x 64
     - 8.36 x 28 um
     - write on ``link_clk``, read on ``core_clk``
   * - ``u_weight``
     - ``weight_ram``
     - ``fakeram7_256x32``
     - 256 x 32
     - 8.36 x 42 um
     - one port on ``core_clk``

The simulation models of both macros are written from their Liberty views.
The Liberty views are typical only, so figures that depend on SRAM
timing or power are estimates.

7.2 Storage sizes
-----------------

The main storage sizes and their derivation are the following.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Storage
     - Size
     - Derivation
   * - Image ring, per station
     - 64 entries
     - Four crossings of 15 hits take 60 entries. By the budget a crossing's
       entries are released about 106 core cycles after its slot 0 (28 to its
       last hit word, 72 to the end of readback, about 6 for the release
       count to reach the link side), before crossing n+4 begins at 120.
       Overflow therefore needs a stalled core, or crossings shortened by
       frame errors, which can also bring a crossing onto an unreleased slot
       (section 3.3).
   * - Crossing slots
     - 4
     - The same lifetime spans at most four crossings, so the crossing number
       modulo 4 names a ring crossing and a key-table slot, and 3-bit Gray
       counts cover the crossings in flight.
   * - Tile banks
     - 2
     - Crossing n's bank is read by its sweep while crossing n+1 fills the
       other bank. Crossing n+2's replay waits for the last decode of n.
   * - Tile hit slots
     - 2 x 4 x 15
     - A lane carries at most 15 hits, and all of them can fall in one tile.
       120 slots of valid, row and column take 1,440 flops.
   * - Key table
     - 4 x 4 x 15 entries
     - 14 bits per entry (row 5, tile 3, column 6) give 3,360 flops, plus 96
       for the start pointers and 64 for the entry counts.
   * - Enable matrix
     - 224 bits
     - One bit per row and tile of a crossing (bit 8r + k), in the replay,
       and a copy in the sweep.
   * - Configuration FIFO
     - 8 x 44 bits
     - Address and data. Eight words take a burst of eight at the link rate
       while a weight write waits. A longer burst during network runs
       overflows it (section 6.7).
   * - Track FIFO
     - 8 x 51 bits
     - Bits 61:12 of the track word and a last-word flag. The kind and bits
       11:0 are constant and are not stored. It needs at least the three words of one crossing. Groups are 15 link
       cycles apart and each leaves in three, so eight words leave room for
       two groups and the pointer synchronizer's delay.
   * - Weight SRAM
     - 8 sets x 32 words
     - 29 words per set are used.

8 Resets
========

8.1 Reset of each domain
------------------------

Each domain has a reset port, ``core_rst_n`` and ``link_rst_n``, active low.
Each is asserted asynchronously and released through a two-stage
``reset_sync``. Every other flop has a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous reset. Flops without a reset hold data
that a valid bit or pointer guards.

A registered copy of each domain's reset forces every clock gate of that
domain open, root and unit gates alike, so that gated flops see their reset.
The tile registers ``core_rst_n`` at its pin and keeps a forced-open copy of
it. The storage of the configuration and track FIFOs is the exception. It has
no reset and its gate is not forced open, so that words the other side is
still reading survive a reset of one side.

The clocks must run while a reset is asserted. A core reset clears the tiles,
the core units and the configuration registers, and leaves the SRAM contents
as they are. A link reset clears the link side and its flags. The core then
drops all crossings in flight and keeps its configuration. The effects seen
at the ports are given in the interface specification, section 6.

8.2 One-domain reset handshake
------------------------------

A reset of one domain alone must not move a pointer that the other domain is
reading. It runs as a handshake:

1. The domain entering reset holds the pointers and counts it sends and raises
   a reset request, which crosses through a synchronizer.
2. The other domain stops reading those pointers, drops the crossings in
   flight, clears its half of each shared structure and acknowledges.
3. On the acknowledge the domain in reset clears its held pointers.
4. After the release both halves restart together at the next complete
   crossing, which begins at the next ``link_frame`` the link side takes.

While either domain is in reset or the handshake runs, the lane receivers take
no word. Tracks leave only for crossings whose slots all came after both
domains ran again and the handshake completed. The Murphi model of the ring
messages covers this sequence together with the ring pointers.

Each side sends its request and acknowledge as two bits of one synchronized
pair, and it moves either bit only after the values it cleared have been
stable for two cycles. A side starts running only after two cycles in which
it sees neither bit of the other side, so a bit that resolves wrongly for one
cycle never starts it. The protocol models found the following rules, which
the design keeps.

- A side in reset holds its request, and does not run, until the other
  side's answer to that request has crossed back, however short the reset.
  The answer must not be left from an earlier handshake. A core reset that
  ends while the link's old acknowledge can still be seen lets the core act
  on it, restart, and read a crossing-table entry that the link has just
  cleared. With ``link_clk`` at half the ``core_clk`` frequency the minimum
  lengths of section 8.3 cover the whole round trip, so this cannot occur. At
  a slower link it is excluded only by a core reset that falls after the
  first crossing processed in full after the previous core reset.
- The replay routes each ring entry by the crossing number it carries. An
  entry of the next crossing can arrive before the completed-crossing count,
  and the replay leaves it at the head until the count and the end pointer
  of the current crossing are both seen.
- The released-crossing count must cross as a Gray code. A binary count can
  be seen ahead of the crossings completed.
- Readback has priority on the ring read port, and the replay never reads in
  the same cycle.

8.3 Minimum reset lengths
-------------------------

A reset must be held long enough to clear the pipelines it owns and to let the
other side see its request and answer it. The local terms are the following,
counted in edges of the reset's clock at which the synchronized reset is
asserted. The first edge after the asynchronous assertion can be lost to
setup, and the reset synchronizer adds two edges after the port rises.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - ``core_rst_n``
     - ``link_rst_n``
   * - First edge, possibly lost to setup
     - 1
     - 1
   * - Registered reset copy and tile root enables
     - 1
     - 1
   * - Forced-open gates, tile pin reset register, flops take the reset
     - 1
     - 1
   * - Edges from the synchronizer after the port rises
     - -2
     - -2
   * - **Local minimum, cycles with the port low**
     - **1**
     - **1**

The tile's gates and flops take their reset one edge after the tile pin
register, from that register, so they need no further edge of the top's reset.

The handshake term is a round trip through two synchronizers. A
synchronizer shows a level change within three edges of its clock. The
request is registered within two edges of the assertion, the other side sees
it within three of its own edges and answers at most on that edge, and the
answer is seen within three more edges of the reset's clock.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reset
     - Handshake round trip
     - Minimum length
   * - ``core_rst_n`` alone
     - 2 + 6 + 3 = 11 core cycles
     - 12 core cycles
   * - ``link_rst_n`` alone
     - 2 + 1.5 + 3 = 6.5 link cycles
     - 8 link cycles
   * - both
     - each as alone
     - 12 core cycles and 8 link cycles

The handshake term is the longer one in every case, so each minimum is the
round trip rounded up, with one cycle of margin. The round trip of a core
reset counts the link side's three edges as six core cycles, which holds for
``link_clk`` at exactly half the ``core_clk`` frequency. At a slower link
(integration notes, section 4.1) a core reset of 12 core cycles ends before
the link side has seen the request. The design still restarts correctly,
because the core holds its request until the acknowledge returns (section
8.2). The clocks must run while a
reset is low. A reset that overlaps the other in any way needs each length on
its own port.

The restart after a reset is not part of the reset. It ends when the link
side runs again, and the first crossing processed in full is given in the
interface specification, section 6.3. The worst case is a reset at its
minimum length, when the answer of the other side arrives just after the
release. For a core reset the request falls three core cycles after the
answer is seen, it crosses in three link cycles, and the link drops its
acknowledge and sets its running flag in two more, 11 link cycles after
``core_rst_n`` rises. For a link reset the request falls six link cycles after
the release, the core drops its acknowledge within two more, and the link
sees it and runs within four more, 12 link cycles after ``link_rst_n`` rises.
With both resets the last of these steps follows the later release, within
13 link cycles. The interface specification adds one link cycle of margin to
each of these figures.

9 Floorplan
===========

9.1 Tile
--------

The tile is near square (aspect 1.0 to 1.2) at a starting utilization of 54%,
low because the match array is bound by its wiring. Its size comes from its
cell area. About 4,600 scan flops of 0.365 um2 take about 1,680 um2, and
about 21,000 other cells of about 0.11 um2 take about 2,300 um2. At 54% the
resulting 4,000 um2 need about 7,400 um2, or about 90 x 83 um. Synthesis
with eight patterns gives 38,347 cells and 4,667 um2 before the scan swap, of
which 5,200 flops take 1,516 um2. With six patterns it gives 35,727 cells and
4,389 um2 (run record *Tile size and patterns*, section 1), and ten patterns
give 41,825 cells. Six patterns come nearest the estimate of 26,000 cells and
are used. The tile stays about 37% above the estimate, because the estimate
counted too few cells per key strip for the match and rank logic. The
measured area sets the final size. The tile routes on M1 to M6.

The keep-out for the thermal diode and the process monitor is a 12 x 12 um
block in the tile's north-east corner in R0, away from the spine edge. It has
a placement blockage and routing blockages on M1 to M4, and takes 144 um2, or
2% of the tile.

The tile's pins are placed by edge as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Edge (R0)
     - Pins
     - Count
   * - south (spine)
     - ``hit_``, ``swp_``, ``cfg_``, ``cand_``, ``core_clk``, ``core_rst_n``,
       ``tile_id``, ``scan_``
     - 163
   * - west
     - ``halo_lo_``
     - 122
   * - east
     - ``halo_hi_``, below the keep-out
     - 122
   * - north
     - none
     - 0

9.2 Top
-------

The top has two rows of four tiles on either side of a spine that runs west to
east. Each tile's spine edge faces it. The tile placement is the following.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Instance
     - Row
     - Position from west
     - Orientation
   * - ``u_tile_0``
     - north
     - 1
     - R0
   * - ``u_tile_1``
     - north
     - 2
     - R0
   * - ``u_tile_2``
     - north
     - 3
     - R0
   * - ``u_tile_3``
     - north
     - 4
     - R0
   * - ``u_tile_4``
     - south
     - 4
     - R180
   * - ``u_tile_5``
     - south
     - 3
     - R180
   * - ``u_tile_6``
     - south
     - 2
     - R180
   * - ``u_tile_7``
     - south
     - 1
     - R180

In R180 a tile's low halo faces east, so neighbours in a row face each other
across a channel and the ring closes at both ends of the spine (tiles 3 and 4
at the east end, tiles 7 and 0 at the west end). All keep-outs lie in a
corner away from the spine. The channels between tiles are 10 um, within the
12 um allowed for plain channels.

The spine follows the data. The lane receivers, the four image SRAMs, the
replay unit and the key table sit at the west end. The candidate merge sits
at the centre. The readback data travels east through two register stages to
the feature logic, the network, the weight SRAM and the track transmitter at
the east end. Each tile's root clock gate sits in the spine at that tile's
clock pin. The link lanes enter on the west edge and the tracks leave on the
east edge. The top routes on M1 to M7, and M8 and M9 carry power.

The top is 452.2 x 261.6 um (runs ``emtf_top_7`` to ``emtf_top_10``). Its width is four tiles of
100.5 um, three channels of 10 um and a 10 um strip at each end, which carries
the halo ring around the spine ends. Its height is two tiles of 93.7 um, a
spine of 54 um and a 10 um strip at each edge, rounded to the row height. The spine is set by the 42 um height of the weight SRAM and
by the buses to the tiles rather than by the top's cells. Both sizes follow the
tile's measured size.

9.3 Planned sizes
-----------------

The planned sizes were set again at RTL freeze from the synthesized counts of
the frozen RTL. The outlines became die-area goals at the same time. The table
below gives both against the first estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Level
     - First estimate
     - Synthesized, frozen RTL
     - Planned size
     - Die-area goal
   * - ``emtf_tile``
     - 26,000 cells
     - 35,794 cells
     - 36,000 cells
     - 9,500 um2
   * - ``emtf_top``, own cells
     - 17,000 cells
     - 48,173 cells
     - 48,000 cells
     - 120,000 um2

The tile's estimate counted too few cells besides its flops. The match and
rank logic at 48 key strips takes more cells per key strip than allowed for,
and the kit's plain flop has only an inverted output, so each flop that feeds
another unit keeps an inverter behind it (about 6,400 inverters in the tile,
run record *Tile size and patterns*, section 2). The top's estimate left out
most of the key table, which holds 3,360 flops and 240 clock gates, and the
twelve multiply-accumulators of ``pt_net``, which take about 4,150 cells
(run record *Top size of own cells*, section 1). The size check allows 1.5
times the planned size at each level. The tile's die of 100.548 x 93.690 um
(9,420 um2) and the top's of 452.196 x 261.630 um (118,308 um2) are within
their goals.

10 Power, clock gating and supply
=================================

10.1 Clock gating
-----------------

Each tile's clock passes a root gate in the top, ``u_root_gate_0`` to
``u_root_gate_7``, near the clock root. The root gate of a tile is open while
any of the following is true:

- the top presents a hit or a clear token to the tile,
- the top presents a configuration word to the tile,
- a row token that enables the tile is in flight,
- a zone-end token is in flight and the tile has an enabled row in that zone,
- a sweep-start token is in flight and the tile has taken a configuration
  word since the last sweep-start token that reached it,
- the core domain is in reset.

Each token keeps the gate open for ``TILE_DRAIN`` cycles after it for the
pipeline to empty. A tile without an enabled row in a zone holds no candidate
of that zone, so it needs no zone end, and its ``cand_valid`` stays 0. The
sweep-start token only copies the pending masks and thresholds into the sweep
copy, so a tile whose pending values equal its copy needs no start. A
configuration word that reaches the tile pins in the cycle of the start is not
in that copy, so it leaves the tile waiting for the next start. The zone-end
token of a sweep cut by a flush opens every tile's gate, because the flush
may change the sweep's copy of the enable matrix.

The drain lasts until the candidates have been sent, ``cand_valid`` has
fallen and the halo outputs show invalid. The gate closes during runs of
bubbles. Inside the tile each unit and stage register group has its own gate,
enabled by row validity, so bubbles cost no clock power. The top's units gate
their register groups in the same way. All gates take ``scan_en`` on their
test enables. In the idle workload no hit is written, so no SRAM is enabled.

A clock gate's enable must arrive before the gate's clock, which is taken
nearer the root than the clock of the flops that compute the enable. Where an
enable would otherwise pass through the replay's queue compare or the reset
handshake, it is therefore computed a cycle ahead and held in a register. This
applies to the key-table gates, the enable-matrix gate, the readback
address gates (opened by the request register, not by the key match) and the
track FIFO's entry gates. A track FIFO entry is also written in the cycle in
which the handshake stops the FIFO, but the write pointer does not pass it, so
the word is never read.

Every register group of the key table sits behind exactly one gate, so the
clock tree can balance it against ungated flops. Each of the 240 entries has
its own gate at the clock root, and entry 0 also holds the slot's start
pointer. The gate's enable is the product of a registered slot select and a
registered entry select, which are loaded when the hit is taken from the
prefetch queue. Each slot's four counts have one further gate, opened a cycle
ahead for a write, a clear or a reset of that slot.

10.2 Targets
------------

The power and gating targets are the following.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - Flops behind clock gates
     - at least 92%
   * - Idle standard-cell power against full load
     - at most 15%
   * - Partial-load standard-cell power against full load
     - at most 40%
   * - SRAMs enabled in any cycle of the idle workload
     - none
   * - SLVT cells
     - at most 35%
   * - Static IR drop per rail at 1.25 times full-load power
     - at most 3%

10.3 Power grid and IR drop
---------------------------

The tile grid has M1 and M2 rails and M5 and M6 straps, and its supply pins
are the M6 straps. The rails stop at the keep-out. The top adds M7 straps over
the tiles and the spine, and M8 and M9 straps beneath the bumps. VDD and VSS
bumps alternate at a 50 um pitch over the whole die, so each rail's nearest
bumps are 70.7 um apart. Sign-off feeds each rail at points on the M9 straps
under each of its bumps, with a 16 um pad. For IR analysis each image SRAM
draws 2.5 mW and the weight SRAM 2.0 mW.

The drop is measured at full-load power. 3% at 1.25 times that power is 2.4%
at full-load power. The drops of the two levels add, so the limit is shared as
0.6% for the tile and 1.8% for the top. The top takes the larger share because
it carries the current of all eight tiles from the bumps down to the tiles'
straps, while a tile carries only its own current over a short distance.

The top's drop does not build up in the mesh between the bumps. It builds up
where current leaves the mesh through few connections, and the SRAMs are the
worst case. An image SRAM draws up to 3.6 mA per rail and has 18 M4 bars per
rail as supply pins, which the grid reaches only where M5 crosses them. At the
tile's M5 pitch of 5.4 um one strap per rail crosses an 8.36 um SRAM, so the
image SRAMs dropped 11 to 17 mV. The top therefore draws its own M5 straps
over every SRAM at 1.08 um, eight per rail across an image SRAM, and joins
them to the M6 straps above. The rows between two image SRAMs are 6 um long
inside the SRAMs' 2 um halos. At a 5.4 um pitch such a row can be fed by one
strap at one end only, up to 3.8 um along 0.018 um rails, so the top's own M5
pitch is 2.7 um, which puts at least two straps per rail across each row.
The grid is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 22 20

   * - Layer
     - Where
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Level
   * - M1, M2
     - every row
     - 0.018
     - 0.54 (row rails)
     - tile and top
   * - M5
     - tile
     - 0.12
     - 5.4
     - tile
   * - M5
     - spine and edge strips
     - 0.12
     - 2.7
     - top
   * - M5
     - over each SRAM
     - 0.12
     - 1.08
     - top
   * - M6
     - tile, spine and edge strips
     - 0.288
     - 5.4
     - tile and top
   * - M7
     - whole die
     - 0.544
     - 10.8
     - top
   * - M8, M9
     - whole die, a pair centred under every bump row and column
     - 1.6
     - 6.25 (eight pairs per bump pitch)
     - top
   * - M8, M9
     - within one bump pitch of the image SRAMs
     - 2.0
     - 6.25
     - top, fill step
   * - M7
     - free tracks within one bump pitch of the image SRAMs
     - 0.16 to 0.544
     - as the tracks allow
     - top, fill step

Sign-off takes each SRAM's power from its Liberty view at the workload's
activity, which gives 7.5 mW for an image SRAM and 5.4 mW for the weight
SRAM, three times the figures above. At that power the top dropped 17.6 mV on
VSS and 14.8 mV on VDD at the image SRAMs in run ``emtf_top_7``, and 8.1 and
6.0 mV with the figures above. The image SRAMs sit at the west end of the
spine between a VDD bump over ``u_image_0`` and ``u_image_1`` and a VSS bump
beside ``u_image_3``, so each rail reaches half of them only across 50 to
60 um of the mesh above M6. Analyses in which one layer was given almost no
resistance showed that the drop builds up there. M7, M8 or M9 alone removed
8.6 to 9.5 mV of the 17.6 mV, while the SRAMs' M4 pins and V4 accounted for
2.8 mV and V6 for 0.4 mV. The grid is therefore reinforced within one bump
pitch of the image SRAMs on the routed database, ahead of fill. The M8 and M9
straps there are widened to 2.0 um, the layers' maximum width, and every free
M7 track takes a strap of 0.16 to 0.544 um, clear of the signal wires and
joined by V6 and V7 arrays at the grid's cut pitch. M7 coverage in that
region rises from 10% to 72%. On run 7's layout the sign-off method then
reads 10.4 mV (1.48%) on VSS and 8.2 mV (1.17%) on VDD at the Liberty power.

The top's M5 straps take 7.7% of the M5 area outside the tiles (3.8% at
5.4 um), and the M7 straps 10.1% of M7 outside the reinforced region. The drop of each level at full load
is given below. The top's figures come from the own check's method on the
layout of run ``emtf_top_5`` with this grid, whose supply wiring equals that
of a floorplan rebuilt with it (run record *Top power grid and IR drop*,
section 3). They rest on activity from a final netlist whose bench fails, so
they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Share at full load
     - VDD
     - VSS
     - Worst place
   * - ``emtf_tile``
     - 0.6%
     - 0.28%
     - 0.27%
     - tile array
   * - ``emtf_top``
     - 1.8%
     - 1.13%
     - 1.05%
     - image SRAMs (7.9 and 7.4 mV)
   * - both
     - 2.4%
     - 1.41%
     - 1.32%
     -

10.4 Workloads and power ratios
-------------------------------

The three workloads are defined in enabled tile-rows, because an enabled row
in one tile is the unit of tile activity.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 20 10 18

   * - Workload
     - Hits per crossing
     - Occupied rows
     - Enabled tile-rows per crossing
     - Tracks
     - SRAM use
   * - full
     - 60
     - all 28
     - 56
     - 3
     - each crossing
   * - partial
     - 60
     - 7 (rows 0 to 6, zone 0)
     - 14
     - 3
     - as full load
   * - idle
     - 0
     - none
     - 0
     - 0
     - none

In full and partial load each occupied row has exactly two enabled tiles. Their
hits lie at columns 15 to 32, so no neighbour is enabled. Three muons give the
three tracks, and the remaining hits are single hits placed so that they form
no candidate. Partial load is the same 60 hits and tracks confined to the
seven rows of zone 0. The idle workload has link idle words only. Its
configuration preamble of weights ends before the measured window.

The top does the same work in full and partial load (60 SRAM writes and
replays, one readback and one network run per crossing). Only the tiles' work
changes. With T the power that does not follow the tile-rows (the top's logic,
its clock tree and the tiles' ungated clock while their root gates are open)
and u the power per enabled tile-row, the estimate is

.. code-block:: text

   partial / full = (T + 14u) / (T + 56u)

This meets 40% when T is at most 14u, that is, when T is at most 20% of
full-load power. Idle power is a part of T, with no hit, SRAM or network
activity. The margin is small, and the power-ratio script gives the figures
on the final netlist.

11 Test
=======

Scan is full throughout. The two flops of each domain's reset synchronizer are
the only flops left off the chains. Each tile has five chains
(``TILE_CHAINS``) of about 1,030 flops. The top's own flops are split into
chains of about the tile's length, so that no chain sets the shift time
alone. Its core flops (about 10,000) form ten chains and its link flops
(about 980) one (``TOP_CHAINS`` = 11), which gives 51 chains in all
(``SCAN_CHAINS``). Chains never mix clock domains. The core flops are ordered
west to east along the spine in columns and cut into ten runs of equal count,
so each chain covers one stretch of the spine. The 40 tile chains reach top
ports directly. The scan shift simulation shifts through all chains.

12 Levels and sign-off figures
==============================

Each level has a sign-off configuration, limits and design description.

.. list-table::
   :header-rows: 1
   :widths: 12 30 34 24

   * - Level
     - Configuration
     - Limits
     - Design
   * - tile
     - ``signoff/emtf_tile.toml``
     - ``signoff/emtf_tile.limits.toml``
     - ``designs/emtf_tile.json``
   * - top
     - ``signoff/emtf_top.toml``
     - ``signoff/emtf_top.limits.toml``
     - ``designs/emtf_top.json``

The workload and latency runs of the testbench print two figures, which the
top's limits check under the names below.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Figure
     - Limit
     - Definition
   * - ``bench_cycles_per_crossing``
     - at most 30
     - Printed by the workload run. The mean spacing of consecutive crossing
       groups on ``trk_data``, counted in link cycles and converted at two core
       cycles per link cycle, rounded up.
   * - ``bench_latency_cycles``
     - at most 120
     - Printed by the latency run. The worst latency over its isolated
       crossings, as defined in section 3.2, in core cycles, rounded up.

The spacing is counted in link cycles because the link delivers a crossing
every 30.002 core cycles at the specified periods, which would round up to 31
in core cycles even for a design that keeps up.
