// -----------------------------------------------------------------------------
// pt_net.sv : momentum network on twelve multiply-accumulators
// -----------------------------------------------------------------------------
module pt_net
  import emtf_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  core_flush,
  input  logic                                  scan_en,

  input  logic                                  feature_soon,
  input  logic [1:0]                            feature_count,
  input  logic [XING_W-1:0]                     feature_number,
  input  track_info_t [TRACKS-1:0]              feature_info,
  input  logic [TRACKS-1:0][FEATURES-1:0][7:0]  feature_value,
  output logic [TRACKS-1:0]                     feature_take,

  input  logic [2:0]                            weight_set,
  input  logic                                  weight_write_valid,
  input  logic [7:0]                            weight_write_addr,
  input  logic [31:0]                           weight_write_data,
  output logic                                  weight_write_ready,

  output logic                                  ram_enable,
  output logic                                  ram_write,
  output logic [7:0]                            ram_address,
  output logic [31:0]                           ram_write_data,
  input  logic [31:0]                           ram_read_data,

  output logic                                  track_soon,
  output logic                                  track_valid,
  output logic [63:0]                           track_word,
  output logic                                  track_last
);

  localparam int STEP_W = $clog2(NET_STEPS);
  localparam int LAST_W1_STEP = 3 * HIDDEN - 1;

  logic clear;

  assign clear = core_reset | core_flush;

  // ---------------------------------------------------------------------------
  // Weight SRAM port
  // ---------------------------------------------------------------------------
  // A run reads its 29 words on consecutive cycles. It starts only in a cycle
  // without a network read on the port, which leaves every weight write one
  // free cycle between two runs.
  logic ram_clk;
  logic data_clk;
  logic reading;
  logic start;
  logic read_more;
  logic read_next;
  logic write_now;

  assign reading   = ram_enable & ~ram_write;
  assign start     = feature_soon & ~reading & ~clear;
  assign read_more = reading & (ram_address[4:0] != 5'(NET_WORDS - 1));
  assign read_next = start | read_more;
  assign write_now = weight_write_valid & ~weight_write_ready & ~read_next & ~clear;

  clock_gate u_ram_gate (
    .clk         (core_clk),
    .enable      (read_next | write_now | ram_enable | weight_write_ready | clear),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  always_ff @(posedge ram_clk) begin
    if (clear) begin
      ram_enable         <= 1'b0;
      ram_write          <= 1'b0;
      ram_address        <= '0;
      weight_write_ready <= 1'b0;
    end else begin
      ram_enable         <= read_next | write_now;
      ram_write          <= write_now;
      weight_write_ready <= write_now;
      if (start) begin
        ram_address <= {weight_set, 5'd0};
      end else if (read_more) begin
        ram_address <= ram_address + 1'b1;
      end else if (write_now) begin
        ram_address <= weight_write_addr;
      end
    end
  end

  clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (write_now | clear),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ram_write_data <= weight_write_data;
  end

  // ---------------------------------------------------------------------------
  // Weight words, one view per lane
  // ---------------------------------------------------------------------------
  // Lane k works k cycles behind lane 0, so its tracks leave in rank order.
  // Its own view holds the word of its current step, and its early view the
  // next word (lane 0 takes that straight from the SRAM output).
  logic        view_clk;
  logic        returning;
  logic [1:0]  loaded;
  logic [31:0] weight_word [TRACKS];
  logic [31:0] own_view    [TRACKS];
  logic [31:0] early_view  [TRACKS];

  clock_gate u_view_gate (
    .clk         (core_clk),
    .enable      (reading | returning | (|loaded) | clear),
    .test_enable (scan_en),
    .gated_clk   (view_clk)
  );

  always_ff @(posedge view_clk) begin
    if (clear) begin
      returning <= 1'b0;
      loaded    <= '0;
    end else begin
      returning <= reading;
      loaded    <= {loaded[0], returning};
    end
  end

  for (genvar k = 0; k < TRACKS; k++) begin : g_view
    logic        word_clk;
    logic        word_load;
    logic [31:0] word_q;

    if (k == 0) begin : g_first
      assign word_load = returning;
    end else begin : g_later
      assign word_load = loaded[k-1];
    end

    clock_gate u_word_gate (
      .clk         (core_clk),
      .enable      (word_load | clear),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (k == 0) begin
        word_q <= ram_read_data;
      end else begin
        word_q <= weight_word[k-1];
      end
    end

    assign weight_word[k] = word_q;
    assign own_view[k]   = weight_word[k];
    assign early_view[k] = (k == 0) ? ram_read_data : weight_word[k-1];
  end

  // ---------------------------------------------------------------------------
  // Run sequence
  // ---------------------------------------------------------------------------
  // Lane k copies its track from the feature buffer in the cycle before its
  // first step, which is three cycles after the start plus k. The group of
  // a step (step mod 3) runs as a one-hot count beside the step number, and
  // flags mark the first-layer steps and steps 28 and 29, so that no decoder
  // sits in front of the multipliers.
  logic                    launch_clk;
  logic [3:0]              launch;
  logic [TRACKS-1:0]       issue_valid;
  logic [STEP_W-1:0]       issue_step [TRACKS];
  logic [2:0]              issue_group [TRACKS];
  logic                    issue_first [TRACKS];
  logic [1:0]              issue_second [TRACKS];
  logic [1:0]              run_count;
  logic [XING_W-1:0]       run_number;
  logic [1:0]              out_count;
  logic [XING_W-1:0]       out_number;
  logic                    step_at [TRACKS][NET_STEPS];

  always_comb begin
    for (int k = 0; k < TRACKS; k++) begin
      for (int s = 0; s < NET_STEPS; s++) begin
        step_at[k][s] = issue_valid[k] & (issue_step[k] == STEP_W'(s));
      end
    end
  end

  assign feature_take[0] = launch[1];

  for (genvar k = 1; k < TRACKS; k++) begin : g_take
    assign feature_take[k] = launch[1+k] & (run_count > 2'(k));
  end

  clock_gate u_launch_gate (
    .clk         (core_clk),
    .enable      (start | (|launch) | (|issue_valid) | clear),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    if (clear) begin
      launch      <= '0;
      issue_valid <= '0;
      for (int k = 0; k < TRACKS; k++) begin
        issue_step[k]   <= '0;
        issue_group[k]  <= '0;
        issue_first[k]  <= 1'b0;
        issue_second[k] <= '0;
      end
    end else begin
      launch <= {launch[2:0], start};
      if (launch[1]) begin
        issue_valid[0] <= 1'b1;
        issue_step[0]   <= '0;
        issue_group[0]  <= 3'b001;
        issue_first[0]  <= 1'b1;
        issue_second[0] <= '0;
      end else if (issue_valid[0] & (issue_step[0] != STEP_W'(NET_STEPS - 1))) begin
        issue_step[0]   <= issue_step[0] + 1'b1;
        issue_group[0]  <= {issue_group[0][1:0], issue_group[0][2]};
        issue_first[0]  <= (issue_step[0] < STEP_W'(LAST_W1_STEP));
        issue_second[0] <= {issue_step[0] == STEP_W'(28), issue_step[0] == STEP_W'(27)};
      end else begin
        issue_valid[0]  <= 1'b0;
        issue_step[0]   <= '0;
        issue_group[0]  <= '0;
        issue_first[0]  <= 1'b0;
        issue_second[0] <= '0;
      end
      for (int k = 1; k < TRACKS; k++) begin
        issue_valid[k]  <= issue_valid[k-1];
        issue_step[k]   <= issue_step[k-1];
        issue_group[k]  <= issue_group[k-1];
        issue_first[k]  <= issue_first[k-1];
        issue_second[k] <= issue_second[k-1];
      end
    end
  end

  logic run_clk;

  clock_gate u_run_gate (
    .clk         (core_clk),
    .enable      (launch[1] | step_at[0][NET_STEPS-1] | clear),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (clear) begin
      run_count  <= '0;
      run_number <= '0;
      out_count  <= '0;
      out_number <= '0;
    end else begin
      if (launch[1]) begin
        run_count  <= feature_count;
        run_number <= feature_number;
      end
      if (step_at[0][NET_STEPS-1]) begin
        out_count  <= run_count;
        out_number <= run_number;
      end
    end
  end

  // second layer weights, output bias and shifts
  logic        layer_clk;
  logic [31:0] second_low;
  logic [31:0] second_high;
  logic [7:0]  output_bias;
  logic [3:0]  output_shift;

  clock_gate u_layer_gate (
    .clk         (core_clk),
    .enable      (step_at[0][26] | step_at[0][27] | step_at[0][28] | clear),
    .test_enable (scan_en),
    .gated_clk   (layer_clk)
  );

  always_ff @(posedge layer_clk) begin
    if (step_at[0][26]) begin
      second_low <= own_view[0];
    end
    if (step_at[0][27]) begin
      second_high <= own_view[0];
    end
    if (step_at[0][28]) begin
      output_bias  <= own_view[0][7:0];
      output_shift <= own_view[0][19:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes: one track each, four multiply-accumulators
  // ---------------------------------------------------------------------------
  // Steps 0 to 23 multiply first-layer words, 24 and 25 add the hidden biases,
  // 27 and 28 apply the hidden shift, 28 and 29 multiply the second layer.
  logic [TRACKS-1:0]                  finish;
  logic [TRACKS-1:0][NET_ACC_W-1:0]   lane_acc;
  track_info_t [TRACKS-1:0]           lane_out;

  for (genvar k = 0; k < TRACKS; k++) begin : g_lane
    logic                             lane_clk;
    logic                             lane_on;
    logic [FEATURES-1:0][7:0]         lane_x;
    logic [STATIONS-1:0][7:0]         lane_place;
    logic [STATIONS-1:0][3:0]         lane_bend;
    logic [STATIONS-1:0][7:0]         lane_theta;
    track_info_t                      lane_info;
    track_info_t                      out_info;
    logic                             go;
    logic [STEP_W-1:0]                step;
    logic                             first_layer;
    logic                             step_28;
    logic                             step_29;
    logic                             multiply;
    logic                             biasing;
    logic [2:0]                       group;
    logic [3:0][7:0]                  operand_x;
    logic [3:0][7:0]                  operand_w;
    logic [NET_ACC_W-1:0]             hidden [HIDDEN];

    assign go          = issue_valid[k] & lane_on;
    assign step        = issue_step[k];
    assign first_layer = issue_first[k];
    assign step_28     = issue_second[k][0];
    assign step_29     = issue_second[k][1];
    assign multiply    = go & (first_layer | step_28 | step_29);
    assign biasing     = go & ((step == STEP_W'(24)) | (step == STEP_W'(25)));
    assign group       = issue_group[k];

    clock_gate u_lane_gate (
      .clk         (core_clk),
      .enable      (feature_take[k] | launch[1+k] | step_at[k][NET_STEPS-1] | clear),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (clear) begin
        lane_on <= 1'b0;
      end else if (launch[1+k]) begin
        lane_on <= feature_take[k];
      end
      if (feature_take[k]) begin
        for (int s = 0; s < STATIONS; s++) begin
          lane_place[s] <= feature_value[k][3*s];
          lane_bend[s]  <= feature_value[k][3*s+1][3:0];
          lane_theta[s] <= feature_value[k][3*s+2];
        end
        lane_info <= feature_info[k];
      end
      if (step_at[k][NET_STEPS-1]) begin
        out_info <= lane_info;
      end
    end

    // features, bends kept as four bits
    for (genvar s = 0; s < STATIONS; s++) begin : g_feature
      assign lane_x[3*s]   = lane_place[s];
      assign lane_x[3*s+1] = {{4{lane_bend[s][3]}}, lane_bend[s]};
      assign lane_x[3*s+2] = lane_theta[s];
    end

    // multiply stage: each product as two 8 x 4 halves
    logic                   product_clk;
    logic [3:0][11:0]       product_low;
    logic [3:0][11:0]       product_high;
    logic                   product_valid;
    logic [STEP_W-1:0]      product_step;
    logic                   product_fresh;
    logic                   product_bias;
    logic                   product_last;
    logic                   finish_q;

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        if (step_28) begin
          operand_x[b] = {1'b0, hidden[b][6:0]};
          operand_w[b] = second_low[8*b +: 8];
        end else if (step_29) begin
          operand_x[b] = {1'b0, hidden[4+b][6:0]};
          operand_w[b] = second_high[8*b +: 8];
        end else begin
          operand_x[b] = ({8{group[0]}} & lane_x[b])
                       | ({8{group[1]}} & lane_x[4+b])
                       | ({8{group[2]}} & lane_x[8+b]);
          operand_w[b] = own_view[k][8*b +: 8];
        end
      end
    end

    clock_gate u_product_gate (
      .clk         (core_clk),
      .enable      (multiply | product_valid | finish[k] | clear),
      .test_enable (scan_en),
      .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
      if (clear) begin
        product_valid <= 1'b0;
        finish_q      <= 1'b0;
      end else begin
        product_valid <= multiply;
        finish_q      <= product_valid & product_last;
      end
      for (int b = 0; b < 4; b++) begin
        product_low[b]  <= 12'($signed(operand_x[b]) * $signed({1'b0, operand_w[b][3:0]}));
        product_high[b] <= 12'($signed(operand_x[b]) * $signed(operand_w[b][7:4]));
      end
      product_step      <= step;
      product_fresh     <= (first_layer & group[0]) | step_28;
      product_bias      <= step_28;
      product_last      <= step_29;
    end

    assign finish[k] = finish_q;

    // accumulate stage
    logic                              acc_clk;
    logic [NET_ACC_W-1:0]              acc;
    logic [NET_ACC_W-1:0]              sum;
    logic [NET_ACC_W-1:0]              total;
    logic                              fresh;
    logic [NET_ACC_W-1:0]              start_value;

    assign fresh       = product_fresh;
    assign start_value = product_bias ? {{(NET_ACC_W-14){output_bias[7]}}, output_bias, 6'd0} : '0;

    always_comb begin
      sum = '0;
      for (int b = 0; b < 4; b++) begin
        sum = sum + {{(NET_ACC_W-16){product_high[b][11]}}, product_high[b], 4'd0}
                  + {{(NET_ACC_W-12){product_low[b][11]}}, product_low[b]};
      end
      total = (fresh ? start_value : acc) + sum;
    end

    // Every sum goes to the accumulator. A hidden unit copies its sum from
    // there one cycle later, which keeps the adder off the hidden registers.
    clock_gate u_acc_gate (
      .clk         (core_clk),
      .enable      (product_valid | clear),
      .test_enable (scan_en),
      .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc <= total;
    end

    // hidden units: sum, then bias and ReLU, then shift and limit
    // Unit j and unit j+4 share one bias adder and one shifter, because
    // their bias words (24, 25) and their shift steps (27, 28) follow each
    // other. The shift amount is byte 1 of word 28, which is the early view
    // in step 27 and the own view in step 28. Unit 7's sum is still in the
    // accumulator in step 25, its bias step, so the bias is added there.
    logic                             second_half;
    logic [3:0]                       shift_amount;
    logic [3:0][NET_ACC_W-1:0]        post_in;
    logic [3:0][NET_ACC_W-1:0]        post_biased;
    logic [3:0][NET_ACC_W-1:0]        post_limited;

    assign second_half  = (step == STEP_W'(25)) | step_28;
    assign shift_amount = second_half ? own_view[k][11:8] : early_view[k][11:8];

    for (genvar b = 0; b < 4; b++) begin : g_post
      logic [7:0]           bias;
      logic [NET_ACC_W-1:0] with_bias;
      logic [NET_ACC_W-1:0] shifted;

      if (b == 3) begin : g_last
        assign post_in[b] = (step == STEP_W'(25)) ? acc : second_half ? hidden[4+b] : hidden[b];
      end else begin : g_other
        assign post_in[b] = second_half ? hidden[4+b] : hidden[b];
      end
      assign bias            = own_view[k][8*b +: 8];
      assign with_bias       = post_in[b] + {{(NET_ACC_W-14){bias[7]}}, bias, 6'd0};
      assign shifted         = post_in[b] >> shift_amount;
      assign post_biased[b]  = with_bias[NET_ACC_W-1] ? '0 : with_bias;
      assign post_limited[b] = (|shifted[NET_ACC_W-1:7]) ? NET_ACC_W'(127) : NET_ACC_W'(shifted[6:0]);
    end

    for (genvar j = 0; j < HIDDEN; j++) begin : g_hidden
      logic                 hidden_clk;
      logic                 summed;
      logic                 biased;
      logic                 limited;
      logic [NET_ACC_W-1:0] hidden_q;

      assign summed  = go & (step == STEP_W'(3 * j + 4));
      assign biased  = biasing & (step == STEP_W'(24 + j / 4));
      assign limited = go & (step == STEP_W'(27 + j / 4));

      clock_gate u_hidden_gate (
        .clk         (core_clk),
        .enable      (summed | biased | limited | clear),
        .test_enable (scan_en),
        .gated_clk   (hidden_clk)
      );

      always_ff @(posedge hidden_clk) begin
        if (biased) begin
          hidden_q <= post_biased[j%4];
        end else if (summed) begin
          hidden_q <= acc;
        end else begin
          hidden_q <= post_limited[j%4];
        end
      end

      assign hidden[j] = hidden_q;
    end

    assign lane_acc[k]  = acc;
    assign lane_out[k]  = out_info;
  end

  // ---------------------------------------------------------------------------
  // Track words
  // ---------------------------------------------------------------------------
  // The lanes finish on consecutive cycles, so one output stage serves all three.
  logic                 out_clk;
  logic [63:0]          word_next;
  logic                 last_next;
  logic [NET_ACC_W-1:0] final_acc;
  track_info_t          final_info;
  logic [1:0]           final_rank;
  logic [NET_ACC_W-1:0] positive;
  logic [NET_ACC_W-1:0] scaled;
  logic [7:0]           pt;

  always_comb begin
    final_acc  = '0;
    final_info = '0;
    final_rank = '0;
    last_next  = 1'b0;
    for (int k = 0; k < TRACKS; k++) begin
      final_acc  = final_acc | ({NET_ACC_W{finish[k]}} & lane_acc[k]);
      final_info = final_info | ({$bits(track_info_t){finish[k]}} & lane_out[k]);
      final_rank = final_rank | ({2{finish[k]}} & 2'(k));
      last_next  = last_next | (finish[k] & (out_count == 2'(k + 1)));
    end
  end

  assign positive  = final_acc[NET_ACC_W-1] ? '0 : final_acc;
  assign scaled    = positive >> output_shift;
  assign pt        = (|scaled[NET_ACC_W-1:8]) ? 8'd255 : scaled[7:0];
  assign word_next = (|finish) ? {OUT_TRACK, final_rank, out_number, final_info.zone, final_info.strip,
                                  final_info.quality, final_info.pattern, final_info.hit, pt, 12'd0}
                               : '0;

  // track_valid of the next cycle, for the track FIFO's registered entry enables
  assign track_soon = (|finish) & ~clear;

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      ((|finish) | track_valid | clear),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (clear) begin
      track_valid <= 1'b0;
      track_word  <= '0;
      track_last  <= 1'b0;
    end else begin
      track_valid <= |finish;
      track_word  <= word_next;
      track_last  <= last_next;
    end
  end

endmodule
