// -----------------------------------------------------------------------------
// emtf_pkg.sv : shared sizes, word layouts and helpers
// -----------------------------------------------------------------------------
package emtf_pkg;

  // ---------------------------------------------------------------------------
  // Geometry
  // ---------------------------------------------------------------------------
  localparam int STATIONS        = 4;
  localparam int ZONES           = 4;
  localparam int ROWS_PER_ZONE   = 7;
  localparam int ROWS            = 28;
  localparam int TILES           = 8;
  localparam int COLUMNS         = 48;
  localparam int ROW_STRIPS      = 384;
  localparam int ZONE_STRIPS     = 2688;
  localparam int HALO            = 15;
  localparam int EXT_COLUMNS     = COLUMNS + 2 * HALO;
  localparam int HALO_BITS       = STATIONS * HALO;
  localparam int SLOTS           = 15;
  localparam int NUM_PATTERNS    = 6;
  localparam int WINDOW_STATIONS = 3;
  localparam int TILE_CHAINS     = 5;

  localparam int STRIP_W         = 12;
  localparam int ROW_W           = 5;
  localparam int TILE_W          = 3;
  localparam int COL_W           = 6;
  localparam int QUAL_W          = 6;
  localparam int PATT_W          = 4;
  localparam int OFFS_W          = 5;

  // ---------------------------------------------------------------------------
  // Lane word
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_IDLE   = 2'b00;
  localparam logic [1:0] KIND_HIT    = 2'b01;
  localparam logic [1:0] KIND_CONFIG = 2'b10;
  localparam logic [1:0] KIND_RESVD  = 2'b11;

  localparam int LW_KIND_HI    = 63;
  localparam int LW_KIND_LO    = 62;
  localparam int LW_STATION_HI = 61;
  localparam int LW_STATION_LO = 60;
  localparam int LW_ZONE_HI    = 59;
  localparam int LW_ZONE_LO    = 58;
  localparam int LW_STRIP_HI   = 57;
  localparam int LW_STRIP_LO   = 46;
  localparam int LW_BEND_HI    = 45;
  localparam int LW_BEND_LO    = 42;
  localparam int LW_THETA_HI   = 41;
  localparam int LW_THETA_LO   = 34;
  localparam int LW_FINE_HI    = 33;
  localparam int LW_FINE_LO    = 30;
  localparam int LW_ADDR_HI    = 59;
  localparam int LW_ADDR_LO    = 48;
  localparam int LW_DATA_HI    = 31;
  localparam int LW_DATA_LO    = 0;

  // ---------------------------------------------------------------------------
  // Configuration addresses
  // ---------------------------------------------------------------------------
  localparam logic [11:0] CFG_WEIGHT_LAST = 12'h0FF;
  localparam logic [11:0] CFG_WEIGHT_SET  = 12'h100;
  localparam logic [11:0] CFG_THRESHOLD   = 12'h110;
  localparam logic [11:0] CFG_MASK        = 12'h200;
  localparam logic [11:0] CFG_STATUS      = 12'hFFF;
  localparam logic [5:0]  THRESHOLD_RESET = 6'd16;

  // ---------------------------------------------------------------------------
  // Candidate word
  // ---------------------------------------------------------------------------
  localparam int CAND_W        = 49;
  localparam int CD_ZONE_HI    = 48;
  localparam int CD_ZONE_LO    = 47;
  localparam int CD_STRIP_HI   = 46;
  localparam int CD_STRIP_LO   = 35;
  localparam int CD_QUAL_HI    = 34;
  localparam int CD_QUAL_LO    = 29;
  localparam int CD_PATT_HI    = 28;
  localparam int CD_PATT_LO    = 25;

  // ---------------------------------------------------------------------------
  // Output words
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OUT_TRACK  = 2'b01;
  localparam logic [1:0] OUT_STATUS = 2'b10;

  localparam int TW_KIND_HI    = 63;
  localparam int TW_KIND_LO    = 62;
  localparam int TW_RANK_HI    = 61;
  localparam int TW_RANK_LO    = 60;
  localparam int TW_XING_HI    = 59;
  localparam int TW_XING_LO    = 48;
  localparam int TW_ZONE_HI    = 47;
  localparam int TW_ZONE_LO    = 46;
  localparam int TW_STRIP_HI   = 45;
  localparam int TW_STRIP_LO   = 34;
  localparam int TW_QUAL_HI    = 33;
  localparam int TW_QUAL_LO    = 28;
  localparam int TW_PATT_HI    = 27;
  localparam int TW_PATT_LO    = 24;
  localparam int TW_MASK_HI    = 23;
  localparam int TW_MASK_LO    = 20;
  localparam int TW_PT_HI      = 19;
  localparam int TW_PT_LO      = 12;

  // ---------------------------------------------------------------------------
  // Pattern bank
  // ---------------------------------------------------------------------------
  function automatic int pattern_class(input int pattern);
    return pattern / 2;
  endfunction

  function automatic int pattern_sign(input int pattern);
    return (pattern % 2 == 0) ? 1 : -1;
  endfunction

  function automatic int station_lever(input int station);
    return station - 1;
  endfunction

  function automatic int window_low(input int pattern, input int station);
    int centre;
    int half;
    centre = pattern_sign(pattern) * (pattern_class(pattern) + 1) * station_lever(station);
    half   = (station == 1) ? 0 : pattern_class(pattern) + 1;
    return centre - half;
  endfunction

  function automatic int window_high(input int pattern, input int station);
    int centre;
    int half;
    centre = pattern_sign(pattern) * (pattern_class(pattern) + 1) * station_lever(station);
    half   = (station == 1) ? 0 : pattern_class(pattern) + 1;
    return centre + half;
  endfunction

  function automatic int pattern_straightness(input int pattern, input int patterns);
    return (patterns - 1) / 2 - pattern_class(pattern);
  endfunction

  // Stations 0, 2 and 3 have windows, station 1 only the key strip
  function automatic int window_station(input int index);
    return (index == 0) ? 0 : index + 1;
  endfunction

  function automatic int class_width(input int bend_class);
    return 2 * bend_class + 3;
  endfunction

  // ---------------------------------------------------------------------------
  // Tile timing
  // ---------------------------------------------------------------------------
  // Cycles are counted from the cycle in which a token is at the tile pins.
  localparam int TILE_DECODE_DEPTH  = 2;
  localparam int TILE_CAND_DEPTH    = 10;
  localparam int TILE_CAND_WORDS    = 4;
  localparam int TILE_DRAIN         = 13;
  localparam int TILE_WRITE_DRAIN   = 1;
  localparam int TILE_RESET_CYCLES  = 2;

  // ---------------------------------------------------------------------------
  // Top timing
  // ---------------------------------------------------------------------------
  localparam int TOP_CHAINS       = 11;
  localparam int SCAN_CHAINS      = TILES * TILE_CHAINS + TOP_CHAINS;

  localparam int XING_W           = 12;
  localparam int XING_SLOTS       = 4;
  localparam int COUNT_W          = 3;
  localparam int RING_WORDS       = 64;
  localparam int RING_ADDR_W      = 6;
  localparam int RING_PTR_W       = 7;
  localparam int KEY_ENTRIES      = 15;
  localparam int KEY_W            = ROW_W + TILE_W + COL_W;
  localparam int ENABLE_BITS      = ROWS * TILES;

  localparam int CFG_FIFO_DEPTH   = 8;
  localparam int CFG_PTR_W        = 4;
  localparam int TRACK_FIFO_DEPTH = 8;
  localparam int TRACK_PTR_W      = 3;

  localparam int RB_LATENCY       = 3;

  localparam int LAST_SLOT        = SLOTS - 1;
  localparam int EDGE_LOW_LAST    = HALO - 1;
  localparam int EDGE_HIGH_FIRST  = COLUMNS - HALO;

  function automatic logic [RING_PTR_W-1:0] ring_gray(input logic [RING_PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [RING_PTR_W-1:0] ring_binary(input logic [RING_PTR_W-1:0] gray);
    logic [RING_PTR_W-1:0] value;
    value[RING_PTR_W-1] = gray[RING_PTR_W-1];
    for (int i = RING_PTR_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [COUNT_W-1:0] count_gray(input logic [COUNT_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [COUNT_W-1:0] count_binary(input logic [COUNT_W-1:0] gray);
    logic [COUNT_W-1:0] value;
    value[COUNT_W-1] = gray[COUNT_W-1];
    for (int i = COUNT_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [CFG_PTR_W-1:0] cfg_gray(input logic [CFG_PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [CFG_PTR_W-1:0] cfg_binary(input logic [CFG_PTR_W-1:0] gray);
    logic [CFG_PTR_W-1:0] value;
    value[CFG_PTR_W-1] = gray[CFG_PTR_W-1];
    for (int i = CFG_PTR_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Back-end timing
  // ---------------------------------------------------------------------------
  // Cycles are core cycles. The merge depth counts from the first cand_ word
  // at the tile pins to the best three in the merge registers.
  localparam int SWEEP_SPACING  = 29;
  localparam int BACKEND_DEPTH  = 3;
  localparam int MERGE_DEPTH    = 9;
  localparam int TRACKS         = 3;
  localparam int FEATURES       = 12;
  localparam int HIDDEN         = 8;
  localparam int NET_WORDS      = 29;
  localparam int NET_SET_WORDS  = 32;
  localparam int NET_STEPS      = 30;
  localparam int NET_ACC_W      = 19;

  // track records
  // A candidate keeps the low bits of each matched hit's zone strip. Two
  // candidates whose key strips lie in the same or in adjacent 48-strip
  // blocks have hits less than 128 strips apart, so these bits tell their
  // hits apart, and candidates further apart can share no hit.
  localparam int HIT_LOW_W = 7;

  typedef struct packed {
    logic                               valid;
    logic [STRIP_W-1:0]                 strip;
    logic [2:0]                         row;
    logic [QUAL_W-1:0]                  quality;
    logic [PATT_W-1:0]                  pattern;
    logic [STATIONS-1:0]                hit;
    logic [STATIONS-1:0][HIT_LOW_W-1:0] hit_low;
  } candidate_t;

  typedef struct packed {
    logic [1:0]  zone;
    candidate_t  candidate;
  } track_t;

  typedef struct packed {
    logic [1:0]          zone;
    logic [STRIP_W-1:0]  strip;
    logic [QUAL_W-1:0]   quality;
    logic [PATT_W-1:0]   pattern;
    logic [STATIONS-1:0] hit;
  } track_info_t;

  function automatic logic [2:0] third(input logic [4:0] value);
    return 3'(value / 5'd3);
  endfunction

  function automatic logic [1:0] third_rest(input logic [4:0] value);
    return 2'(value % 5'd3);
  endfunction

endpackage
