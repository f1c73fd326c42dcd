// -----------------------------------------------------------------------------
// replay.sv : ring replay to the tiles, key table and readback port
// -----------------------------------------------------------------------------
module replay
  import emtf_pkg::*;
(
  input  logic                                      core_clk,
  input  logic                                      core_reset,
  input  logic                                      scan_en,

  input  logic [STATIONS*RING_PTR_W-1:0]            write_pointer_gray,
  input  logic [COUNT_W-1:0]                        started_gray,
  input  logic [COUNT_W-1:0]                        completed_gray,
  input  logic [XING_SLOTS*XING_W-1:0]              table_number,
  input  logic [XING_SLOTS*STATIONS*RING_PTR_W-1:0] table_end,
  output logic [COUNT_W-1:0]                        release_gray,

  input  logic                                      link_req,
  input  logic                                      link_ack,
  output logic                                      core_req,
  output logic                                      core_ack,
  output logic                                      core_running,
  output logic                                      core_clear,
  output logic                                      core_flush,

  output logic [STATIONS-1:0]                       read_enable,
  output logic [STATIONS*RING_ADDR_W-1:0]           read_address,
  input  logic [STATIONS*64-1:0]                    read_data,

  output logic [1:0][STATIONS-1:0]                  hit_valid,
  output logic [1:0][STATIONS*ROW_W-1:0]            hit_row,
  output logic [1:0][STATIONS*TILE_W-1:0]           hit_tile,
  output logic [1:0][STATIONS*COL_W-1:0]            hit_col,
  output logic [1:0]                                hit_bank,
  output logic [1:0]                                swp_clear,
  output logic [TILES-1:0]                          tile_busy,

  output logic                                      xing_ready,
  output logic [XING_W-1:0]                         xing_number,
  output logic                                      xing_has_hits,
  output logic [ENABLE_BITS-1:0]                    xing_enable,
  input  logic                                      xing_taken,
  input  logic [1:0]                                bank_decoded,

  input  logic                                      xing_release,
  input  logic [STATIONS-1:0]                       rb_request,
  input  logic [1:0]                                rb_slot,
  input  logic [STATIONS*ROW_W-1:0]                 rb_row,
  input  logic [STATIONS*TILE_W-1:0]                rb_tile,
  input  logic [STATIONS*COL_W-1:0]                 rb_col,
  output logic [STATIONS-1:0]                       rb_found,
  output logic [STATIONS*64-1:0]                    rb_word
);

  localparam int QUEUE_W = 2 + 2 + STRIP_W;

  logic gate_open;

  always_ff @(posedge core_clk) begin
    gate_open <= core_reset;
  end

  // ---------------------------------------------------------------------------
  // Reset handshake
  // ---------------------------------------------------------------------------
  // The core clears its outgoing counts while the link side requests or
  // acknowledges a restart, and moves its request or acknowledge only after
  // they have been zero for two cycles (more than one link cycle).
  logic       link_req_sync;
  logic       link_ack_sync;
  logic       req_q;
  logic       ack_q;
  logic [1:0] clear_q;
  logic       running_q;
  logic       flush_q;
  logic       running_next;

  sync_2ff #(.WIDTH(2)) u_handshake_sync (
    .clk (core_clk),
    .d   ({link_req, link_ack}),
    .q   ({link_req_sync, link_ack_sync})
  );

  assign core_clear   = link_req_sync || link_ack_sync;
  assign running_next = !req_q && !ack_q && !link_req_sync && !link_ack_sync;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      clear_q   <= 2'b00;
      req_q     <= 1'b1;
      ack_q     <= 1'b0;
      running_q <= 1'b0;
      flush_q   <= 1'b1;
    end else begin
      clear_q   <= {clear_q[0] && core_clear, core_clear};
      running_q <= running_next;
      flush_q   <= !running_next;
      if (link_ack_sync && clear_q[1]) begin
        req_q <= 1'b0;
      end
      if (link_req_sync && clear_q[1]) begin
        ack_q <= 1'b1;
      end else if (!link_req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign core_req     = req_q;
  assign core_ack     = ack_q;
  assign core_running = running_q && !core_clear;
  assign core_flush   = flush_q;

  // ---------------------------------------------------------------------------
  // Ring state from the link side
  // ---------------------------------------------------------------------------
  logic [STATIONS*RING_PTR_W-1:0] pointer_sync;
  logic [COUNT_W-1:0]             started_sync;
  logic [COUNT_W-1:0]             completed_sync;
  logic [COUNT_W-1:0]             started_count;
  logic [COUNT_W-1:0]             completed_count;
  logic [RING_PTR_W-1:0]          write_pointer [STATIONS];

  sync_2ff #(.WIDTH(STATIONS*RING_PTR_W)) u_pointer_sync (
    .clk (core_clk),
    .d   (write_pointer_gray),
    .q   (pointer_sync)
  );

  sync_2ff #(.WIDTH(2*COUNT_W)) u_count_sync (
    .clk (core_clk),
    .d   ({started_gray, completed_gray}),
    .q   ({started_sync, completed_sync})
  );

  assign started_count   = count_binary(started_sync);
  assign completed_count = count_binary(completed_sync);

  for (genvar s = 0; s < STATIONS; s++) begin : g_pointer
    assign write_pointer[s] = ring_binary(pointer_sync[s*RING_PTR_W +: RING_PTR_W]);
  end

  // ---------------------------------------------------------------------------
  // Release count
  // ---------------------------------------------------------------------------
  // No reset and no forced-open gate: the count holds until the handshake clears it.
  logic [COUNT_W-1:0] release_q;
  logic [COUNT_W-1:0] release_gray_q;
  logic               release_clk;
  logic               release_step;

  assign release_step = xing_release && core_running;

  clock_gate u_release_gate (
    .clk         (core_clk),
    .enable      (release_step || core_clear),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (core_clear) begin
      release_q      <= '0;
      release_gray_q <= '0;
    end else begin
      release_q      <= release_q + 1'b1;
      release_gray_q <= count_gray(release_q + 1'b1);
    end
  end

  assign release_gray = release_gray_q;

  // ---------------------------------------------------------------------------
  // Current crossing
  // ---------------------------------------------------------------------------
  logic                  current_started_q;
  logic                  current_complete_q;
  logic                  current_cleared_q;
  logic                  current_has_hits_q;
  logic [COUNT_W-1:0]    current_index_q;
  logic [XING_W-1:0]     current_number_q;
  logic [RING_PTR_W-1:0] current_end_q [STATIONS];
  logic [1:0]            current_slot;
  logic                  current_bank;
  logic                  load_number;
  logic                  load_end;
  logic                  crossing_done;
  logic                  crossing_clear;
  logic                  restart_clear;
  logic                  restart_bank;
  logic [1:0]            restart_pending_q;
  logic [1:0]            bank_busy_q;
  logic [STATIONS-1:0]   head_match;
  logic [STATIONS-1:0]   consume;
  logic [STATIONS-1:0]   at_end;
  logic [RING_PTR_W-1:0] consumed_q [STATIONS];
  logic                  number_clk;
  logic                  end_clk;

  assign current_slot = current_number_q[1:0];
  assign current_bank = current_number_q[0];

  assign load_number = core_running && !current_started_q && (started_count != current_index_q);
  assign load_end    = core_running && current_started_q && !current_complete_q
                    && (completed_count != current_index_q);

  for (genvar s = 0; s < STATIONS; s++) begin : g_end
    assign at_end[s] = (consumed_q[s] == current_end_q[s]);
  end

  assign crossing_done = core_running && current_complete_q && (&at_end);

  // Both banks are cleared after every restart, before any crossing's own clear token.
  assign restart_clear  = core_running && (|restart_pending_q);
  assign restart_bank   = !restart_pending_q[0];
  assign crossing_clear = core_running && !(|restart_pending_q) && current_started_q && !current_cleared_q
                       && (|head_match) && !bank_busy_q[current_bank] && !matrix_held_q;

  clock_gate u_number_gate (
    .clk         (core_clk),
    .enable      (load_number || gate_open),
    .test_enable (scan_en),
    .gated_clk   (number_clk)
  );

  clock_gate u_end_gate (
    .clk         (core_clk),
    .enable      (load_end || gate_open),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge number_clk) begin
    current_number_q <= table_number[current_index_q[1:0]*XING_W +: XING_W];
  end

  for (genvar s = 0; s < STATIONS; s++) begin : g_end_load
    always_ff @(posedge end_clk) begin
      current_end_q[s] <= table_end[(current_index_q[1:0]*STATIONS+s)*RING_PTR_W +: RING_PTR_W];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || !core_running) begin
      current_index_q    <= '0;
      current_started_q  <= 1'b0;
      current_complete_q <= 1'b0;
      current_cleared_q  <= 1'b0;
      current_has_hits_q <= 1'b0;
      restart_pending_q  <= 2'b11;
      bank_busy_q        <= 2'b00;
    end else begin
      if (crossing_done) begin
        current_index_q    <= current_index_q + 1'b1;
        current_started_q  <= 1'b0;
        current_complete_q <= 1'b0;
        current_cleared_q  <= 1'b0;
        current_has_hits_q <= 1'b0;
      end else begin
        current_started_q  <= current_started_q || load_number;
        current_complete_q <= current_complete_q || load_end;
        current_cleared_q  <= current_cleared_q || crossing_clear;
        current_has_hits_q <= current_has_hits_q || crossing_clear;
      end
      if (restart_clear) begin
        restart_pending_q[restart_bank] <= 1'b0;
      end
      for (int b = 0; b < 2; b++) begin
        if (crossing_clear && (current_bank == 1'(b))) begin
          bank_busy_q[b] <= 1'b1;
        end else if (bank_decoded[b]) begin
          bank_busy_q[b] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring reads and prefetch queues
  // ---------------------------------------------------------------------------
  logic [STATIONS-1:0]    rb_read_q;
  logic [RING_ADDR_W-1:0] rb_address_q [STATIONS];
  logic [QUEUE_W-1:0]     head [STATIONS];

  for (genvar s = 0; s < STATIONS; s++) begin : g_fetch
    logic [RING_PTR_W-1:0] fetch_q;
    logic [RING_PTR_W-1:0] consumed_count_q;
    logic                  inflight_q;
    logic [1:0]            count_q;
    logic                  write_index_q;
    logic                  read_index_q;
    logic [QUEUE_W-1:0]    queue   [2];
    logic                  fetch;
    logic [1:0]            occupancy;
    logic [QUEUE_W-1:0]    word_fields;
    logic                  fetch_clk;

    // Readback owns the port in any cycle it reads this station.
    assign occupancy = count_q + 2'(inflight_q) - 2'(consume[s]);
    assign fetch     = core_running && (fetch_q != write_pointer[s]) && !rb_read_q[s] && (occupancy < 2'd2);

    assign read_enable[s]                                  = fetch || rb_read_q[s];
    assign read_address[s*RING_ADDR_W +: RING_ADDR_W]      = rb_read_q[s] ? rb_address_q[s]
                                                                          : fetch_q[RING_ADDR_W-1:0];
    assign word_fields = {read_data[s*64+LW_STATION_LO +: 2],
                          read_data[s*64+LW_ZONE_LO +: 2],
                          read_data[s*64+LW_STRIP_LO +: STRIP_W]};
    assign head[s]     = queue[read_index_q];
    assign head_match[s] = (count_q != 2'd0) && (head[s][QUEUE_W-1 -: 2] == current_slot);
    assign consume[s]    = current_cleared_q && core_running && head_match[s];

    // queue control, clocked while a word moves or the core is held
    clock_gate u_fetch_gate (
      .clk         (core_clk),
      .enable      (core_reset || !core_running || fetch || inflight_q || consume[s]),
      .test_enable (scan_en),
      .gated_clk   (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
      if (core_reset || !core_running) begin
        fetch_q          <= '0;
        consumed_count_q <= '0;
        inflight_q       <= 1'b0;
        count_q          <= 2'd0;
        write_index_q    <= 1'b0;
        read_index_q     <= 1'b0;
      end else begin
        fetch_q          <= fetch_q + RING_PTR_W'(fetch);
        consumed_count_q <= consumed_count_q + RING_PTR_W'(consume[s]);
        inflight_q       <= fetch;
        count_q          <= count_q + 2'(inflight_q) - 2'(consume[s]);
        write_index_q    <= write_index_q ^ inflight_q;
        read_index_q     <= read_index_q ^ consume[s];
      end
    end

    assign consumed_q[s] = consumed_count_q;

    for (genvar e = 0; e < 2; e++) begin : g_queue
      logic               queue_clk;
      logic [QUEUE_W-1:0] queue_q;

      clock_gate u_queue_gate (
        .clk         (core_clk),
        .enable      ((inflight_q && (write_index_q == 1'(e))) || gate_open),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
      );

      always_ff @(posedge queue_clk) begin
        queue_q <= word_fields;
      end

      assign queue[e] = queue_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Strip conversion and broadcast stage
  // ---------------------------------------------------------------------------
  logic [STATIONS-1:0]    stage_valid_q;
  logic [ROW_W-1:0]       stage_row_q     [STATIONS];
  logic [TILE_W-1:0]      stage_tile_q    [STATIONS];
  logic [COL_W-1:0]       stage_col_q     [STATIONS];
  logic [RING_ADDR_W-1:0] stage_address_q [STATIONS];
  logic [1:0]             stage_slot_q;
  logic                   stage_bank_q;
  logic                   stage_clear_q;
  logic                   stage_clk;

  clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      ((|consume) || (|stage_valid_q) || restart_clear || crossing_clear || gate_open),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_valid_q <= '0;
      stage_clear_q <= 1'b0;
    end else begin
      stage_valid_q <= consume;
      stage_clear_q <= restart_clear || crossing_clear;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_slot_q <= current_slot;
    stage_bank_q <= restart_clear ? restart_bank : current_bank;
  end

  for (genvar s = 0; s < STATIONS; s++) begin : g_convert
    logic [1:0]         zone;
    logic [STRIP_W-1:0] strip;
    logic [4:0]         block;
    logic [2:0]         row_in_zone;
    logic [1:0]         block_rest;
    logic [4:0]         group;
    logic [2:0]         tile;
    logic [1:0]         group_rest;

    // 384-strip rows are three 128-strip blocks and 48-strip tiles are three 16-strip groups.
    assign zone        = head[s][STRIP_W +: 2];
    assign strip       = head[s][STRIP_W-1:0];
    assign block       = strip[11:7];
    assign row_in_zone = 3'(block / 5'd3);
    assign block_rest  = 2'(block - 5'(row_in_zone) * 5'd3);
    assign group       = {block_rest, strip[6:4]};
    assign tile        = 3'(group / 5'd3);
    assign group_rest  = 2'(group - 5'(tile) * 5'd3);

    always_ff @(posedge stage_clk) begin
      stage_row_q[s]     <= ROW_W'(zone) * ROW_W'(ROWS_PER_ZONE) + ROW_W'(row_in_zone);
      stage_tile_q[s]    <= tile;
      stage_col_q[s]     <= {group_rest, strip[3:0]};
      stage_address_q[s] <= consumed_q[s][RING_ADDR_W-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Tile bus registers
  // ---------------------------------------------------------------------------
  logic bus_clk;

  clock_gate u_bus_gate (
    .clk         (core_clk),
    .enable      ((|stage_valid_q) || stage_clear_q || gate_open),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  // One copy per row of tiles, copy 0 for the north row (tiles 0 to 3) and
  // copy 1 for the south row (tiles 4 to 7), so that no register drives all
  // eight tile pins.
  for (genvar n = 0; n < 2; n++) begin : g_bus_copy
    logic [STATIONS*ROW_W-1:0]  row_d;
    logic [STATIONS*TILE_W-1:0] tile_d;
    logic [STATIONS*COL_W-1:0]  col_d;

    for (genvar s = 0; s < STATIONS; s++) begin : g_station
      assign row_d[s*ROW_W +: ROW_W]    = stage_row_q[s];
      assign tile_d[s*TILE_W +: TILE_W] = stage_tile_q[s];
      assign col_d[s*COL_W +: COL_W]    = stage_col_q[s];
    end

    spine_reg #(.WIDTH(STATIONS + 1), .RESET(1'b1)) u_valid_copy (
      .clk   (core_clk),
      .reset (core_reset),
      .d     ({stage_clear_q, stage_valid_q}),
      .q     ({swp_clear[n], hit_valid[n]})
    );

    spine_reg #(.WIDTH(1 + STATIONS * (ROW_W + TILE_W + COL_W))) u_hit_copy (
      .clk   (bus_clk),
      .reset (1'b0),
      .d     ({stage_bank_q, row_d, tile_d, col_d}),
      .q     ({hit_bank[n], hit_row[n], hit_tile[n], hit_col[n]})
    );
  end

  always_comb begin
    tile_busy = {TILES{stage_clear_q}};
    for (int s = 0; s < STATIONS; s++) begin
      if (stage_valid_q[s]) begin
        tile_busy[stage_tile_q[s]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Enable matrix
  // ---------------------------------------------------------------------------
  // Bit 8r+k is tile k of row r. A hit enables its own tile, the tile above
  // it when it lies in the top 15 columns and the tile below it when it lies
  // in the bottom 15. Across the ring seam, tile 7 of row r and tile 0 of row
  // r+1 are neighbours within a zone.
  logic [ROWS-1:0]        row_hot   [STATIONS];
  logic [TILES-1:0]       near      [STATIONS];
  logic [STATIONS-1:0]    seam_up;
  logic [STATIONS-1:0]    seam_down;
  logic [ENABLE_BITS-1:0] set_bits;
  logic [ENABLE_BITS-1:0] matrix_q;
  logic                   matrix_clk;
  logic                   matrix_held_q;

  for (genvar s = 0; s < STATIONS; s++) begin : g_near
    logic high_edge;
    logic low_edge;
    logic zone_first;
    logic zone_last;

    assign high_edge  = (stage_col_q[s] >= COL_W'(EDGE_HIGH_FIRST));
    assign low_edge   = (stage_col_q[s] <= COL_W'(EDGE_LOW_LAST));
    assign zone_first = (stage_row_q[s] == 5'd0) || (stage_row_q[s] == 5'd7)
                     || (stage_row_q[s] == 5'd14) || (stage_row_q[s] == 5'd21);
    assign zone_last  = (stage_row_q[s] == 5'd6) || (stage_row_q[s] == 5'd13)
                     || (stage_row_q[s] == 5'd20) || (stage_row_q[s] == 5'd27);

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign row_hot[s][r] = stage_valid_q[s] && (stage_row_q[s] == ROW_W'(r));
    end

    for (genvar k = 0; k < TILES; k++) begin : g_tile
      logic own;
      logic from_below;
      logic from_above;

      assign own        = (stage_tile_q[s] == TILE_W'(k));
      assign from_below = (k > 0) && high_edge && (stage_tile_q[s] == TILE_W'(k - 1));
      assign from_above = (k < TILES - 1) && low_edge && (stage_tile_q[s] == TILE_W'(k + 1));
      assign near[s][k] = own || from_below || from_above;
    end

    assign seam_up[s]   = high_edge && (stage_tile_q[s] == TILE_W'(TILES - 1)) && !zone_last;
    assign seam_down[s] = low_edge && (stage_tile_q[s] == TILE_W'(0)) && !zone_first;
  end

  always_comb begin
    set_bits = '0;
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < TILES; k++) begin
        for (int s = 0; s < STATIONS; s++) begin
          set_bits[r*TILES+k] = set_bits[r*TILES+k] | (row_hot[s][r] & near[s][k]);
          if (k == 0 && r > 0) begin
            set_bits[r*TILES+k] = set_bits[r*TILES+k] | (row_hot[s][r-1] & seam_up[s]);
          end
          if (k == TILES - 1 && r < ROWS - 1) begin
            set_bits[r*TILES+k] = set_bits[r*TILES+k] | (row_hot[s][r+1] & seam_down[s]);
          end
        end
      end
    end
  end

  // One matrix serves both banks: the sweep copies it when it takes the
  // crossing, and the next crossing with hits clears it only after that.
  // The clear is taken from a register one cycle after the clear token,
  // which is still a cycle before the crossing's first hit can set a bit.
  logic matrix_clear_q;

  always_ff @(posedge core_clk) begin
    matrix_clear_q <= crossing_clear;
  end

  clock_gate u_matrix_gate (
    .clk         (core_clk),
    .enable      (matrix_clear_q || (|stage_valid_q) || gate_open),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    if (matrix_clear_q) begin
      matrix_q <= '0;
    end else begin
      matrix_q <= matrix_q | set_bits;
    end
  end

  // ---------------------------------------------------------------------------
  // Replayed crossings waiting for the sweep
  // ---------------------------------------------------------------------------
  logic [XING_SLOTS-1:0] ready_valid_q;
  logic [XING_W-1:0]     ready_number_q [XING_SLOTS];
  logic [XING_SLOTS-1:0] ready_hits_q;
  logic                  ready_pop;
  logic                  ready_clk;
  logic [XING_SLOTS-1:0] kept_valid;
  logic [XING_W-1:0]     kept_number [XING_SLOTS];
  logic [XING_SLOTS-1:0] kept_hits;

  assign ready_pop = xing_taken && ready_valid_q[0];

  always_comb begin
    for (int j = 0; j < XING_SLOTS; j++) begin
      if (ready_pop) begin
        kept_valid[j]  = (j < XING_SLOTS - 1) ? ready_valid_q[(j+1) % XING_SLOTS] : 1'b0;
        kept_number[j] = ready_number_q[(j+1) % XING_SLOTS];
        kept_hits[j]   = ready_hits_q[(j+1) % XING_SLOTS];
      end else begin
        kept_valid[j]  = ready_valid_q[j];
        kept_number[j] = ready_number_q[j];
        kept_hits[j]   = ready_hits_q[j];
      end
    end
  end

  clock_gate u_ready_gate (
    .clk         (core_clk),
    .enable      (crossing_done || ready_pop || gate_open),
    .test_enable (scan_en),
    .gated_clk   (ready_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset || !core_running) begin
      ready_valid_q <= '0;
    end else begin
      for (int j = 0; j < XING_SLOTS; j++) begin
        ready_valid_q[j] <= kept_valid[j] || (crossing_done && (j == 0 || kept_valid[(j+XING_SLOTS-1) % XING_SLOTS]));
      end
    end
  end

  // At most four admitted crossings are unreleased, so a replayed crossing always finds a free entry.
  always_ff @(posedge ready_clk) begin
    for (int j = 0; j < XING_SLOTS; j++) begin
      if (crossing_done && !kept_valid[j] && (j == 0 || kept_valid[(j+XING_SLOTS-1) % XING_SLOTS])) begin
        ready_number_q[j] <= current_number_q;
        ready_hits_q[j]   <= current_has_hits_q;
      end else begin
        ready_number_q[j] <= kept_number[j];
        ready_hits_q[j]   <= kept_hits[j];
      end
    end
  end

  // The matrix holds a crossing with hits from its clear token until the sweep takes it.
  always_ff @(posedge core_clk) begin
    if (core_reset || !core_running) begin
      matrix_held_q <= 1'b0;
    end else if (crossing_clear) begin
      matrix_held_q <= 1'b1;
    end else if (ready_pop && ready_hits_q[0]) begin
      matrix_held_q <= 1'b0;
    end
  end

  assign xing_ready    = ready_valid_q[0];
  assign xing_number   = ready_number_q[0];
  assign xing_has_hits = ready_hits_q[0];
  assign xing_enable   = ready_hits_q[0] ? matrix_q : '0;

  // ---------------------------------------------------------------------------
  // Key table
  // ---------------------------------------------------------------------------
  // Each entry, and in entry 0 the start pointer, sits behind one gate at the
  // clock root. Its enable is the product of a slot select and an entry
  // select, both registered with the consume a cycle ahead of the write.
  logic [KEY_W-1:0]       key           [XING_SLOTS][STATIONS][KEY_ENTRIES];
  logic [3:0]             key_count_q   [XING_SLOTS][STATIONS];
  logic [RING_ADDR_W-1:0] key_start     [XING_SLOTS][STATIONS];
  logic [XING_SLOTS-1:0]  slot_open_q;
  logic [XING_SLOTS-1:0]  slot_written;
  logic [XING_SLOTS-1:0]  slot_clearing;
  logic [XING_SLOTS-1:0]  write_slot_q;
  logic [KEY_ENTRIES-1:0] write_entry_q [STATIONS];
  logic [3:0]             write_index   [STATIONS];

  // Count clocks run only for a write, a clear or a reset of the slot, so a
  // cycle of the count clock without a write to the slot clears its counts.
  always_ff @(posedge core_clk) begin
    for (int j = 0; j < XING_SLOTS; j++) begin
      slot_open_q[j] <= core_reset || ((current_slot == 2'(j)) && ((|consume) || crossing_clear));
    end
  end

  for (genvar j = 0; j < XING_SLOTS; j++) begin : g_slot_state
    assign slot_written[j]  = (stage_slot_q == 2'(j)) && (|stage_valid_q);
    assign slot_clearing[j] = slot_open_q[j] && !slot_written[j];
  end

  // Entry a consumed hit will take: its slot's count after this cycle's
  // write or clear.
  for (genvar s = 0; s < STATIONS; s++) begin : g_write_index
    logic same_slot_write;

    assign same_slot_write = stage_valid_q[s] && (stage_slot_q == current_slot);
    assign write_index[s]  = slot_clearing[current_slot] ? 4'd0
                           : key_count_q[current_slot][s] + 4'(same_slot_write);
  end

  // Slot and entry selects
  // They load with the stage registers, whose clock also runs in the cycle
  // after every consume, so an entry select falls back to 0 after its write.
  always_ff @(posedge stage_clk) begin
    for (int j = 0; j < XING_SLOTS; j++) begin
      write_slot_q[j] <= core_reset || (current_slot == 2'(j));
    end
    for (int s = 0; s < STATIONS; s++) begin
      if (core_reset) begin
        write_entry_q[s] <= '1;
      end else if (consume[s]) begin
        write_entry_q[s] <= KEY_ENTRIES'(1) << write_index[s];
      end else begin
        write_entry_q[s] <= '0;
      end
    end
  end

  for (genvar j = 0; j < XING_SLOTS; j++) begin : g_key_slot
    logic count_clk;

    clock_gate u_count_gate (
      .clk         (core_clk),
      .enable      (slot_open_q[j]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    for (genvar s = 0; s < STATIONS; s++) begin : g_key_station
      logic       key_write;
      logic [3:0] count_q;

      assign key_write = stage_valid_q[s] && (stage_slot_q == 2'(j));

      always_ff @(posedge count_clk) begin
        if (core_reset || slot_clearing[j]) begin
          count_q <= 4'd0;
        end else if (key_write) begin
          count_q <= count_q + 4'd1;
        end
      end

      assign key_count_q[j][s] = count_q;

      for (genvar i = 0; i < KEY_ENTRIES; i++) begin : g_key_entry
        logic             entry_clk;
        logic [KEY_W-1:0] key_q;

        clock_gate u_entry_gate (
          .clk         (core_clk),
          .enable      (write_slot_q[j] && write_entry_q[s][i]),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          key_q <= {stage_row_q[s], stage_tile_q[s], stage_col_q[s]};
        end

        assign key[j][s][i] = key_q;

        if (i == 0) begin : g_start
          logic [RING_ADDR_W-1:0] start_q;

          always_ff @(posedge entry_clk) begin
            start_q <= stage_address_q[s];
          end

          assign key_start[j][s] = start_q;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readback lookup and read
  // ---------------------------------------------------------------------------
  logic [STATIONS-1:0]   rb_pending_q;
  logic                  rb_clk;
  logic [XING_SLOTS-1:0] lookup_slot;

  // The readback names its crossing's slot from the cycle before the first
  // request, so a registered one-hot copy selects the key table, away from
  // the wires that bring the keys. Each station's lookup has a copy of its
  // own, kept apart in its own instance: one copy for all four stations
  // drove 78 loads through a 162 ps wire in the routed top.
  always_comb begin
    for (int j = 0; j < XING_SLOTS; j++) begin
      lookup_slot[j] = (rb_slot == 2'(j));
    end
  end

  for (genvar s = 0; s < STATIONS; s++) begin : g_lookup
    logic [XING_SLOTS-1:0]  lookup_slot_q;
    logic [KEY_W-1:0]       wanted;
    logic [KEY_W-1:0]       entry [KEY_ENTRIES];
    logic [3:0]             count;
    logic [RING_ADDR_W-1:0] start;
    logic [KEY_ENTRIES-1:0] match;
    logic [3:0]             first;
    logic                   found;
    logic                   address_clk;
    logic [RING_ADDR_W-1:0] address_q;

    spine_reg #(.WIDTH(XING_SLOTS)) u_slot_copy (
      .clk   (core_clk),
      .reset (core_reset),
      .d     (lookup_slot),
      .q     (lookup_slot_q)
    );

    assign wanted = {rb_row[s*ROW_W +: ROW_W], rb_tile[s*TILE_W +: TILE_W], rb_col[s*COL_W +: COL_W]};

    always_comb begin
      count = '0;
      start = '0;
      for (int i = 0; i < KEY_ENTRIES; i++) begin
        entry[i] = '0;
      end
      for (int j = 0; j < XING_SLOTS; j++) begin
        count = count | ({4{lookup_slot_q[j]}} & key_count_q[j][s]);
        start = start | ({RING_ADDR_W{lookup_slot_q[j]}} & key_start[j][s]);
        for (int i = 0; i < KEY_ENTRIES; i++) begin
          entry[i] = entry[i] | ({KEY_W{lookup_slot_q[j]}} & key[j][s][i]);
        end
      end
    end

    always_comb begin
      for (int i = 0; i < KEY_ENTRIES; i++) begin
        match[i] = (4'(i) < count) && (entry[i] == wanted);
      end
    end

    // The first entry in arrival order represents a strip that holds two hits.
    always_comb begin
      first = 4'd0;
      for (int i = KEY_ENTRIES - 1; i >= 0; i--) begin
        if (match[i]) begin
          first = 4'(i);
        end
      end
    end

    assign found = rb_request[s] && (|match);

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        rb_read_q[s] <= 1'b0;
      end else begin
        rb_read_q[s] <= found;
      end
    end

    // Opened by the request flop, not by the match, so the enable comes
    // straight from a register. A request without a match loads an address
    // that rb_read_q never uses.
    clock_gate u_address_gate (
      .clk         (core_clk),
      .enable      (rb_request[s]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address_q <= start + RING_ADDR_W'(first);
    end

    assign rb_address_q[s] = address_q;
  end

  clock_gate u_rb_gate (
    .clk         (core_clk),
    .enable      ((|rb_pending_q) || gate_open),
    .test_enable (scan_en),
    .gated_clk   (rb_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rb_pending_q <= '0;
      rb_found     <= '0;
    end else begin
      rb_pending_q <= rb_read_q;
      rb_found     <= rb_pending_q;
    end
  end

  // Only the bend, theta and fine phi fields of a read-back word are kept,
  // since the features use no other field. The rest of the word reads 0.
  localparam int FIELDS_W = LW_BEND_HI - LW_FINE_LO + 1;

  for (genvar s = 0; s < STATIONS; s++) begin : g_rb_word
    logic [FIELDS_W-1:0] fields_q;

    always_ff @(posedge rb_clk) begin
      if (rb_pending_q[s]) begin
        fields_q <= read_data[s*64+LW_FINE_LO +: FIELDS_W];
      end
    end

    assign rb_word[s*64 +: 64] = {(63-LW_BEND_HI)'(0), fields_q, LW_FINE_LO'(0)};
  end

endmodule
