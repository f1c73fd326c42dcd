// -----------------------------------------------------------------------------
// rank.sv : best pattern and quality per key strip
// -----------------------------------------------------------------------------
module rank
  import emtf_pkg::*;
#(
  parameter int PATTERNS = NUM_PATTERNS
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   load,
  input  logic [EXT_COLUMNS-1:0] extended   [STATIONS],
  input  logic [EXT_COLUMNS-1:0] window_or  [WINDOW_STATIONS][(PATTERNS+1)/2],
  input  logic [QUAL_W-1:0]      threshold,
  output logic [QUAL_W-1:0]      quality    [COLUMNS],
  output logic [COLUMNS-1:0]     valid,
  output logic [PATT_W-1:0]      pattern    [COLUMNS],
  output logic [COLUMNS-1:0]     key_hit
);

  localparam int INDEX_W = $clog2(PATTERNS);
  localparam int PADDED  = 1 << INDEX_W;

  // ---------------------------------------------------------------------------
  // Pattern table
  // ---------------------------------------------------------------------------
  function automatic logic [3*PATTERNS-1:0] straightness_table();
    logic [3*PATTERNS-1:0] result;
    for (int p = 0; p < PATTERNS; p++) begin
      result[3*p +: 3] = 3'(pattern_straightness(p, PATTERNS));
    end
    return result;
  endfunction

  localparam logic [3*PATTERNS-1:0] STRAIGHTNESS = straightness_table();

  // Index of the lowest set bit, built as a tree of halves.
  function automatic logic [INDEX_W-1:0] lowest_set(input logic [PADDED-1:0] bits);
    logic [PADDED-1:0]  any;
    logic [INDEX_W-1:0] position [PADDED];
    any = bits;
    for (int j = 0; j < PADDED; j++) begin
      position[j] = '0;
    end
    for (int l = 0; l < INDEX_W; l++) begin
      for (int j = 0; j < (PADDED >> (l + 1)); j++) begin
        position[j] = any[2*j] ? position[2*j] : (position[2*j+1] | INDEX_W'(1 << l));
        any[j]      = any[2*j] | any[2*j+1];
      end
    end
    return position[0];
  endfunction

  logic [INDEX_W-1:0] best_next  [COLUMNS];
  logic [1:0]         level_next [COLUMNS];
  logic [INDEX_W-1:0] best       [COLUMNS];
  logic [1:0]         level      [COLUMNS];
  logic               stage_clk;

  // ---------------------------------------------------------------------------
  // Best pattern
  // ---------------------------------------------------------------------------
  // Station 1 is hit in every pattern alike, so the best pattern is the first
  // one with the most of stations 0, 2 and 3. The first pattern at each count
  // is found in parallel and the highest count present picks among them.
  for (genvar k = 0; k < COLUMNS; k++) begin : g_key
    logic [WINDOW_STATIONS-1:0] hit      [PADDED];
    logic [PADDED-1:0]          at_least [1:3];
    logic [3:1]                 any;
    logic [INDEX_W-1:0]         first    [1:3];

    always_comb begin
      for (int p = 0; p < PADDED; p++) begin
        hit[p] = '0;
      end
      for (int p = 0; p < PATTERNS; p++) begin
        for (int w = 0; w < WINDOW_STATIONS; w++) begin
          hit[p][w] = window_or[w][pattern_class(p)][HALO+k+window_low(p, window_station(w))];
        end
      end

      for (int p = 0; p < PADDED; p++) begin
        at_least[1][p] = |hit[p];
        at_least[2][p] = (hit[p][0] & hit[p][1]) | (hit[p][0] & hit[p][2]) | (hit[p][1] & hit[p][2]);
        at_least[3][p] = &hit[p];
      end

      for (int n = 1; n <= 3; n++) begin
        any[n]   = |at_least[n];
        first[n] = lowest_set(at_least[n]);
      end

      best_next[k]  = any[3] ? first[3]
                    : any[2] ? first[2]
                    : any[1] ? first[1]
                    : '0;
      level_next[k] = {any[2], any[3] | (any[1] & !any[2])};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------
  clock_gate u_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    best  <= best_next;
    level <= level_next;
    for (int k = 0; k < COLUMNS; k++) begin
      key_hit[k] <= extended[1][HALO+k];
    end
  end

  // ---------------------------------------------------------------------------
  // Quality and threshold
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < COLUMNS; k++) begin
      logic [2:0] stations_hit;

      stations_hit = 3'(level[k]) + 3'(key_hit[k]);
      quality[k]   = {stations_hit, STRAIGHTNESS[3*best[k] +: 3]};
      valid[k]     = (stations_hit != 3'd0) && (quality[k] >= threshold);
      pattern[k]   = PATT_W'(best[k]);
    end
  end

endmodule
