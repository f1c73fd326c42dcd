// -----------------------------------------------------------------------------
// row_decode.sv : masked row bitmap from the hit slots
// -----------------------------------------------------------------------------
module row_decode
  import emtf_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,
  input  logic               match_load,
  input  logic               bitmap_load,
  input  logic [ROW_W-1:0]   row,
  input  logic               match_bank,
  input  logic               bitmap_bank,
  input  logic [3:0]         slot_count [2][STATIONS],
  input  logic [ROW_W-1:0]   slot_row   [2][STATIONS][SLOTS],
  input  logic [COL_W-1:0]   slot_col   [2][STATIONS][SLOTS],
  input  logic [COLUMNS-1:0] mask       [STATIONS],
  output logic [COLUMNS-1:0] bitmap     [STATIONS]
);

  logic [SLOTS-1:0]   match_next [STATIONS];
  logic [SLOTS-1:0]   match      [STATIONS];
  logic [COLUMNS-1:0] bitmap_next [STATIONS];
  logic               match_clk;
  logic               bitmap_clk;

  // ---------------------------------------------------------------------------
  // Row compare
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < STATIONS; s++) begin
      for (int i = 0; i < SLOTS; i++) begin
        match_next[s][i] = (4'(i) < slot_count[match_bank][s])
                         & (slot_row[match_bank][s][i] == row);
      end
    end
  end

  clock_gate u_match_gate (
    .clk         (clk),
    .enable      (match_load | reset),
    .test_enable (test_enable),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match <= match_next;
  end

  // ---------------------------------------------------------------------------
  // Column decode and mask
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < STATIONS; s++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        bitmap_next[s][c] = 1'b0;
        for (int i = 0; i < SLOTS; i++) begin
          bitmap_next[s][c] |= match[s][i] & (slot_col[bitmap_bank][s][i] == COL_W'(c));
        end
        bitmap_next[s][c] &= !mask[s][c];
      end
    end
  end

  clock_gate u_bitmap_gate (
    .clk         (clk),
    .enable      (bitmap_load | reset),
    .test_enable (test_enable),
    .gated_clk   (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    bitmap <= bitmap_next;
  end

endmodule
