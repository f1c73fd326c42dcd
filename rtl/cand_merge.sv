// -----------------------------------------------------------------------------
// cand_merge.sv : candidate capture, ghost cancellation and best three
// -----------------------------------------------------------------------------
module cand_merge
  import emtf_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_reset,
  input  logic                         core_flush,
  input  logic                         scan_en,

  input  logic [TILES-1:0]             cand_valid,
  input  logic [TILES-1:0][CAND_W-1:0] cand_data,

  input  logic                         descriptor_valid,
  input  logic [XING_W-1:0]            descriptor_number,
  input  logic [ZONES-1:0]             descriptor_zones,
  input  logic                         zone_mark,

  output logic                         result_valid,
  output logic [XING_W-1:0]            result_number,
  output track_t [TRACKS-1:0]          result_track,
  input  logic                         result_taken
);

  localparam int DEPTH   = TILE_CAND_DEPTH + 1;
  localparam int MARKS   = DEPTH + 8;
  localparam int WORDS   = TILE_CAND_WORDS;
  localparam int ORDER_W = QUAL_W + 3;

  logic clear;

  assign clear = core_reset | core_flush;

  // ---------------------------------------------------------------------------
  // Zone schedule
  // ---------------------------------------------------------------------------
  // marks[i] is high P+1+i cycles after a zone end at the tile pins (cycle P),
  // so word j of the zone is at this unit's inputs when marks[DEPTH-1+j] is
  // high, and the slots take it from there. DEPTH counts the tile's depth and
  // the spine's candidate register beside each tile. Zone ends are at least
  // seven cycles apart, and every step below fits in that: the next zone's
  // first word lands in the cycle of the last select.
  logic             marks_clk;
  logic [MARKS-1:0] marks;
  logic [WORDS-1:0] slot_write;
  logic [2:0]       select_phase;
  logic [2:0]       cancel_phase;
  logic             cancel_update;

  clock_gate u_marks_gate (
    .clk         (core_clk),
    .enable      (zone_mark | (|marks) | clear),
    .test_enable (scan_en),
    .gated_clk   (marks_clk)
  );

  always_ff @(posedge marks_clk) begin
    if (clear) begin
      marks <= '0;
    end else begin
      marks <= {marks[MARKS-2:0], zone_mark};
    end
  end

  for (genvar j = 0; j < WORDS; j++) begin : g_slot_write
    assign slot_write[j] = marks[DEPTH-1+j];
  end

  for (genvar k = 0; k < 3; k++) begin : g_phase
    assign select_phase[k] = marks[DEPTH+2+2*k];
    assign cancel_phase[k] = marks[DEPTH+3+2*k];
  end

  assign cancel_update = cancel_phase[0] | cancel_phase[1];

  // ---------------------------------------------------------------------------
  // Incoming candidates
  // ---------------------------------------------------------------------------
  candidate_t [TILES-1:0] incoming;

  // row in the zone and low bits of the hit strips
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      incoming[t].valid   = cand_valid[t];
      incoming[t].strip   = cand_data[t][CD_STRIP_HI:CD_STRIP_LO];
      incoming[t].row     = third(cand_data[t][CD_STRIP_HI -: 5]);
      incoming[t].quality = cand_data[t][CD_QUAL_HI:CD_QUAL_LO];
      incoming[t].pattern = cand_data[t][CD_PATT_HI:CD_PATT_LO];
      for (int s = 0; s < STATIONS; s++) begin
        incoming[t].hit[s]     = cand_data[t][6*s+5];
        incoming[t].hit_low[s] = cand_data[t][CD_STRIP_LO +: HIT_LOW_W]
                               + {{(HIT_LOW_W-OFFS_W){cand_data[t][6*s+4]}}, cand_data[t][6*s +: OFFS_W]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Zone buffer
  // ---------------------------------------------------------------------------
  // Slots have no reset: the remaining and pick flags guard them.
  candidate_t buffer [TILES][WORDS];

  for (genvar j = 0; j < WORDS; j++) begin : g_buffer
    logic       slot_clk;
    candidate_t slot_q [TILES];

    clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (slot_write[j] | clear),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int t = 0; t < TILES; t++) begin
        slot_q[t] <= incoming[t];
      end
    end

    for (genvar t = 0; t < TILES; t++) begin : g_tile
      assign buffer[t][j] = slot_q[t];
    end
  end

  // ---------------------------------------------------------------------------
  // Select: best pick of the eight tiles
  // ---------------------------------------------------------------------------
  logic                        pick_clk;
  logic [TILES-1:0]            pick_valid;
  logic [TILES-1:0][WORDS-1:0] pick_slot;
  logic [TILES-1:0][ORDER_W-1:0] pick_key;
  logic [TILES-1:0][TILES-1:0] ahead;
  logic [TILES-1:0]            winner_tile;
  logic [TILES-1:0][WORDS-1:0] winner_slot;
  candidate_t                  chosen;

  // The key is quality and inverted row. Within one row a lower tile holds
  // the lower strips, so a full tie goes to the lower tile.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int u = 0; u < TILES; u++) begin
        if (u == t) begin
          ahead[t][u] = 1'b1;
        end else if (t < u) begin
          ahead[t][u] = ~pick_valid[u] | ~(pick_key[u] > pick_key[t]);
        end else begin
          ahead[t][u] = ~pick_valid[u] | (pick_key[t] > pick_key[u]);
        end
      end
      winner_tile[t] = pick_valid[t] & (&ahead[t]);
      winner_slot[t] = {WORDS{winner_tile[t]}} & pick_slot[t];
    end
  end

  always_comb begin
    chosen = '0;
    for (int t = 0; t < TILES; t++) begin
      for (int j = 0; j < WORDS; j++) begin
        chosen = chosen | ({$bits(candidate_t){winner_slot[t][j]}} & buffer[t][j]);
      end
    end
  end

  logic                        best_clk;
  candidate_t                  best;
  logic [TILES-1:0][WORDS-1:0] best_slot;
  logic [TILES-1:0]            best_tile;

  clock_gate u_best_gate (
    .clk         (core_clk),
    .enable      ((|select_phase) | clear),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  // Read only in the cancel step that follows each select step.
  always_ff @(posedge best_clk) begin
    best      <= chosen;
    best_slot <= winner_slot;
    best_tile <= winner_tile;
  end

  // ---------------------------------------------------------------------------
  // Cancel: remove candidates that share a hit with the kept one
  // ---------------------------------------------------------------------------
  logic                        remain_clk;
  logic [TILES-1:0][WORDS-1:0] remaining;
  logic [TILES-1:0][WORDS-1:0] shared;
  logic [TILES-1:0][WORDS-1:0] left;
  logic [TILES-1:0][WORDS-1:0] next_slot;
  logic [TILES-1:0][ORDER_W-1:0] next_key;
  logic [TILES-1:0]            tile_near;
  logic [2:0]                  row_above;
  logic [2:0]                  row_below;

  // Neighbours of the kept candidate's 48-strip block: the same row in the
  // tiles beside it, and across the ring seam the next or previous row.
  assign row_above = best.row + 3'd1;
  assign row_below = best.row - 3'd1;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_near[t] = best_tile[t];
      if (t > 0) begin
        tile_near[t] = tile_near[t] | best_tile[t-1];
      end
      if (t < TILES - 1) begin
        tile_near[t] = tile_near[t] | best_tile[t+1];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int j = 0; j < WORDS; j++) begin
        logic near;
        near = tile_near[t] & (buffer[t][j].row == best.row);
        if (t == 0) begin
          near = near | (best_tile[TILES-1] & (buffer[t][j].row == row_above));
        end
        if (t == TILES - 1) begin
          near = near | (best_tile[0] & (buffer[t][j].row == row_below));
        end
        shared[t][j] = 1'b0;
        for (int s = 0; s < STATIONS; s++) begin
          shared[t][j] = shared[t][j] | (best.hit[s] & buffer[t][j].hit[s]
                                         & (best.hit_low[s] == buffer[t][j].hit_low[s]));
        end
        shared[t][j] = shared[t][j] & near;
      end
      left[t] = remaining[t] & ~shared[t] & ~best_slot[t];
    end
  end

  // first remaining slot of every tile
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      next_slot[t] = '0;
      next_key[t]  = '0;
      for (int j = WORDS - 1; j >= 0; j--) begin
        if (left[t][j]) begin
          next_slot[t] = WORDS'(1) << j;
        end
      end
      for (int j = 0; j < WORDS; j++) begin
        next_key[t] = next_key[t] | ({ORDER_W{next_slot[t][j]}} & {buffer[t][j].quality, ~buffer[t][j].row});
      end
    end
  end

  clock_gate u_remain_gate (
    .clk         (core_clk),
    .enable      ((|slot_write) | cancel_update | clear),
    .test_enable (scan_en),
    .gated_clk   (remain_clk)
  );

  always_ff @(posedge remain_clk) begin
    if (clear) begin
      remaining <= '0;
    end else if (cancel_update) begin
      remaining <= left;
    end else begin
      for (int j = 0; j < WORDS; j++) begin
        if (slot_write[j]) begin
          for (int t = 0; t < TILES; t++) begin
            remaining[t][j] <= cand_valid[t];
          end
        end
      end
    end
  end

  clock_gate u_pick_gate (
    .clk         (core_clk),
    .enable      (slot_write[0] | cancel_update | clear),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (clear) begin
      pick_valid <= '0;
    end else if (slot_write[0]) begin
      for (int t = 0; t < TILES; t++) begin
        pick_valid[t] <= cand_valid[t];
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        pick_valid[t] <= |left[t];
      end
    end
    if (slot_write[0]) begin
      for (int t = 0; t < TILES; t++) begin
        pick_slot[t] <= WORDS'(1);
        pick_key[t]  <= {incoming[t].quality, ~incoming[t].row};
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        pick_slot[t] <= next_slot[t];
        pick_key[t]  <= next_key[t];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------
  logic                 fifo_clk;
  logic                 state_clk;
  logic [XING_W-1:0]    fifo_number [4];
  logic [ZONES-1:0]     fifo_zones  [4];
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [ZONES-1:0]     zones_done;
  logic [ZONES-1:0]     zones_pending;
  logic [ZONES-1:0]     zone_first;
  logic [1:0]           zone_now;
  logic                 zone_finish;

  assign zones_pending = fifo_zones[read_pointer] & ~zones_done;
  assign zone_first    = zones_pending & (~zones_pending + 1'b1);
  assign zone_finish   = cancel_phase[2];
  assign result_number = fifo_number[read_pointer];

  always_comb begin
    zone_now = '0;
    for (int z = ZONES - 1; z >= 0; z--) begin
      if (zones_pending[z]) begin
        zone_now = 2'(z);
      end
    end
  end

  clock_gate u_fifo_gate (
    .clk         (core_clk),
    .enable      (descriptor_valid | clear),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (clear) begin
        fifo_number[e] <= '0;
        fifo_zones[e]  <= '0;
      end else if (write_pointer == 2'(e)) begin
        fifo_number[e] <= descriptor_number;
        fifo_zones[e]  <= descriptor_zones;
      end
    end
  end

  clock_gate u_state_gate (
    .clk         (core_clk),
    .enable      (descriptor_valid | zone_finish | result_taken | clear),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      zones_done    <= '0;
      result_valid  <= 1'b0;
    end else begin
      if (descriptor_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (result_taken) begin
        read_pointer <= read_pointer + 1'b1;
        zones_done   <= '0;
        result_valid <= 1'b0;
      end else if (zone_finish) begin
        zones_done   <= zones_done | zone_first;
        result_valid <= (zones_pending == zone_first);
      end
    end
  end

  // The readback takes a result about 23 cycles before the next crossing's
  // first zone can finish, and the state update above relies on that margin.
  always_ff @(posedge core_clk) begin
    if (!clear) begin
      assert (!(zone_finish && result_valid && !result_taken));
    end
  end

  // ---------------------------------------------------------------------------
  // Best three of the crossing
  // ---------------------------------------------------------------------------
  // A kept candidate goes behind every listed one of equal quality: those come
  // from a lower zone, or from the same zone with a lower strip.
  logic                list_clk;
  logic                insert;
  track_t              newcomer;
  logic [TRACKS-1:0]   beats;

  assign insert   = (|cancel_phase) & best.valid;
  assign newcomer = '{zone: zone_now, candidate: best};

  always_comb begin
    for (int i = 0; i < TRACKS; i++) begin
      beats[i] = ~result_track[i].candidate.valid
               | (best.quality > result_track[i].candidate.quality);
    end
  end

  clock_gate u_list_gate (
    .clk         (core_clk),
    .enable      (insert | result_taken | clear),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // Only the valid flags clear, because an invalid entry's fields are never used.
  always_ff @(posedge list_clk) begin
    result_track[0] <= beats[0] ? newcomer : result_track[0];
    result_track[1] <= beats[0] ? result_track[0] : beats[1] ? newcomer : result_track[1];
    result_track[2] <= beats[1] ? result_track[1] : beats[2] ? newcomer : result_track[2];
    if (clear | result_taken) begin
      for (int i = 0; i < TRACKS; i++) begin
        result_track[i].candidate.valid <= 1'b0;
      end
    end
  end

endmodule
