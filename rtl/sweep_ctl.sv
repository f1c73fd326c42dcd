// -----------------------------------------------------------------------------
// sweep_ctl.sv : sweep scheduling, row tokens and tile root enables
// -----------------------------------------------------------------------------
module sweep_ctl
  import emtf_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   core_flush,
  input  logic                   scan_en,

  input  logic                   xing_ready,
  input  logic [XING_W-1:0]      xing_number,
  input  logic                   xing_has_hits,
  input  logic [ENABLE_BITS-1:0] xing_enable,
  output logic                   xing_taken,
  output logic [1:0]             bank_decoded,

  input  logic [TILES-1:0]       tile_busy,
  input  logic [TILES-1:0]       cfg_busy,
  output logic [TILES-1:0]       tile_clock_enable,

  output logic [1:0]             swp_valid,
  output logic [1:0][ROW_W-1:0]  swp_row,
  output logic [1:0]             swp_bank,
  output logic [TILES-1:0]       swp_enable,
  output logic [1:0]             swp_zone_end,
  output logic [1:0]             swp_start,

  output logic                   descriptor_valid,
  output logic [XING_W-1:0]      descriptor_number,
  output logic [ZONES-1:0]       descriptor_zones,
  output logic                   zone_mark,
  output logic                   take_valid,
  output logic                   take_hits,
  input  logic [1:0]             retire
);

  localparam int SPACE_W  = $clog2(SWEEP_SPACING);
  localparam int DECODE_W = $clog2(TILE_DECODE_DEPTH + 1);
  localparam int DRAIN_W  = $clog2(TILE_DRAIN + 1);

  logic clear;

  assign clear = core_reset | core_flush;

  // ---------------------------------------------------------------------------
  // Take decision
  // ---------------------------------------------------------------------------
  logic               ready;
  logic               start;
  logic               skip;
  logic               take;
  logic               spacing_done;
  logic [SPACE_W-1:0] spacing;
  logic [1:0]         backlog;

  assign ready        = xing_ready & ~xing_taken & ~clear;
  assign spacing_done = (spacing == SPACE_W'(SWEEP_SPACING - 1));
  assign start        = ready & xing_has_hits & spacing_done & (backlog < 2'(BACKEND_DEPTH));
  assign skip         = ready & ~xing_has_hits;
  assign take         = start | skip;

  // ---------------------------------------------------------------------------
  // Crossing copy
  // ---------------------------------------------------------------------------
  logic                 copy_clk;
  logic [TILES-1:0]     enable_matrix [ROWS];
  logic                 bank;

  assign bank = descriptor_number[0];

  clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (start | clear),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // Read only while a sweep is active, and a flushed sweep sends bubbles.
  always_ff @(posedge copy_clk) begin
    for (int z = 0; z < ZONES; z++) begin
      descriptor_zones[z] <= |xing_enable[z*ROWS_PER_ZONE*TILES +: ROWS_PER_ZONE*TILES];
    end
    descriptor_number <= xing_number;
    for (int r = 0; r < ROWS; r++) begin
      enable_matrix[r] <= xing_enable[r*TILES +: TILES];
    end
  end

  // ---------------------------------------------------------------------------
  // Row position
  // ---------------------------------------------------------------------------
  // The position survives core_flush: a sweep cut by a flush runs on as
  // bubbles to the end of its zone and sends that zone end, so that every tile
  // empties its zone registers. The candidates of that zone end are not taken.
  logic             sweep_clk;
  logic             token_live;
  logic             active;
  logic             drain;
  logic             draining;
  logic [ROW_W-1:0] row;
  logic [2:0]       row_in_zone;
  logic [1:0]       zone;
  logic             zone_last;
  logic             stop;

  assign draining  = drain | core_flush;
  assign zone_last = (row_in_zone == 3'(ROWS_PER_ZONE - 1));
  assign stop      = (row == ROW_W'(ROWS - 1)) | (draining & zone_last);

  clock_gate u_sweep_gate (
    .clk         (core_clk),
    .enable      (take | active | token_live | core_reset),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (core_reset) begin
      active      <= 1'b0;
      drain       <= 1'b0;
      row         <= '0;
      row_in_zone <= '0;
      zone        <= '0;
    end else if (start) begin
      active      <= 1'b1;
      drain       <= 1'b0;
      row         <= ROW_W'(1);
      row_in_zone <= 3'd1;
      zone        <= '0;
    end else if (active & stop) begin
      active      <= 1'b0;
      drain       <= 1'b0;
      row         <= '0;
      row_in_zone <= '0;
      zone        <= '0;
    end else if (active) begin
      drain       <= draining;
      row         <= row + 1'b1;
      row_in_zone <= zone_last ? 3'd0 : row_in_zone + 1'b1;
      zone        <= zone_last ? zone + 1'b1 : zone;
    end
  end

  // ---------------------------------------------------------------------------
  // Row tokens
  // ---------------------------------------------------------------------------
  logic             next_valid;
  logic [ROW_W-1:0] next_row;
  logic             next_bank;
  logic [TILES-1:0] next_enable;
  logic             next_zone_end;
  logic             next_start;
  logic             next_mark;

  always_comb begin
    next_row      = '0;
    next_bank     = 1'b0;
    next_enable   = '0;
    next_zone_end = 1'b0;
    next_start    = 1'b0;
    next_mark     = 1'b0;
    if (start) begin
      next_bank   = xing_number[0];
      next_enable = xing_enable[TILES-1:0];
      next_start  = 1'b1;
    end else if (active) begin
      next_row      = row;
      next_bank     = bank;
      next_enable   = draining ? '0 : enable_matrix[row];
      next_zone_end = zone_last & (draining | descriptor_zones[zone]);
      next_mark     = zone_last & ~draining & descriptor_zones[zone];
    end
    next_valid = |next_enable;
  end

  always_ff @(posedge sweep_clk) begin
    if (core_reset) begin
      token_live       <= 1'b0;
      swp_enable       <= '0;
      zone_mark        <= 1'b0;
      descriptor_valid <= 1'b0;
      xing_taken       <= 1'b0;
      take_valid       <= 1'b0;
      take_hits        <= 1'b0;
    end else begin
      token_live       <= take | active;
      swp_enable       <= next_enable;
      zone_mark        <= next_mark;
      descriptor_valid <= start;
      xing_taken       <= take;
      take_valid       <= take;
      take_hits        <= start;
    end
  end

  // One copy of the shared token fields per row of tiles, copy 0 for the
  // north row (tiles 0 to 3) and copy 1 for the south row (tiles 4 to 7).
  for (genvar n = 0; n < 2; n++) begin : g_token_copy
    spine_reg #(.WIDTH(ROW_W + 4), .RESET(1'b1)) u_token_copy (
      .clk   (sweep_clk),
      .reset (core_reset),
      .d     ({next_valid, next_row, next_bank, next_zone_end, next_start}),
      .q     ({swp_valid[n], swp_row[n], swp_bank[n], swp_zone_end[n], swp_start[n]})
    );
  end

  // ---------------------------------------------------------------------------
  // Sweep spacing
  // ---------------------------------------------------------------------------
  // Kept through core_flush, so that the zone end of a drained sweep stays at
  // least seven cycles ahead of the next sweep's first zone end.
  logic space_clk;

  clock_gate u_space_gate (
    .clk         (core_clk),
    .enable      (start | ~spacing_done | core_reset),
    .test_enable (scan_en),
    .gated_clk   (space_clk)
  );

  always_ff @(posedge space_clk) begin
    if (core_reset) begin
      spacing <= SPACE_W'(SWEEP_SPACING - 1);
    end else if (start) begin
      spacing <= '0;
    end else begin
      spacing <= spacing + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Back-end backlog
  // ---------------------------------------------------------------------------
  logic backlog_clk;

  clock_gate u_backlog_gate (
    .clk         (core_clk),
    .enable      (start | (|retire) | clear),
    .test_enable (scan_en),
    .gated_clk   (backlog_clk)
  );

  always_ff @(posedge backlog_clk) begin
    if (clear) begin
      backlog <= '0;
    end else begin
      backlog <= backlog + 2'(start) - 2'(retire[0]) - 2'(retire[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Bank decoded
  // ---------------------------------------------------------------------------
  // Row 27 reaches the tile pins one cycle after it is formed here, and the
  // bank is last read TILE_DECODE_DEPTH cycles after that.
  logic                decode_clk;
  logic                decode_load;
  logic                decode_pending;
  logic [DECODE_W-1:0] decode_count;
  logic                decode_bank;

  assign decode_load = active & ~draining & (row == ROW_W'(ROWS - 1));

  clock_gate u_decode_gate (
    .clk         (core_clk),
    .enable      (decode_load | decode_pending | (|bank_decoded) | clear),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (clear) begin
      decode_pending <= 1'b0;
      decode_count   <= '0;
      decode_bank    <= 1'b0;
      bank_decoded   <= '0;
    end else begin
      bank_decoded <= '0;
      if (decode_load) begin
        decode_pending <= 1'b1;
        decode_count   <= DECODE_W'(TILE_DECODE_DEPTH - 1);
        decode_bank    <= bank;
      end else if (decode_pending & (decode_count == '0)) begin
        decode_pending            <= 1'b0;
        bank_decoded[decode_bank] <= 1'b1;
      end else if (decode_pending) begin
        decode_count <= decode_count - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tile root enables
  // ---------------------------------------------------------------------------
  // A token formed here is at the tile pins in the next cycle, together with
  // the enable, and the enable then stays high for the token's drain.
  //
  // A zone-end token opens a tile only if the tile has an enabled row in that
  // zone, because only then can its zone registers hold candidates. A zone
  // end of a drained sweep opens every tile, since the flush may have changed
  // the matrix copy. A sweep-start token opens a tile only if it took a
  // configuration word since the last sweep start it saw, because the start
  // only copies the pending masks and thresholds. A word at the pins in the
  // cycle of the start is not in that copy, so it keeps the flag set.
  logic               root_clk;
  logic [TILES-1:0]   token_open;
  logic [TILES-1:0]   write_open;
  logic [TILES-1:0]   first_zone_rows;
  logic [TILES-1:0]   next_zone_rows;
  logic [TILES-1:0]   zone_rows_q;
  logic [TILES-1:0]   config_new_q;
  logic [DRAIN_W-1:0] hold [TILES];
  logic [TILES-1:0]   holding;

  // Tiles with an enabled row in the sweep's current zone, loaded as the
  // sweep enters each zone, so that no matrix read lies on the root enables.
  always_comb begin
    first_zone_rows = '0;
    next_zone_rows  = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (r < ROWS_PER_ZONE) begin
        first_zone_rows = first_zone_rows | xing_enable[r*TILES +: TILES];
      end
      if (3'(zone) + 3'd1 == 3'(r / ROWS_PER_ZONE)) begin
        next_zone_rows = next_zone_rows | enable_matrix[r];
      end
    end
  end

  always_ff @(posedge sweep_clk) begin
    if (core_reset) begin
      zone_rows_q <= '0;
    end else if (start) begin
      zone_rows_q <= first_zone_rows;
    end else if (active & zone_last) begin
      zone_rows_q <= next_zone_rows;
    end
  end

  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      token_open[k] = next_enable[k]
                    | (next_zone_end & (draining | zone_rows_q[k]))
                    | (next_start & config_new_q[k]);
      write_open[k] = tile_busy[k] | cfg_busy[k];
      holding[k]    = (hold[k] != '0);
    end
  end

  clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      ((|token_open) | (|write_open) | (|holding) | (|tile_clock_enable) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk) begin
    for (int k = 0; k < TILES; k++) begin
      if (core_reset) begin
        hold[k]              <= DRAIN_W'(TILE_DRAIN);
        tile_clock_enable[k] <= 1'b1;
        config_new_q[k]      <= 1'b0;
      end else begin
        config_new_q[k] <= cfg_busy[k] | (config_new_q[k] & ~next_start);
        if (token_open[k]) begin
          hold[k] <= DRAIN_W'(TILE_DRAIN);
        end else if (write_open[k] & (hold[k] <= DRAIN_W'(TILE_WRITE_DRAIN))) begin
          hold[k] <= DRAIN_W'(TILE_WRITE_DRAIN);
        end else if (holding[k]) begin
          hold[k] <= hold[k] - 1'b1;
        end
        tile_clock_enable[k] <= token_open[k] | write_open[k] | holding[k];
      end
    end
  end

endmodule
