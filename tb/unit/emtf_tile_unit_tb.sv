// -----------------------------------------------------------------------------
// emtf_tile_unit_tb.sv : eight-tile ring against an untimed reference
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module emtf_tile_unit_tb
  import emtf_pkg::*;
#(
  parameter int PATTERNS = NUM_PATTERNS
);

  localparam int CYCLES    = 14000;
  localparam int RESET_END = 6;
  localparam int FIRST     = 12;

  // ---------------------------------------------------------------------------
  // Program and expectation
  // ---------------------------------------------------------------------------
  bit [3:0]        program_hit_valid [CYCLES];
  bit [4:0]        program_hit_row   [CYCLES][4];
  bit [2:0]        program_hit_tile  [CYCLES][4];
  bit [5:0]        program_hit_col   [CYCLES][4];
  bit              program_hit_bank  [CYCLES];
  bit              program_clear     [CYCLES];
  bit              program_valid     [CYCLES];
  bit [4:0]        program_row       [CYCLES];
  bit              program_bank      [CYCLES];
  bit [7:0]        program_enable    [CYCLES];
  bit              program_zone_end  [CYCLES];
  bit              program_start     [CYCLES];
  bit              program_cfg_valid [CYCLES];
  bit [7:0]        program_cfg_addr  [CYCLES];
  bit [15:0]       program_cfg_data  [CYCLES];
  bit [7:0]        program_root      [CYCLES];
  bit [7:0]        expect_valid      [CYCLES];
  bit [CAND_W-1:0] expect_data       [CYCLES][8];

  // ---------------------------------------------------------------------------
  // Reference state
  // ---------------------------------------------------------------------------
  bit          pending_mask      [8][4][48];
  int          pending_threshold [4];
  bit          sweep_mask        [8][4][48];
  int          sweep_threshold   [4];
  bit          bitmap            [28][8][4][48];
  int          stored            [8][4];
  int          sent_row          [4][20];
  int          sent_tile         [4][20];
  int          sent_col          [4][20];
  int          sent_count        [4];
  bit          row_enable        [28][8];
  int          cfg_applied;
  int          words_expected;
  int          words_seen;
  int          errors;
  int          seam_candidates;
  int          crossings;
  int          cycle;

  // ---------------------------------------------------------------------------
  // Ring of tiles
  // ---------------------------------------------------------------------------
  logic                core_clk;
  logic                core_rst_n;
  logic [3:0]          hit_valid;
  logic [19:0]         hit_row;
  logic [11:0]         hit_tile;
  logic [23:0]         hit_col;
  logic                hit_bank;
  logic                swp_valid;
  logic [4:0]          swp_row;
  logic                swp_bank;
  logic [7:0]          swp_enable;
  logic                swp_zone_end;
  logic                swp_start;
  logic                swp_clear;
  logic                cfg_valid;
  logic [7:0]          cfg_addr;
  logic [15:0]         cfg_data;
  logic [7:0]          root_enable;
  logic [7:0]          tile_clk;
  logic                cand_valid  [8];
  logic [CAND_W-1:0]   cand_data   [8];
  logic [59:0]         halo_lo_out [8];
  logic [59:0]         halo_hi_out [8];
  logic                halo_lo_out_valid [8];
  logic                halo_hi_out_valid [8];
  logic [4:0]          scan_out    [8];

  for (genvar k = 0; k < 8; k++) begin : g_tile
    clock_gate u_root_gate (
      .clk         (core_clk),
      .enable      (root_enable[k]),
      .test_enable (1'b0),
      .gated_clk   (tile_clk[k])
    );

    emtf_tile #(
      .PATTERNS (PATTERNS)
    ) u_tile (
      .core_clk          (tile_clk[k]),
      .core_rst_n        (core_rst_n),
      .tile_id           (3'(k)),
      .hit_valid         (hit_valid),
      .hit_row           (hit_row),
      .hit_tile          (hit_tile),
      .hit_col           (hit_col),
      .hit_bank          (hit_bank),
      .swp_valid         (swp_valid),
      .swp_row           (swp_row),
      .swp_bank          (swp_bank),
      .swp_enable        (swp_enable[k]),
      .swp_zone_end      (swp_zone_end),
      .swp_start         (swp_start),
      .swp_clear         (swp_clear),
      .cfg_valid         (cfg_valid),
      .cfg_addr          (cfg_addr),
      .cfg_data          (cfg_data),
      .cand_valid        (cand_valid[k]),
      .cand_data         (cand_data[k]),
      .halo_lo_in        (halo_hi_out[(k+7)%8]),
      .halo_lo_in_valid  (halo_hi_out_valid[(k+7)%8]),
      .halo_hi_in        (halo_lo_out[(k+1)%8]),
      .halo_hi_in_valid  (halo_lo_out_valid[(k+1)%8]),
      .halo_lo_out       (halo_lo_out[k]),
      .halo_lo_out_valid (halo_lo_out_valid[k]),
      .halo_hi_out       (halo_hi_out[k]),
      .halo_hi_out_valid (halo_hi_out_valid[k]),
      .scan_en           (1'b0),
      .scan_in           (5'b0),
      .scan_out          (scan_out[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic int pick(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic void open_root(input int tile, input int from, input int length);
    for (int t = from; t <= from + length && t < CYCLES; t++) begin
      program_root[t][tile] = 1'b1;
    end
  endfunction

  function automatic bit zone_bit(input int zone, input int station, input int strip);
    int row;
    if (strip < 0 || strip >= ZONE_STRIPS) begin
      return 1'b0;
    end
    row = ROWS_PER_ZONE * zone + strip / ROW_STRIPS;
    return bitmap[row][(strip % ROW_STRIPS) / COLUMNS][station][strip % COLUMNS];
  endfunction

  function automatic void apply_cfg(input int t);
    int tile;
    int station;
    int word;
    if (!program_cfg_valid[t]) begin
      return;
    end
    if (program_cfg_addr[t][7]) begin
      pending_threshold[program_cfg_addr[t][1:0]] = int'(program_cfg_data[t][5:0]);
    end else begin
      tile    = int'(program_cfg_addr[t][6:4]);
      station = int'(program_cfg_addr[t][3:2]);
      word    = int'(program_cfg_addr[t][1:0]);
      if (word < 3) begin
        for (int b = 0; b < 16; b++) begin
          pending_mask[tile][station][16*word+b] = program_cfg_data[t][b];
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reference candidates of one tile and zone
  // ---------------------------------------------------------------------------
  function automatic int zone_candidates(input int tile, input int zone, output bit [CAND_W-1:0] words [4]);
    int               count;
    int               quality [64];
    int               strip   [64];
    bit [CAND_W-1:0]  word    [64];

    count = 0;
    for (int rz = 0; rz < ROWS_PER_ZONE; rz++) begin
      int best_pattern [48];
      int best_quality [48];
      int qv           [48];
      int row_count;
      int row_key [48];

      for (int c = 0; c < COLUMNS; c++) begin
        int key;
        key = rz * ROW_STRIPS + COLUMNS * tile + c;
        best_quality[c] = -1;
        best_pattern[c] = 0;
        qv[c]           = 0;
        for (int p = 0; p < PATTERNS; p++) begin
          int hits;
          int q;
          hits = 0;
          for (int s = 0; s < STATIONS; s++) begin
            bit any;
            any = 1'b0;
            for (int o = window_low(p, s); o <= window_high(p, s); o++) begin
              any |= zone_bit(zone, s, key + o);
            end
            hits += int'(any);
          end
          q = 8 * hits + pattern_straightness(p, PATTERNS);
          if (q > best_quality[c]) begin
            best_quality[c] = q;
            best_pattern[c] = p;
            qv[c]           = (hits >= 1 && q >= sweep_threshold[zone]) ? q : 0;
          end
        end
      end

      row_count = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        bit keep;
        keep = qv[c] > 0;
        if (c > 0 && !(qv[c] > qv[c-1])) begin
          keep = 1'b0;
        end
        if (c < COLUMNS - 1 && !(qv[c] >= qv[c+1])) begin
          keep = 1'b0;
        end
        if (keep) begin
          row_key[row_count] = c;
          row_count++;
        end
      end
      for (int i = 1; i < row_count; i++) begin
        for (int j = i; j > 0 && qv[row_key[j]] > qv[row_key[j-1]]; j--) begin
          int swap;
          swap         = row_key[j];
          row_key[j]   = row_key[j-1];
          row_key[j-1] = swap;
        end
      end

      for (int i = 0; i < row_count && i < 4; i++) begin
        int c;
        int key;
        bit [23:0] stations;
        c   = row_key[i];
        key = rz * ROW_STRIPS + COLUMNS * tile + c;
        stations = '0;
        for (int s = 0; s < STATIONS; s++) begin
          for (int o = window_high(best_pattern[c], s); o >= window_low(best_pattern[c], s); o--) begin
            if (zone_bit(zone, s, key + o)) begin
              stations[6*s +: 6] = {1'b1, 5'(o)};
            end
          end
        end
        if (c < 15 && tile == 0 || c > 32 && tile == 7) begin
          seam_candidates++;
        end
        quality[count] = qv[c];
        strip[count]   = key;
        word[count]    = {2'(zone), 12'(key), 6'(qv[c]), 4'(best_pattern[c]), 1'b0, stations};
        count++;
      end
    end

    for (int i = 1; i < count; i++) begin
      for (int j = i; j > 0 && (quality[j] > quality[j-1] || quality[j] == quality[j-1] && strip[j] < strip[j-1]); j--) begin
        int              swap;
        bit [CAND_W-1:0] swap_word;
        swap         = quality[j];
        quality[j]   = quality[j-1];
        quality[j-1] = swap;
        swap         = strip[j];
        strip[j]     = strip[j-1];
        strip[j-1]   = swap;
        swap_word    = word[j];
        word[j]      = word[j-1];
        word[j-1]    = swap_word;
      end
    end
    for (int i = 0; i < 4; i++) begin
      words[i] = i < count ? word[i] : '0;
    end
    return count < 4 ? count : 4;
  endfunction

  // ---------------------------------------------------------------------------
  // Crossing hits
  // ---------------------------------------------------------------------------
  function automatic void add_hit(input int station, input int zone, input int strip);
    int n;
    if (strip < 0 || strip >= ZONE_STRIPS || sent_count[station] >= 16) begin
      return;
    end
    n = sent_count[station];
    sent_row[station][n]  = ROWS_PER_ZONE * zone + strip / ROW_STRIPS;
    sent_tile[station][n] = (strip % ROW_STRIPS) / COLUMNS;
    sent_col[station][n]  = strip % COLUMNS;
    sent_count[station]++;
  endfunction

  function automatic int interesting_strip();
    int rz;
    int choice;
    rz     = pick(0, 6);
    choice = pick(0, 5);
    case (choice)
      0:       return rz * ROW_STRIPS + pick(0, 14);
      1:       return rz * ROW_STRIPS + ROW_STRIPS - 1 - pick(0, 14);
      2:       return rz * ROW_STRIPS + COLUMNS * pick(1, 7) + pick(-15, 14);
      default: return pick(0, ZONE_STRIPS - 1);
    endcase
  endfunction

  function automatic void make_hits(input bit crowded);
    int muons;
    int noise;
    for (int s = 0; s < 4; s++) begin
      sent_count[s] = 0;
    end
    if (crowded) begin
      int zone;
      int strip;
      int station;
      zone    = pick(0, 3);
      strip   = interesting_strip();
      station = pick(0, 3);
      for (int i = 0; i < 16; i++) begin
        add_hit(station, zone, (strip / COLUMNS) * COLUMNS + pick(0, 47));
      end
    end
    if (pick(0, 3) == 0) begin
      int zone;
      zone = pick(0, 2);
      for (int s = 0; s < 4; s++) begin
        add_hit(s, zone, ZONE_STRIPS - 1 - pick(0, 12));
        add_hit(s, zone + 1, pick(0, 12));
      end
    end
    muons = pick(0, 4);
    for (int m = 0; m < muons; m++) begin
      int zone;
      int key;
      int p;
      zone = pick(0, 3);
      key  = interesting_strip();
      p    = pick(0, PATTERNS - 1);
      for (int s = 0; s < 4; s++) begin
        if (pick(0, 9) < 8) begin
          add_hit(s, zone, key + pick(window_low(p, s), window_high(p, s)));
        end
      end
    end
    noise = pick(0, 12);
    for (int i = 0; i < noise; i++) begin
      add_hit(pick(0, 3), pick(0, 3), interesting_strip());
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = sent_count[s] - 1; i > 0; i--) begin
        int j;
        int swap;
        j = pick(0, i);
        swap = sent_row[s][i];  sent_row[s][i]  = sent_row[s][j];  sent_row[s][j]  = swap;
        swap = sent_tile[s][i]; sent_tile[s][i] = sent_tile[s][j]; sent_tile[s][j] = swap;
        swap = sent_col[s][i];  sent_col[s][i]  = sent_col[s][j];  sent_col[s][j]  = swap;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Program generation
  // ---------------------------------------------------------------------------
  function automatic void build_program(input int seed);
    int previous_sweep;
    int replay;
    int sweep;
    int bank;

    void'($urandom(seed));
    for (int t = 0; t < CYCLES; t++) begin
      program_root[t] = t < RESET_END + 3 ? 8'hFF : 8'h00;
    end
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < 48; c++) begin
          pending_mask[k][s][c] = 1'b0;
        end
      end
    end
    for (int z = 0; z < 4; z++) begin
      pending_threshold[z] = int'(THRESHOLD_RESET);
    end

    // configuration writes
    for (int t = FIRST; t < CYCLES - 40; t++) begin
      if (pick(0, 99) < 3) begin
        program_cfg_valid[t] = 1'b1;
        if (pick(0, 9) < 7) begin
          int tile;
          tile = pick(0, 7);
          program_cfg_addr[t] = {1'b0, 3'(tile), 2'(pick(0, 3)), 2'(pick(0, 3))};
          program_cfg_data[t] = pick(0, 3) == 0 ? 16'h0000 : 16'(1 << pick(0, 15)) | 16'(1 << pick(0, 15));
          open_root(tile, t, TILE_WRITE_DRAIN);
        end else begin
          program_cfg_addr[t] = {1'b1, 5'(pick(0, 31)), 2'(pick(0, 3))};
          program_cfg_data[t] = {10'(pick(0, 1023)), 6'(pick(0, 3) == 0 ? pick(0, 63) : pick(8, 30))};
          for (int k = 0; k < 8; k++) begin
            open_root(k, t, TILE_WRITE_DRAIN);
          end
        end
      end
    end

    // crossings
    cfg_applied    = 0;
    previous_sweep = FIRST - 30;
    bank           = 0;
    crossings      = 0;
    while (1) begin
      bit crowded;
      int gap;

      replay = previous_sweep + 1 < FIRST ? FIRST : previous_sweep + 1;
      gap    = pick(0, 9) < 8 ? 0 : pick(1, 60);
      sweep  = replay + 18 > previous_sweep + 29 + gap ? replay + 18 : previous_sweep + 29 + gap;
      if (sweep + 60 >= CYCLES) begin
        break;
      end

      if (pick(0, 9) == 0) begin
        previous_sweep = sweep;
        bank ^= 1;
        continue;
      end

      crowded = pick(0, 19) == 0;
      make_hits(crowded);
      crossings++;

      // replay: clear token, then one hit per station per cycle
      begin
        int  first_hit;
        first_hit = pick(0, 9) == 0 ? replay : replay + 1;
        program_clear[replay]    = 1'b1;
        program_hit_bank[replay] = 1'(bank);
        for (int k = 0; k < 8; k++) begin
          open_root(k, replay, TILE_WRITE_DRAIN);
        end
        for (int k = 0; k < 8; k++) begin
          for (int s = 0; s < 4; s++) begin
            stored[k][s] = 0;
          end
        end
        for (int r = 0; r < 28; r++) begin
          for (int k = 0; k < 8; k++) begin
            for (int s = 0; s < 4; s++) begin
              for (int c = 0; c < 48; c++) begin
                bitmap[r][k][s][c] = 1'b0;
              end
            end
          end
        end
        for (int s = 0; s < 4; s++) begin
          for (int i = 0; i < sent_count[s]; i++) begin
            int t;
            t = first_hit + i;
            program_hit_valid[t][s] = 1'b1;
            program_hit_row[t][s]   = 5'(sent_row[s][i]);
            program_hit_tile[t][s]  = 3'(sent_tile[s][i]);
            program_hit_col[t][s]   = 6'(sent_col[s][i]);
            program_hit_bank[t]     = 1'(bank);
            open_root(sent_tile[s][i], t, TILE_WRITE_DRAIN);
            if (stored[sent_tile[s][i]][s] < SLOTS) begin
              stored[sent_tile[s][i]][s]++;
              bitmap[sent_row[s][i]][sent_tile[s][i]][s][sent_col[s][i]] = 1'b1;
            end
          end
        end
      end

      // configuration in force for this sweep
      while (cfg_applied < sweep) begin
        apply_cfg(cfg_applied);
        cfg_applied++;
      end
      sweep_mask      = pending_mask;
      sweep_threshold = pending_threshold;
      for (int r = 0; r < 28; r++) begin
        for (int k = 0; k < 8; k++) begin
          for (int s = 0; s < 4; s++) begin
            for (int c = 0; c < 48; c++) begin
              bitmap[r][k][s][c] &= !sweep_mask[k][s][c];
            end
          end
        end
      end

      // stage enables
      for (int r = 0; r < 28; r++) begin
        for (int k = 0; k < 8; k++) begin
          row_enable[r][k] = 1'b0;
        end
      end
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < sent_count[s]; i++) begin
          int r;
          int k;
          int c;
          r = sent_row[s][i];
          k = sent_tile[s][i];
          c = sent_col[s][i];
          row_enable[r][k] = 1'b1;
          if (c >= COLUMNS - HALO) begin
            if (k < 7) begin
              row_enable[r][k+1] = 1'b1;
            end else if (r % 7 != 6) begin
              row_enable[r+1][0] = 1'b1;
            end
          end
          if (c < HALO) begin
            if (k > 0) begin
              row_enable[r][k-1] = 1'b1;
            end else if (r % 7 != 0) begin
              row_enable[r-1][7] = 1'b1;
            end
          end
        end
      end

      // sweep tokens and expected candidates
      for (int k = 0; k < 8; k++) begin
        open_root(k, sweep, TILE_WRITE_DRAIN);
      end
      for (int r = 0; r < 28; r++) begin
        int t;
        t = sweep + r;
        program_row[t]   = 5'(r);
        program_bank[t]  = 1'(bank);
        program_start[t] = r == 0;
        for (int k = 0; k < 8; k++) begin
          program_enable[t][k] = row_enable[r][k];
          if (row_enable[r][k]) begin
            program_valid[t] = 1'b1;
            open_root(k, t, TILE_DRAIN);
          end
        end
      end
      for (int z = 0; z < 4; z++) begin
        bit zone_used;
        int t;
        t = sweep + 7 * z + 6;
        zone_used = 1'b0;
        for (int r = 7 * z; r < 7 * z + 7; r++) begin
          zone_used |= |program_enable[sweep+r];
        end
        if (!zone_used) begin
          continue;
        end
        program_zone_end[t] = 1'b1;
        for (int k = 0; k < 8; k++) begin
          bit [CAND_W-1:0] words [4];
          int              count;
          bit              tile_used;
          tile_used = 1'b0;
          for (int r = 7 * z; r < 7 * z + 7; r++) begin
            tile_used |= program_enable[sweep+r][k];
          end
          if (tile_used) begin
            open_root(k, t, TILE_DRAIN);
          end
          count = zone_candidates(k, z, words);
          if (count > 0 && !tile_used) begin
            $display("BENCH ERROR reference candidate in an unused tile %0d zone %0d", k, z);
            errors++;
          end
          for (int i = 0; i < count; i++) begin
            expect_valid[t+TILE_CAND_DEPTH+i][k] = 1'b1;
            expect_data[t+TILE_CAND_DEPTH+i][k]  = words[i];
            words_expected++;
          end
        end
      end

      previous_sweep = sweep;
      bank ^= 1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clock, drive and check
  // ---------------------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    forever #0.4158 core_clk = !core_clk;
  end

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    errors         = 0;
    words_expected = 0;
    words_seen     = 0;
    build_program(seed);

    core_rst_n   = 1'b0;
    hit_valid    = '0;
    hit_row      = '0;
    hit_tile     = '0;
    hit_col      = '0;
    hit_bank     = 1'b0;
    swp_valid    = 1'b0;
    swp_row      = '0;
    swp_bank     = 1'b0;
    swp_enable   = '0;
    swp_zone_end = 1'b0;
    swp_start    = 1'b0;
    swp_clear    = 1'b0;
    cfg_valid    = 1'b0;
    cfg_addr     = '0;
    cfg_data     = '0;
    root_enable  = 8'hFF;

    cycle = 0;
    while (cycle < CYCLES && errors <= 20) begin
      @(negedge core_clk);

      if (cycle >= RESET_END + 2) begin
        for (int k = 0; k < 8; k++) begin
          if (cand_valid[k] !== expect_valid[cycle][k]
              || expect_valid[cycle][k] && cand_data[k] !== expect_data[cycle][k]) begin
            $display("BENCH ERROR cycle %0d tile %0d cand %b %h expected %b %h", cycle, k,
                     cand_valid[k], cand_data[k], expect_valid[cycle][k], expect_data[cycle][k]);
            errors++;
          end
          if (cand_valid[k] === 1'b1) begin
            words_seen++;
          end
          if (!program_root[cycle-1][k]
              && (cand_valid[k] !== 1'b0 || halo_lo_out_valid[k] !== 1'b0 || halo_hi_out_valid[k] !== 1'b0)) begin
            $display("BENCH ERROR cycle %0d tile %0d valid output held while its clock is stopped", cycle, k);
            errors++;
          end
          if (scan_out[k] !== 5'b0) begin
            $display("BENCH ERROR cycle %0d tile %0d scan_out not low", cycle, k);
            errors++;
          end
        end
      end

      core_rst_n   = cycle >= RESET_END;
      root_enable  = program_root[cycle];
      hit_valid    = program_hit_valid[cycle];
      for (int s = 0; s < 4; s++) begin
        hit_row[5*s +: 5]  = program_hit_row[cycle][s];
        hit_tile[3*s +: 3] = program_hit_tile[cycle][s];
        hit_col[6*s +: 6]  = program_hit_col[cycle][s];
      end
      hit_bank     = program_hit_bank[cycle];
      swp_clear    = program_clear[cycle];
      swp_valid    = program_valid[cycle];
      swp_row      = program_row[cycle];
      swp_bank     = program_bank[cycle];
      swp_enable   = program_enable[cycle];
      swp_zone_end = program_zone_end[cycle];
      swp_start    = program_start[cycle];
      cfg_valid    = program_cfg_valid[cycle];
      cfg_addr     = program_cfg_addr[cycle];
      cfg_data     = program_cfg_data[cycle];
      cycle++;
    end

    $display("crossings %0d, candidate words %0d expected, %0d seen, %0d at the ring seam",
             crossings, words_expected, words_seen, seam_candidates);
    if (errors == 0 && words_seen == words_expected) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
