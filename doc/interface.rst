=================================
milo-emtf interface specification
=================================

``emtf_top`` takes hit and configuration words on four 64-bit link lanes and
sends track and status words on one 64-bit output, all on ``link_clk``. Inside
it, eight ``emtf_tile`` instances take hits, row tokens and configuration from
the spine on ``core_clk`` and return candidates. Clock periods, modes and the
function behind the ports are given in the specification. Bit fields are
listed from the most significant bit, and unnamed bits are 0 when sent and
ignored when received.

1 Top-level ports
=================

1.1 Ports
---------

``emtf_top`` has the following ports.

.. list-table::
   :header-rows: 1
   :widths: 24 8 16 16 36

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``link_clk``
     - in
     - 1
     -
     - link clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous assertion
     - core domain reset, active low
   * - ``link_rst_n``
     - in
     - 1
     - asynchronous assertion
     - link domain reset, active low
   * - ``link_lane0`` to ``link_lane3``
     - in
     - 64 each
     - ``link_clk``
     - lane s carries the words of station s (section 2)
   * - ``link_frame``
     - in
     - 1
     - ``link_clk``
     - marks slot 0 of a crossing
   * - ``trk_data``
     - out
     - 64
     - ``link_clk``
     - track or status word (section 4)
   * - ``trk_valid``
     - out
     - 1
     - ``link_clk``
     - ``trk_data`` holds a word
   * - ``scan_en``
     - in
     - 1
     - static per mode
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - shift clocks
     - chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - shift clocks
     - chain outputs

Inputs on ``link_clk`` are sampled on its rising edge, and outputs on
``link_clk`` leave registers clocked on its rising edge. Chain 5k + i of the
scan ports is chain i of tile k, for k = 0 to 7 and i = 0 to 4. The top's
chains follow from index 40: chains 40 to 49 hold core flops, west to east
along the spine, and chain 50 holds the link flops. ``SCAN_CHAINS`` is 51.
``scan_out`` carries meaning only in ``shift``. Each scan port keeps 40% of
its chain's clock period outside the top, in both modes.

1.2 Port timing
---------------

The link ports are budgeted against ``link_clk`` as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - External delay
     - Driver
     - Load
   * - ``link_lane0`` to ``link_lane3``, ``link_frame``
     - input, 750 ps
     - ``BUFx2_ASAP7_75t_R``
     - 10 fF
   * - ``trk_data``, ``trk_valid``
     - output, 665 ps
     - ``BUFx2_ASAP7_75t_R``
     - 10 fF

2 Link input
============

2.1 Lane word
-------------

Each lane presents one 64-bit word per link cycle. Bits 63:60 are common to all
kinds of word.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - 00 idle, 01 hit, 10 configuration, 11 reserved
   * - 61:60
     - station
     - must equal the lane index in hit and configuration words

A hit word carries the following fields.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 59:58
     - zone
     - 0 to 3
   * - 57:46
     - strip
     - zone strip, 0 to 2687
   * - 45:42
     - bend
     - signed
   * - 41:34
     - theta
     - unsigned
   * - 33:30
     - fine
     - sub-strip phi, unsigned
   * - 29:0
     - spare
     - stored with the hit, not used

A configuration word carries the following fields.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 59:48
     - address
     - register address (section 3)
   * - 47:32
     - spare
     - ignored
   * - 31:0
     - data
     - register data

The other bits of an idle word are ignored.

2.2 Crossings
-------------

``link_frame`` is 1 in slot 0 of each crossing, and a crossing has 15 slots.
The link side keeps a slot counter and takes no word before the first
``link_frame`` after a link reset. That frame starts crossing 0, and each
later crossing increments the 12-bit crossing number, which wraps.

Each lane carries the hits of its station first, sorted by zone and strip,
and then idle or configuration words. The order of the hits is not checked.
Hits in any order give the same tracks, except that of two hits on one strip
of one station readback uses the first to arrive (section 7).
Any word whose kind is not hit is a non-hit word, and a lane's hit section in
a crossing ends at its first non-hit word. A crossing is complete at the first
link cycle in which every lane has shown a non-hit word in that crossing, or at
the end of its 15th slot, whichever comes first. A crossing without hits
produces no output, and a crossing whose hits form no track produces none
either.

Configuration words are taken in any slot. At most one is taken per link cycle,
from the lowest lane that carries a configuration word with a matching station
field.

3 Configuration
===============

3.1 Register map
----------------

Configuration words write the following registers. Addresses not listed are
ignored without a flag.

.. list-table::
   :header-rows: 1
   :widths: 18 50 16 16

   * - Address
     - Register
     - Data bits
     - Reset
   * - 0x000 to 0x0FF
     - weight SRAM word, set k at 32k to 32k+28 (layout in the specification,
       section 6.6)
     - 31:0
     - not reset
   * - 0x100
     - active weight set
     - 2:0
     - 0
   * - 0x110 to 0x113
     - quality threshold of zone addr[1:0], all tiles
     - 5:0
     - 16
   * - 0x200 to 0x27F
     - strip mask of tile addr[6:4], station addr[3:2], word addr[1:0]. Data
       bit i masks column 16w+i, where w = addr[1:0] is 0 to 2. Word 3 is
       ignored.
     - 15:0
     - 0
   * - 0xFFF
     - status request (section 4.2)
     -
     -

A mask bit of 1 makes the strip read 0 in all rows.

3.2 When a write takes effect
-----------------------------

Configuration words take effect in the order the lanes present them. Masks and
thresholds apply per sweep, and weights and the weight set per network run, so
no crossing sees a mix of old and new values. Relative to a crossing, a write
takes effect as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Write presented
     - Outcome for the crossing
   * - 8 or more link cycles before the link cycle in which the crossing
       completes, with no weight write waiting ahead of it
     - applies
   * - mask or threshold, 6 or more link cycles after that link cycle
     - does not apply
   * - weight word or weight set, after the crossing's last track word has
       left
     - does not apply
   * - in between
     - either value, the same for the whole sweep or run

A sweep that waits for the 29-cycle spacing moves its window by its wait.
Weight words written into the active set between runs are used by the runs
after them, so a run can see a set that is partly rewritten. Writing an
inactive set and then selecting it avoids this.

4 Track output
==============

4.1 Track word
--------------

A track word has the following layout.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - 01
   * - 61:60
     - rank
     - 0 to 2
   * - 59:48
     - crossing
     - crossing number
   * - 47:46
     - zone
     -
   * - 45:34
     - key strip
     - zone strip of the key strip
   * - 33:28
     - quality
     -
   * - 27:24
     - pattern
     -
   * - 23:20
     - station mask
     - bit s is 1 if station s has a hit
   * - 19:12
     - pt
     - network output
   * - 11:0
     -
     - 0

4.2 Status word
---------------

A configuration word to address 0xFFF requests a status word with the following
layout.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - 10
   * - 59:48
     - crossing
     - number of the latest crossing whose slot 0 was presented two or more
       link cycles before the word leaves
   * - 3
     - configuration FIFO overflow
     - a configuration word was dropped with the FIFO full
   * - 2
     - frame error
     - ``link_frame`` missing at slot 0 or present at another slot
   * - 1
     - protocol error
     - a word was dropped or ignored by a check of section 7
   * - 0
     - ring overflow
     - a crossing with hits was dropped because its crossing slot was not
       yet released (section 7)

The flags are sticky. A status word shows all events since the previous status
word or the link reset, and the flags then clear. A status word launched at
link edge F shows the events of words presented up to edge F-2. An event
presented at F-1 or later is kept for the next word. The status word leaves
within 6 link cycles of the link edge that presents the request, or right
after the last word of a track group that is leaving at that time. A status
request does not enter the configuration FIFO, so its word keeps this bound
when the FIFO is full or a weight write waits.

4.3 Output rules
----------------

A crossing's track words form a group that leaves in rank order on consecutive
link cycles with ``trk_valid`` = 1. A group starts only when all of its words
are ready, and groups leave in crossing order. ``trk_data`` is 0 whenever
``trk_valid`` is 0. The output has no flow control, so the receiver must take each
word.

5 Tile ports
============

5.1 Ports
---------

``emtf_tile`` has the following ports. Each input is registered at its pin and
each output leaves a register. All ports except ``tile_id`` are on
``core_clk``. The tile takes hits, tokens and configuration from the first
edge at which it samples ``core_rst_n`` at 1.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock, gated by the tile's root gate in the top
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``tile_id``
     - in
     - 3
     - static tile index, 0 to 7
   * - ``hit_valid``
     - in
     - 4
     - bit s: a hit of station s is present
   * - ``hit_row``
     - in
     - 20
     - row of station s at bits 5s+4:5s
   * - ``hit_tile``
     - in
     - 12
     - tile of station s at bits 3s+2:3s
   * - ``hit_col``
     - in
     - 24
     - column of station s at bits 6s+5:6s
   * - ``hit_bank``
     - in
     - 1
     - bank of the hits and of a clear token
   * - ``swp_valid``
     - in
     - 1
     - row token valid (0 in a bubble)
   * - ``swp_row``
     - in
     - 5
     - row of the token
   * - ``swp_bank``
     - in
     - 1
     - bank the row is decoded from
   * - ``swp_enable``
     - in
     - 1
     - this tile's stage enable for the row
   * - ``swp_zone_end``
     - in
     - 1
     - last row of a zone
   * - ``swp_start``
     - in
     - 1
     - first cycle of a sweep
   * - ``swp_clear``
     - in
     - 1
     - clear bank ``hit_bank``
   * - ``cfg_valid``
     - in
     - 1
     - configuration word present
   * - ``cfg_addr``
     - in
     - 8
     - configuration address (section 5.3)
   * - ``cfg_data``
     - in
     - 16
     - configuration data
   * - ``cand_valid``
     - out
     - 1
     - candidate present
   * - ``cand_data``
     - out
     - 49
     - candidate word (section 5.4)
   * - ``halo_lo_in``, ``halo_lo_in_valid``
     - in
     - 60, 1
     - halo from the lower neighbour
   * - ``halo_hi_in``, ``halo_hi_in_valid``
     - in
     - 60, 1
     - halo from the upper neighbour
   * - ``halo_lo_out``, ``halo_lo_out_valid``
     - out
     - 60, 1
     - columns 0 to 14, to the lower neighbour
   * - ``halo_hi_out``, ``halo_hi_out_valid``
     - out
     - 60, 1
     - columns 33 to 47, to the upper neighbour
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - scan chains

5.2 Hit and sweep buses
-----------------------

The ``hit_`` and ``swp_`` buses reach the tile with equal delay, and the tile
acts on them in the order sent. A hit of station s with ``hit_valid[s]`` = 1
and ``hit_tile`` equal to ``tile_id`` is stored in the next free slot of bank
``hit_bank`` for that station. All hits presented in one cycle belong to the
same bank. ``swp_clear`` empties all slots of bank ``hit_bank``. The top does not
present a clear token and a hit in the same cycle, sends no more than 15 hits
per station to a bank between clears, and clears no bank whose sweep still has
rows to decode.

A sweep presents one row token per cycle for rows 0 to 27 in order. ``swp_row``
and ``swp_bank`` name the row and the bank, ``swp_valid`` is 0 in a bubble and
``swp_enable`` is 0 whenever ``swp_valid`` is 0. ``swp_zone_end`` is 1 with the
token of row 7z+6 of each zone z in which some tile is enabled in some row,
bubble or not. A zone-end token for a zone without an enabled row gives four
cycles with ``cand_valid`` = 0.
``swp_start`` is 1 with the token of row 0. Sweeps start at least 29 cycles
apart.

5.3 Configuration bus
---------------------

``cfg_valid`` marks one configuration word per cycle. The address selects mask
or threshold as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``cfg_addr[7]``
     - Address bits
     - Data
   * - 0
     - mask of tile [6:4], station [3:2], word [1:0] (word 3 ignored)
     - ``cfg_data[15:0]``, bit i is column 16w+i
   * - 1
     - threshold of zone [1:0], bits [6:2] ignored
     - ``cfg_data[5:0]``

A tile takes the mask words whose tile field equals ``tile_id`` and all
threshold words. A word applies from the next ``swp_start`` that reaches the
pins at least one cycle after it.

5.4 Candidate output
--------------------

The tile launches the first of its four candidates of a zone at the ninth
``core_clk`` edge after the edge at which its pins sample the zone-end token,
and the other three at the next three edges, best first, in every tile. The
package constant ``TILE_CAND_DEPTH`` (10) counts from the edge that samples
the token to the edge at which the top samples the first candidate.
``cand_valid`` is 1 for each candidate that exists and 0 for the rest, and is 0
outside these four cycles. ``cand_data`` has no meaning while ``cand_valid``
is 0. The candidate word has the following layout.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Bits
     - Field
     - Meaning
   * - 48:47
     - zone
     -
   * - 46:35
     - key strip
     - zone strip
   * - 34:29
     - quality
     -
   * - 28:25
     - pattern
     -
   * - 24
     -
     - 0
   * - 6s+5
     - hit flag of station s
     - s = 0 to 3
   * - 6s+4:6s
     - offset of station s
     - signed, matched strip minus key strip

5.5 Halo buses
--------------

Bit 15s + i of a halo bus is station s, edge strip i, in increasing strip
order. ``halo_lo_out`` carries columns 0 to 14 and ``halo_hi_out`` columns 33
to 47, both after masking. The output valid bit is 1 when the row token was
valid and the tile's stage enable was set. A row's halo outputs are launched
at the second ``core_clk`` edge after the edge that samples its row token, in
every tile.

In the top, tile k's ``halo_hi_out`` drives tile k+1's ``halo_lo_in``, and tile
k+1's ``halo_lo_out`` drives tile k's ``halo_hi_in``, with k+1 taken modulo 8.
The pair between tiles 7 and 0 closes the ring.

6 Resets
========

6.1 During a reset
------------------

While either domain is in reset, or the handshake after a reset of one domain
runs, no word is taken from the lanes, whether hit, configuration or status
request. Words that are not taken raise no flag. While ``link_rst_n`` is low,
``trk_valid`` and ``trk_data`` are 0 from the first rising edge of ``link_clk``
after it falls. No other port of ``emtf_top`` has a reset value.

Each reset must be held low for at least its minimum length with its clock
running. The minimum lengths are derived in the specification, section 8.3,
from what each reset must clear.

6.2 Each reset and both together
--------------------------------

The effect of each reset is the following.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n`` alone
     - the tiles, all crossings in flight, the key table, the network state
       and the configuration registers, which return to their reset values
     - the weight SRAM words, the crossing count, the error flags. A track
       group that has started on ``trk_data`` is completed.
   * - ``link_rst_n`` alone
     - the slot counter, the crossing count, the ring pointers, the error
       flags, a pending status request and the ``trk_`` registers. The core
       drops all crossings in flight and clears both tile banks before the
       next crossing.
     - the configuration registers and the weight SRAM words
   * - both
     - everything either reset clears
     - the weight SRAM words

At a link reset alone, a configuration word that the core has taken before the
reset request reaches it is applied, and words still in the configuration FIFO
are dropped. A core reset drops the words still in the configuration FIFO and a
weight write still waiting for the SRAM. A track group can still start up to 4
link cycles after ``core_rst_n`` falls, and is then sent whole. A link reset
that falls inside a track group ends the group, and the words already sent
stand. Any other crossing in flight at a reset is dropped whole. The two resets
can overlap in any way.

6.3 First transfer after a reset
--------------------------------

Each reset must be held low for at least the following number of cycles of
its own clock, with both clocks running. The lengths are derived in the
specification, section 8.3.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Reset
     - Minimum length
     - First crossing processed in full
   * - ``link_rst_n`` alone
     - 8 link cycles
     - the first whose ``link_frame`` comes 13 or more link cycles after
       ``link_rst_n`` rises
   * - ``core_rst_n`` alone
     - 12 core cycles
     - the first whose ``link_frame`` comes 12 or more link cycles after
       ``core_rst_n`` rises
   * - both, overlapping in any way
     - each as alone
     - the first whose ``link_frame`` comes 14 or more link cycles after the
       later of the two rises

After a link reset the link side takes the first ``link_frame`` presented 4 or
more link cycles after ``link_rst_n`` rises, and an earlier frame may be
missed. That frame starts crossing 0. Crossings that start before the
handshake has completed are counted but produce no output. Configuration
words and status requests presented after the release and before the first
crossing processed in full may or may not be taken, and a crossing that
starts there may or may not produce its group.

A ``link_frame`` n link cycles after a rise is one sampled at the n-th rising
edge of ``link_clk`` after the rise, or later. A minimum length is a time with
the clock running: 12 core periods at any phase, which can hold only 11 rising
edges, and 8 link periods likewise.

7 Conflicts and errors
======================

Where two requests meet on one resource, or a word breaks a rule, the outcome
is the following. Protocol and frame errors set their status flags (section
4.2).

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - Readback and replay read one image SRAM in the same cycle
     - Readback is served. The replay waits, at most three core cycles. The
       output is unchanged.
   * - Weight write and network read on the weight SRAM in the same cycle
     - The read is served. The write waits for a cycle without a read, at most
       29 core cycles. No run is split by a write.
   * - Weight set selected during a run
     - The run keeps the set it started with.
   * - Mask or threshold written during a sweep
     - The sweep keeps the old value, and the next sweep uses the new one.
   * - Configuration word other than a status request while the
       configuration FIFO is full
     - Dropped, configuration FIFO overflow flag.
   * - Configuration words on two or more lanes in one link cycle
     - The lowest lane's word is taken and the others are dropped, protocol
       error.
   * - Hit after a non-hit word of the same lane and crossing
     - Dropped, protocol error. The crossing keeps its other hits.
   * - Station field differs from the lane index in a hit or configuration word
     - Dropped, protocol error. A dropped hit still counts as a hit of the
       lane's hit section.
   * - Strip 2688 or above
     - Dropped, protocol error.
   * - Reserved kind
     - Ignored, protocol error. The word counts as a non-hit word.
   * - 16th hit of a lane in one crossing
     - Dropped, protocol error. A crossing has 15 slots, so this cannot occur
       from the lanes.
   * - ``link_frame`` at a slot other than 0
     - Frame error. The current crossing is complete, and a new crossing
       starts with this slot as its slot 0. Later crossings can leave late or
       be dropped (specification, section 3.3).
   * - No ``link_frame`` at slot 0
     - Frame error. The next crossing starts anyway.
   * - Crossing that starts while its crossing slot (crossing number
       modulo 4) is not yet released
     - Dropped whole, ring overflow flag if it holds a hit. None of its hits
       is written to the ring, and it produces no output. Its configuration
       words are taken and its number is counted. A crossing holds its slot
       from its slot 0 until the core releases it: once it is complete if
       it has no hits, once its best three are known if it has no tracks,
       and after its readback otherwise. Releases come in crossing order.
       At most four crossings of up to 15 hits per station therefore hold
       ring entries, and no hit overwrites an unreleased one. Normal traffic
       cannot reach this (specification, section 7.2).
   * - Two hits on one strip of one station in a crossing
     - Both set the same bitmap bit. Readback uses the first to arrive.
   * - Status request while a track group leaves
     - The status word follows the group.
   * - Second status request before the first status word has left
     - One status word is sent.
   * - Candidates of equal quality
     - Ordered by strip, and in the best three by zone, so no tie remains.
   * - A reset in any cycle of a transfer between the clocks
     - As section 6. No crossing leaves in part, except a group cut by a link
       reset.
