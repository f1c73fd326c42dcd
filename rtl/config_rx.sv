// -----------------------------------------------------------------------------
// config_rx.sv : configuration FIFO, core registers and tile bus
// -----------------------------------------------------------------------------
module config_rx
  import emtf_pkg::*;
(
  input  logic                   link_clk,
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  input  logic [STATIONS-1:0]    lane_config_valid,
  input  logic [STATIONS*12-1:0] lane_config_address,
  input  logic [STATIONS*32-1:0] lane_config_data,
  input  logic                   link_running,
  input  logic                   link_clear,
  output logic                   config_error,
  output logic                   config_overflow,
  output logic                   status_request,

  input  logic                   core_running,
  input  logic                   core_clear,
  output logic [1:0]             cfg_valid,
  output logic [1:0][7:0]        cfg_addr,
  output logic [1:0][15:0]       cfg_data,
  output logic [TILES-1:0]       cfg_busy,
  output logic                   weight_write_valid,
  output logic [7:0]             weight_write_addr,
  output logic [31:0]            weight_write_data,
  input  logic                   weight_write_ready,
  output logic [2:0]             weight_set
);

  localparam int ENTRY_W = 12 + 32;

  logic [ENTRY_W-1:0]   entry   [CFG_FIFO_DEPTH];
  logic [CFG_PTR_W-1:0] write_q;
  logic [CFG_PTR_W-1:0] write_gray_q;
  logic [CFG_PTR_W-1:0] read_q;
  logic [CFG_PTR_W-1:0] read_gray_q;
  logic [CFG_PTR_W-1:0] read_sync;
  logic [CFG_PTR_W-1:0] write_sync;
  logic [CFG_PTR_W-1:0] read_at_link;
  logic [CFG_PTR_W-1:0] write_at_core;

  // ---------------------------------------------------------------------------
  // Link side: lane selection and address filter
  // ---------------------------------------------------------------------------
  logic                 select_valid;
  logic [11:0]          select_address;
  logic [31:0]          select_data;
  logic [STATIONS-1:0]  select_lane;
  logic                 is_weight;
  logic                 is_weight_set;
  logic                 is_threshold;
  logic                 is_mask;
  logic                 accepted;
  logic                 full;
  logic                 fifo_write;

  always_comb begin
    select_lane = '0;
    for (int s = STATIONS - 1; s >= 0; s--) begin
      if (lane_config_valid[s]) begin
        select_lane = STATIONS'(1) << s;
      end
    end
  end

  always_comb begin
    select_address = '0;
    select_data    = '0;
    for (int s = 0; s < STATIONS; s++) begin
      select_address = select_address | (lane_config_address[s*12 +: 12] & {12{select_lane[s]}});
      select_data    = select_data    | (lane_config_data[s*32 +: 32]    & {32{select_lane[s]}});
    end
  end

  assign select_valid  = |lane_config_valid;
  assign config_error  = |(lane_config_valid & ~select_lane);

  assign is_weight     = (select_address[11:8] == 4'h0);
  assign is_weight_set = (select_address == CFG_WEIGHT_SET);
  assign is_threshold  = (select_address[11:2] == CFG_THRESHOLD[11:2]);
  assign is_mask       = (select_address[11:7] == CFG_MASK[11:7]) && (select_address[1:0] != 2'd3);
  assign accepted      = select_valid && (is_weight || is_weight_set || is_threshold || is_mask);

  assign status_request  = select_valid && (select_address == CFG_STATUS) && link_running;
  assign fifo_write      = accepted && link_running && !full;
  assign config_overflow = accepted && link_running && full;

  // ---------------------------------------------------------------------------
  // Link side: FIFO storage and write pointer
  // ---------------------------------------------------------------------------
  // Storage and pointers have no reset and are not forced open by it, so the
  // core reads stable words until the reset handshake clears the pointers.
  sync_2ff #(.WIDTH(CFG_PTR_W)) u_read_sync (
    .clk (link_clk),
    .d   (read_gray_q),
    .q   (read_sync)
  );

  assign read_at_link = cfg_binary(read_sync);
  assign full         = (write_q[CFG_PTR_W-1] != read_at_link[CFG_PTR_W-1])
                     && (write_q[CFG_PTR_W-2:0] == read_at_link[CFG_PTR_W-2:0]);

  for (genvar e = 0; e < CFG_FIFO_DEPTH; e++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (link_clk),
      .enable      (fifo_write && (write_q[CFG_PTR_W-2:0] == (CFG_PTR_W-1)'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {select_address, select_data};
    end

    assign entry[e] = entry_q;
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (link_clk),
    .enable      (fifo_write || link_clear),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (link_clear) begin
      write_q      <= '0;
      write_gray_q <= '0;
    end else begin
      write_q      <= write_q + 1'b1;
      write_gray_q <= cfg_gray(write_q + 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: read pointer
  // ---------------------------------------------------------------------------
  logic                 core_gate_open;
  logic [ENTRY_W-1:0]   head;
  logic [11:0]          head_address;
  logic [31:0]          head_data;
  logic                 empty;
  logic                 stall;
  logic                 pop;
  logic                 head_weight;
  logic                 head_weight_set;
  logic                 head_threshold;
  logic                 head_mask;

  always_ff @(posedge core_clk) begin
    core_gate_open <= core_reset;
  end

  sync_2ff #(.WIDTH(CFG_PTR_W)) u_write_sync (
    .clk (core_clk),
    .d   (write_gray_q),
    .q   (write_sync)
  );

  assign write_at_core   = cfg_binary(write_sync);
  assign empty           = (read_q == write_at_core);
  always_comb begin
    head = '0;
    for (int e = 0; e < CFG_FIFO_DEPTH; e++) begin
      head = head | ({ENTRY_W{read_q[CFG_PTR_W-2:0] == (CFG_PTR_W-1)'(e)}} & entry[e]);
    end
  end
  assign head_address    = head[ENTRY_W-1 -: 12];
  assign head_data       = head[31:0];
  assign head_weight     = (head_address[11:8] == 4'h0);
  assign head_weight_set = (head_address == CFG_WEIGHT_SET);
  assign head_threshold  = (head_address[11:2] == CFG_THRESHOLD[11:2]);
  assign head_mask       = (head_address[11:7] == CFG_MASK[11:7]);

  // A weight write waits for a cycle without a network read; later words wait behind it to keep their order.
  assign stall = weight_write_valid && !weight_write_ready;
  assign pop   = core_running && !empty && !stall;

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (pop || core_clear),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (core_clear) begin
      read_q      <= '0;
      read_gray_q <= '0;
    end else begin
      read_q      <= read_q + 1'b1;
      read_gray_q <= cfg_gray(read_q + 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: weight writes and weight set
  // ---------------------------------------------------------------------------
  logic weight_clk;
  logic load_weight;
  logic load_weight_set;

  assign load_weight     = pop && head_weight;
  assign load_weight_set = pop && head_weight_set;

  clock_gate u_weight_gate (
    .clk         (core_clk),
    .enable      (load_weight || load_weight_set || core_gate_open),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      weight_write_valid <= 1'b0;
    end else if (load_weight) begin
      weight_write_valid <= 1'b1;
    end else if (weight_write_ready) begin
      weight_write_valid <= 1'b0;
    end
  end

  always_ff @(posedge weight_clk) begin
    if (core_reset) begin
      weight_set <= 3'd0;
    end else if (load_weight_set) begin
      weight_set <= head_data[2:0];
    end
    if (load_weight) begin
      weight_write_addr <= head_address[7:0];
      weight_write_data <= head_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: tile configuration bus
  // ---------------------------------------------------------------------------
  logic        stage_valid;
  logic [7:0]  stage_addr;
  logic [15:0] stage_data;
  logic        stage_clk;
  logic        bus_clk;
  logic        load_stage;

  assign load_stage = pop && (head_threshold || head_mask);

  clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (load_stage || core_gate_open),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  clock_gate u_bus_gate (
    .clk         (core_clk),
    .enable      (stage_valid || core_gate_open),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= load_stage;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_addr <= head_threshold ? {1'b1, 5'd0, head_address[1:0]} : {1'b0, head_address[6:0]};
    stage_data <= head_data[15:0];
  end

  // One copy per row of tiles, copy 0 for the north row (tiles 0 to 3) and
  // copy 1 for the south row (tiles 4 to 7).
  for (genvar n = 0; n < 2; n++) begin : g_bus_copy
    spine_reg #(.WIDTH(1), .RESET(1'b1)) u_valid_copy (
      .clk   (core_clk),
      .reset (core_reset),
      .d     (stage_valid),
      .q     (cfg_valid[n])
    );

    spine_reg #(.WIDTH(24)) u_word_copy (
      .clk   (bus_clk),
      .reset (1'b0),
      .d     ({stage_addr, stage_data}),
      .q     ({cfg_addr[n], cfg_data[n]})
    );
  end

  for (genvar k = 0; k < TILES; k++) begin : g_busy
    assign cfg_busy[k] = stage_valid && (stage_addr[7] || (stage_addr[6:4] == 3'(k)));
  end

endmodule
