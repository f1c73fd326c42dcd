// -----------------------------------------------------------------------------
// pattern_match.sv : window ORs of every pattern class
// -----------------------------------------------------------------------------
module pattern_match
  import emtf_pkg::*;
#(
  parameter int PATTERNS = NUM_PATTERNS
) (
  input  logic [EXT_COLUMNS-1:0] extended  [STATIONS],
  output logic [EXT_COLUMNS-1:0] window_or [WINDOW_STATIONS][(PATTERNS+1)/2]
);

  localparam int CLASSES = (PATTERNS + 1) / 2;
  localparam int LEVELS  = $clog2(class_width(CLASSES - 1) + 1);

  // ---------------------------------------------------------------------------
  // Shared partial ORs
  // ---------------------------------------------------------------------------
  // span[l][w][j] is the OR of strips j to j+2**l-1, so every window up to
  // 2**LEVELS strips long is the OR of two overlapping spans.
  logic [EXT_COLUMNS-1:0] span [LEVELS][WINDOW_STATIONS];

  always_comb begin
    for (int w = 0; w < WINDOW_STATIONS; w++) begin
      span[0][w] = extended[window_station(w)];
      for (int l = 1; l < LEVELS; l++) begin
        span[l][w] = span[l-1][w] | (span[l-1][w] >> (1 << (l - 1)));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Class windows
  // ---------------------------------------------------------------------------
  // Both signs of a class have windows of the same width, so one vector per
  // class, indexed by the window's first strip, serves every key strip.
  for (genvar w = 0; w < WINDOW_STATIONS; w++) begin : g_station
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      localparam int WIDTH = class_width(c);
      localparam int LEVEL = $clog2(WIDTH + 1) - 1;

      assign window_or[w][c] = span[LEVEL][w] | (span[LEVEL][w] >> (WIDTH - (1 << LEVEL)));
    end
  end

endmodule
