// -----------------------------------------------------------------------------
// lane_rx.sv : link lane capture, word checks and ring write
// -----------------------------------------------------------------------------
module lane_rx
  import emtf_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [63:0]            lane_word,

  input  logic                   take,
  input  logic                   crossing_start,
  input  logic                   crossing_admitted,
  input  logic [1:0]             crossing_slot,
  input  logic [RING_ADDR_W-1:0] write_address,

  output logic                   hit_good,
  output logic                   hit_write,
  output logic                   lane_quiet,
  output logic                   protocol_error,

  output logic                   config_valid,
  output logic [11:0]            config_address,
  output logic [31:0]            config_data,

  output logic                   ram_write_enable,
  output logic [RING_ADDR_W-1:0] ram_write_address,
  output logic [63:0]            ram_write_data
);

  logic [1:0]  kind_q;
  logic [61:0] body_q;
  logic        done_q;
  logic [3:0]  count_q;

  logic        is_hit;
  logic        is_config;
  logic        is_reserved;
  logic        station_ok;
  logic        strip_ok;
  logic        done_now;
  logic [3:0]  count_now;
  logic        count_full;
  logic        hit_word;

  // ---------------------------------------------------------------------------
  // Word capture
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      kind_q <= KIND_IDLE;
    end else begin
      kind_q <= lane_word[LW_KIND_HI:LW_KIND_LO];
    end
    body_q <= lane_word[61:0];
  end

  // ---------------------------------------------------------------------------
  // Word checks
  // ---------------------------------------------------------------------------
  assign is_hit      = (kind_q == KIND_HIT);
  assign is_config   = (kind_q == KIND_CONFIG);
  assign is_reserved = (kind_q == KIND_RESVD);
  assign station_ok  = (body_q[LW_STATION_HI:LW_STATION_LO] == 2'(LANE));
  assign strip_ok    = (body_q[LW_STRIP_HI:LW_STRIP_LO] < STRIP_W'(ZONE_STRIPS));

  assign done_now    = done_q && !crossing_start;
  assign count_now   = crossing_start ? 4'd0 : count_q;
  assign count_full  = (count_now == 4'(KEY_ENTRIES));
  assign hit_word    = take && is_hit;

  assign hit_good       = hit_word && station_ok && strip_ok && !done_now && !count_full;
  assign hit_write      = hit_good && crossing_admitted;
  assign lane_quiet     = take && (done_now || !is_hit);
  assign protocol_error = (hit_word && !hit_good)
                       || (take && is_reserved)
                       || (take && is_config && !station_ok);

  // ---------------------------------------------------------------------------
  // Per-crossing lane state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      done_q  <= 1'b0;
      count_q <= 4'd0;
    end else if (take) begin
      done_q  <= done_now || !is_hit;
      count_q <= count_now + 4'(hit_good);
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration word
  // ---------------------------------------------------------------------------
  assign config_valid   = take && is_config && station_ok;
  assign config_address = body_q[LW_ADDR_HI:LW_ADDR_LO];
  assign config_data    = body_q[LW_DATA_HI:LW_DATA_LO];

  // ---------------------------------------------------------------------------
  // Ring write
  // ---------------------------------------------------------------------------
  assign ram_write_enable  = hit_write;
  assign ram_write_address = write_address;
  assign ram_write_data    = {kind_q, crossing_slot, body_q[59:0]};

endmodule
