// -----------------------------------------------------------------------------
// halo_xchg.sv : edge strips to and from the neighbour tiles
// -----------------------------------------------------------------------------
module halo_xchg
  import emtf_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   first_tile,
  input  logic                   last_tile,
  input  logic                   active_2,
  input  logic                   active_3,
  input  logic                   active_4,
  input  logic                   zone_first_4,
  input  logic                   zone_last_5,
  input  logic [COLUMNS-1:0]     bitmap [STATIONS],
  input  logic [HALO_BITS-1:0]   halo_lo_in,
  input  logic                   halo_lo_in_valid,
  input  logic [HALO_BITS-1:0]   halo_hi_in,
  input  logic                   halo_hi_in_valid,
  output logic [HALO_BITS-1:0]   halo_lo_out,
  output logic                   halo_lo_out_valid,
  output logic [HALO_BITS-1:0]   halo_hi_out,
  output logic                   halo_hi_out_valid,
  output logic [EXT_COLUMNS-1:0] extended [STATIONS],
  output logic                   has_hits
);

  logic [HALO_BITS-1:0] low_pin;
  logic                 low_pin_valid;
  logic [HALO_BITS-1:0] low_early;
  logic                 low_early_valid;
  logic [HALO_BITS-1:0] low_row;
  logic                 low_keep;
  logic [HALO_BITS-1:0] high_pin;
  logic                 high_pin_valid;
  logic [HALO_BITS-1:0] high_late;
  logic                 high_seam_keep;
  logic [COLUMNS-1:0]   own_delay [STATIONS];
  logic [COLUMNS-1:0]   own_row   [STATIONS];
  logic                 low_pin_clk;
  logic                 low_early_clk;
  logic                 low_row_clk;
  logic                 high_pin_clk;
  logic                 high_late_clk;
  logic                 own_delay_clk;
  logic                 own_row_clk;

  // ---------------------------------------------------------------------------
  // Outgoing edges
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < STATIONS; s++) begin
      for (int i = 0; i < HALO; i++) begin
        halo_lo_out[HALO*s+i] = bitmap[s][i];
        halo_hi_out[HALO*s+i] = bitmap[s][COLUMNS-HALO+i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      halo_lo_out_valid <= 1'b0;
      halo_hi_out_valid <= 1'b0;
    end else begin
      halo_lo_out_valid <= active_2;
      halo_hi_out_valid <= active_2;
    end
  end

  // ---------------------------------------------------------------------------
  // Valid and zone boundary pipe
  // ---------------------------------------------------------------------------
  // Tile 0 takes its low halo from the previous row of tile 7, one cycle
  // early, and tile 7 takes its high halo from the next row of tile 0, one
  // cycle late. Both are zero across a zone boundary. Every halo is cleared
  // as it is stored, except the late one of tile 7, which is used straight
  // from its pin register.
  always_ff @(posedge clk) begin
    if (reset) begin
      low_pin_valid   <= 1'b0;
      low_early_valid <= 1'b0;
      high_pin_valid  <= 1'b0;
    end else begin
      low_pin_valid   <= halo_lo_in_valid;
      low_early_valid <= low_pin_valid;
      high_pin_valid  <= halo_hi_in_valid;
    end
  end

  assign low_keep       = first_tile ? (low_early_valid & !zone_first_4) : low_pin_valid;
  assign high_seam_keep = last_tile & high_pin_valid & !zone_last_5;

  // ---------------------------------------------------------------------------
  // Low halo
  // ---------------------------------------------------------------------------
  clock_gate u_low_pin_gate (
    .clk         (clk),
    .enable      ((first_tile ? active_2 : active_3) | reset),
    .test_enable (test_enable),
    .gated_clk   (low_pin_clk)
  );

  always_ff @(posedge low_pin_clk) begin
    low_pin <= halo_lo_in;
  end

  clock_gate u_low_early_gate (
    .clk         (clk),
    .enable      ((first_tile & active_3) | reset),
    .test_enable (test_enable),
    .gated_clk   (low_early_clk)
  );

  always_ff @(posedge low_early_clk) begin
    low_early <= low_pin;
  end

  clock_gate u_low_row_gate (
    .clk         (clk),
    .enable      (active_4 | reset),
    .test_enable (test_enable),
    .gated_clk   (low_row_clk)
  );

  always_ff @(posedge low_row_clk) begin
    low_row <= (first_tile ? low_early : low_pin) & {HALO_BITS{low_keep}};
  end

  // ---------------------------------------------------------------------------
  // High halo
  // ---------------------------------------------------------------------------
  clock_gate u_high_pin_gate (
    .clk         (clk),
    .enable      ((last_tile ? active_4 : active_3) | reset),
    .test_enable (test_enable),
    .gated_clk   (high_pin_clk)
  );

  always_ff @(posedge high_pin_clk) begin
    high_pin <= halo_hi_in;
  end

  clock_gate u_high_late_gate (
    .clk         (clk),
    .enable      ((!last_tile & active_4) | reset),
    .test_enable (test_enable),
    .gated_clk   (high_late_clk)
  );

  always_ff @(posedge high_late_clk) begin
    high_late <= high_pin & {HALO_BITS{high_pin_valid & !last_tile}};
  end

  // ---------------------------------------------------------------------------
  // Own bitmap delay
  // ---------------------------------------------------------------------------
  clock_gate u_own_delay_gate (
    .clk         (clk),
    .enable      (active_3 | reset),
    .test_enable (test_enable),
    .gated_clk   (own_delay_clk)
  );

  always_ff @(posedge own_delay_clk) begin
    own_delay <= bitmap;
  end

  clock_gate u_own_row_gate (
    .clk         (clk),
    .enable      (active_4 | reset),
    .test_enable (test_enable),
    .gated_clk   (own_row_clk)
  );

  always_ff @(posedge own_row_clk) begin
    own_row <= own_delay;
  end

  // ---------------------------------------------------------------------------
  // Extended bitmap
  // ---------------------------------------------------------------------------
  always_comb begin
    has_hits = 1'b0;
    for (int s = 0; s < STATIONS; s++) begin
      for (int i = 0; i < HALO; i++) begin
        extended[s][i]              = low_row[HALO*s+i];
        extended[s][HALO+COLUMNS+i] = (high_pin[HALO*s+i] & high_seam_keep) | high_late[HALO*s+i];
      end
      for (int c = 0; c < COLUMNS; c++) begin
        extended[s][HALO+c] = own_row[s][c];
      end
      has_hits |= |extended[s];
    end
  end

endmodule
