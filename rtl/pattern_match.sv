// -----------------------------------------------------------------------------
// pattern_match.sv : window ORs and station hits per key strip
// -----------------------------------------------------------------------------
module pattern_match
  import emtf_pkg::*;
#(
  parameter int PATTERNS = NUM_PATTERNS
) (
  input  logic [EXT_COLUMNS-1:0] extended   [STATIONS],
  output logic [STATIONS-1:0]    window_hit [COLUMNS][PATTERNS]
);

  localparam int LEVELS = 4;

  logic [EXT_COLUMNS-1:0] span [LEVELS][STATIONS];

  // ---------------------------------------------------------------------------
  // Shared partial ORs
  // ---------------------------------------------------------------------------
  // span[l][s][j] is the OR of strips j to j+2**l-1, so every window up to
  // 2**LEVELS strips long is the OR of two overlapping spans.
  always_comb begin
    for (int s = 0; s < STATIONS; s++) begin
      span[0][s] = extended[s];
      for (int l = 1; l < LEVELS; l++) begin
        span[l][s] = span[l-1][s] | (span[l-1][s] >> (1 << (l - 1)));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pattern windows
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < COLUMNS; k++) begin : g_key
    for (genvar p = 0; p < PATTERNS; p++) begin : g_pattern
      for (genvar s = 0; s < STATIONS; s++) begin : g_station
        localparam int LOW   = HALO + k + window_low(p, s);
        localparam int HIGH  = HALO + k + window_high(p, s);
        localparam int LEVEL = $clog2(HIGH - LOW + 2) - 1;

        assign window_hit[k][p][s] = span[LEVEL][s][LOW] | span[LEVEL][s][HIGH-(1<<LEVEL)+1];
      end
    end
  end

endmodule
