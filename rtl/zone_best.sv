// -----------------------------------------------------------------------------
// zone_best.sv : best four candidates of a zone and their output
// -----------------------------------------------------------------------------
module zone_best
  import emtf_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic [TILE_W-1:0] tile_id,
  input  logic              merge,
  input  logic              zone_end,
  input  logic [1:0]        zone,
  input  logic [2:0]        row_in_zone,
  input  logic [QUAL_W-1:0] best_quality  [2][4],
  input  logic [COL_W-1:0]  best_column   [2][4],
  input  logic [PATT_W-1:0] best_pattern  [2][4],
  input  logic [4*6-1:0]    best_stations [2][4],
  output logic              cand_valid,
  output logic [CAND_W-1:0] cand_data
);

  localparam int ENTRY_W = QUAL_W + STRIP_W + PATT_W + 4 * 6;
  localparam int KEEP    = TILE_CAND_WORDS;
  localparam int LISTS   = 3;

  // One-hot count of a sorted list's entries that beat a given entry.
  function automatic logic [KEEP-1:0] count_is(input logic [KEEP-1:0] thermometer);
    logic [KEEP:0] padded;
    padded = {1'b0, thermometer};
    count_is[0] = !padded[0];
    for (int c = 1; c < KEEP; c++) begin
      count_is[c] = padded[c-1] & !padded[c];
    end
  endfunction

  logic [ENTRY_W-1:0] list       [LISTS][KEEP];
  logic [QUAL_W-1:0]  list_q     [LISTS][KEEP];
  logic [ENTRY_W-1:0] held       [KEEP];
  logic [ENTRY_W-1:0] merged     [KEEP];
  logic [ENTRY_W-1:0] send       [KEEP];
  logic [KEEP-1:0]    send_valid;
  logic [1:0]         send_zone;
  logic [1:0]         words_left;
  logic               held_clk;
  logic               send_clk;

  // ---------------------------------------------------------------------------
  // Zone strips of the row's candidates
  // ---------------------------------------------------------------------------
  // A row that is not merged enters as empty entries, so the merge returns
  // the held list unchanged.
  always_comb begin
    logic [7:0] strip_high;

    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < KEEP; j++) begin
        strip_high       = 8'(row_in_zone) * 8'(ROW_STRIPS / 16)
                         + 8'(tile_id) * 8'(COLUMNS / 16)
                         + 8'(best_column[h][j][COL_W-1:4]);
        list[h+1][j]     = {merge ? best_quality[h][j] : QUAL_W'(0),
                            strip_high,
                            best_column[h][j][3:0],
                            best_pattern[h][j],
                            best_stations[h][j]};
      end
    end
    list[0] = held;
    for (int l = 0; l < LISTS; l++) begin
      for (int j = 0; j < KEEP; j++) begin
        list_q[l][j] = list[l][j][ENTRY_W-1 -: QUAL_W];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------
  // The held list holds earlier rows and the first row list lower columns, so
  // an earlier list wins ties. An entry's place is its index plus the entries
  // of the two other lists that beat it.
  always_comb begin
    logic [KEEP-1:0] place [LISTS][KEEP];

    for (int l = 0; l < LISTS; l++) begin
      for (int i = 0; i < KEEP; i++) begin
        logic [KEEP-1:0] count [2];
        int              n;

        n = 0;
        for (int other = 0; other < LISTS; other++) begin
          logic [KEEP-1:0] beaten;

          if (other != l) begin
            for (int j = 0; j < KEEP; j++) begin
              beaten[j] = other < l ? list_q[other][j] >= list_q[l][i]
                                    : list_q[other][j] >  list_q[l][i];
            end
            count[n] = count_is(beaten);
            n++;
          end
        end
        for (int r = 0; r < KEEP; r++) begin
          place[l][i][r] = 1'b0;
          for (int u = 0; u <= r - i; u++) begin
            place[l][i][r] |= count[0][u] & count[1][r-i-u];
          end
        end
      end
    end
    for (int r = 0; r < KEEP; r++) begin
      merged[r] = '0;
      for (int l = 0; l < LISTS; l++) begin
        for (int i = 0; i <= r; i++) begin
          merged[r] |= place[l][i][r] ? list[l][i] : '0;
        end
      end
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (merge | zone_end | reset),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int r = 0; r < KEEP; r++) begin
      held[r] <= merged[r];
      if (reset || zone_end) begin
        held[r][ENTRY_W-1 -: QUAL_W] <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate output
  // ---------------------------------------------------------------------------
  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (zone_end | (words_left != 2'd0) | send_valid[0] | reset),
    .test_enable (test_enable),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (reset) begin
      send_valid <= '0;
      words_left <= '0;
    end else if (zone_end) begin
      for (int r = 0; r < KEEP; r++) begin
        send_valid[r] <= merged[r][ENTRY_W-1 -: QUAL_W] != '0;
      end
      words_left <= 2'(KEEP - 1);
    end else begin
      send_valid <= send_valid >> 1;
      words_left <= words_left - 2'(words_left != 2'd0);
    end
  end

  always_ff @(posedge send_clk) begin
    if (zone_end) begin
      send      <= merged;
      send_zone <= zone;
    end else begin
      for (int r = 0; r < KEEP - 1; r++) begin
        send[r] <= send[r+1];
      end
    end
  end

  assign cand_valid = send_valid[0];
  assign cand_data  = {send_zone,
                       send[0][ENTRY_W-QUAL_W-1 -: STRIP_W],
                       send[0][ENTRY_W-1 -: QUAL_W],
                       send[0][PATT_W+4*6-1 -: PATT_W],
                       1'b0,
                       send[0][4*6-1:0]};

endmodule
