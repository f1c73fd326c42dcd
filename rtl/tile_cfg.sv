// -----------------------------------------------------------------------------
// tile_cfg.sv : strip masks and quality thresholds per sweep
// -----------------------------------------------------------------------------
module tile_cfg
  import emtf_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic [TILE_W-1:0] tile_id,
  input  logic              cfg_valid,
  input  logic [7:0]        cfg_addr,
  input  logic [15:0]       cfg_data,
  input  logic              decode_start,
  input  logic [1:0]        decode_zone,
  input  logic [5:1]        active,
  output logic [COLUMNS-1:0] mask [STATIONS],
  output logic [QUAL_W-1:0] threshold
);

  localparam int MASK_WORDS = COLUMNS / 16;

  logic                mask_write      [STATIONS][MASK_WORDS];
  logic                threshold_write [ZONES];
  logic [15:0]         mask_pending    [STATIONS][MASK_WORDS];
  logic [QUAL_W-1:0]   threshold_pending  [ZONES];
  logic [QUAL_W-1:0]   threshold_snapshot [ZONES];
  logic [QUAL_W-1:0]   row_threshold      [6:2];
  logic                sweep_clk;
  logic                row_clk;

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < STATIONS; s++) begin
      for (int w = 0; w < MASK_WORDS; w++) begin
        mask_write[s][w] = cfg_valid
                         & !reset
                         & !cfg_addr[7]
                         & (cfg_addr[6:4] == tile_id)
                         & (cfg_addr[3:2] == 2'(s))
                         & (cfg_addr[1:0] == 2'(w));
      end
    end
    for (int z = 0; z < ZONES; z++) begin
      threshold_write[z] = cfg_valid
                         & !reset
                         & cfg_addr[7]
                         & (cfg_addr[1:0] == 2'(z));
    end
  end

  // ---------------------------------------------------------------------------
  // Pending registers
  // ---------------------------------------------------------------------------
  // The word gates sit behind one gate opened by a configuration word.
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (cfg_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  for (genvar s = 0; s < STATIONS; s++) begin : g_mask_station
    for (genvar w = 0; w < MASK_WORDS; w++) begin : g_mask_word
      logic        word_clk;
      logic [15:0] word;

      clock_gate u_gate (
        .clk         (write_clk),
        .enable      (mask_write[s][w] | reset),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (reset) begin
          word <= '0;
        end else begin
          word <= cfg_data;
        end
      end

      assign mask_pending[s][w] = word;
    end
  end

  for (genvar z = 0; z < ZONES; z++) begin : g_threshold_zone
    logic              zone_clk;
    logic [QUAL_W-1:0] value;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (threshold_write[z] | reset),
      .test_enable (test_enable),
      .gated_clk   (zone_clk)
    );

    always_ff @(posedge zone_clk) begin
      if (reset) begin
        value <= THRESHOLD_RESET;
      end else begin
        value <= cfg_data[QUAL_W-1:0];
      end
    end

    assign threshold_pending[z] = value;
  end

  // ---------------------------------------------------------------------------
  // Sweep copies
  // ---------------------------------------------------------------------------
  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (decode_start | reset),
    .test_enable (test_enable),
    .gated_clk   (sweep_clk)
  );

  // The active mask copies the pending mask during reset instead of taking its
  // own reset, so it reaches zero one cycle after the pending mask does.
  always_ff @(posedge sweep_clk) begin
    for (int s = 0; s < STATIONS; s++) begin
      for (int w = 0; w < MASK_WORDS; w++) begin
        mask[s][16*w +: 16] <= mask_pending[s][w];
      end
    end
  end

  always_ff @(posedge sweep_clk) begin
    for (int z = 0; z < ZONES; z++) begin
      if (reset) begin
        threshold_snapshot[z] <= THRESHOLD_RESET;
      end else begin
        threshold_snapshot[z] <= threshold_pending[z];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row thresholds
  // ---------------------------------------------------------------------------
  // Each row carries its zone threshold from the decode stage to the rank
  // stage, so rows of the previous sweep keep theirs and a tile whose clock
  // stops after swp_start still ranks with the new one.
  clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((|active) | reset),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_threshold[2] <= decode_start ? threshold_pending[decode_zone] : threshold_snapshot[decode_zone];
    for (int n = 3; n <= 6; n++) begin
      row_threshold[n] <= row_threshold[n-1];
    end
  end

  assign threshold = row_threshold[6];

endmodule
