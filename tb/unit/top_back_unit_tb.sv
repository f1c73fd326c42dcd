// -----------------------------------------------------------------------------
// top_back_unit_tb.sv : unit bench of sweep, merge, readback and network
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_back_unit_tb;
  import emtf_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and run settings
  // ---------------------------------------------------------------------------
  localparam int STORE     = 128;
  localparam int NET_SET_A = 2;
  localparam int NET_SET_B = 5;
  localparam int SPARE_SET = 7;

  logic core_clk = 1'b0;
  logic core_reset;
  logic core_flush;
  logic scan_en = 1'b0;
  int   cyc = 0;
  int   errors = 0;
  string test_name;

  always #0.5 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cyc <= cyc + 1;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic                                   xing_ready;
  logic [XING_W-1:0]                      xing_number;
  logic                                   xing_has_hits;
  logic [ENABLE_BITS-1:0]                 xing_enable;
  logic                                   xing_taken;
  logic [1:0]                             bank_decoded;
  logic [TILES-1:0]                       tile_busy;
  logic [TILES-1:0]                       cfg_busy;
  logic [TILES-1:0]                       tile_clock_enable;
  logic [1:0]                             swp_valid;
  logic [1:0][ROW_W-1:0]                  swp_row;
  logic [1:0]                             swp_bank;
  logic [TILES-1:0]                       swp_enable;
  logic [1:0]                             swp_zone_end;
  logic [1:0]                             swp_start;
  logic                                   descriptor_valid;
  logic [XING_W-1:0]                      descriptor_number;
  logic [ZONES-1:0]                       descriptor_zones;
  logic                                   zone_mark;
  logic                                   take_valid;
  logic                                   take_hits;
  logic [1:0]                             retire;
  logic [TILES-1:0]                       cand_valid;
  logic [TILES-1:0][CAND_W-1:0]           cand_data;
  logic                                   result_valid;
  logic [XING_W-1:0]                      result_number;
  track_t [TRACKS-1:0]                    result_track;
  logic                                   result_taken;
  logic                                   xing_release;
  logic [STATIONS-1:0]                    rb_request;
  logic [1:0]                             rb_slot;
  logic [STATIONS-1:0][ROW_W-1:0]         rb_row;
  logic [STATIONS-1:0][TILE_W-1:0]        rb_tile;
  logic [STATIONS-1:0][COL_W-1:0]         rb_col;
  logic [STATIONS-1:0]                    rb_found;
  logic [STATIONS-1:0][63:0]              rb_word;
  logic                                   feature_soon;
  logic [1:0]                             feature_count;
  logic [XING_W-1:0]                      feature_number;
  track_info_t [TRACKS-1:0]               feature_info;
  logic [TRACKS-1:0][FEATURES-1:0][7:0]   feature_value;
  logic [TRACKS-1:0]                      feature_take;
  logic [2:0]                             weight_set;
  logic                                   weight_write_valid;
  logic [7:0]                             weight_write_addr;
  logic [31:0]                            weight_write_data;
  logic                                   weight_write_ready;
  logic                                   ram_enable;
  logic                                   ram_write;
  logic [7:0]                             ram_address;
  logic [31:0]                            ram_write_data;
  logic [31:0]                            ram_read_data;
  logic                                   track_soon;
  logic                                   track_valid;
  logic [63:0]                            track_word;
  logic                                   track_last;

  sweep_ctl u_sweep (.*);
  cand_merge u_merge (.*);
  readback u_readback (.*);
  pt_net u_net (.*);

  weight_ram u_weight (
    .clk        (core_clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // ---------------------------------------------------------------------------
  // Reference function
  // ---------------------------------------------------------------------------
  logic [31:0] weights [256];

  // crossing store, indexed by crossing number % STORE
  bit          cand_ok   [STORE][ZONES][TILES][4];
  int          cand_key  [STORE][ZONES][TILES][4];
  int          cand_q    [STORE][ZONES][TILES][4];
  int          cand_patt [STORE][ZONES][TILES][4];
  bit          cand_flag [STORE][ZONES][TILES][4][STATIONS];
  int          cand_off  [STORE][ZONES][TILES][4][STATIONS];
  logic [ENABLE_BITS-1:0] xing_matrix [STORE];
  bit          xing_hits [STORE];

  logic [63:0] expected [$];
  int          expected_xing [$];
  int          arrival [$];
  int          present_order [$];
  int          presented_at [STORE];
  int          set_of_xing [STORE];

  function automatic logic [15:0] hit_data(int number, int station, int zone, int strip);
    logic [31:0] h;
    h = 32'(number) * 32'h9E3779B1 ^ 32'(station) * 32'h85EBCA77 ^ 32'(zone * 4096 + strip) * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[15:0];
  endfunction

  function automatic int sbyte(logic [31:0] word, int b);
    logic [7:0] value;
    value = word[8*b +: 8];
    return int'($signed(value));
  endfunction

  function automatic int network(int set, int x [12]);
    int base;
    int a;
    int h [8];
    int o;
    int sh1;
    int sh2;
    base = 32 * set;
    sh1  = int'(weights[base+28][11:8]);
    sh2  = int'(weights[base+28][19:16]);
    for (int j = 0; j < 8; j++) begin
      a = 64 * sbyte(weights[base + 24 + j / 4], j % 4);
      for (int i = 0; i < 12; i++) begin
        a += x[i] * sbyte(weights[base + 3 * j + i / 4], i % 4);
      end
      if (a < 0) a = 0;
      a = a >>> sh1;
      h[j] = (a > 127) ? 127 : a;
    end
    o = 64 * sbyte(weights[base + 28], 0);
    for (int j = 0; j < 8; j++) begin
      o += h[j] * sbyte(weights[base + 26 + j / 4], j % 4);
    end
    if (o < 0) o = 0;
    o = o >>> sh2;
    return (o > 255) ? 255 : o;
  endfunction

  function automatic bit shares(int e, int z, int t1, int j1, int t2, int j2);
    for (int s = 0; s < STATIONS; s++) begin
      if (cand_flag[e][z][t1][j1][s] && cand_flag[e][z][t2][j2][s]
          && (cand_key[e][z][t1][j1] + cand_off[e][z][t1][j1][s]
              == cand_key[e][z][t2][j2] + cand_off[e][z][t2][j2][s])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a candidate ahead of another in zone order
  function automatic bit ahead(int e, int z, int t1, int j1, int t2, int j2);
    if (cand_q[e][z][t1][j1] != cand_q[e][z][t2][j2]) begin
      return cand_q[e][z][t1][j1] > cand_q[e][z][t2][j2];
    end
    return cand_key[e][z][t1][j1] < cand_key[e][z][t2][j2];
  endfunction

  task automatic expect_crossing(int number);
    int e;
    int tracks;
    int kz [12];
    int kt [12];
    int kj [12];
    int kept;
    int rz [3];
    int rt [3];
    int rj [3];
    e = number % STORE;
    kept = 0;
    if (debug) begin
      for (int z = 0; z < ZONES; z++) for (int t = 0; t < TILES; t++) for (int j = 0; j < 4; j++) begin
        if (cand_ok[e][z][t][j]) $display("DEBUG xing %0d zone %0d tile %0d slot %0d key %0d q %0d hits %b%b%b%b offs %0d %0d %0d %0d",
          number, z, t, j, cand_key[e][z][t][j], cand_q[e][z][t][j], cand_flag[e][z][t][j][3], cand_flag[e][z][t][j][2],
          cand_flag[e][z][t][j][1], cand_flag[e][z][t][j][0], cand_off[e][z][t][j][0], cand_off[e][z][t][j][1],
          cand_off[e][z][t][j][2], cand_off[e][z][t][j][3]);
      end
    end
    for (int z = 0; z < ZONES; z++) begin
      bit gone [TILES][4];
      int zone_kept;
      zone_kept = 0;
      for (int t = 0; t < TILES; t++) for (int j = 0; j < 4; j++) gone[t][j] = !cand_ok[e][z][t][j];
      while (zone_kept < 3) begin
        int bt;
        int bj;
        bt = -1;
        bj = -1;
        for (int t = 0; t < TILES; t++) begin
          for (int j = 0; j < 4; j++) begin
            if (!gone[t][j] && (bt < 0 || ahead(e, z, t, j, bt, bj))) begin
              bt = t;
              bj = j;
            end
          end
        end
        if (bt < 0) break;
        kz[kept] = z;
        kt[kept] = bt;
        kj[kept] = bj;
        kept++;
        zone_kept++;
        gone[bt][bj] = 1'b1;
        for (int t = 0; t < TILES; t++) begin
          for (int j = 0; j < 4; j++) begin
            if (!gone[t][j] && shares(e, z, t, j, bt, bj)) gone[t][j] = 1'b1;
          end
        end
      end
    end
    // best three: quality, then zone, then strip; kept lists are in that order per zone
    tracks = 0;
    for (int r = 0; r < 3; r++) begin
      int best;
      best = -1;
      for (int i = 0; i < kept; i++) begin
        bit used;
        used = 1'b0;
        for (int u = 0; u < r; u++) begin
          if (rz[u] == kz[i] && rt[u] == kt[i] && rj[u] == kj[i]) used = 1'b1;
        end
        if (!used) begin
          if (best < 0) begin
            best = i;
          end else if (cand_q[e][kz[i]][kt[i]][kj[i]] > cand_q[e][kz[best]][kt[best]][kj[best]]) begin
            best = i;
          end else if (cand_q[e][kz[i]][kt[i]][kj[i]] == cand_q[e][kz[best]][kt[best]][kj[best]]
                       && (kz[i] < kz[best] || (kz[i] == kz[best]
                           && cand_key[e][kz[i]][kt[i]][kj[i]] < cand_key[e][kz[best]][kt[best]][kj[best]]))) begin
            best = i;
          end
        end
      end
      if (best >= 0) begin
        if (debug) $display("DEBUG xing %0d rank %0d zone %0d key %0d", number, r, kz[best], cand_key[e][kz[best]][kt[best]][kj[best]]);
        rz[r] = kz[best];
        rt[r] = kt[best];
        rj[r] = kj[best];
        tracks++;
      end
    end
    for (int r = 0; r < tracks; r++) begin
      int x [12];
      int z;
      int t;
      int j;
      int key;
      logic [3:0] mask;
      logic [63:0] word;
      z = rz[r];
      t = rt[r];
      j = rj[r];
      key = cand_key[e][z][t][j];
      for (int s = 0; s < STATIONS; s++) begin
        mask[s] = cand_flag[e][z][t][j][s];
        if (mask[s]) begin
          logic [15:0] d;
          d = hit_data(number, s, z, key + cand_off[e][z][t][j][s]);
          x[3*s]   = 8 * cand_off[e][z][t][j][s] + int'(d[3:1]);
          x[3*s+1] = int'($signed(d[7:4]));
          x[3*s+2] = int'(d[15:8]) - 128;
        end else begin
          x[3*s]   = 0;
          x[3*s+1] = 0;
          x[3*s+2] = 0;
        end
      end
      if (debug) $display("DEBUG xing %0d rank %0d x %p pt %0d", number, r, x, network(set_of_xing[e], x));
      word = {2'b01, 2'(r), 12'(number), 2'(z), 12'(key), 6'(cand_q[e][z][t][j]),
              4'(cand_patt[e][z][t][j]), mask, 8'(network(set_of_xing[e], x)), 12'd0};
      expected.push_back(word);
      expected_xing.push_back(number);
    end
  endtask

  // random crossing: zones with candidates, clustered so that hits are shared
  task automatic make_crossing(int number, bit hits, logic [ZONES-1:0] zones, int set);
    int e;
    e = number % STORE;
    xing_hits[e]   = hits;
    xing_matrix[e] = '0;
    set_of_xing[e] = set;
    for (int z = 0; z < ZONES; z++) begin
      int base_row;
      base_row = $urandom_range(0, 5);
      for (int t = 0; t < TILES; t++) begin
        int n;
        int keys [4];
        int qs [4];
        n = (hits && zones[z]) ? $urandom_range(0, 4) : 0;
        for (int j = 0; j < 4; j++) cand_ok[e][z][t][j] = 1'b0;
        for (int j = 0; j < n; j++) begin
          bit fresh;
          do begin
            int row_in_zone;
            int column;
            row_in_zone = base_row + $urandom_range(0, 1);
            column = ($urandom_range(0, 1) == 0) ? $urandom_range(0, 6) : $urandom_range(41, 47);
            if ($urandom_range(0, 3) == 0) column = $urandom_range(0, 47);
            keys[j] = row_in_zone * ROW_STRIPS + COLUMNS * t + column;
            fresh = 1'b1;
            for (int u = 0; u < j; u++) if (keys[u] == keys[j]) fresh = 1'b0;
          end while (!fresh);
          qs[j] = $urandom_range(20, 27);
        end
        // the tile sends its zone best four by quality, then strip
        for (int a = 0; a < n; a++) begin
          for (int b = a + 1; b < n; b++) begin
            if (qs[b] > qs[a] || (qs[b] == qs[a] && keys[b] < keys[a])) begin
              int tk;
              int tq;
              tk = keys[a]; keys[a] = keys[b]; keys[b] = tk;
              tq = qs[a]; qs[a] = qs[b]; qs[b] = tq;
            end
          end
        end
        for (int j = 0; j < n; j++) begin
          int any;
          cand_ok[e][z][t][j]   = 1'b1;
          cand_key[e][z][t][j]  = keys[j];
          cand_q[e][z][t][j]    = qs[j];
          cand_patt[e][z][t][j] = $urandom_range(0, 15);
          any = 0;
          for (int s = 0; s < STATIONS; s++) begin
            int target;
            int off;
            cand_flag[e][z][t][j][s] = ($urandom_range(0, 2) != 0);
            target = (keys[j] / 8) * 8 + 8 * $urandom_range(0, 2) - 8 + s;
            off = target - keys[j];
            if (off < -15) off = -15;
            if (off > 15) off = 15;
            if (keys[j] + off < 0 || keys[j] + off >= ZONE_STRIPS) off = 0;
            cand_off[e][z][t][j][s] = off;
            any += int'(cand_flag[e][z][t][j][s]);
          end
          if (any == 0) cand_flag[e][z][t][j][1] = 1'b1;
          for (int s = 0; s < STATIONS; s++) if (!cand_flag[e][z][t][j][s]) cand_off[e][z][t][j][s] = 0;
        end
      end
      if (hits && zones[z]) begin
        xing_matrix[e][(z * ROWS_PER_ZONE + $urandom_range(0, 6)) * TILES + $urandom_range(0, 7)] = 1'b1;
        for (int i = 0; i < 3; i++) begin
          if ($urandom_range(0, 1) == 1) begin
            xing_matrix[e][(z * ROWS_PER_ZONE + $urandom_range(0, 6)) * TILES + $urandom_range(0, 7)] = 1'b1;
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Replay stand-in: crossings, lookups, releases
  // ---------------------------------------------------------------------------
  int presented;
  int released;
  int taken;
  int slot_number [4];
  logic [STATIONS-1:0]       rb_stage_found [2];
  logic [STATIONS-1:0][63:0] rb_stage_word  [2];

  function automatic bit is_hit(int number, int station, int zone, int strip);
    int e;
    e = number % STORE;
    for (int t = 0; t < TILES; t++) begin
      for (int j = 0; j < 4; j++) begin
        if (cand_ok[e][zone][t][j] && cand_flag[e][zone][t][j][station]
            && cand_key[e][zone][t][j] + cand_off[e][zone][t][j][station] == strip) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  always @(posedge core_clk) begin
    if (core_reset || core_flush) begin
      xing_ready    <= 1'b0;
      xing_number   <= '0;
      xing_has_hits <= 1'b0;
      xing_enable   <= '0;
      rb_found      <= '0;
      rb_word       <= '0;
      rb_stage_found[0] <= '0;
      rb_stage_found[1] <= '0;
    end else begin
      if (xing_ready && xing_taken) begin
        xing_ready <= 1'b0;
        taken++;
      end else if (!xing_ready && present_order.size() > 0 && cyc >= arrival[0]
                   && presented - released < 4 && !core_flush) begin
        int n;
        n = present_order.pop_front();
        void'(arrival.pop_front());
        xing_ready    <= 1'b1;
        xing_number   <= 12'(n);
        xing_has_hits <= xing_hits[n % STORE];
        xing_enable   <= xing_hits[n % STORE] ? xing_matrix[n % STORE] : '0;
        slot_number[n % 4] = n;
        presented_at[n % STORE] = cyc + 1;
        presented++;
      end
      if (xing_release) begin
        released++;
        if (released > taken) begin
          $display("ERROR release without a taken crossing at cycle %0d", cyc);
          errors++;
        end
      end
      // lookup: found only for a hit of that crossing
      for (int s = 0; s < STATIONS; s++) begin
        rb_stage_found[0][s] <= 1'b0;
        if (rb_request[s]) begin
          int zone;
          int strip;
          int number;
          zone   = int'(rb_row[s]) / ROWS_PER_ZONE;
          strip  = (int'(rb_row[s]) % ROWS_PER_ZONE) * ROW_STRIPS + int'(rb_tile[s]) * COLUMNS + int'(rb_col[s]);
          number = slot_number[rb_slot];
          if (is_hit(number, s, zone, strip)) begin
            logic [15:0] d;
            logic [63:0] w;
            d = hit_data(number, s, zone, strip);
            w = {$urandom(), $urandom()};
            w[LW_FINE_HI:LW_FINE_LO]   = d[3:0];
            w[LW_BEND_HI:LW_BEND_LO]   = d[7:4];
            w[LW_THETA_HI:LW_THETA_LO] = d[15:8];
            rb_stage_found[0][s] <= 1'b1;
            rb_stage_word[0][s]  <= w;
          end else begin
            $display("ERROR lookup of an unknown hit: station %0d zone %0d strip %0d at cycle %0d",
                     s, zone, strip, cyc);
            errors++;
          end
        end
      end
      rb_stage_found[1] <= rb_stage_found[0];
      rb_stage_word[1]  <= rb_stage_word[0];
      rb_found          <= rb_stage_found[1];
      rb_word           <= rb_stage_word[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Tile stand-in: four words per zone end, CAND_DELAY after it
  // ---------------------------------------------------------------------------
  // The top registers each tile's candidate once more on the spine before
  // the merge.
  localparam int CAND_DELAY = TILE_CAND_DEPTH + 1;

  int sweep_number;
  int zone_at [$];
  int zone_xing [$];
  int zone_index [$];
  bit zone_garbage [$];

  always @(posedge core_clk) begin
    logic [TILES-1:0]             valid_next;
    logic [TILES-1:0][CAND_W-1:0] data_next;
    valid_next = '0;
    data_next  = '0;
    if (descriptor_valid) begin
      sweep_number = int'(descriptor_number);
    end
    if (swp_zone_end[0]) begin
      zone_at.push_back(cyc);
      zone_xing.push_back(sweep_number);
      zone_index.push_back(int'(swp_row[0]) / ROWS_PER_ZONE);
      zone_garbage.push_back(!zone_mark);
    end
    while (zone_at.size() > 0 && cyc + 1 - zone_at[0] - CAND_DELAY >= 4) begin
      void'(zone_at.pop_front());
      void'(zone_xing.pop_front());
      void'(zone_index.pop_front());
      void'(zone_garbage.pop_front());
    end
    if (zone_at.size() > 0) begin
      int j;
      j = cyc + 1 - zone_at[0] - CAND_DELAY;
      if (j >= 0) begin
        for (int t = 0; t < TILES; t++) begin
          int e;
          int z;
          e = zone_xing[0] % STORE;
          z = zone_index[0];
          if (zone_garbage[0]) begin
            valid_next[t] = 1'($urandom_range(0, 1));
            data_next[t]  = {$urandom(), $urandom()};
          end else if (cand_ok[e][z][t][j]) begin
            logic [CAND_W-1:0] w;
            w = '0;
            w[CD_ZONE_HI:CD_ZONE_LO]   = 2'(z);
            w[CD_STRIP_HI:CD_STRIP_LO] = 12'(cand_key[e][z][t][j]);
            w[CD_QUAL_HI:CD_QUAL_LO]   = 6'(cand_q[e][z][t][j]);
            w[CD_PATT_HI:CD_PATT_LO]   = 4'(cand_patt[e][z][t][j]);
            for (int s = 0; s < STATIONS; s++) begin
              w[6*s+5]    = cand_flag[e][z][t][j][s];
              w[6*s +: 5] = 5'(cand_off[e][z][t][j][s]);
            end
            valid_next[t] = 1'b1;
            data_next[t]  = w;
          end
        end
      end
    end
    cand_valid <= valid_next;
    cand_data  <= data_next;
  end

  // ---------------------------------------------------------------------------
  // Configuration stand-in: weight writes
  // ---------------------------------------------------------------------------
  int   write_queue_addr [$];
  logic [31:0] write_queue_data [$];
  int   write_wait;
  int   write_wait_max = 0;
  int   writes_done = 0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      weight_write_valid <= 1'b0;
      write_wait = 0;
    end else begin
      if (weight_write_valid) write_wait++;
      if (weight_write_ready) begin
        if (!(ram_enable && ram_write && ram_address == weight_write_addr && ram_write_data == weight_write_data)) begin
          $display("ERROR weight write not on the SRAM pins at cycle %0d", cyc);
          errors++;
        end
        if (write_wait > write_wait_max) write_wait_max = write_wait;
        writes_done++;
        weight_write_valid <= 1'b0;
      end else if (!weight_write_valid && write_queue_addr.size() > 0) begin
        weight_write_valid <= 1'b1;
        weight_write_addr  <= 8'(write_queue_addr.pop_front());
        weight_write_data  <= write_queue_data.pop_front();
        write_wait = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int   outputs = 0;
  int   latency_max = 0;
  int   latency_sum = 0;
  int   latency_count = 0;
  int   last_output = 0;
  int   reads_in_run = 0;
  bit   read_last = 1'b0;
  int   pt_seen [256];
  bit   check_tokens;
  int   sweep_begin = -1000;
  int   sweep_xing;
  int   decode_due [$];
  int   decode_bank [$];
  int   required [TILES];
  int   quiet_until;
  bit   config_new [TILES];
  bit   config_busy_before [TILES];
  bit   soon_before = 1'b0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      for (int k = 0; k < TILES; k++) begin
        config_new[k]         = 1'b0;
        config_busy_before[k] = 1'b0;
      end
    end
    if (!core_reset) begin
      // both spine copies of each token
      if (swp_valid[1] != swp_valid[0] || swp_row[1] != swp_row[0] || swp_bank[1] != swp_bank[0]
          || swp_zone_end[1] != swp_zone_end[0] || swp_start[1] != swp_start[0]) begin
        $display("ERROR token copies differ at cycle %0d", cyc);
        errors++;
      end

      // track_soon one cycle ahead of track_valid
      if (track_valid != soon_before) begin
        $display("ERROR track_valid %b after track_soon %b at cycle %0d", track_valid, soon_before, cyc);
        errors++;
      end
      soon_before = track_soon;

      // track words in order
      // A word presented while core_flush is 1 left the network before the
      // flush and is dropped by the track FIFO, which writes only while the
      // core runs, so it is not compared.
      if (track_valid && !core_flush) begin
        if (expected.size() == 0) begin
          $display("ERROR unexpected track word %h at cycle %0d", track_word, cyc);
          errors++;
        end else begin
          logic [63:0] want;
          int number;
          want = expected.pop_front();
          number = expected_xing.pop_front();
          if (track_word != want) begin
            $display("ERROR track word %h, expected %h at cycle %0d", track_word, want, cyc);
            errors++;
          end
          if (track_last != (expected_xing.size() == 0 || expected_xing[0] != number)) begin
            $display("ERROR track_last %b at cycle %0d", track_last, cyc);
            errors++;
          end
          if (track_last) begin
            int l;
            l = cyc - presented_at[number % STORE];
            latency_sum += l;
            latency_count++;
            if (l > latency_max) latency_max = l;
          end
          pt_seen[track_word[19:12]]++;
          outputs++;
          last_output = cyc;
        end
      end
      if (!track_valid && (track_word != '0 || track_last)) begin
        $display("ERROR track word not zero while invalid at cycle %0d", cyc);
        errors++;
      end

      // network reads: 29 in a row, a free cycle before each run
      if (core_flush) begin
        reads_in_run = 0;
      end else if (ram_enable && !ram_write) begin
        if (ram_address[4:0] == 5'd0) begin
          if (read_last) begin
            $display("ERROR run without a free SRAM cycle at cycle %0d", cyc);
            errors++;
          end
          reads_in_run = 0;
        end
        if (int'(ram_address[4:0]) != reads_in_run) begin
          $display("ERROR weight read %0d out of order at cycle %0d", ram_address, cyc);
          errors++;
        end
        reads_in_run++;
      end else if (reads_in_run != 0 && reads_in_run != NET_WORDS) begin
        $display("ERROR run cut after %0d reads at cycle %0d", reads_in_run, cyc);
        errors++;
        reads_in_run = 0;
      end
      read_last = ram_enable && !ram_write;

      // row tokens
      if (check_tokens) begin
        int r;
        int e;
        if (descriptor_valid) begin
          sweep_begin = cyc;
          sweep_xing  = int'(descriptor_number);
          if (!swp_start[0]) begin
            $display("ERROR descriptor without swp_start at cycle %0d", cyc);
            errors++;
          end
        end
        r = cyc - sweep_begin;
        e = sweep_xing % STORE;
        if (r >= 0 && r < ROWS) begin
          logic [TILES-1:0] want_enable;
          logic [ZONES-1:0] used;
          bit want_end;
          want_enable = xing_matrix[e][r*TILES +: TILES];
          for (int z = 0; z < ZONES; z++) used[z] = |xing_matrix[e][z*ROWS_PER_ZONE*TILES +: ROWS_PER_ZONE*TILES];
          want_end = (r % ROWS_PER_ZONE == ROWS_PER_ZONE - 1) && used[r / ROWS_PER_ZONE];
          if (swp_row[0] != ROW_W'(r) || swp_enable != want_enable || swp_valid[0] != (|want_enable)
              || swp_zone_end[0] != want_end || zone_mark != want_end || swp_start[0] != (r == 0)
              || swp_bank[0] != 1'(sweep_xing)) begin
            $display("ERROR row token %0d of crossing %0d at cycle %0d", r, sweep_xing, cyc);
            errors++;
          end
          if (r == ROWS - 1) begin
            decode_due.push_back(cyc + TILE_DECODE_DEPTH);
            decode_bank.push_back(sweep_xing % 2);
          end
        end else if (swp_valid[0] || swp_zone_end[0] || swp_start[0] || swp_enable != '0 || swp_row[0] != '0) begin
          $display("ERROR token outside a sweep at cycle %0d", cyc);
          errors++;
        end
        if (decode_due.size() > 0 && decode_due[0] == cyc) begin
          if (bank_decoded != 2'(1 << decode_bank[0])) begin
            $display("ERROR bank_decoded %b at cycle %0d", bank_decoded, cyc);
            errors++;
          end
          void'(decode_due.pop_front());
          void'(decode_bank.pop_front());
        end else if (bank_decoded != '0) begin
          $display("ERROR bank_decoded early at cycle %0d", cyc);
          errors++;
        end
      end

      // root enables: open exactly while a token or a write needs the tile
      // A zone end needs the tiles with a row in its zone, or every tile when
      // a flush drains the sweep (no zone mark). A sweep start needs the tiles
      // that took a configuration word since the start before, the word
      // beside that start's formation included.
      for (int k = 0; k < TILES; k++) begin
        bit zone_rows;
        zone_rows = 1'b0;
        for (int r = 0; r < ROWS_PER_ZONE; r++) begin
          zone_rows |= xing_matrix[sweep_number % STORE][((int'(swp_row[0]) / ROWS_PER_ZONE) * ROWS_PER_ZONE + r) * TILES + k];
        end
        if ((swp_valid[0] && swp_enable[k]) || (swp_zone_end[0] && (!zone_mark || zone_rows))
            || (swp_start[0] && config_new[k])) begin
          if (cyc + TILE_DRAIN > required[k]) required[k] = cyc + TILE_DRAIN;
        end
        config_new[k]         = config_busy_before[k] | (config_new[k] & !swp_start[0]);
        config_busy_before[k] = cfg_busy[k];
        if (cyc > quiet_until && tile_clock_enable[k] != (cyc <= required[k])) begin
          $display("ERROR tile_clock_enable[%0d] = %b at cycle %0d", k, tile_clock_enable[k], cyc);
          errors++;
        end
        if (tile_busy[k] || cfg_busy[k]) begin
          if (cyc + 1 + TILE_WRITE_DRAIN > required[k]) required[k] = cyc + 1 + TILE_WRITE_DRAIN;
        end
      end
    end
  end

  // debug listing of merge results
  bit debug;

  always @(posedge core_clk) begin
    if (debug && result_valid && result_taken) begin
      $display("DEBUG cycle %0d merge result of crossing %0d", cyc, result_number);
      for (int i = 0; i < TRACKS; i++) begin
        $display("DEBUG   %0d valid %b zone %0d strip %0d q %0d hit %b", i, result_track[i].candidate.valid,
                 result_track[i].zone, result_track[i].candidate.strip, result_track[i].candidate.quality,
                 result_track[i].candidate.hit);
      end
    end
  end

  always @(posedge core_clk) begin
    if (debug && cyc < 240) begin
      if (|u_merge.select_phase) $display("DEBUG cycle %0d select picks %b keys %h %h winner %b", cyc, u_merge.pick_valid,
          u_merge.pick_key[0], u_merge.pick_key[1], u_merge.winner_tile);
      if (|u_merge.cancel_phase) $display("DEBUG cycle %0d cancel best strip %0d q %0d valid %b zone %0d", cyc,
          u_merge.best.strip, u_merge.best.quality, u_merge.best.valid, u_merge.zone_now);
    end
  end

  // busy pulses from the other units
  bit busy_on = 1'b1;

  always @(posedge core_clk) begin
    if (core_reset) begin
      tile_busy <= '0;
      cfg_busy  <= '0;
    end else begin
      tile_busy <= (busy_on && $urandom_range(0, 5) == 0) ? 8'($urandom()) : '0;
      cfg_busy  <= (busy_on && $urandom_range(0, 20) == 0) ? 8'(1 << $urandom_range(0, 7)) : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  task automatic load_set(int set, int spread);
    for (int w = 0; w < NET_WORDS; w++) begin
      logic [31:0] word;
      for (int b = 0; b < 4; b++) word[8*b +: 8] = 8'($urandom_range(0, 2 * spread) - spread);
      // second layer mostly positive, so that pt spreads over its range
      if (w == 26 || w == 27) begin
        for (int b = 0; b < 4; b++) word[8*b +: 8] = 8'($urandom_range(0, spread + 4) - 4);
      end
      if (w == NET_WORDS - 1) begin
        word[15:8]  = 8'($urandom_range(5, 7));
        word[23:16] = 8'($urandom_range(2, 4));
        word[31:24] = 8'($urandom());
      end
      weights[32 * set + w] = word;
      write_queue_addr.push_back(32 * set + w);
      write_queue_data.push_back(word);
    end
  endtask

  task automatic wait_writes();
    while (write_queue_addr.size() > 0 || weight_write_valid) @(posedge core_clk);
  endtask

  task automatic do_reset(int cycles);
    core_reset = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #0.1 core_reset = 1'b0;
    quiet_until = cyc + TILE_DRAIN + 2;
    for (int k = 0; k < TILES; k++) required[k] = 0;
  endtask

  // crossings: n in order, spacing 30 with jitter, some without hits
  int next_number;

  task automatic schedule(int count, int jitter, int skip_percent, int early_late, int set);
    int t;
    t = cyc + 10;
    for (int i = 0; i < count; i++) begin
      int n;
      bit hits;
      logic [ZONES-1:0] zones;
      n = next_number++;
      hits = ($urandom_range(0, 99) >= skip_percent);
      if (early_late != 0) begin
        zones = (n % 2 == 0) ? 4'b1000 : 4'b0001;
      end else begin
        zones = 4'($urandom_range(1, 15));
        if ($urandom_range(0, 1) == 1) zones = 4'b1111;
      end
      make_crossing(n, hits, zones, set);
      if (hits) expect_crossing(n);
      present_order.push_back(n);
      arrival.push_back(t + $urandom_range(0, jitter));
      t += 30;
    end
  endtask

  task automatic drain(int limit);
    int start_cycle;
    start_cycle = cyc;
    while ((expected.size() > 0 || present_order.size() > 0 || released < presented) && cyc < start_cycle + limit) begin
      @(posedge core_clk);
    end
    repeat (TILE_DRAIN + 40) @(posedge core_clk);
    if (expected.size() > 0 || released != presented) begin
      $display("ERROR %0d track words missing, %0d of %0d crossings released",
               expected.size(), released, presented);
      errors++;
    end
  endtask

  // nothing clocked or enabled once the back end is idle
  task automatic check_idle();
    busy_on = 1'b0;
    repeat (TILE_DRAIN + 3) @(posedge core_clk);
    for (int i = 0; i < 50; i++) begin
      @(posedge core_clk);
      if (ram_enable || tile_clock_enable != '0 || u_sweep.active || u_merge.marks != '0
          || u_readback.hold_valid || u_net.launch != '0) begin
        $display("ERROR back end not idle at cycle %0d", cyc);
        errors++;
        break;
      end
    end
    busy_on = 1'b1;
  endtask

  initial begin
    int seed;
    int distinct;
    if (!$value$plusargs("test=%s", test_name)) test_name = "mixed";
    debug = $test$plusargs("debug");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    core_reset        = 1'b1;
    core_flush        = 1'b0;
    weight_set        = 3'(NET_SET_A);
    check_tokens      = 1'b1;
    next_number       = 0;
    presented         = 0;
    released          = 0;
    taken             = 0;
    quiet_until       = 1000000;
    repeat (5) @(posedge core_clk);
    do_reset(1);
    load_set(NET_SET_A, 12);
    load_set(NET_SET_B, 20);
    wait_writes();

    case (test_name)
      "sustained": begin
        for (int i = 0; i < 60; i++) begin
          int n;
          n = next_number++;
          make_crossing(n, 1'b1, 4'b1111, NET_SET_A);
          expect_crossing(n);
          present_order.push_back(n);
          arrival.push_back(cyc + 10 + 30 * i);
        end
        drain(4000);
      end
      "mixed": begin
        schedule(40, 26, 25, 0, NET_SET_A);
        // weight writes to a set no run reads, during traffic
        for (int i = 0; i < 20; i++) begin
          write_queue_addr.push_back(32 * SPARE_SET + $urandom_range(0, 28));
          write_queue_data.push_back($urandom());
        end
        drain(5000);
        check_idle();
        weight_set = 3'(NET_SET_B);
        schedule(20, 0, 10, 1, NET_SET_B);
        drain(3000);
        // late and early crossings back to back: the network falls behind
        schedule(20, 26, 0, 1, NET_SET_B);
        drain(3000);
        check_idle();
      end
      "flush": begin
        check_tokens = 1'b0;
        schedule(12, 20, 20, 0, NET_SET_A);
        repeat (170 + $urandom_range(0, 60)) @(posedge core_clk);
        #0.1 core_flush = 1'b1;
        expected.delete();
        expected_xing.delete();
        present_order.delete();
        arrival.delete();
        repeat (3) @(posedge core_clk);
        #0.1 core_flush = 1'b0;
        presented = 0;
        released = 0;
        taken = 0;
        next_number = 0;
        repeat (40) @(posedge core_clk);
        schedule(16, 26, 20, 0, NET_SET_A);
        drain(4000);
        check_idle();
      end
      default: begin
        $display("ERROR unknown test %s", test_name);
        errors++;
      end
    endcase

    distinct = 0;
    for (int p = 0; p < 256; p++) if (pt_seen[p] != 0) distinct++;
    $display("RESULT %s: %0d track words, %0d distinct pt, latency max %0d mean %0d (xing_ready to last word), weight write wait max %0d",
             test_name, outputs, distinct, latency_max, latency_count ? latency_sum / latency_count : 0, write_wait_max);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("ERROR watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
