// -----------------------------------------------------------------------------
// row_best.sv : matched hits and best candidates of a row
// -----------------------------------------------------------------------------
module row_best
  import emtf_pkg::*;
#(
  parameter int PATTERNS = NUM_PATTERNS
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   strips_load,
  input  logic                   pair_load,
  input  logic                   group_load,
  input  logic                   merge_load,
  input  logic [EXT_COLUMNS-1:0] extended      [STATIONS],
  input  logic [QUAL_W-1:0]      pair_quality  [COLUMNS/2],
  input  logic [COL_W-1:0]       pair_column   [COLUMNS/2],
  input  logic [PATT_W-1:0]      pair_pattern  [COLUMNS/2],
  input  logic [COLUMNS/2-1:0]   pair_key_hit,
  output logic [QUAL_W-1:0]      best_quality  [2][4],
  output logic [COL_W-1:0]       best_column   [2][4],
  output logic [PATT_W-1:0]      best_pattern  [2][4],
  output logic [4*6-1:0]         best_stations [2][4]
);

  localparam int PAIRS   = COLUMNS / 2;
  localparam int ENTRY_W = QUAL_W + COL_W + PATT_W + 4 * 6;
  localparam int GROUPS  = 4;
  localparam int MEMBERS = PAIRS / GROUPS;
  localparam int KEEP    = 4;

  // ---------------------------------------------------------------------------
  // Window tables
  // ---------------------------------------------------------------------------
  function automatic int reach_low(input int station);
    int result;
    result = 0;
    for (int p = 0; p < PATTERNS; p++) begin
      if (window_low(p, station) < result) begin
        result = window_low(p, station);
      end
    end
    return result;
  endfunction

  function automatic int reach_high(input int station);
    int result;
    result = 0;
    for (int p = 0; p < PATTERNS; p++) begin
      if (window_high(p, station) > result) begin
        result = window_high(p, station);
      end
    end
    return result;
  endfunction

  function automatic logic [PATTERNS-1:0] windows_holding(input int station, input int position);
    logic [PATTERNS-1:0] result;
    for (int p = 0; p < PATTERNS; p++) begin
      result[p] = (window_low(p, station) <= position) && (position <= window_high(p, station));
    end
    return result;
  endfunction

  // Lowest set bit as {any, index}, built as a tree of halves.
  function automatic logic [5:0] lowest_set(input logic [31:0] bits);
    logic [31:0] any;
    logic [4:0]  position [32];
    any = bits;
    for (int j = 0; j < 32; j++) begin
      position[j] = '0;
    end
    for (int l = 0; l < 5; l++) begin
      for (int j = 0; j < (32 >> (l + 1)); j++) begin
        position[j] = any[2*j] ? position[2*j] : (position[2*j+1] | 5'(1 << l));
        any[j]      = any[2*j] | any[2*j+1];
      end
    end
    return {any[0], position[0]};
  endfunction

  // Places of two merged lists: each count is a thermometer of the other
  // sorted list, so the place is one-hot without an adder.
  function automatic logic [KEEP-1:0] count_is(input logic [KEEP-1:0] thermometer);
    logic [KEEP:0] padded;
    padded = {1'b0, thermometer};
    count_is[0] = !padded[0];
    for (int c = 1; c < KEEP; c++) begin
      count_is[c] = padded[c-1] & !padded[c];
    end
  endfunction

  logic [PATTERNS-1:0] pair_onehot  [PAIRS];
  logic [5:0]          pair_station [PAIRS][STATIONS];
  logic [ENTRY_W-1:0]  pair         [PAIRS];
  logic [ENTRY_W-1:0]  group_next   [GROUPS][KEEP];
  logic [ENTRY_W-1:0]  group_best   [GROUPS][KEEP];
  logic [ENTRY_W-1:0]  finished     [GROUPS][KEEP];
  logic [ENTRY_W-1:0]  merge_next   [2][KEEP];
  logic                strips_clk;
  logic                pair_clk;
  logic                group_clk;
  logic                merge_clk;

  // ---------------------------------------------------------------------------
  // Strip copies
  // ---------------------------------------------------------------------------
  clock_gate u_strips_gate (
    .clk         (clk),
    .enable      (strips_load | reset),
    .test_enable (test_enable),
    .gated_clk   (strips_clk)
  );

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load | reset),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  // ---------------------------------------------------------------------------
  // Matched hits
  // ---------------------------------------------------------------------------
  // The lowest hit inside the best pattern's window is the matched hit.
  // Positions are counted from the even key strip of the pair, so the window
  // moves by one for an odd key instead of the strips being selected. The
  // index is turned into an offset after the group stage.
  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      for (int p = 0; p < PATTERNS; p++) begin
        pair_onehot[i][p] = pair_pattern[i] == PATT_W'(p);
      end
    end
  end

  for (genvar s = 0; s < STATIONS; s++) begin : g_station
    localparam int LOW   = reach_low(s);
    localparam int HIGH  = reach_high(s);
    localparam int WIDTH = HIGH - LOW + COLUMNS;

    if (HIGH > LOW) begin : g_window
      logic [WIDTH-1:0] row_strips;
      logic [WIDTH-1:0] pair_strips;

      always_ff @(posedge strips_clk) begin
        row_strips <= extended[s][HALO+LOW +: WIDTH];
      end

      always_ff @(posedge pair_clk) begin
        pair_strips <= row_strips;
      end

      for (genvar i = 0; i < PAIRS; i++) begin : g_pair
        logic                odd;
        logic [HIGH-LOW+1:0] candidate;

        assign odd = pair_column[i][0];

        for (genvar j = LOW; j <= HIGH + 1; j++) begin : g_position
          localparam logic [PATTERNS-1:0] EVEN_HOLDS = windows_holding(s, j);
          localparam logic [PATTERNS-1:0] ODD_HOLDS  = windows_holding(s, j - 1);

          assign candidate[j-LOW] = pair_strips[2*i+j-LOW]
                                  & (|(pair_onehot[i] & (odd ? ODD_HOLDS : EVEN_HOLDS)));
        end

        assign pair_station[i][s] = lowest_set(32'(candidate));
      end
    end else begin : g_key_only
      for (genvar i = 0; i < PAIRS; i++) begin : g_pair
        assign pair_station[i][s] = {pair_key_hit[i], 5'd0};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      pair[i] = {pair_quality[i], pair_column[i], pair_pattern[i], 24'(0)};
      for (int s = 0; s < STATIONS; s++) begin
        pair[i][6*s +: 6] = pair_station[i][s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Best four of each group
  // ---------------------------------------------------------------------------
  // Every member's place is the number of members that beat it: a higher
  // quality, or an equal one at a lower column.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [2:0] place [MEMBERS];
      logic       first_wins;

      for (int m = 0; m < MEMBERS; m++) begin
        place[m] = '0;
      end
      for (int m = 0; m < MEMBERS; m++) begin
        for (int other = m + 1; other < MEMBERS; other++) begin
          first_wins    = pair_quality[MEMBERS*g+m] >= pair_quality[MEMBERS*g+other];
          place[other] += 3'(first_wins);
          place[m]     += 3'(!first_wins);
        end
      end
      for (int r = 0; r < KEEP; r++) begin
        group_next[g][r] = '0;
        for (int m = 0; m < MEMBERS; m++) begin
          group_next[g][r] |= (place[m] == 3'(r)) ? pair[MEMBERS*g+m] : '0;
        end
      end
    end
  end

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_load | reset),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_best <= group_next;
  end

  // ---------------------------------------------------------------------------
  // Offsets
  // ---------------------------------------------------------------------------
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar r = 0; r < KEEP; r++) begin : g_entry
      logic odd;

      assign odd = group_best[g][r][4*6+PATT_W];
      assign finished[g][r][ENTRY_W-1:4*6] = group_best[g][r][ENTRY_W-1:4*6];

      for (genvar s = 0; s < STATIONS; s++) begin : g_station
        localparam int LOW  = reach_low(s);
        localparam int HIGH = reach_high(s);

        logic [5:0] field;

        assign field = group_best[g][r][6*s +: 6];

        if (HIGH > LOW) begin : g_window
          assign finished[g][r][6*s +: 6] = field[5] ? {1'b1, field[4:0] + 5'(LOW) - 5'(odd)} : '0;
        end else begin : g_key_only
          assign finished[g][r][6*s +: 6] = field;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merge of neighbouring groups
  // ---------------------------------------------------------------------------
  // The lower group covers lower columns and wins ties.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [KEEP-1:0] low_place  [KEEP];
      logic [KEEP-1:0] high_place [KEEP];

      for (int i = 0; i < KEEP; i++) begin
        logic [KEEP-1:0] beaten;
        logic [KEEP-1:0] beating;

        for (int j = 0; j < KEEP; j++) begin
          beaten[j]  = finished[2*h+1][j][ENTRY_W-1 -: QUAL_W] >  finished[2*h][i][ENTRY_W-1 -: QUAL_W];
          beating[j] = finished[2*h][j][ENTRY_W-1 -: QUAL_W]   >= finished[2*h+1][i][ENTRY_W-1 -: QUAL_W];
        end
        low_place[i]  = count_is(beaten);
        high_place[i] = count_is(beating);
      end

      for (int r = 0; r < KEEP; r++) begin
        merge_next[h][r] = '0;
        for (int i = 0; i <= r; i++) begin
          merge_next[h][r] |= low_place[i][r-i] ? finished[2*h][i] : '0;
          merge_next[h][r] |= high_place[i][r-i] ? finished[2*h+1][i] : '0;
        end
      end
    end
  end

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load | reset),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int r = 0; r < KEEP; r++) begin
        {best_quality[h][r], best_column[h][r], best_pattern[h][r], best_stations[h][r]} <= merge_next[h][r];
      end
    end
  end

endmodule
