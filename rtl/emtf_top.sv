// -----------------------------------------------------------------------------
// emtf_top.sv : sector top with eight tiles and five SRAMs
// -----------------------------------------------------------------------------
module emtf_top
  import emtf_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   link_clk,
  input  logic                   core_rst_n,
  input  logic                   link_rst_n,

  input  logic [63:0]            link_lane0,
  input  logic [63:0]            link_lane1,
  input  logic [63:0]            link_lane2,
  input  logic [63:0]            link_lane3,
  input  logic                   link_frame,

  output logic [63:0]            trk_data,
  output logic                   trk_valid,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_reset;
  logic link_reset;

  reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  reset_sync u_link_reset_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .reset (link_reset)
  );

  // ---------------------------------------------------------------------------
  // Lane receivers
  // ---------------------------------------------------------------------------
  logic [63:0]                      lane_word [STATIONS];
  logic                             take;
  logic                             crossing_start;
  logic                             crossing_admitted;
  logic [1:0]                       crossing_slot;
  logic [STATIONS*RING_ADDR_W-1:0]  write_address;
  logic [STATIONS-1:0]              hit_good;
  logic [STATIONS-1:0]              hit_write;
  logic [STATIONS-1:0]              lane_quiet;
  logic [STATIONS-1:0]              lane_error;
  logic [STATIONS-1:0]              lane_config_valid;
  logic [STATIONS*12-1:0]           lane_config_address;
  logic [STATIONS*32-1:0]           lane_config_data;
  logic [STATIONS-1:0]              ram_write_enable;
  logic [STATIONS*RING_ADDR_W-1:0]  ram_write_address;
  logic [STATIONS*64-1:0]           ram_write_data;

  assign lane_word[0] = link_lane0;
  assign lane_word[1] = link_lane1;
  assign lane_word[2] = link_lane2;
  assign lane_word[3] = link_lane3;

  for (genvar s = 0; s < STATIONS; s++) begin : g_lane
    lane_rx #(.LANE(s)) u_lane (
      .clk               (link_clk),
      .reset             (link_reset),
      .lane_word         (lane_word[s]),
      .take              (take),
      .crossing_start    (crossing_start),
      .crossing_admitted (crossing_admitted),
      .crossing_slot     (crossing_slot),
      .write_address     (write_address[s*RING_ADDR_W +: RING_ADDR_W]),
      .hit_good          (hit_good[s]),
      .hit_write         (hit_write[s]),
      .lane_quiet        (lane_quiet[s]),
      .protocol_error    (lane_error[s]),
      .config_valid      (lane_config_valid[s]),
      .config_address    (lane_config_address[s*12 +: 12]),
      .config_data       (lane_config_data[s*32 +: 32]),
      .ram_write_enable  (ram_write_enable[s]),
      .ram_write_address (ram_write_address[s*RING_ADDR_W +: RING_ADDR_W]),
      .ram_write_data    (ram_write_data[s*64 +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Ring control
  // ---------------------------------------------------------------------------
  logic                                      config_error;
  logic                                      config_overflow;
  logic                                      status_request;
  logic                                      status_sent;
  logic [XING_W-1:0]                         status_number;
  logic [3:0]                                status_flags;
  logic [STATIONS*RING_PTR_W-1:0]            write_pointer_gray;
  logic [COUNT_W-1:0]                        started_gray;
  logic [COUNT_W-1:0]                        completed_gray;
  logic [XING_SLOTS*XING_W-1:0]              table_number;
  logic [XING_SLOTS*STATIONS*RING_PTR_W-1:0] table_end;
  logic [COUNT_W-1:0]                        release_gray;
  logic                                      link_req;
  logic                                      link_ack;
  logic                                      core_req;
  logic                                      core_ack;
  logic                                      track_sending;
  logic                                      link_running;
  logic                                      link_clear;

  ring_ctl u_ring_ctl (
    .clk                (link_clk),
    .reset              (link_reset),
    .scan_en            (scan_en),
    .link_frame         (link_frame),
    .lane_quiet         (lane_quiet),
    .hit_good           (hit_good),
    .hit_write          (hit_write),
    .lane_error         (lane_error),
    .take               (take),
    .crossing_start     (crossing_start),
    .crossing_admitted  (crossing_admitted),
    .crossing_slot      (crossing_slot),
    .write_address      (write_address),
    .config_error       (config_error),
    .config_overflow    (config_overflow),
    .status_sent        (status_sent),
    .status_number      (status_number),
    .status_flags       (status_flags),
    .write_pointer_gray (write_pointer_gray),
    .started_gray       (started_gray),
    .completed_gray     (completed_gray),
    .table_number       (table_number),
    .table_end          (table_end),
    .release_gray       (release_gray),
    .link_req           (link_req),
    .link_ack           (link_ack),
    .core_req           (core_req),
    .core_ack           (core_ack),
    .track_sending      (track_sending),
    .link_running       (link_running),
    .link_clear         (link_clear)
  );

  // ---------------------------------------------------------------------------
  // Hit-image SRAMs
  // ---------------------------------------------------------------------------
  logic [STATIONS-1:0]             ram_read_enable;
  logic [STATIONS*RING_ADDR_W-1:0] ram_read_address;
  logic [STATIONS*64-1:0]          ram_read_data;

  hit_image_ram u_image_0 (
    .write_clk     (link_clk),
    .write_enable  (ram_write_enable[0]),
    .write_address (ram_write_address[0*RING_ADDR_W +: RING_ADDR_W]),
    .write_data    (ram_write_data[0*64 +: 64]),
    .read_clk      (core_clk),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address[0*RING_ADDR_W +: RING_ADDR_W]),
    .read_data     (ram_read_data[0*64 +: 64])
  );

  hit_image_ram u_image_1 (
    .write_clk     (link_clk),
    .write_enable  (ram_write_enable[1]),
    .write_address (ram_write_address[1*RING_ADDR_W +: RING_ADDR_W]),
    .write_data    (ram_write_data[1*64 +: 64]),
    .read_clk      (core_clk),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address[1*RING_ADDR_W +: RING_ADDR_W]),
    .read_data     (ram_read_data[1*64 +: 64])
  );

  hit_image_ram u_image_2 (
    .write_clk     (link_clk),
    .write_enable  (ram_write_enable[2]),
    .write_address (ram_write_address[2*RING_ADDR_W +: RING_ADDR_W]),
    .write_data    (ram_write_data[2*64 +: 64]),
    .read_clk      (core_clk),
    .read_enable   (ram_read_enable[2]),
    .read_address  (ram_read_address[2*RING_ADDR_W +: RING_ADDR_W]),
    .read_data     (ram_read_data[2*64 +: 64])
  );

  hit_image_ram u_image_3 (
    .write_clk     (link_clk),
    .write_enable  (ram_write_enable[3]),
    .write_address (ram_write_address[3*RING_ADDR_W +: RING_ADDR_W]),
    .write_data    (ram_write_data[3*64 +: 64]),
    .read_clk      (core_clk),
    .read_enable   (ram_read_enable[3]),
    .read_address  (ram_read_address[3*RING_ADDR_W +: RING_ADDR_W]),
    .read_data     (ram_read_data[3*64 +: 64])
  );

  // ---------------------------------------------------------------------------
  // Replay
  // ---------------------------------------------------------------------------
  logic                         core_running;
  logic                         core_clear;
  logic                         core_flush;
  logic [1:0][STATIONS-1:0]        hit_valid;
  logic [1:0][STATIONS*ROW_W-1:0]  hit_row;
  logic [1:0][STATIONS*TILE_W-1:0] hit_tile;
  logic [1:0][STATIONS*COL_W-1:0]  hit_col;
  logic [1:0]                      hit_bank;
  logic [1:0]                      swp_clear;
  logic [TILES-1:0]             tile_busy;
  logic                         xing_ready;
  logic [XING_W-1:0]            xing_number;
  logic                         xing_has_hits;
  logic [ENABLE_BITS-1:0]       xing_enable;
  logic                         xing_taken;
  logic [1:0]                   bank_decoded;
  logic                         xing_release;
  logic [STATIONS-1:0]          rb_request;
  logic [1:0]                   rb_slot;
  logic [STATIONS*ROW_W-1:0]    rb_row;
  logic [STATIONS*TILE_W-1:0]   rb_tile;
  logic [STATIONS*COL_W-1:0]    rb_col;
  logic [STATIONS-1:0]          rb_found;
  logic [STATIONS*64-1:0]       rb_word;

  replay u_replay (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .write_pointer_gray (write_pointer_gray),
    .started_gray       (started_gray),
    .completed_gray     (completed_gray),
    .table_number       (table_number),
    .table_end          (table_end),
    .release_gray       (release_gray),
    .link_req           (link_req),
    .link_ack           (link_ack),
    .core_req           (core_req),
    .core_ack           (core_ack),
    .core_running       (core_running),
    .core_clear         (core_clear),
    .core_flush         (core_flush),
    .read_enable        (ram_read_enable),
    .read_address       (ram_read_address),
    .read_data          (ram_read_data),
    .hit_valid          (hit_valid),
    .hit_row            (hit_row),
    .hit_tile           (hit_tile),
    .hit_col            (hit_col),
    .hit_bank           (hit_bank),
    .swp_clear          (swp_clear),
    .tile_busy          (tile_busy),
    .xing_ready         (xing_ready),
    .xing_number        (xing_number),
    .xing_has_hits      (xing_has_hits),
    .xing_enable        (xing_enable),
    .xing_taken         (xing_taken),
    .bank_decoded       (bank_decoded),
    .xing_release       (xing_release),
    .rb_request         (rb_request),
    .rb_slot            (rb_slot),
    .rb_row             (rb_row),
    .rb_tile            (rb_tile),
    .rb_col             (rb_col),
    .rb_found           (rb_found),
    .rb_word            (rb_word)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic [1:0]       cfg_valid;
  logic [1:0][7:0]  cfg_addr;
  logic [1:0][15:0] cfg_data;
  logic [TILES-1:0] cfg_busy;
  logic             weight_write_valid;
  logic [7:0]       weight_write_addr;
  logic [31:0]      weight_write_data;
  logic             weight_write_ready;
  logic [2:0]       weight_set;

  config_rx u_config_rx (
    .link_clk            (link_clk),
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .lane_config_valid   (lane_config_valid),
    .lane_config_address (lane_config_address),
    .lane_config_data    (lane_config_data),
    .link_running        (link_running),
    .link_clear          (link_clear),
    .config_error        (config_error),
    .config_overflow     (config_overflow),
    .status_request      (status_request),
    .core_running        (core_running),
    .core_clear          (core_clear),
    .cfg_valid           (cfg_valid),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .cfg_busy            (cfg_busy),
    .weight_write_valid  (weight_write_valid),
    .weight_write_addr   (weight_write_addr),
    .weight_write_data   (weight_write_data),
    .weight_write_ready  (weight_write_ready),
    .weight_set          (weight_set)
  );

  // ---------------------------------------------------------------------------
  // Sweep, candidates, readback and network
  // ---------------------------------------------------------------------------
  logic [1:0]                           swp_valid;
  logic [1:0][ROW_W-1:0]                swp_row;
  logic [1:0]                           swp_bank;
  logic [TILES-1:0]                     swp_enable;
  logic [1:0]                           swp_zone_end;
  logic [1:0]                           swp_start;
  logic [TILES-1:0]                     tile_clock_enable;
  logic [TILES-1:0]                     cand_valid;
  logic [TILES-1:0][CAND_W-1:0]         cand_data;
  logic                                 descriptor_valid;
  logic [XING_W-1:0]                    descriptor_number;
  logic [ZONES-1:0]                     descriptor_zones;
  logic                                 zone_mark;
  logic                                 take_valid;
  logic                                 take_hits;
  logic [1:0]                           retire;
  logic                                 result_valid;
  logic [XING_W-1:0]                    result_number;
  track_t [TRACKS-1:0]                  result_track;
  logic                                 result_taken;
  logic                                 feature_soon;
  logic [1:0]                           feature_count;
  logic [XING_W-1:0]                    feature_number;
  track_info_t [TRACKS-1:0]             feature_info;
  logic [TRACKS-1:0][FEATURES-1:0][7:0] feature_value;
  logic [TRACKS-1:0]                    feature_take;
  logic                                 weight_enable;
  logic                                 weight_write;
  logic [7:0]                           weight_address;
  logic [31:0]                          weight_write_word;
  logic [31:0]                          weight_read_word;
  logic                                 track_soon;
  logic                                 track_valid;
  logic [63:0]                          track_word;
  logic                                 track_last;

  sweep_ctl u_sweep_ctl (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .core_flush        (core_flush),
    .scan_en           (scan_en),
    .xing_ready        (xing_ready),
    .xing_number       (xing_number),
    .xing_has_hits     (xing_has_hits),
    .xing_enable       (xing_enable),
    .xing_taken        (xing_taken),
    .bank_decoded      (bank_decoded),
    .tile_busy         (tile_busy),
    .cfg_busy          (cfg_busy),
    .tile_clock_enable (tile_clock_enable),
    .swp_valid         (swp_valid),
    .swp_row           (swp_row),
    .swp_bank          (swp_bank),
    .swp_enable        (swp_enable),
    .swp_zone_end      (swp_zone_end),
    .swp_start         (swp_start),
    .descriptor_valid  (descriptor_valid),
    .descriptor_number (descriptor_number),
    .descriptor_zones  (descriptor_zones),
    .zone_mark         (zone_mark),
    .take_valid        (take_valid),
    .take_hits         (take_hits),
    .retire            (retire)
  );

  cand_merge u_cand_merge (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .core_flush        (core_flush),
    .scan_en           (scan_en),
    .cand_valid        (cand_valid),
    .cand_data         (cand_data),
    .descriptor_valid  (descriptor_valid),
    .descriptor_number (descriptor_number),
    .descriptor_zones  (descriptor_zones),
    .zone_mark         (zone_mark),
    .result_valid      (result_valid),
    .result_number     (result_number),
    .result_track      (result_track),
    .result_taken      (result_taken)
  );

  readback u_readback (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .core_flush     (core_flush),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .result_number  (result_number),
    .result_track   (result_track),
    .result_taken   (result_taken),
    .take_valid     (take_valid),
    .take_hits      (take_hits),
    .xing_release   (xing_release),
    .retire         (retire),
    .rb_request     (rb_request),
    .rb_slot        (rb_slot),
    .rb_row         (rb_row),
    .rb_tile        (rb_tile),
    .rb_col         (rb_col),
    .rb_found       (rb_found),
    .rb_word        (rb_word),
    .feature_soon   (feature_soon),
    .feature_count  (feature_count),
    .feature_number (feature_number),
    .feature_info   (feature_info),
    .feature_value  (feature_value),
    .feature_take   (feature_take)
  );

  pt_net u_pt_net (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .core_flush         (core_flush),
    .scan_en            (scan_en),
    .feature_soon       (feature_soon),
    .feature_count      (feature_count),
    .feature_number     (feature_number),
    .feature_info       (feature_info),
    .feature_value      (feature_value),
    .feature_take       (feature_take),
    .weight_set         (weight_set),
    .weight_write_valid (weight_write_valid),
    .weight_write_addr  (weight_write_addr),
    .weight_write_data  (weight_write_data),
    .weight_write_ready (weight_write_ready),
    .ram_enable         (weight_enable),
    .ram_write          (weight_write),
    .ram_address        (weight_address),
    .ram_write_data     (weight_write_word),
    .ram_read_data      (weight_read_word),
    .track_soon         (track_soon),
    .track_valid        (track_valid),
    .track_word         (track_word),
    .track_last         (track_last)
  );

  weight_ram u_weight (
    .clk        (core_clk),
    .enable     (weight_enable),
    .write      (weight_write),
    .address    (weight_address),
    .write_data (weight_write_word),
    .read_data  (weight_read_word)
  );

  // ---------------------------------------------------------------------------
  // Track output
  // ---------------------------------------------------------------------------
  track_tx u_track_tx (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .link_clk       (link_clk),
    .link_reset     (link_reset),
    .scan_en        (scan_en),
    .track_soon     (track_soon),
    .track_valid    (track_valid),
    .track_word     (track_word),
    .track_last     (track_last),
    .core_running   (core_running),
    .core_clear     (core_clear),
    .link_running   (link_running),
    .link_clear     (link_clear),
    .status_request (status_request),
    .status_number  (status_number),
    .status_flags   (status_flags),
    .status_sent    (status_sent),
    .track_sending  (track_sending),
    .trk_data       (trk_data),
    .trk_valid      (trk_valid)
  );

  // ---------------------------------------------------------------------------
  // Candidate registers
  // ---------------------------------------------------------------------------
  // One stage per tile, placed in the spine beside the tile, so that a far
  // tile's candidate reaches the merge at the centre of the spine a cycle
  // after it leaves the tile. The merge's schedule counts this stage.
  logic [TILES-1:0]             tile_cand_valid;
  logic [TILES-1:0][CAND_W-1:0] tile_cand_data;
  logic                         cand_open;

  always_ff @(posedge core_clk) begin
    cand_open <= core_reset;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_cand
    logic              cand_clk;
    logic              valid_q;
    logic [CAND_W-1:0] data_q;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= tile_cand_valid[t];
      end
    end

    clock_gate u_cand_gate (
      .clk         (core_clk),
      .enable      (tile_cand_valid[t] || cand_open),
      .test_enable (scan_en),
      .gated_clk   (cand_clk)
    );

    always_ff @(posedge cand_clk) begin
      data_q <= tile_cand_data[t];
    end

    assign cand_valid[t] = valid_q;
    assign cand_data[t]  = data_q;
  end

  // ---------------------------------------------------------------------------
  // Tile root clock gates
  // ---------------------------------------------------------------------------
  logic [TILES-1:0] tile_clk;

  clock_gate u_root_gate_0 (
    .clk         (core_clk),
    .enable      (tile_clock_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[0])
  );

  clock_gate u_root_gate_1 (
    .clk         (core_clk),
    .enable      (tile_clock_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[1])
  );

  clock_gate u_root_gate_2 (
    .clk         (core_clk),
    .enable      (tile_clock_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[2])
  );

  clock_gate u_root_gate_3 (
    .clk         (core_clk),
    .enable      (tile_clock_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[3])
  );

  clock_gate u_root_gate_4 (
    .clk         (core_clk),
    .enable      (tile_clock_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[4])
  );

  clock_gate u_root_gate_5 (
    .clk         (core_clk),
    .enable      (tile_clock_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[5])
  );

  clock_gate u_root_gate_6 (
    .clk         (core_clk),
    .enable      (tile_clock_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[6])
  );

  clock_gate u_root_gate_7 (
    .clk         (core_clk),
    .enable      (tile_clock_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[7])
  );

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------
  // Halo ring: tile k sends its high edge to tile k+1 and receives tile k+1's
  // low edge, with tile 7 and tile 0 joined across the ring seam.
  logic                 tile_rst_n;
  logic [HALO_BITS-1:0] halo_lo [TILES];
  logic [HALO_BITS-1:0] halo_hi [TILES];
  logic [TILES-1:0]     halo_lo_valid;
  logic [TILES-1:0]     halo_hi_valid;

  // One register drives the reset along the spine to all eight tile pins.
  always_ff @(posedge core_clk) begin
    tile_rst_n <= !core_reset;
  end

  emtf_tile u_tile_0 (
    .core_clk          (tile_clk[0]),
    .core_rst_n        (tile_rst_n),
    .tile_id           (3'd0),
    .hit_valid         (hit_valid[0]),
    .hit_row           (hit_row[0]),
    .hit_tile          (hit_tile[0]),
    .hit_col           (hit_col[0]),
    .hit_bank          (hit_bank[0]),
    .swp_valid         (swp_valid[0]),
    .swp_row           (swp_row[0]),
    .swp_bank          (swp_bank[0]),
    .swp_enable        (swp_enable[0]),
    .swp_zone_end      (swp_zone_end[0]),
    .swp_start         (swp_start[0]),
    .swp_clear         (swp_clear[0]),
    .cfg_valid         (cfg_valid[0]),
    .cfg_addr          (cfg_addr[0]),
    .cfg_data          (cfg_data[0]),
    .cand_valid        (tile_cand_valid[0]),
    .cand_data         (tile_cand_data[0]),
    .halo_lo_in        (halo_hi[7]),
    .halo_lo_in_valid  (halo_hi_valid[7]),
    .halo_hi_in        (halo_lo[1]),
    .halo_hi_in_valid  (halo_lo_valid[1]),
    .halo_lo_out       (halo_lo[0]),
    .halo_lo_out_valid (halo_lo_valid[0]),
    .halo_hi_out       (halo_hi[0]),
    .halo_hi_out_valid (halo_hi_valid[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  emtf_tile u_tile_1 (
    .core_clk          (tile_clk[1]),
    .core_rst_n        (tile_rst_n),
    .tile_id           (3'd1),
    .hit_valid         (hit_valid[0]),
    .hit_row           (hit_row[0]),
    .hit_tile          (hit_tile[0]),
    .hit_col           (hit_col[0]),
    .hit_bank          (hit_bank[0]),
    .swp_valid         (swp_valid[0]),
    .swp_row           (swp_row[0]),
    .swp_bank          (swp_bank[0]),
    .swp_enable        (swp_enable[1]),
    .swp_zone_end      (swp_zone_end[0]),
    .swp_start         (swp_start[0]),
    .swp_clear         (swp_clear[0]),
    .cfg_valid         (cfg_valid[0]),
    .cfg_addr          (cfg_addr[0]),
    .cfg_data          (cfg_data[0]),
    .cand_valid        (tile_cand_valid[1]),
    .cand_data         (tile_cand_data[1]),
    .halo_lo_in        (halo_hi[0]),
    .halo_lo_in_valid  (halo_hi_valid[0]),
    .halo_hi_in        (halo_lo[2]),
    .halo_hi_in_valid  (halo_lo_valid[2]),
    .halo_lo_out       (halo_lo[1]),
    .halo_lo_out_valid (halo_lo_valid[1]),
    .halo_hi_out       (halo_hi[1]),
    .halo_hi_out_valid (halo_hi_valid[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  emtf_tile u_tile_2 (
    .core_clk          (tile_clk[2]),
    .core_rst_n        (tile_rst_n),
    .tile_id           (3'd2),
    .hit_valid         (hit_valid[0]),
    .hit_row           (hit_row[0]),
    .hit_tile          (hit_tile[0]),
    .hit_col           (hit_col[0]),
    .hit_bank          (hit_bank[0]),
    .swp_valid         (swp_valid[0]),
    .swp_row           (swp_row[0]),
    .swp_bank          (swp_bank[0]),
    .swp_enable        (swp_enable[2]),
    .swp_zone_end      (swp_zone_end[0]),
    .swp_start         (swp_start[0]),
    .swp_clear         (swp_clear[0]),
    .cfg_valid         (cfg_valid[0]),
    .cfg_addr          (cfg_addr[0]),
    .cfg_data          (cfg_data[0]),
    .cand_valid        (tile_cand_valid[2]),
    .cand_data         (tile_cand_data[2]),
    .halo_lo_in        (halo_hi[1]),
    .halo_lo_in_valid  (halo_hi_valid[1]),
    .halo_hi_in        (halo_lo[3]),
    .halo_hi_in_valid  (halo_lo_valid[3]),
    .halo_lo_out       (halo_lo[2]),
    .halo_lo_out_valid (halo_lo_valid[2]),
    .halo_hi_out       (halo_hi[2]),
    .halo_hi_out_valid (halo_hi_valid[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  emtf_tile u_tile_3 (
    .core_clk          (tile_clk[3]),
    .core_rst_n        (tile_rst_n),
    .tile_id           (3'd3),
    .hit_valid         (hit_valid[0]),
    .hit_row           (hit_row[0]),
    .hit_tile          (hit_tile[0]),
    .hit_col           (hit_col[0]),
    .hit_bank          (hit_bank[0]),
    .swp_valid         (swp_valid[0]),
    .swp_row           (swp_row[0]),
    .swp_bank          (swp_bank[0]),
    .swp_enable        (swp_enable[3]),
    .swp_zone_end      (swp_zone_end[0]),
    .swp_start         (swp_start[0]),
    .swp_clear         (swp_clear[0]),
    .cfg_valid         (cfg_valid[0]),
    .cfg_addr          (cfg_addr[0]),
    .cfg_data          (cfg_data[0]),
    .cand_valid        (tile_cand_valid[3]),
    .cand_data         (tile_cand_data[3]),
    .halo_lo_in        (halo_hi[2]),
    .halo_lo_in_valid  (halo_hi_valid[2]),
    .halo_hi_in        (halo_lo[4]),
    .halo_hi_in_valid  (halo_lo_valid[4]),
    .halo_lo_out       (halo_lo[3]),
    .halo_lo_out_valid (halo_lo_valid[3]),
    .halo_hi_out       (halo_hi[3]),
    .halo_hi_out_valid (halo_hi_valid[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  emtf_tile u_tile_4 (
    .core_clk          (tile_clk[4]),
    .core_rst_n        (tile_rst_n),
    .tile_id           (3'd4),
    .hit_valid         (hit_valid[1]),
    .hit_row           (hit_row[1]),
    .hit_tile          (hit_tile[1]),
    .hit_col           (hit_col[1]),
    .hit_bank          (hit_bank[1]),
    .swp_valid         (swp_valid[1]),
    .swp_row           (swp_row[1]),
    .swp_bank          (swp_bank[1]),
    .swp_enable        (swp_enable[4]),
    .swp_zone_end      (swp_zone_end[1]),
    .swp_start         (swp_start[1]),
    .swp_clear         (swp_clear[1]),
    .cfg_valid         (cfg_valid[1]),
    .cfg_addr          (cfg_addr[1]),
    .cfg_data          (cfg_data[1]),
    .cand_valid        (tile_cand_valid[4]),
    .cand_data         (tile_cand_data[4]),
    .halo_lo_in        (halo_hi[3]),
    .halo_lo_in_valid  (halo_hi_valid[3]),
    .halo_hi_in        (halo_lo[5]),
    .halo_hi_in_valid  (halo_lo_valid[5]),
    .halo_lo_out       (halo_lo[4]),
    .halo_lo_out_valid (halo_lo_valid[4]),
    .halo_hi_out       (halo_hi[4]),
    .halo_hi_out_valid (halo_hi_valid[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );

  emtf_tile u_tile_5 (
    .core_clk          (tile_clk[5]),
    .core_rst_n        (tile_rst_n),
    .tile_id           (3'd5),
    .hit_valid         (hit_valid[1]),
    .hit_row           (hit_row[1]),
    .hit_tile          (hit_tile[1]),
    .hit_col           (hit_col[1]),
    .hit_bank          (hit_bank[1]),
    .swp_valid         (swp_valid[1]),
    .swp_row           (swp_row[1]),
    .swp_bank          (swp_bank[1]),
    .swp_enable        (swp_enable[5]),
    .swp_zone_end      (swp_zone_end[1]),
    .swp_start         (swp_start[1]),
    .swp_clear         (swp_clear[1]),
    .cfg_valid         (cfg_valid[1]),
    .cfg_addr          (cfg_addr[1]),
    .cfg_data          (cfg_data[1]),
    .cand_valid        (tile_cand_valid[5]),
    .cand_data         (tile_cand_data[5]),
    .halo_lo_in        (halo_hi[4]),
    .halo_lo_in_valid  (halo_hi_valid[4]),
    .halo_hi_in        (halo_lo[6]),
    .halo_hi_in_valid  (halo_lo_valid[6]),
    .halo_lo_out       (halo_lo[5]),
    .halo_lo_out_valid (halo_lo_valid[5]),
    .halo_hi_out       (halo_hi[5]),
    .halo_hi_out_valid (halo_hi_valid[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );

  emtf_tile u_tile_6 (
    .core_clk          (tile_clk[6]),
    .core_rst_n        (tile_rst_n),
    .tile_id           (3'd6),
    .hit_valid         (hit_valid[1]),
    .hit_row           (hit_row[1]),
    .hit_tile          (hit_tile[1]),
    .hit_col           (hit_col[1]),
    .hit_bank          (hit_bank[1]),
    .swp_valid         (swp_valid[1]),
    .swp_row           (swp_row[1]),
    .swp_bank          (swp_bank[1]),
    .swp_enable        (swp_enable[6]),
    .swp_zone_end      (swp_zone_end[1]),
    .swp_start         (swp_start[1]),
    .swp_clear         (swp_clear[1]),
    .cfg_valid         (cfg_valid[1]),
    .cfg_addr          (cfg_addr[1]),
    .cfg_data          (cfg_data[1]),
    .cand_valid        (tile_cand_valid[6]),
    .cand_data         (tile_cand_data[6]),
    .halo_lo_in        (halo_hi[5]),
    .halo_lo_in_valid  (halo_hi_valid[5]),
    .halo_hi_in        (halo_lo[7]),
    .halo_hi_in_valid  (halo_lo_valid[7]),
    .halo_lo_out       (halo_lo[6]),
    .halo_lo_out_valid (halo_lo_valid[6]),
    .halo_hi_out       (halo_hi[6]),
    .halo_hi_out_valid (halo_hi_valid[6]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );

  emtf_tile u_tile_7 (
    .core_clk          (tile_clk[7]),
    .core_rst_n        (tile_rst_n),
    .tile_id           (3'd7),
    .hit_valid         (hit_valid[1]),
    .hit_row           (hit_row[1]),
    .hit_tile          (hit_tile[1]),
    .hit_col           (hit_col[1]),
    .hit_bank          (hit_bank[1]),
    .swp_valid         (swp_valid[1]),
    .swp_row           (swp_row[1]),
    .swp_bank          (swp_bank[1]),
    .swp_enable        (swp_enable[7]),
    .swp_zone_end      (swp_zone_end[1]),
    .swp_start         (swp_start[1]),
    .swp_clear         (swp_clear[1]),
    .cfg_valid         (cfg_valid[1]),
    .cfg_addr          (cfg_addr[1]),
    .cfg_data          (cfg_data[1]),
    .cand_valid        (tile_cand_valid[7]),
    .cand_data         (tile_cand_data[7]),
    .halo_lo_in        (halo_hi[6]),
    .halo_lo_in_valid  (halo_hi_valid[6]),
    .halo_hi_in        (halo_lo[0]),
    .halo_hi_in_valid  (halo_lo_valid[0]),
    .halo_lo_out       (halo_lo[7]),
    .halo_lo_out_valid (halo_lo_valid[7]),
    .halo_hi_out       (halo_hi[7]),
    .halo_hi_out_valid (halo_hi_valid[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

  // ---------------------------------------------------------------------------
  // Top scan chains
  // ---------------------------------------------------------------------------
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
