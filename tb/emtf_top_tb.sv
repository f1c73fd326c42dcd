// -----------------------------------------------------------------------------
// emtf_top_tb.sv : self-checking sector testbench driven by case files
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module emtf_top_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam real LINK_PERIOD_NS      = 1.6633;
  localparam int  LINK_RESET_CYCLES   = 8;
  localparam int  CORE_RESET_CYCLES   = 12;
  localparam int  BOTH_RESET_CYCLES   = 8;
  localparam int  SLOTS               = 15;
  localparam int  ZONE_STRIPS         = 2688;
  localparam int  MAX_LINES           = 65536;
  localparam int  MAX_WORDS           = 16384;
  localparam int  MAX_EVENTS          = 1024;
  localparam int  MAX_CROSSINGS       = MAX_LINES / SLOTS + 2;
  localparam int  DRAIN_CYCLES        = 120;
  localparam int  WARMUP_CROSSINGS    = 4;

  // The trk_ registers clear on the first link edge after link_rst_n falls,
  // which the monitor sees at the second.
  localparam int  LINK_RESET_EDGES    = 2;

  // A core reset reaches the link side through a synchronizer, and a crossing
  // already leaving may finish its three words.
  localparam int  CORE_RESET_EDGES    = 8;

  localparam logic [63:0] NO_WORD     = 64'hC0DE_0000_0000_0000;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic        core_clk;
  logic        link_clk;
  logic        core_rst_n;
  logic        link_rst_n;
  logic [63:0] link_lane0;
  logic [63:0] link_lane1;
  logic [63:0] link_lane2;
  logic [63:0] link_lane3;
  logic        link_frame;
  logic        scan_en;
  wire  [63:0] trk_data;
  wire         trk_valid;

  emtf_top dut (
    .core_clk   (core_clk),
    .link_clk   (link_clk),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n),
    .link_lane0 (link_lane0),
    .link_lane1 (link_lane1),
    .link_lane2 (link_lane2),
    .link_lane3 (link_lane3),
    .link_frame (link_frame),
    .trk_data   (trk_data),
    .trk_valid  (trk_valid),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  string       test_name;
  string       case_dir;
  real         core_period_ns;
  real         link_phase_ns;
  longint      link_step_ps;
  real         run_fraction;
  bit          settings_ready = 1'b0;
  bit          reset_run;
  bit          failed = 1'b0;
  bit          verbose;

  logic [259:0] lanes [MAX_LINES + 1];
  logic [63:0]  expect_words [MAX_WORDS];
  logic [63:0]  events [MAX_EVENTS + 1];
  real          link_reset_time [MAX_EVENTS];
  int           link_reset_count;
  real          line_time [MAX_LINES];
  int           line_count;
  int           expect_count;
  int           expect_total;
  int           event_count;
  int           events_active;

  logic [63:0]  output_word [MAX_WORDS];
  real          output_time [MAX_WORDS];
  int           output_count;

  int           crossing_first_line [MAX_CROSSINGS];
  int           crossing_last_hit [MAX_CROSSINGS];
  int           crossing_count;

  int           link_reset_edges;
  int           core_reset_edges;
  bit           reset_acted;
  real          previous_edge_ns;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'($floor(now_ns * 1000.0 + 0.5));
  endfunction

  function automatic real fraction(input real value);
    return value - $floor(value);
  endfunction

  function automatic int cycles_up(input real span_ns);
    return $rtoi($ceil(span_ns / core_period_ns - 1.0e-6));
  endfunction

  function automatic bit is_marker(input logic [63:0] word);
    return word[63:60] == 4'hF;
  endfunction

  function automatic logic [259:0] stimulus(input int line);
    return lanes[line + 1];
  endfunction

  function automatic int event_line(input int index);
    return int'(events[index + 1][63:32]);
  endfunction

  function automatic int event_kind(input int index);
    return int'(events[index + 1][31:24]);
  endfunction

  function automatic int event_length(input int index);
    return int'(events[index + 1][23:0]);
  endfunction

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
    wait (1'b0);
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin : core_clock
    longint edge_ps;
    longint half;
    core_clk = 1'b0;
    wait (settings_ready);
    half = 0;
    forever begin
      half++;
      edge_ps = longint'($floor(half * core_period_ns * 500.0 + 0.5));
      #((edge_ps - now_ps()) / 1000.0);
      core_clk = ~core_clk;
    end
  end

  // +link_step_ps=N delays the link clock by N ps once per crossing, so that
  // one run meets every phase of the core clock in turn.
  initial begin : link_clock
    longint edge_ps;
    longint half;
    link_clk = 1'b0;
    wait (settings_ready);
    half = 0;
    forever begin
      half++;
      edge_ps = longint'($floor((link_phase_ns + half * LINK_PERIOD_NS * 0.5) * 1000.0 + 0.5))
              + link_step_ps * (half / (2 * SLOTS));
      #((edge_ps - now_ps()) / 1000.0);
      link_clk = ~link_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  task automatic load_cases();
    string path;
    int    entries;

    path = {case_dir, "/", test_name, ".lanes.hex"};
    if (!file_exists(path))
      fail({"missing ", path});
    foreach (lanes[i])
      lanes[i] = {1'b1, 259'd0};
    $readmemh(path, lanes);
    entries = 0;
    while (entries + 1 < MAX_LINES && !lanes[entries + 1][259])
      entries++;
    if (lanes[0][259] || lanes[0] != 260'(entries))
      fail($sformatf("%s announces %0d lines and holds %0d", path, lanes[0], entries));
    line_count = entries;
    if (line_count == 0)
      fail({"no stimulus in ", path});
    for (int i = 0; i < line_count; i++)
      if (stimulus(i)[259:257] != 3'b000)
        fail($sformatf("%s line %0d has bits above link_frame set", path, i));

    path = {case_dir, "/", test_name, ".expect.hex"};
    if (!file_exists(path))
      fail({"missing ", path});
    foreach (expect_words[i])
      expect_words[i] = NO_WORD;
    $readmemh(path, expect_words);
    expect_total = 0;
    while (expect_total + 1 < MAX_WORDS && expect_words[expect_total + 1] != NO_WORD)
      expect_total++;
    if (expect_words[0] != 64'(expect_total))
      fail($sformatf("%s announces %0d entries and holds %0d", path, expect_words[0], expect_total));
    expect_count = 0;
    for (int i = 1; i <= expect_total; i++)
      if (!is_marker(expect_words[i]))
        expect_count++;

    event_count = 0;
    path = {case_dir, "/", test_name, ".events.hex"};
    if (reset_run && !file_exists(path))
      fail({"missing ", path});
    if (file_exists(path)) begin
      foreach (events[i])
        events[i] = '1;
      $readmemh(path, events);
      while (event_count + 1 < MAX_EVENTS && events[event_count + 1] != '1)
        event_count++;
      if (events[0] != 64'(event_count))
        fail($sformatf("%s announces %0d events and holds %0d", path, events[0], event_count));
      for (int e = 0; e < event_count; e++) begin
        if (event_kind(e) < 1 || event_kind(e) > 3)
          fail($sformatf("event %0d has kind %0d", e, event_kind(e)));
        if (e > 0 && event_line(e) < event_line(e - 1))
          fail($sformatf("event %0d is out of order", e));
        if (event_line(e) >= line_count)
          fail($sformatf("event %0d lies beyond the stimulus", e));
      end
    end
    if (reset_run && event_count == 0)
      fail("reset run without events");
  endtask

  // ---------------------------------------------------------------------------
  // Crossing spans of the stimulus
  // ---------------------------------------------------------------------------
  // Mirrors the link side's slot counter, so it is only meaningful for
  // stimulus without resets.
  task automatic find_crossings();
    int   slot;
    bit   open_lane [4];
    int   hits [4];
    logic [63:0] word;

    crossing_count = 0;
    slot = 0;
    for (int i = 0; i < line_count; i++) begin
      if (crossing_count == 0 ? stimulus(i)[256] : (stimulus(i)[256] || slot == SLOTS - 1)) begin
        if (crossing_count == MAX_CROSSINGS)
          break;
        crossing_first_line[crossing_count] = i;
        crossing_last_hit[crossing_count] = -1;
        crossing_count++;
        slot = 0;
        for (int s = 0; s < 4; s++) begin
          open_lane[s] = 1'b1;
          hits[s] = 0;
        end
      end else if (crossing_count > 0) begin
        slot++;
      end

      if (crossing_count > 0) begin
        for (int s = 0; s < 4; s++) begin
          word = stimulus(i)[64 * s +: 64];
          if (word[63:62] != 2'b01)
            open_lane[s] = 1'b0;
          else if (open_lane[s] && word[61:60] == 2'(s) && word[57:46] < ZONE_STRIPS && hits[s] < SLOTS) begin
            hits[s]++;
            crossing_last_hit[crossing_count - 1] = i;
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets in traffic
  // ---------------------------------------------------------------------------
  // A link reset asserts and releases at a different point of the link cycle
  // for every event and run, so it meets both core edges of the cycle. A core
  // reset asserts at the first or second falling core edge after its line.
  task automatic apply_event(input int index);
    int  kind;
    int  length;
    real assert_ns;
    real release_ns;

    kind = event_kind(index);
    length = event_length(index);
    assert_ns = (1 + $rtoi(fraction(run_fraction + 0.6180340 * (index + 1)) * (LINK_PERIOD_NS * 1000.0 - 2.0))) / 1000.0;
    release_ns = (1 + $rtoi(fraction(run_fraction + 0.4142136 * (index + 1)) * (LINK_PERIOD_NS * 1000.0 - 2.0))) / 1000.0;
    events_active++;

    case (kind)
      1: begin
        #(assert_ns);
        link_rst_n = 1'b0;
        link_reset_time[link_reset_count] = $realtime;
        link_reset_count++;
        $display("event %0d: link reset at %0.3f ns, line %0d", index, $realtime, event_line(index));
        repeat (length > 0 ? length : LINK_RESET_CYCLES) @(posedge link_clk);
        #(release_ns);
        link_rst_n = 1'b1;
      end
      2: begin
        repeat (1 + index % 2) @(negedge core_clk);
        core_rst_n = 1'b0;
        $display("event %0d: core reset at %0.3f ns, line %0d", index, $realtime, event_line(index));
        repeat (length > 0 ? length : CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      default: begin
        #(assert_ns);
        link_rst_n = 1'b0;
        core_rst_n = 1'b0;
        link_reset_time[link_reset_count] = $realtime;
        link_reset_count++;
        $display("event %0d: link and core reset at %0.3f ns, line %0d", index, $realtime, event_line(index));
        repeat (length > 0 ? length : BOTH_RESET_CYCLES) @(posedge link_clk);
        #(release_ns);
        link_rst_n = 1'b1;
        core_rst_n = 1'b1;
      end
    endcase
    events_active--;
  endtask

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------
  // Samples just before each link edge's update, so a word is stamped with
  // the previous edge, which presented it.
  always @(posedge link_clk) begin
    if (settings_ready) begin
      link_reset_edges = link_rst_n ? 0 : link_reset_edges + 1;
      core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
      if (link_reset_edges >= LINK_RESET_EDGES)
        reset_acted = 1'b1;

      if (reset_acted) begin
        if ($isunknown(trk_valid))
          fail($sformatf("trk_valid unknown at %0.3f ns", previous_edge_ns));
        if (!trk_valid && trk_data !== 64'd0)
          fail($sformatf("trk_data %h without trk_valid at %0.3f ns", trk_data, previous_edge_ns));
        if (trk_valid && $isunknown(trk_data))
          fail($sformatf("trk_data unknown with trk_valid at %0.3f ns", previous_edge_ns));
        if (trk_valid && link_reset_edges >= LINK_RESET_EDGES)
          fail($sformatf("trk_valid during link reset at %0.3f ns", previous_edge_ns));
        if (trk_valid && core_reset_edges >= CORE_RESET_EDGES)
          fail($sformatf("trk_valid during core reset at %0.3f ns", previous_edge_ns));
        if (trk_valid) begin
          if (output_count == MAX_WORDS)
            fail("more output words than the bench holds");
          output_word[output_count] = trk_data;
          output_time[output_count] = previous_edge_ns;
          if (verbose)
            $display("output %0d at %0.3f ns: %h", output_count, previous_edge_ns, trk_data);
          output_count++;
        end
      end
      previous_edge_ns = $realtime;
    end
  end

  // ---------------------------------------------------------------------------
  // Comparison against the expected words
  // ---------------------------------------------------------------------------
  // The expected words form groups, one per crossing after a marker. The
  // output must be the groups in order, where a group marked may-drop is
  // either complete or absent, or cut short by a link reset that asserts
  // while it leaves.
  function automatic bit link_reset_after(input real presented_ns);
    for (int r = 0; r < link_reset_count; r++)
      if (link_reset_time[r] > presented_ns && link_reset_time[r] < presented_ns + LINK_PERIOD_NS)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic compare_output();
    int group_start [$];
    int group_length [$];
    int group_announced [$];
    bit group_drop [$];
    int groups;
    int width;
    int from [];
    int best_depth;
    int best_group;
    int best_position;
    int dropped;
    int cut;
    int droppable;
    int position;
    int matched;

    // Groups
    for (int i = 1; i <= expect_total; i++) begin
      if (is_marker(expect_words[i]) || i == 1) begin
        group_start.push_back(is_marker(expect_words[i]) ? i + 1 : i);
        group_length.push_back(0);
        group_announced.push_back(is_marker(expect_words[i]) ? int'(expect_words[i][15:8]) : -1);
        group_drop.push_back(is_marker(expect_words[i]) ? expect_words[i][0] : 1'b0);
      end
      if (!is_marker(expect_words[i]))
        group_length[group_length.size() - 1]++;
    end
    groups = group_start.size();
    for (int g = 0; g < groups; g++)
      if (group_announced[g] >= 0 && group_announced[g] != group_length[g])
        fail($sformatf("expected group %0d announces %0d words and holds %0d", g, group_announced[g], group_length[g]));

    // Paths through the groups
    width = output_count + 1;
    from = new[(groups + 1) * width];
    foreach (from[i])
      from[i] = -1;
    from[0] = 0;
    best_depth = -1;
    best_group = 0;
    best_position = 0;
    for (int g = 0; g < groups; g++) begin
      for (int p = 0; p <= output_count; p++) begin
        if (from[g * width + p] < 0)
          continue;
        if ((group_drop[g] || group_length[g] == 0) && from[(g + 1) * width + p] < 0)
          from[(g + 1) * width + p] = p;
        matched = 0;
        while (matched < group_length[g] && p + matched < output_count
               && output_word[p + matched] == expect_words[group_start[g] + matched]) begin
          matched++;
          if (group_drop[g] && matched < group_length[g] && link_reset_after(output_time[p + matched - 1])
              && from[(g + 1) * width + p + matched] < 0)
            from[(g + 1) * width + p + matched] = p;
        end
        if (matched == group_length[g]) begin
          if (from[(g + 1) * width + p + matched] < 0)
            from[(g + 1) * width + p + matched] = p;
        end else if (p + matched > best_depth) begin
          best_depth = p + matched;
          best_group = g;
          best_position = matched;
        end
      end
    end

    // First mismatch
    if (from[groups * width + output_count] < 0) begin
      if (best_depth < 0) begin
        for (int p = output_count; p >= 0; p--)
          if (from[groups * width + p] >= 0) begin
            best_depth = p;
            break;
          end
        fail($sformatf("output word %0d at %0.3f ns is %h, after every expected word",
                       best_depth, output_time[best_depth], output_word[best_depth]));
      end
      if (best_depth == output_count)
        fail($sformatf("output ended after %0d words; expected %h next (group %0d, word %0d of %0d)",
                       output_count, expect_words[group_start[best_group] + best_position],
                       best_group, best_position, group_length[best_group]));
      fail($sformatf("output word %0d at %0.3f ns is %h; expected %h (group %0d, word %0d of %0d)",
                     best_depth, output_time[best_depth], output_word[best_depth],
                     expect_words[group_start[best_group] + best_position],
                     best_group, best_position, group_length[best_group]));
    end

    // Groups dropped or cut
    dropped = 0;
    cut = 0;
    droppable = 0;
    position = output_count;
    for (int g = groups - 1; g >= 0; g--) begin
      if (group_drop[g])
        droppable++;
      matched = position - from[(g + 1) * width + position];
      if (matched == 0 && group_length[g] > 0)
        dropped++;
      else if (matched < group_length[g])
        cut++;
      position -= matched;
    end
    $display("compare: %0d words in %0d groups matched, %0d of %0d may-drop groups absent, %0d cut by a link reset",
             output_count, groups, dropped, droppable, cut);
  endtask

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------
  task automatic report_latency();
    int  worst;
    int  crossing;
    int  cycles;
    int  measured;

    worst = 0;
    measured = 0;
    crossing = 0;
    for (int w = 0; w < output_count; w++) begin
      if (output_word[w][63:62] != 2'b01)
        continue;
      if (w + 1 < output_count && output_word[w + 1][63:62] == 2'b01
          && output_word[w + 1][59:48] == output_word[w][59:48])
        continue;
      while (crossing + 1 < crossing_count
             && line_time[crossing_first_line[crossing + 1]] < output_time[w]
             && (crossing % 4096 != int'(output_word[w][59:48]) || crossing_last_hit[crossing] < 0))
        crossing++;
      if (crossing % 4096 != int'(output_word[w][59:48]) || crossing_last_hit[crossing] < 0)
        fail($sformatf("track word %h at %0.3f ns belongs to no crossing with hits", output_word[w], output_time[w]));
      cycles = cycles_up(output_time[w] - line_time[crossing_last_hit[crossing]]);
      if (cycles > worst)
        worst = cycles;
      measured++;
      crossing++;
    end
    if (measured == 0)
      fail("no crossing with tracks to measure");
    $display("latency: %0d crossings measured", measured);
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // Spacing is counted in link cycles and converted at two core cycles per
  // link cycle, because the link's 15 cycles are 30.002 core cycles at the
  // bench's periods.
  task automatic report_spacing();
    real last_word [$];
    int  link_cycles;
    int  intervals;

    for (int w = 0; w < output_count; w++) begin
      if (output_word[w][63:62] != 2'b01)
        continue;
      if (w + 1 < output_count && output_word[w + 1][63:62] == 2'b01
          && output_word[w + 1][59:48] == output_word[w][59:48])
        continue;
      last_word.push_back(output_time[w]);
    end
    if (last_word.size() < WARMUP_CROSSINGS + 2)
      fail($sformatf("only %0d crossings with tracks, too few to measure spacing", last_word.size()));
    intervals = last_word.size() - 1 - WARMUP_CROSSINGS;
    link_cycles = $rtoi((last_word[last_word.size() - 1] - last_word[WARMUP_CROSSINGS]) / LINK_PERIOD_NS + 0.5);
    $display("spacing: %0d link cycles over %0d crossing intervals", link_cycles, intervals);
    $display("FIGURE cycles_per_crossing %0d", (2 * link_cycles + intervals - 1) / intervals);
  endtask

  function automatic bit status_request(input int line, input int lane);
    return stimulus(line)[64 * lane + 48 +: 12] == 12'hFFF;
  endfunction

  // The power window opens at the first frame after the last configuration
  // word of the preamble and closes before the first status request after it,
  // or with the last stimulus line.
  task automatic report_window();
    int first;
    int last;
    int last_config;

    last_config = -1;
    for (int i = 0; i < line_count; i++)
      for (int s = 0; s < 4; s++)
        if (stimulus(i)[64 * s + 62 +: 2] == 2'b10 && !status_request(i, s))
          last_config = i;
    first = last_config + 1;
    while (first < line_count && !stimulus(first)[256])
      first++;
    if (first == line_count)
      first = last_config + 1;
    if (first >= line_count)
      fail("no stimulus after the configuration preamble");
    last = line_count - 1;
    for (int i = line_count - 1; i > first; i--)
      for (int s = 0; s < 4; s++)
        if (stimulus(i)[64 * s + 62 +: 2] == 2'b10 && status_request(i, s))
          last = i - 1;
    $display("FIGURE window_start_ns %0d", $rtoi(line_time[first]));
    $display("FIGURE window_end_ns %0d", $rtoi(line_time[last]));
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin : watchdog
    real limit_ns;
    wait (settings_ready);
    limit_ns = 2.0 * (line_count + DRAIN_CYCLES + 4 * LINK_RESET_CYCLES) * LINK_PERIOD_NS
             + 2.0 * CORE_RESET_CYCLES * core_period_ns + 1000.0;
    for (int e = 0; e < event_count; e++)
      limit_ns = limit_ns + 2.0 * LINK_PERIOD_NS * real'(event_length(e) > 0 ? event_length(e) : LINK_RESET_CYCLES + CORE_RESET_CYCLES);
    #(limit_ns);
    fail($sformatf("watchdog after %0.0f ns", limit_ns));
  end

  // ---------------------------------------------------------------------------
  // Run sequence
  // ---------------------------------------------------------------------------
  initial begin : run
    int next_event;
    int hash;
    int quiet;

    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    link_lane0 = '0;
    link_lane1 = '0;
    link_lane2 = '0;
    link_lane3 = '0;
    link_frame = 1'b0;
    scan_en = 1'b0;
    output_count = 0;
    events_active = 0;
    link_reset_count = 0;
    link_reset_edges = 0;
    core_reset_edges = 0;
    reset_acted = 1'b0;
    previous_edge_ns = 0.0;
    settings_ready = 1'b0;

    // Settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME");
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8316;
    if (core_period_ns <= 0.0)
      fail("+period_ns must be positive");
    hash = 0;
    for (int i = 0; i < test_name.len(); i++)
      hash = (hash * 31 + int'(test_name[i])) % 9973;
    run_fraction = hash / 9973.0;
    if (!$value$plusargs("link_step_ps=%d", link_step_ps))
      link_step_ps = 0;
    if (link_step_ps < 0 || link_step_ps > 200)
      fail("+link_step_ps must be 0 to 200");
    if (!$value$plusargs("link_phase_ns=%f", link_phase_ns))
      link_phase_ns = 0.1 + $rtoi(run_fraction * 1000.0) * LINK_PERIOD_NS / 1000.0;
    reset_run = test_name.len() > 6 && test_name.substr(0, 5) == "reset_";
    $display("run %s: core %0.4f ns, link %0.4f ns from %0.3f ns, cases in %s",
             test_name, core_period_ns, LINK_PERIOD_NS, link_phase_ns, case_dir);

    load_cases();
    find_crossings();
    $display("stimulus: %0d link cycles, %0d crossings, %0d expected words, %0d reset events",
             line_count, crossing_count, expect_count, event_count);
    settings_ready = 1'b1;

    // Power-up reset
    fork
      begin
        repeat (LINK_RESET_CYCLES) @(posedge link_clk);
        #(0.37 * LINK_PERIOD_NS);
        link_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(0.41 * core_period_ns);
        core_rst_n = 1'b1;
      end
    join

    // Stimulus
    // Each word is driven at the falling edge ahead of the rising edge that
    // takes it. Driven at the rising edge itself, it would race the flops
    // that sample it, and in a netlist some flops would take the old word.
    next_event = 0;
    for (int i = 0; i < line_count; i++) begin
      @(negedge link_clk);
      link_lane0 <= stimulus(i)[63:0];
      link_lane1 <= stimulus(i)[127:64];
      link_lane2 <= stimulus(i)[191:128];
      link_lane3 <= stimulus(i)[255:192];
      link_frame <= stimulus(i)[256];
      @(posedge link_clk);
      line_time[i] = $realtime;
      while (next_event < event_count && event_line(next_event) == i) begin
        fork
          automatic int index = next_event;
          apply_event(index);
        join_none
        next_event++;
      end
    end

    // Drain
    // The run ends once trk_valid has been low for DRAIN_CYCLES link cycles,
    // so a late word is still recorded and an output that never falls quiet
    // is ended by the watchdog.
    @(negedge link_clk);
    link_lane0 <= '0;
    link_lane1 <= '0;
    link_lane2 <= '0;
    link_lane3 <= '0;
    link_frame <= 1'b0;
    @(posedge link_clk);
    quiet = 0;
    while (quiet < DRAIN_CYCLES) begin
      @(posedge link_clk);
      quiet = (trk_valid === 1'b0) ? quiet + 1 : 0;
    end
    wait (events_active == 0);
    repeat (4) @(posedge link_clk);

    // Verdict
    compare_output();
    if (test_name == "workload")
      report_spacing();
    if (test_name == "latency")
      report_latency();
    if (test_name == "workload" || test_name == "partial" || test_name == "idle")
      report_window();
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
