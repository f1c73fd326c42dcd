// -----------------------------------------------------------------------------
// hit_store.sv : two banks of hit slots per station
// -----------------------------------------------------------------------------
module hit_store
  import emtf_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic [TILE_W-1:0]   tile_id,
  input  logic [STATIONS-1:0] hit_valid,
  input  logic [ROW_W-1:0]    hit_row  [STATIONS],
  input  logic [TILE_W-1:0]   hit_tile [STATIONS],
  input  logic [COL_W-1:0]    hit_col  [STATIONS],
  input  logic                hit_bank,
  input  logic                clear,
  output logic [3:0]          slot_count [2][STATIONS],
  output logic [ROW_W-1:0]    slot_row   [2][STATIONS][SLOTS],
  output logic [COL_W-1:0]    slot_col   [2][STATIONS][SLOTS]
);

  logic [STATIONS-1:0] take;
  logic                bank_clear [2];
  logic [STATIONS-1:0] bank_write [2];
  logic [3:0]          base       [2][STATIONS];
  logic                store      [2][STATIONS];
  logic [3:0]          count_next [2][STATIONS];

  // ---------------------------------------------------------------------------
  // Slot allocation
  // ---------------------------------------------------------------------------
  // A clear and a hit of the same bank in one cycle leave that hit in slot 0.
  always_comb begin
    for (int s = 0; s < STATIONS; s++) begin
      take[s] = hit_valid[s] & (hit_tile[s] == tile_id) & !reset;
    end
    for (int b = 0; b < 2; b++) begin
      bank_clear[b] = clear & (hit_bank == 1'(b));
      bank_write[b] = take & {STATIONS{hit_bank == 1'(b)}};
      for (int s = 0; s < STATIONS; s++) begin
        base[b][s]       = bank_clear[b] ? 4'd0 : slot_count[b][s];
        store[b][s]      = bank_write[b][s] & (base[b][s] < 4'(SLOTS));
        count_next[b][s] = base[b][s] + 4'(store[b][s]);
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic count_clk;
    logic bank_clk;

    // -------------------------------------------------------------------------
    // Fill counts
    // -------------------------------------------------------------------------
    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (bank_clear[b] | (|bank_write[b]) | reset),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    logic [3:0] count [STATIONS];

    always_ff @(posedge count_clk) begin
      for (int s = 0; s < STATIONS; s++) begin
        if (reset) begin
          count[s] <= '0;
        end else begin
          count[s] <= count_next[b][s];
        end
      end
    end

    assign slot_count[b] = count;

    // -------------------------------------------------------------------------
    // Slots
    // -------------------------------------------------------------------------
    // The slot gates of a bank sit behind one bank gate, so that they draw no
    // clock power in cycles without a hit for this tile.
    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      ((|bank_write[b]) | reset),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    for (genvar s = 0; s < STATIONS; s++) begin : g_station
      for (genvar i = 0; i < SLOTS; i++) begin : g_slot
        logic             slot_clk;
        logic [ROW_W-1:0] row;
        logic [COL_W-1:0] column;

        clock_gate u_gate (
          .clk         (bank_clk),
          .enable      ((store[b][s] & (base[b][s] == 4'(i))) | reset),
          .test_enable (test_enable),
          .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
          row    <= hit_row[s];
          column <= hit_col[s];
        end

        assign slot_row[b][s][i] = row;
        assign slot_col[b][s][i] = column;
      end
    end
  end

endmodule
