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
  // class, indexed by the window's first strip, serves every key strip. A
  // strip that starts no window of the class reads zero.
  function automatic int first_start(input int station, input int bend_class);
    int result;
    result = window_low(2 * bend_class, station);
    if (2 * bend_class + 1 < PATTERNS && window_low(2 * bend_class + 1, station) < result) begin
      result = window_low(2 * bend_class + 1, station);
    end
    return HALO + result;
  endfunction

  function automatic int last_start(input int station, input int bend_class);
    int result;
    result = window_low(2 * bend_class, station);
    if (2 * bend_class + 1 < PATTERNS && window_low(2 * bend_class + 1, station) > result) begin
      result = window_low(2 * bend_class + 1, station);
    end
    return HALO + COLUMNS - 1 + result;
  endfunction

  for (genvar w = 0; w < WINDOW_STATIONS; w++) begin : g_station
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      localparam int WIDTH = class_width(c);
      localparam int LEVEL = $clog2(WIDTH + 1) - 1;
      localparam int FIRST = first_start(window_station(w), c);
      localparam int LAST  = last_start(window_station(w), c);

      for (genvar j = 0; j < EXT_COLUMNS; j++) begin : g_start
        if (j >= FIRST && j <= LAST) begin : g_window
          assign window_or[w][c][j] = span[LEVEL][w][j] | span[LEVEL][w][j+WIDTH-(1<<LEVEL)];
        end else begin : g_none
          assign window_or[w][c][j] = 1'b0;
        end
      end
    end
  end

endmodule
