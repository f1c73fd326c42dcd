=========================
milo-emtf design review
=========================

1 First review
==============

The architecture was reviewed against the requirements before design work
began, by readers who had no part in it. They worked concrete cases through it
and recomputed its budgets. Each finding below gives the failing case, its
severity, the fix that the specification now carries and the test or run that
fails without the fix. Bench runs are named by their ``+test`` argument, and a
part of a run by the run's name and the part's (``review.masked_row``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - One muon in zone 0, row 2, and bubbles in rows 3 to 6. The gated zone
       registers never send zone 0's candidates and merge them into zone 1.
       A held halo valid makes tile 7 use row r's edge as row r+1's.
     - high
     - Ungated control pipe in the tile (row valid, stage enable, zone end,
       halo valid). ``zone_best`` and ``cand_`` enabled on row valid or zone
       end. A zone-end token for every zone with an enabled row.
     - ``review.r1_early_rows``, ``review.r1_row_ends``,
       ``review.r1_zone_boundary`` and ``review.late_rows``, sparse crossings
       with hits only in early rows of a zone, only in late rows, at row ends
       and across a zone boundary. ``partial``.
   * - R2
     - Crossing 0 has a muon in tile 5, bank 0. Crossing 2 has no hit in tile
       5, so its gate stays closed and sweep 2 reports the old muon again. A
       link reset in mid-crossing leaves both banks dirty.
     - high
     - Slot valid bits. A clear token for the bank before each crossing's
       first hit, and for both banks after a restart. The root gate opens for
       it.
     - ``review.r2_alternate``, full and empty crossings alternating per
       tile. ``review.bank_wait``, a bank reused right behind a delayed
       sweep. ``reset_link.slot_5`` and ``reset_link.full_after_reset``, link
       reset in mid-crossing followed by a full crossing.
   * - R3
     - Station 3 writes crossing n+1's first hit on the link edge that
       advances the completed-crossing count. The core sees the pointer first
       and sweeps the hit with crossing n.
     - high
     - Every ring word carries its crossing number, and the replay routes by
       it. A sweep starts only when the count shows completion and the replay
       has passed the end pointer in every station.
     - ``review.r3_slot_edges`` and ``review.r3_phases``, hits in the last
       slot of one crossing and the first slot of the next, with the link
       clock stepped through the core clock's phases. Murphi models
       ``model/murphi/ring_messages.m`` and ``model/murphi/ring_pipeline.m``.
   * - R4
     - At full load crossing n's readback meets crossing n+2's replay reads
       on the same SRAM read ports.
     - medium
     - Readback has fixed priority and the replay waits at most three cycles.
       The latency budget is 117 cycles, since the candidate register per tile added one.
     - ``workload`` and ``review.r4_full_load``, sustained full load with
       three tracks per crossing, checked against the reference model.
       ``latency``. ``model/murphi/ring_pipeline.m``.
   * - R5
     - Strips 400 and 448 of zone 1 both key as row 8, column 16, so a track
       can read back the wrong hit.
     - medium
     - The key table keys on row, tile and column.
     - ``review.r5_adjacent_tiles``, equal columns in adjacent tiles of one
       row.
   * - R6
     - While ``core_rst_n`` is low all root enables are 0, so tile flops keep
       their power-up state, and a gated SRAM enable can stay 1 through the
       idle run.
     - high
     - A registered copy of each domain's reset forces every gate of that
       domain open. The minimum reset length counts it.
     - Four-state reset simulation. ``reset_core.sweep`` and
       ``reset_both.network`` at the minimum length in mid-traffic, on RTL and
       netlist. ``stress`` from a random start state.
   * - R7
     - A core reset alone sets the track FIFO's pointers to 0, and the link
       side can resolve a value that sends old tracks again. A link reset
       alone lets the core read cleared end pointers and replay a stale
       range.
     - high
     - Reset handshake. The side entering reset holds its outgoing pointers,
       the other side stops reading them, both clear and restart together.
       The minimum reset length covers the round trip.
     - ``reset_link``, ``reset_core`` and ``reset_both``, each reset alone in
       mid-traffic and both together. Their ``transfer`` parts step the reset
       through each cycle of the crossing-count, configuration and track FIFO
       transfers between the clocks. ``model/murphi/ring_messages.m``.
   * - R8
     - After contention, sweeps 28 cycles apart start network runs 28 cycles
       apart, each needing 29 weight reads.
     - medium
     - Sweeps at least 29 cycles apart, a one-crossing feature buffer, and a
       run starts after the previous run's last read. The longest wait of a
       weight write is specified.
     - ``review.r8_late_early`` and ``review.r8_weight_write``, a
       late-ending crossing followed by an early-ending one with weight
       writes pending. ``config.weights_during_network``.
       ``model/murphi/ring_pipeline.m``.
   * - R9
     - Releasing a whole crossing moves the release pointer from 15 to 30 in
       one step, which changes three bits of its Gray code. The link side can
       resolve a wrong value, see the ring full and drop a valid hit.
     - medium
     - Released crossings return as a 3-bit Gray count, converted by the link
       side's end-pointer table.
     - ``workload`` and ``review.r4_full_load``, no hit dropped over
       sustained full load.
       ``model/murphi/ring_messages.m``.
   * - R10
     - With the 60 hits in 7 rows, row-end dilation sweeps about 10.5 rows in
       all eight tiles, and the unchanged top and clock tree power put the
       partial-load ratio near 47 to 50%.
     - high
     - A stage enable per tile in each row token. Root gates close during
       bubble runs. Stages after the halo exchange are gated on an empty
       bitmap.
     - Power-ratio script on the final netlist with the activity of
       ``workload``, ``partial`` and ``idle``.
   * - R11
     - About 4,600 flops in the tile need about 4,000 um2 of cells, 58 to 59%
       of 85 x 80 um.
     - medium
     - Tile about 90 x 83 um and top about 410 x 240 um, both set at first
       synthesis. Five scan chains per tile.
     - First synthesis and placement of the tile at 54% utilization.

2 Second review
===============

A second review of the tile function, the resets, the selection rules and the
workloads found six more cases, listed below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A tile is enabled in a row whose only hit is masked. Its gated
       ``row_best`` registers still hold the previous row's result, and
       ``zone_best`` merges that candidate a second time, pushing out a real
       one.
     - high
     - A row-has-hits bit in the ungated control pipe. A row result enters
       ``zone_best`` only when that bit and the stage enable are set.
     - ``review.masked_row``, a row whose only hit is masked between two rows
       with candidates.
   * - S2
     - A link reset alone clears the configuration FIFO while the core is
       reading a word whose pointer it has already seen, so the core applies
       a destroyed word. The track FIFO has the same hazard under a core
       reset.
     - high
     - FIFO storage has no reset and its gate is not forced open. The side in
       reset holds its pointer until the other side acknowledges.
     - ``reset_link.quiet``, a changing word 9 link cycles and a same-value
       word 1 cycle before a link reset. ``reset_core.output`` and
       ``reset_core.transfer`` with tracks in flight.
       ``model/murphi/ring_messages.m``.
   * - S3
     - Candidate B shares a hit with A and another with C, and ranks between
       them. If all candidates cancel those below them, B removes C before A
       removes B, and the real muon C is lost.
     - high
     - Only kept candidates cancel. Each round keeps the best remaining
       candidate and removes those that share a hit with it.
     - ``review.ghost_chain``, which gives two tracks by this rule and one by
       the naive rule.
   * - S4
     - Spread over all tiles of rows 0 to 6, the 60 partial-load hits enable
       as many tile-rows as full load does, so the partial-load ratio shows
       the stimulus and not the design.
     - high
     - Workloads defined in enabled tile-rows. Both full and partial load have
       two enabled tiles per occupied row, with hits at columns 15 to 32, so
       partial load has 14 tile-rows against 56.
     - ``partial`` and ``workload``, and the power-ratio script on their
       activity.
   * - S5
     - Two hits on one strip of station 2 with different bends. Both match
       the key, so the readback can take either and the pt differs between
       the model and the design.
     - medium
     - The first hit to arrive represents the strip. The key table returns the
       first match in arrival order.
     - ``review.same_strip``, two hits on one strip with different bends.
   * - S6
     - One tile holds two muons in zone 0 and the rest of the crossing is
       empty. The root gate closes after the zone-end token, and ``cand_``
       stops after the first of four candidates, so the second muon is lost.
     - high
     - Exactly four ``cand_`` cycles per zone end. The root gate stays open
       for ``TILE_DRAIN`` cycles after the last row or zone-end token, until
       ``cand_valid`` has fallen and the halo outputs show invalid.
     - ``review.two_muons``, two muons in one tile and zone with the rest of
       the crossing empty.
