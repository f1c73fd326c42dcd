// -----------------------------------------------------------------------------
// track_tx_unit_tb.sv : status requests and track groups on trk_data
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module track_tx_unit_tb;
  import emtf_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and settings
  // ---------------------------------------------------------------------------
  localparam int STATUS_LIMIT = 6;
  localparam int DRAIN        = 24;
  localparam int WAIT_LIMIT   = 40;
  localparam int OFFSETS      = 12;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  int   link_edge = 0;
  int   errors = 0;

  always #0.416 core_clk = ~core_clk;

  // The link period is exactly two core periods, so each seed fixes its own
  // phase between the clocks. No link edge meets a core edge.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    #(0.05 + 0.13 * (seed % 12));
    forever #0.832 link_clk = ~link_clk;
  end

  always @(posedge link_clk) begin
    link_edge <= link_edge + 1;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic              core_reset;
  logic              link_reset;
  logic              scan_en = 1'b0;
  logic              track_soon;
  logic              track_valid;
  logic [63:0]       track_word;
  logic              track_last;
  logic              core_running;
  logic              core_clear;
  logic              link_running;
  logic              link_clear;
  logic              status_request;
  logic [XING_W-1:0] status_number;
  logic [3:0]        status_flags;
  logic              status_sent;
  logic              track_sending;
  logic [63:0]       trk_data;
  logic              trk_valid;

  track_tx dut (.*);

  // ---------------------------------------------------------------------------
  // Core side: track groups
  // ---------------------------------------------------------------------------
  logic [64:0] core_queue [$];
  logic [64:0] staged;

  initial begin
    track_soon  = 1'b0;
    track_valid = 1'b0;
    track_word  = '0;
    track_last  = 1'b0;
    staged      = '0;
    forever begin
      @(negedge core_clk);
      track_valid = track_soon;
      track_last  = track_soon && staged[64];
      track_word  = track_soon ? staged[63:0] : '0;
      track_soon  = 1'b0;
      if (!core_reset && core_queue.size() > 0) begin
        track_soon = 1'b1;
        staged     = core_queue.pop_front();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Link side: one link cycle per step
  // ---------------------------------------------------------------------------
  // Outputs are read and inputs changed at the falling link edge. An output
  // word is recorded with the rising edge that launched it (link_edge), and an
  // input with the next one, which samples it (present).
  int                present;
  bit                seen_valid;
  logic [63:0]       seen_data;
  int                word_edge [$];
  logic [63:0]       word_data [$];
  int                sent_edge [$];
  int                request_edge [$];
  logic [XING_W-1:0] number_at [int];
  logic [3:0]        flags_at [int];

  task automatic sample();
    @(negedge link_clk);
    present    = link_edge + 1;
    seen_valid = trk_valid;
    seen_data  = trk_data;
    if (trk_valid) begin
      word_edge.push_back(link_edge);
      word_data.push_back(trk_data);
    end else if (trk_data != '0) begin
      $display("ERROR trk_data %h without trk_valid at link edge %0d", trk_data, link_edge);
      errors++;
    end
    if (status_sent) begin
      sent_edge.push_back(present);
    end
  endtask

  task automatic drive(bit request);
    status_request     = request;
    status_number      = XING_W'($urandom());
    status_flags       = 4'($urandom());
    number_at[present] = status_number;
    flags_at[present]  = status_flags;
    if (request) begin
      request_edge.push_back(present);
    end
  endtask

  task automatic step(bit request);
    sample();
    drive(request);
  endtask

  // ends with the sample() that first reads a word of this kind
  task automatic wait_word(logic [1:0] kind);
    for (int i = 0; i < WAIT_LIMIT; i++) begin
      sample();
      if (seen_valid && seen_data[63:62] == kind) begin
        return;
      end
      drive(1'b0);
    end
    $display("ERROR no word of kind %b within %0d link cycles", kind, WAIT_LIMIT);
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------
  string       case_name;
  int          status_expected;
  bit          after_group;
  logic [63:0] group [$];
  int          cases = 0;

  task automatic begin_case(string name, int expected);
    case_name       = name;
    status_expected = expected;
    after_group     = 1'b0;
    group.delete();
    if (word_data.size() != 0) begin
      $display("ERROR %0d words before case %s", word_data.size(), name);
      errors++;
    end
    word_edge.delete();
    word_data.delete();
    sent_edge.delete();
    request_edge.delete();
  endtask

  task automatic push_group(int words);
    for (int k = 0; k < words; k++) begin
      logic [63:0] word;
      word = {OUT_TRACK, 50'({$urandom(), $urandom()}), 12'd0};
      group.push_back(word);
      core_queue.push_back({k == words - 1, word});
    end
  endtask

  // Drain, then judge every word launched since the case began. A status
  // word answers the first request presented after the launch edge of the
  // status word before it.
  task automatic end_case();
    int status_words;
    int tracks;
    int first_track;
    int last_track;
    int status_edge [$];

    repeat (DRAIN) step(1'b0);
    cases++;

    // words in order
    status_words = 0;
    tracks       = 0;
    first_track  = -1;
    last_track   = -1;
    for (int i = 0; i < word_data.size(); i++) begin
      logic [63:0] word;
      int          at;
      word = word_data[i];
      at   = word_edge[i];
      if (word[63:62] == OUT_STATUS) begin
        logic [63:0] want;
        want = {OUT_STATUS, 2'b00, number_at[at], 44'd0, flags_at[at]};
        if (word != want) begin
          $display("ERROR %s: status word %h at link edge %0d, expected %h", case_name, word, at, want);
          errors++;
        end
        status_edge.push_back(at);
        status_words++;
      end else if (word[63:62] == OUT_TRACK) begin
        if (tracks >= group.size()) begin
          $display("ERROR %s: extra track word %h at link edge %0d", case_name, word, at);
          errors++;
        end else if (word != group[tracks]) begin
          $display("ERROR %s: track word %h at link edge %0d, expected %h", case_name, word, at, group[tracks]);
          errors++;
        end
        if (tracks > 0 && at != last_track + 1) begin
          $display("ERROR %s: group broken at link edge %0d", case_name, at);
          errors++;
        end
        if (tracks == 0) begin
          first_track = at;
        end
        last_track = at;
        tracks++;
      end else begin
        $display("ERROR %s: word %h of kind %b at link edge %0d", case_name, word, word[63:62], at);
        errors++;
      end
    end

    // counts
    if (status_words != status_expected) begin
      $display("ERROR %s: %0d status words, expected %0d", case_name, status_words, status_expected);
      errors++;
    end
    if (tracks != group.size()) begin
      $display("ERROR %s: %0d track words, expected %0d", case_name, tracks, group.size());
      errors++;
    end

    // status_sent with each status word
    if (sent_edge.size() != status_words) begin
      $display("ERROR %s: status_sent %0d times for %0d status words", case_name, sent_edge.size(), status_words);
      errors++;
    end else begin
      for (int j = 0; j < status_words; j++) begin
        if (sent_edge[j] != status_edge[j]) begin
          $display("ERROR %s: status_sent at link edge %0d for the status word at %0d", case_name,
                   sent_edge[j], status_edge[j]);
          errors++;
        end
      end
    end

    // status timing
    begin
      int previous;
      int r;
      previous = -1;
      r        = 0;
      for (int j = 0; j < status_edge.size(); j++) begin
        int  at;
        int  request;
        bit  behind;
        at = status_edge[j];
        while (r < request_edge.size() && request_edge[r] <= previous) begin
          r++;
        end
        if (r >= request_edge.size() || request_edge[r] >= at) begin
          $display("ERROR %s: status word at link edge %0d without a request", case_name, at);
          errors++;
        end else begin
          request = request_edge[r];
          behind  = tracks > 0 && first_track <= request && request <= last_track;
          if (at > request + STATUS_LIMIT && !(behind && at == last_track + 1)) begin
            $display("ERROR %s: status word at link edge %0d for the request at %0d", case_name, at, request);
            errors++;
          end
        end
        previous = at;
      end
    end
    if (after_group && !(status_words > 0 && tracks > 0 && status_edge[0] == last_track + 1)) begin
      $display("ERROR %s: status word does not follow the group's last word", case_name);
      errors++;
    end

    // listing
    begin
      string line;
      line = $sformatf("case %-16s requests", case_name);
      foreach (request_edge[i]) line = {line, $sformatf(" %0d", request_edge[i])};
      line = {line, ", status words"};
      foreach (status_edge[i]) line = {line, $sformatf(" %0d", status_edge[i])};
      if (tracks > 0) line = {line, $sformatf(", track words %0d to %0d", first_track, last_track)};
      $display("%s", line);
    end
    word_edge.delete();
    word_data.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // reset
    core_reset     = 1'b1;
    link_reset     = 1'b1;
    core_clear     = 1'b1;
    link_clear     = 1'b1;
    core_running   = 1'b0;
    link_running   = 1'b0;
    status_request = 1'b0;
    status_number  = '0;
    status_flags   = '0;
    repeat (8) step(1'b0);
    sample();
    core_reset = 1'b0;
    link_reset = 1'b0;
    drive(1'b0);
    repeat (4) step(1'b0);
    sample();
    core_clear   = 1'b0;
    link_clear   = 1'b0;
    core_running = 1'b1;
    link_running = 1'b1;
    drive(1'b0);
    repeat (8) step(1'b0);

    // one request
    begin_case("single", 1);
    step(1'b1);
    end_case();

    // a second request after the first status word has left
    begin_case("apart", 2);
    step(1'b1);
    wait_word(OUT_STATUS);
    drive(1'b0);
    step(1'b1);
    end_case();

    begin_case("apart_far", 2);
    step(1'b1);
    repeat (7) step(1'b0);
    step(1'b1);
    end_case();

    // two requests on consecutive edges, alone
    begin_case("pair", 1);
    step(1'b1);
    step(1'b1);
    end_case();

    // one request while a group leaves
    begin_case("single_in_group", 1);
    push_group(3);
    wait_word(OUT_TRACK);
    drive(1'b1);
    after_group = 1'b1;
    end_case();

    // Two requests while a group of three words leaves, at the edges that
    // launch its second and third words, then at the edges that launch its
    // third word and the status word.
    begin_case("pair_in_group_1", 1);
    push_group(3);
    wait_word(OUT_TRACK);
    drive(1'b1);
    step(1'b1);
    after_group = 1'b1;
    end_case();

    begin_case("pair_in_group_2", 1);
    push_group(3);
    wait_word(OUT_TRACK);
    drive(1'b0);
    step(1'b1);
    step(1'b1);
    after_group = 1'b1;
    end_case();

    // a pair at each offset from the core write of a group of one to three words
    for (int k = 0; k < OFFSETS; k++) begin
      begin_case($sformatf("pair_offset_%0d", k), 1);
      sample();
      push_group(1 + k % 3);
      drive(1'b0);
      repeat (k) step(1'b0);
      step(1'b1);
      step(1'b1);
      end_case();
    end

    $display("RESULT %0d cases, %0d errors", cases, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("ERROR watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
