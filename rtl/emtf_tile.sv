// -----------------------------------------------------------------------------
// emtf_tile.sv : pattern tile for 48 key strips of a row
// -----------------------------------------------------------------------------
module emtf_tile
  import emtf_pkg::*;
#(
  parameter int PATTERNS = NUM_PATTERNS
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic [TILE_W-1:0]            tile_id,

  input  logic [STATIONS-1:0]          hit_valid,
  input  logic [STATIONS*ROW_W-1:0]    hit_row,
  input  logic [STATIONS*TILE_W-1:0]   hit_tile,
  input  logic [STATIONS*COL_W-1:0]    hit_col,
  input  logic                         hit_bank,

  input  logic                         swp_valid,
  input  logic [ROW_W-1:0]             swp_row,
  input  logic                         swp_bank,
  input  logic                         swp_enable,
  input  logic                         swp_zone_end,
  input  logic                         swp_start,
  input  logic                         swp_clear,

  input  logic                         cfg_valid,
  input  logic [7:0]                   cfg_addr,
  input  logic [15:0]                  cfg_data,

  output logic                         cand_valid,
  output logic [CAND_W-1:0]            cand_data,

  input  logic [HALO_BITS-1:0]         halo_lo_in,
  input  logic                         halo_lo_in_valid,
  input  logic [HALO_BITS-1:0]         halo_hi_in,
  input  logic                         halo_hi_in_valid,
  output logic [HALO_BITS-1:0]         halo_lo_out,
  output logic                         halo_lo_out_valid,
  output logic [HALO_BITS-1:0]         halo_hi_out,
  output logic                         halo_hi_out_valid,

  input  logic                         scan_en,
  // Scan chains are stitched after synthesis, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]       scan_out
);

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  logic                 reset;
  logic [TILE_W-1:0]    tile_index;
  logic [STATIONS-1:0]  hit_valid_pin;
  logic [ROW_W-1:0]     hit_row_pin  [STATIONS];
  logic [TILE_W-1:0]    hit_tile_pin [STATIONS];
  logic [COL_W-1:0]     hit_col_pin  [STATIONS];
  logic                 hit_bank_pin;
  logic                 swp_valid_pin;
  logic [ROW_W-1:0]     swp_row_pin;
  logic                 swp_bank_pin;
  logic                 swp_enable_pin;
  logic                 swp_zone_end_pin;
  logic                 swp_start_pin;
  logic                 swp_clear_pin;
  logic                 cfg_valid_pin;
  logic [7:0]           cfg_addr_pin;
  logic [15:0]          cfg_data_pin;

  always_ff @(posedge core_clk) begin
    reset <= !core_rst_n;
  end

  // Static index, taken during reset
  logic index_pin_clk;

  clock_gate u_index_pin_gate (
    .clk         (core_clk),
    .enable      (reset),
    .test_enable (scan_en),
    .gated_clk   (index_pin_clk)
  );

  always_ff @(posedge index_pin_clk) begin
    tile_index <= tile_id;
  end

  // Valid pins
  // They load while a valid is presented or still held, which leaves them
  // unclocked between transfers.
  logic valid_clk;
  logic valid_seen;

  assign valid_seen = (|hit_valid)
                    | swp_valid
                    | swp_zone_end
                    | swp_start
                    | swp_clear
                    | cfg_valid
                    | (|hit_valid_pin)
                    | swp_valid_pin
                    | swp_zone_end_pin
                    | swp_start_pin
                    | swp_clear_pin
                    | cfg_valid_pin;

  clock_gate u_valid_pin_gate (
    .clk         (core_clk),
    .enable      (valid_seen | reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    hit_valid_pin    <= hit_valid;
    swp_valid_pin    <= swp_valid;
    swp_enable_pin   <= swp_enable;
    swp_zone_end_pin <= swp_zone_end;
    swp_start_pin    <= swp_start;
    swp_clear_pin    <= swp_clear;
    cfg_valid_pin    <= cfg_valid;
  end

  // Hit payload
  // Row and column are taken only with a hit for this tile, so the broadcast
  // of other tiles' hits leaves them still. The tile field and the bank are
  // taken with every hit and clear, since they decide the store.
  logic                hit_clk;
  logic                own_hit_clk;
  logic [STATIONS-1:0] own_hit;

  always_comb begin
    for (int s = 0; s < STATIONS; s++) begin
      own_hit[s] = hit_valid[s] & (hit_tile[TILE_W*s +: TILE_W] == tile_index);
    end
  end

  clock_gate u_hit_pin_gate (
    .clk         (core_clk),
    .enable      ((|hit_valid) | swp_clear | reset),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    for (int s = 0; s < STATIONS; s++) begin
      hit_tile_pin[s] <= hit_tile[TILE_W*s +: TILE_W];
    end
    hit_bank_pin <= hit_bank;
  end

  clock_gate u_own_hit_gate (
    .clk         (core_clk),
    .enable      ((|own_hit) | reset),
    .test_enable (scan_en),
    .gated_clk   (own_hit_clk)
  );

  always_ff @(posedge own_hit_clk) begin
    for (int s = 0; s < STATIONS; s++) begin
      hit_row_pin[s] <= hit_row[ROW_W*s +: ROW_W];
      hit_col_pin[s] <= hit_col[COL_W*s +: COL_W];
    end
  end

  // Row token payload
  logic token_clk;

  clock_gate u_token_pin_gate (
    .clk         (core_clk),
    .enable      ((swp_valid & swp_enable) | swp_zone_end | swp_start | reset),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    swp_row_pin  <= swp_row;
    swp_bank_pin <= swp_bank;
  end

  // Configuration payload
  logic cfg_clk;

  clock_gate u_cfg_pin_gate (
    .clk         (core_clk),
    .enable      (cfg_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr_pin <= cfg_addr;
    cfg_data_pin <= cfg_data;
  end

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Control pipe
  // ---------------------------------------------------------------------------
  // Indices are the cycle after the token was at the pins. This pipe runs
  // whenever the tile clock does, so bubbles, zone ends and halo validity
  // advance while every data stage is gated.
  logic [5:1] active;
  logic [9:6] work;
  logic [9:1] zone_end;
  logic       start;
  logic [1:0] zone        [9:1];
  logic [2:0] row_in_zone [9:1];
  logic       bank_2;
  logic       has_hits_5;

  assign active[1]   = swp_valid_pin & swp_enable_pin & !reset;
  assign zone_end[1] = swp_zone_end_pin & !reset;
  assign start       = swp_start_pin & !reset;

  always_comb begin
    zone[1]        = swp_row_pin >= 5'(3 * ROWS_PER_ZONE) ? 2'd3
                   : swp_row_pin >= 5'(2 * ROWS_PER_ZONE) ? 2'd2
                   : swp_row_pin >= 5'(ROWS_PER_ZONE)     ? 2'd1
                   : 2'd0;
    row_in_zone[1] = 3'(swp_row_pin - 5'(ROWS_PER_ZONE) * 5'(zone[1]));
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      active[5:2]   <= '0;
      work          <= '0;
      zone_end[9:2] <= '0;
    end else begin
      active[5:2]   <= active[4:1];
      work          <= {work[8:6], active[5] & has_hits_5};
      zone_end[9:2] <= zone_end[8:1];
    end
  end

  // Row index stages
  // The zone, row and bank of a token are read only at stages that hold a
  // token, so these stages shift only while some token is in flight.
  logic index_clk;

  clock_gate u_index_gate (
    .clk         (core_clk),
    .enable      ((|active) | (|work[8:6]) | (|zone_end[8:1]) | reset),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    bank_2 <= swp_bank_pin;
    for (int n = 2; n <= 9; n++) begin
      zone[n]        <= zone[n-1];
      row_in_zone[n] <= row_in_zone[n-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic [COLUMNS-1:0] mask [STATIONS];
  logic [QUAL_W-1:0]  threshold;

  tile_cfg u_cfg (
    .clk          (core_clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .tile_id      (tile_index),
    .cfg_valid    (cfg_valid_pin),
    .cfg_addr     (cfg_addr_pin),
    .cfg_data     (cfg_data_pin),
    .decode_start (start),
    .decode_zone  (zone[1]),
    .active       (active),
    .mask         (mask),
    .threshold    (threshold)
  );

  // ---------------------------------------------------------------------------
  // Hit slots and row decode
  // ---------------------------------------------------------------------------
  logic [3:0]         slot_count [2][STATIONS];
  logic [ROW_W-1:0]   slot_row   [2][STATIONS][SLOTS];
  logic [COL_W-1:0]   slot_col   [2][STATIONS][SLOTS];
  logic [COLUMNS-1:0] bitmap     [STATIONS];

  hit_store u_hit_store (
    .clk         (core_clk),
    .reset       (reset),
    .test_enable (scan_en),
    .tile_id     (tile_index),
    .hit_valid   (hit_valid_pin),
    .hit_row     (hit_row_pin),
    .hit_tile    (hit_tile_pin),
    .hit_col     (hit_col_pin),
    .hit_bank    (hit_bank_pin),
    .clear       (swp_clear_pin),
    .slot_count  (slot_count),
    .slot_row    (slot_row),
    .slot_col    (slot_col)
  );

  row_decode u_row_decode (
    .clk         (core_clk),
    .reset       (reset),
    .test_enable (scan_en),
    .match_load  (active[1]),
    .bitmap_load (active[2]),
    .row         (swp_row_pin),
    .match_bank  (swp_bank_pin),
    .bitmap_bank (bank_2),
    .slot_count  (slot_count),
    .slot_row    (slot_row),
    .slot_col    (slot_col),
    .mask        (mask),
    .bitmap      (bitmap)
  );

  // ---------------------------------------------------------------------------
  // Halo exchange
  // ---------------------------------------------------------------------------
  logic [EXT_COLUMNS-1:0] extended [STATIONS];

  halo_xchg u_halo (
    .clk               (core_clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .first_tile        (tile_index == '0),
    .last_tile         (tile_index == '1),
    .active_2          (active[2]),
    .active_3          (active[3]),
    .active_4          (active[4]),
    .zone_first_4      (row_in_zone[4] == 3'd0),
    .zone_last_5       (row_in_zone[5] == 3'(ROWS_PER_ZONE - 1)),
    .bitmap            (bitmap),
    .halo_lo_in        (halo_lo_in),
    .halo_lo_in_valid  (halo_lo_in_valid),
    .halo_hi_in        (halo_hi_in),
    .halo_hi_in_valid  (halo_hi_in_valid),
    .halo_lo_out       (halo_lo_out),
    .halo_lo_out_valid (halo_lo_out_valid),
    .halo_hi_out       (halo_hi_out),
    .halo_hi_out_valid (halo_hi_out_valid),
    .extended          (extended),
    .has_hits          (has_hits_5)
  );

  // ---------------------------------------------------------------------------
  // Match, rank and suppression
  // ---------------------------------------------------------------------------
  logic [EXT_COLUMNS-1:0] window_or [WINDOW_STATIONS][(PATTERNS+1)/2];
  logic [QUAL_W-1:0]      quality   [COLUMNS];
  logic [COLUMNS-1:0]     valid;
  logic [PATT_W-1:0]      pattern   [COLUMNS];
  logic [COLUMNS-1:0]     key_hit;

  pattern_match #(
    .PATTERNS (PATTERNS)
  ) u_match (
    .extended  (extended),
    .window_or (window_or)
  );

  rank #(
    .PATTERNS (PATTERNS)
  ) u_rank (
    .clk         (core_clk),
    .reset       (reset),
    .test_enable (scan_en),
    .load        (active[5] & has_hits_5),
    .extended    (extended),
    .window_or   (window_or),
    .threshold   (threshold),
    .quality     (quality),
    .valid       (valid),
    .pattern     (pattern),
    .key_hit     (key_hit)
  );

  logic [QUAL_W-1:0]    pair_quality [COLUMNS/2];
  logic [COL_W-1:0]     pair_column  [COLUMNS/2];
  logic [PATT_W-1:0]    pair_pattern [COLUMNS/2];
  logic [COLUMNS/2-1:0] pair_key_hit;

  nms u_nms (
    .clk           (core_clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .load          (work[6]),
    .quality       (quality),
    .valid         (valid),
    .pattern       (pattern),
    .key_hit       (key_hit),
    .pair_quality  (pair_quality),
    .pair_column   (pair_column),
    .pair_pattern  (pair_pattern),
    .pair_key_hit  (pair_key_hit)
  );

  // ---------------------------------------------------------------------------
  // Row and zone selection
  // ---------------------------------------------------------------------------
  logic [QUAL_W-1:0] best_quality  [2][4];
  logic [COL_W-1:0]  best_column   [2][4];
  logic [PATT_W-1:0] best_pattern  [2][4];
  logic [4*6-1:0]    best_stations [2][4];

  row_best #(
    .PATTERNS (PATTERNS)
  ) u_row_best (
    .clk           (core_clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .strips_load   (active[5] & has_hits_5),
    .pair_load     (work[6]),
    .group_load    (work[7]),
    .merge_load    (work[8]),
    .extended      (extended),
    .pair_quality  (pair_quality),
    .pair_column   (pair_column),
    .pair_pattern  (pair_pattern),
    .pair_key_hit  (pair_key_hit),
    .best_quality  (best_quality),
    .best_column   (best_column),
    .best_pattern  (best_pattern),
    .best_stations (best_stations)
  );

  zone_best u_zone_best (
    .clk           (core_clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .tile_id       (tile_index),
    .merge         (work[9]),
    .zone_end      (zone_end[9]),
    .zone          (zone[9]),
    .row_in_zone   (row_in_zone[9]),
    .best_quality  (best_quality),
    .best_column   (best_column),
    .best_pattern  (best_pattern),
    .best_stations (best_stations),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data)
  );

endmodule
