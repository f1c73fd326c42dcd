// -----------------------------------------------------------------------------
// nms.sv : local maximum suppression and key strip pairing
// -----------------------------------------------------------------------------
module nms
  import emtf_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              load,
  input  logic [QUAL_W-1:0] quality      [COLUMNS],
  input  logic [COLUMNS-1:0] valid,
  input  logic [PATT_W-1:0] pattern      [COLUMNS],
  input  logic [COLUMNS-1:0] key_hit,
  output logic [QUAL_W-1:0] pair_quality [COLUMNS/2],
  output logic [COL_W-1:0]  pair_column  [COLUMNS/2],
  output logic [PATT_W-1:0] pair_pattern [COLUMNS/2],
  output logic [COLUMNS/2-1:0] pair_key_hit
);

  localparam int PAIRS = COLUMNS / 2;

  logic [COLUMNS-2:0] not_below_next;
  logic [COLUMNS-1:0] survive;
  logic               stage_clk;

  // ---------------------------------------------------------------------------
  // Suppression
  // ---------------------------------------------------------------------------
  // A key strip below threshold counts as quality 0. The raw qualities are
  // compared beside the threshold test to keep the stage short.
  always_comb begin
    for (int k = 0; k < COLUMNS - 1; k++) begin
      not_below_next[k] = !valid[k+1] | (valid[k] & (quality[k] >= quality[k+1]));
    end
    for (int k = 0; k < COLUMNS; k++) begin
      survive[k] = valid[k];
      if (k > 0) begin
        survive[k] &= !not_below_next[k-1];
      end
      if (k < COLUMNS - 1) begin
        survive[k] &= not_below_next[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pairing
  // ---------------------------------------------------------------------------
  // Two neighbouring key strips can't both survive, so each even and odd pair
  // passes at most one candidate on.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int i = 0; i < PAIRS; i++) begin
      if (survive[2*i+1]) begin
        pair_quality[i] <= quality[2*i+1];
        pair_column[i]  <= COL_W'(2 * i + 1);
        pair_pattern[i] <= pattern[2*i+1];
        pair_key_hit[i] <= key_hit[2*i+1];
      end else begin
        pair_quality[i] <= survive[2*i] ? quality[2*i] : '0;
        pair_column[i]  <= COL_W'(2 * i);
        pair_pattern[i] <= pattern[2*i];
        pair_key_hit[i] <= key_hit[2*i];
      end
    end
  end

endmodule
