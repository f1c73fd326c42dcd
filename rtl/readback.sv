// -----------------------------------------------------------------------------
// readback.sv : track hit readback, features and crossing release
// -----------------------------------------------------------------------------
module readback
  import emtf_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  core_flush,
  input  logic                                  scan_en,

  input  logic                                  result_valid,
  input  logic [XING_W-1:0]                     result_number,
  input  track_t [TRACKS-1:0]                   result_track,
  output logic                                  result_taken,

  input  logic                                  take_valid,
  input  logic                                  take_hits,
  output logic                                  xing_release,
  output logic [1:0]                            retire,

  output logic [STATIONS-1:0]                   rb_request,
  output logic [1:0]                            rb_slot,
  output logic [STATIONS-1:0][ROW_W-1:0]        rb_row,
  output logic [STATIONS-1:0][TILE_W-1:0]       rb_tile,
  output logic [STATIONS-1:0][COL_W-1:0]        rb_col,
  input  logic [STATIONS-1:0]                   rb_found,
  input  logic [STATIONS-1:0][63:0]             rb_word,

  output logic                                  feature_soon,
  output logic [1:0]                            feature_count,
  output logic [XING_W-1:0]                     feature_number,
  output track_info_t [TRACKS-1:0]              feature_info,
  output logic [TRACKS-1:0][FEATURES-1:0][7:0]  feature_value,
  input  logic [TRACKS-1:0]                     feature_take
);

  localparam int TAGS = RB_LATENCY + 1;

  logic clear;

  assign clear = core_reset | core_flush;

  // ---------------------------------------------------------------------------
  // Crossing intake
  // ---------------------------------------------------------------------------
  // A crossing waits here while the feature buffer is in use.
  logic                 hold_clk;
  logic                 control_clk;
  logic                 hold_valid;
  logic                 hold_started;
  logic [XING_W-1:0]    hold_number;
  logic [1:0]           hold_count;
  track_t [TRACKS-1:0]  hold_track;
  logic [1:0]           result_count;
  logic                 accept;
  logic                 accept_empty;
  logic                 accept_tracks;
  logic [TRACKS-1:0]    buffer_left;
  logic                 buffer_free;
  logic                 begin_now;
  logic                 held_pick;
  logic                 issue_active;
  logic [1:0]           issue_index;
  logic                 issue_now;
  logic [1:0]           issue_which;
  logic [1:0]           issue_count;
  logic                 issue_last;
  track_t               issue_track;
  logic [XING_W-1:0]    issue_number;
  logic                 return_now;
  logic                 return_last;
  logic [1:0]           return_track;

  assign result_count  = 2'(result_track[0].candidate.valid) + 2'(result_track[1].candidate.valid)
                       + 2'(result_track[2].candidate.valid);
  assign accept        = result_valid & ~hold_valid & ~clear;
  assign accept_empty  = accept & ~result_track[0].candidate.valid;
  assign accept_tracks = accept & result_track[0].candidate.valid;
  assign result_taken  = accept;

  // Lookups start from the hold registers, one cycle after the take, so
  // that the wires from the merge stay out of the key arithmetic. The
  // request selects leave out the reset, which reaches the control registers
  // below.
  assign buffer_free  = ~(|buffer_left);
  assign held_pick    = hold_valid & ~hold_started & buffer_free;
  assign begin_now    = held_pick & ~clear;
  assign issue_now    = begin_now | issue_active;
  assign issue_which  = issue_active ? issue_index : 2'd0;
  assign issue_count  = hold_count;
  assign issue_last   = (issue_which == issue_count - 1'b1);
  always_comb begin
    issue_track = '0;
    for (int i = 0; i < TRACKS; i++) begin
      issue_track = issue_track | ({$bits(track_t){issue_which == 2'(i)}} & hold_track[i]);
    end
  end
  assign issue_number = hold_number;

  clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (accept_tracks | clear),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // Read only while hold_valid is set.
  always_ff @(posedge hold_clk) begin
    hold_number <= result_number;
    hold_count  <= result_count;
    hold_track  <= result_track;
  end

  clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (accept_tracks | issue_now | return_now | clear),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (clear) begin
      hold_valid   <= 1'b0;
      hold_started <= 1'b0;
      issue_active <= 1'b0;
      issue_index  <= '0;
    end else begin
      if (accept_tracks) begin
        hold_valid <= 1'b1;
      end else if (return_now & return_last) begin
        hold_valid <= 1'b0;
      end
      if (begin_now) begin
        hold_started <= 1'b1;
      end else if (return_now & return_last) begin
        hold_started <= 1'b0;
      end
      issue_active <= issue_now & ~issue_last;
      issue_index  <= issue_which + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup requests
  // ---------------------------------------------------------------------------
  // Zone strip to row, tile and column: strip[11:7] / 3 is the row in the
  // zone, and {strip[11:7] % 3, strip[6:4]} / 3 the tile.
  logic                              request_clk;
  logic [STATIONS-1:0][ROW_W-1:0]    key_row;
  logic [STATIONS-1:0][TILE_W-1:0]   key_tile;
  logic [STATIONS-1:0][COL_W-1:0]    key_col;

  always_comb begin
    for (int s = 0; s < STATIONS; s++) begin
      logic [OFFS_W-1:0]  offset;
      logic [STRIP_W-1:0] strip;
      logic [4:0]         middle;
      offset      = OFFS_W'(issue_track.candidate.hit_low[s] - issue_track.candidate.strip[HIT_LOW_W-1:0]);
      strip       = issue_track.candidate.strip + {{(STRIP_W-OFFS_W){offset[OFFS_W-1]}}, offset};
      middle      = {third_rest(strip[11:7]), strip[6:4]};
      key_row[s]  = ROW_W'(ROWS_PER_ZONE) * ROW_W'(issue_track.zone) + ROW_W'(third(strip[11:7]));
      key_tile[s] = third(middle);
      key_col[s]  = {third_rest(middle), strip[3:0]};
    end
  end

  clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (issue_now | (|rb_request) | clear),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (clear | ~issue_now) begin
      rb_request <= '0;
    end else begin
      rb_request <= issue_track.candidate.hit;
    end
    if (issue_now) begin
      rb_row  <= key_row;
      rb_tile <= key_tile;
      rb_col  <= key_col;
    end
  end

  // The slot is held for the whole crossing, from the cycle before its first request.
  assign rb_slot = hold_number[1:0];

  // request tags, stage m in the cycle m after the request
  logic              tag_clk;
  logic [TAGS-1:0]   tag_valid;
  logic [TAGS-1:0]   tag_last;
  logic [1:0]        tag_track [TAGS];

  clock_gate u_tag_gate (
    .clk         (core_clk),
    .enable      (issue_now | (|tag_valid) | clear),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (clear) begin
      tag_valid <= '0;
      tag_last  <= '0;
      for (int m = 0; m < TAGS; m++) begin
        tag_track[m] <= '0;
      end
    end else begin
      tag_valid[0] <= issue_now;
      tag_last[0]  <= issue_now & issue_last;
      tag_track[0] <= issue_which;
      for (int m = 1; m < TAGS; m++) begin
        tag_valid[m] <= tag_valid[m-1];
        tag_last[m]  <= tag_last[m-1];
        tag_track[m] <= tag_track[m-1];
      end
    end
  end

  assign return_now   = tag_valid[RB_LATENCY];
  assign return_last  = tag_last[RB_LATENCY];
  assign return_track = tag_track[RB_LATENCY];

  // ---------------------------------------------------------------------------
  // Feature buffer
  // ---------------------------------------------------------------------------
  logic                           header_clk;
  track_t                         return_record;
  track_info_t                    return_info;
  logic [FEATURES-1:0][7:0]       return_value;

  always_comb begin
    return_record = '0;
    for (int i = 0; i < TRACKS; i++) begin
      return_record = return_record | ({$bits(track_t){return_track == 2'(i)}} & hold_track[i]);
    end
  end

  always_comb begin
    return_info.zone    = return_record.zone;
    return_info.strip   = return_record.candidate.strip;
    return_info.quality = return_record.candidate.quality;
    return_info.pattern = return_record.candidate.pattern;
    return_info.hit     = return_record.candidate.hit;
    for (int s = 0; s < STATIONS; s++) begin
      logic               present;
      logic [OFFS_W-1:0]  offset;
      logic [2:0]         fine;
      logic [3:0]         bend;
      logic [7:0]         theta;
      present = return_record.candidate.hit[s] & rb_found[s];
      offset  = OFFS_W'(return_record.candidate.hit_low[s] - return_record.candidate.strip[HIT_LOW_W-1:0]);
      fine    = rb_word[s][LW_FINE_HI:LW_FINE_LO+1];
      bend    = rb_word[s][LW_BEND_HI:LW_BEND_LO];
      theta   = rb_word[s][LW_THETA_HI:LW_THETA_LO];
      return_value[3*s]   = present ? {offset, fine} : 8'd0;
      return_value[3*s+1] = present ? {{4{bend[3]}}, bend} : 8'd0;
      return_value[3*s+2] = present ? (theta ^ 8'h80) : 8'd0;
    end
  end

  clock_gate u_header_gate (
    .clk         (core_clk),
    .enable      (begin_now | clear),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (clear) begin
      feature_count  <= '0;
      feature_number <= '0;
    end else begin
      feature_count  <= issue_count;
      feature_number <= issue_number;
    end
  end

  // A bend feature is a sign-extended four-bit value, so four bits are kept.
  for (genvar k = 0; k < TRACKS; k++) begin : g_track
    logic                     track_clk;
    logic                     track_write;
    track_info_t              info_q;
    logic [STATIONS-1:0][7:0] place_q;
    logic [STATIONS-1:0][3:0] bend_q;
    logic [STATIONS-1:0][7:0] theta_q;

    assign track_write = return_now & (return_track == 2'(k));

    clock_gate u_track_gate (
      .clk         (core_clk),
      .enable      (track_write | clear),
      .test_enable (scan_en),
      .gated_clk   (track_clk)
    );

    // Read by the network only after the track is written.
    always_ff @(posedge track_clk) begin
      info_q <= return_info;
      for (int s = 0; s < STATIONS; s++) begin
        place_q[s] <= return_value[3*s];
        bend_q[s]  <= return_value[3*s+1][3:0];
        theta_q[s] <= return_value[3*s+2];
      end
    end

    assign feature_info[k] = info_q;

    for (genvar s = 0; s < STATIONS; s++) begin : g_value
      assign feature_value[k][3*s]   = place_q[s];
      assign feature_value[k][3*s+1] = {{4{bend_q[s][3]}}, bend_q[s]};
      assign feature_value[k][3*s+2] = theta_q[s];
    end
  end

  // Buffer use: a track stays until the network has copied it. The network
  // may start two cycles before the first track is written, so the buffer
  // announces that from the request tag of track 0.
  logic              use_clk;
  logic              soon_set;
  logic              buffer_done;
  logic [TRACKS-1:0] track_mask;

  assign soon_set    = tag_valid[RB_LATENCY-2] & (tag_track[RB_LATENCY-2] == 2'd0);
  assign buffer_done = (|buffer_left) & ~(|(buffer_left & ~feature_take));
  assign track_mask  = (TRACKS'(1) << issue_count) - 1'b1;

  clock_gate u_use_gate (
    .clk         (core_clk),
    .enable      (begin_now | soon_set | (|feature_take) | accept_empty | (|retire) | clear),
    .test_enable (scan_en),
    .gated_clk   (use_clk)
  );

  always_ff @(posedge use_clk) begin
    if (clear) begin
      buffer_left  <= '0;
      feature_soon <= 1'b0;
      retire       <= '0;
    end else begin
      if (begin_now) begin
        buffer_left <= track_mask;
      end else begin
        buffer_left <= buffer_left & ~feature_take;
      end
      if (soon_set) begin
        feature_soon <= 1'b1;
      end else if (buffer_done) begin
        feature_soon <= 1'b0;
      end
      retire <= {buffer_done, accept_empty};
    end
  end

  // ---------------------------------------------------------------------------
  // Release order
  // ---------------------------------------------------------------------------
  // Every taken crossing leaves a token in take order. A crossing without
  // hits is released when its token is at the head, one with hits also needs
  // its own done event; done events come in the same order as those crossings.
  logic       release_clk;
  logic [3:0] token_hits;
  logic [1:0] token_write;
  logic [1:0] token_read;
  logic [2:0] token_count;
  logic [2:0] done_count;
  logic       done_event;
  logic       head_hits;
  logic       release_now;

  assign done_event  = accept_empty | (return_now & return_last);
  assign head_hits   = token_hits[token_read];
  assign release_now = (token_count != '0) & (~head_hits | (done_count != '0));

  clock_gate u_release_gate (
    .clk         (core_clk),
    .enable      (take_valid | done_event | (token_count != '0) | xing_release | clear),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (clear) begin
      token_hits   <= '0;
      token_write  <= '0;
      token_read   <= '0;
      token_count  <= '0;
      done_count   <= '0;
      xing_release <= 1'b0;
    end else begin
      if (take_valid) begin
        token_hits[token_write] <= take_hits;
        token_write             <= token_write + 1'b1;
      end
      if (release_now) begin
        token_read <= token_read + 1'b1;
      end
      token_count  <= token_count + 3'(take_valid) - 3'(release_now);
      done_count   <= done_count + 3'(done_event) - 3'(release_now & head_hits);
      xing_release <= release_now;
    end
  end

endmodule
