// -----------------------------------------------------------------------------
// ring_ctl.sv : framing, crossings, ring pointers and link reset handshake
// -----------------------------------------------------------------------------
module ring_ctl
  import emtf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic                                 link_frame,

  input  logic [STATIONS-1:0]                  lane_quiet,
  input  logic [STATIONS-1:0]                  hit_good,
  input  logic [STATIONS-1:0]                  hit_write,
  input  logic [STATIONS-1:0]                  lane_error,
  output logic                                 take,
  output logic                                 crossing_start,
  output logic                                 crossing_admitted,
  output logic [1:0]                           crossing_slot,
  output logic [STATIONS*RING_ADDR_W-1:0]      write_address,

  input  logic                                 config_error,
  input  logic                                 config_overflow,
  input  logic                                 status_sent,
  output logic [XING_W-1:0]                    status_number,
  output logic [3:0]                           status_flags,

  output logic [STATIONS*RING_PTR_W-1:0]       write_pointer_gray,
  output logic [COUNT_W-1:0]                   started_gray,
  output logic [COUNT_W-1:0]                   completed_gray,
  output logic [XING_SLOTS*XING_W-1:0]         table_number,
  output logic [XING_SLOTS*STATIONS*RING_PTR_W-1:0] table_end,
  input  logic [COUNT_W-1:0]                   release_gray,

  output logic                                 link_req,
  output logic                                 link_ack,
  input  logic                                 core_req,
  input  logic                                 core_ack,
  input  logic                                 track_sending,
  output logic                                 link_running,
  output logic                                 link_clear
);

  logic                  frame_q;
  logic                  seen_q;
  logic [3:0]            slot_q;
  logic [XING_W-1:0]     number_q;
  logic                  open_q;
  logic                  blocked_q;
  logic [XING_SLOTS-1:0] slot_busy_q;
  logic [COUNT_W-1:0]    release_q;
  logic [3:0]            flags_q;

  logic [RING_PTR_W-1:0] pointer_q      [STATIONS];
  logic [RING_PTR_W-1:0] pointer_gray_q [STATIONS];
  logic [COUNT_W-1:0]    started_q;
  logic [COUNT_W-1:0]    started_gray_q;
  logic [COUNT_W-1:0]    completed_q;
  logic [COUNT_W-1:0]    completed_gray_q;
  logic [XING_W-1:0]     entry_number   [XING_SLOTS];

  logic                  req_q;
  logic                  ack_q;
  logic [1:0]            clear_q;
  logic                  running_q;
  logic                  core_req_sync;
  logic                  core_ack_sync;
  logic [COUNT_W-1:0]    release_sync;
  logic [COUNT_W-1:0]    release_count;

  logic [3:0]            this_slot;
  logic                  frame_error;
  logic [XING_W-1:0]     number_now;
  logic                  admit;
  logic                  blocked_now;
  logic                  open_now;
  logic                  close_before;
  logic                  complete_now;
  logic                  completion;
  logic                  release_step;
  logic [1:0]            release_slot;
  logic                  cleared;
  logic [RING_PTR_W-1:0] pointer_next [STATIONS];
  logic [3:0]            flag_events;

  // ---------------------------------------------------------------------------
  // Frame and slot count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_q <= 1'b0;
    end else begin
      frame_q <= link_frame;
    end
  end

  assign take           = seen_q || frame_q;
  assign this_slot      = frame_q ? 4'd0 : slot_q;
  assign crossing_start = take && (this_slot == 4'd0);
  assign frame_error    = seen_q && (frame_q != (slot_q == 4'd0));
  assign number_now     = (crossing_start && seen_q) ? number_q + 1'b1 : number_q;
  assign crossing_slot  = number_now[1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_q   <= 1'b0;
      slot_q   <= 4'd0;
      number_q <= '0;
    end else begin
      seen_q   <= take;
      number_q <= number_now;
      if (take) begin
        slot_q <= (this_slot == 4'(LAST_SLOT)) ? 4'd0 : this_slot + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Admission and completion
  // ---------------------------------------------------------------------------
  // A crossing enters the ring only if its slot (number mod 4) is free. Every
  // admitted crossing then has its own key table slot and tile bank, and the
  // ring can never overwrite an unreleased entry (4 x 15 < 64).
  assign admit        = crossing_start && link_running && !slot_busy_q[crossing_slot];
  assign blocked_now  = crossing_start ? (link_running && slot_busy_q[crossing_slot]) : blocked_q;
  assign open_now     = crossing_start ? admit : (open_q && link_running);
  assign close_before = crossing_start && open_q && link_running;

  // A frame that closes the previous crossing delays a completion of the new one by a cycle, so each count moves one step per cycle.
  assign complete_now = open_now && !close_before && ((&lane_quiet) || (this_slot == 4'(LAST_SLOT)));
  assign completion   = close_before || complete_now;

  assign crossing_admitted = open_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_q    <= 1'b0;
      blocked_q <= 1'b0;
    end else begin
      open_q    <= open_now && !complete_now;
      blocked_q <= blocked_now && link_running;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot occupancy and releases
  // ---------------------------------------------------------------------------
  sync_2ff #(.WIDTH(COUNT_W)) u_release_sync (
    .clk (clk),
    .d   (release_gray),
    .q   (release_sync)
  );

  assign release_count = count_binary(release_sync);
  assign release_step  = link_running && (release_count != release_q);
  assign release_slot  = entry_number[release_q[1:0]][1:0];

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      release_q   <= '0;
      slot_busy_q <= '0;
    end else begin
      release_q <= release_q + COUNT_W'(release_step);
      for (int j = 0; j < XING_SLOTS; j++) begin
        if (admit && (crossing_slot == 2'(j))) begin
          slot_busy_q[j] <= 1'b1;
        end else if (release_step && (release_slot == 2'(j))) begin
          slot_busy_q[j] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write pointers and crossing counts
  // ---------------------------------------------------------------------------
  // These registers and the crossing table have no reset and are not forced
  // open by it: they hold while the core may still read them, and are cleared
  // only during the reset handshake.
  logic pointer_clk;
  logic count_clk;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      ((|hit_write) || link_clear),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (admit || completion || link_clear),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  for (genvar s = 0; s < STATIONS; s++) begin : g_pointer
    assign pointer_next[s] = pointer_q[s] + RING_PTR_W'(hit_write[s]);

    always_ff @(posedge pointer_clk) begin
      if (link_clear) begin
        pointer_q[s]      <= '0;
        pointer_gray_q[s] <= '0;
      end else begin
        pointer_q[s]      <= pointer_next[s];
        pointer_gray_q[s] <= ring_gray(pointer_next[s]);
      end
    end

    assign write_address[s*RING_ADDR_W +: RING_ADDR_W]    = pointer_q[s][RING_ADDR_W-1:0];
    assign write_pointer_gray[s*RING_PTR_W +: RING_PTR_W] = pointer_gray_q[s];
  end

  always_ff @(posedge count_clk) begin
    if (link_clear) begin
      started_q        <= '0;
      started_gray_q   <= '0;
      completed_q      <= '0;
      completed_gray_q <= '0;
    end else begin
      started_q        <= started_q + COUNT_W'(admit);
      started_gray_q   <= count_gray(started_q + COUNT_W'(admit));
      completed_q      <= completed_q + COUNT_W'(completion);
      completed_gray_q <= count_gray(completed_q + COUNT_W'(completion));
    end
  end

  assign started_gray   = started_gray_q;
  assign completed_gray = completed_gray_q;

  // ---------------------------------------------------------------------------
  // Crossing table
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < XING_SLOTS; e++) begin : g_entry
    logic                  number_clk;
    logic                  end_clk;
    logic [XING_W-1:0]     entry_number_q;
    logic [RING_PTR_W-1:0] entry_end_q [STATIONS];

    clock_gate u_number_gate (
      .clk         (clk),
      .enable      (admit && (started_q[1:0] == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (number_clk)
    );

    clock_gate u_end_gate (
      .clk         (clk),
      .enable      (completion && (completed_q[1:0] == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge number_clk) begin
      entry_number_q <= number_now;
    end

    for (genvar s = 0; s < STATIONS; s++) begin : g_station
      always_ff @(posedge end_clk) begin
        entry_end_q[s] <= close_before ? pointer_q[s] : pointer_next[s];
      end

      assign table_end[(e*STATIONS+s)*RING_PTR_W +: RING_PTR_W] = entry_end_q[s];
    end

    assign entry_number[e]                  = entry_number_q;
    assign table_number[e*XING_W +: XING_W] = entry_number_q;
  end

  // ---------------------------------------------------------------------------
  // Sticky flags
  // ---------------------------------------------------------------------------
  assign flag_events[0] = blocked_now && (|hit_good);
  assign flag_events[1] = ((|lane_error) || config_error) && link_running;
  assign flag_events[2] = frame_error;
  assign flag_events[3] = config_overflow;

  always_ff @(posedge clk) begin
    if (reset) begin
      flags_q <= '0;
    end else begin
      flags_q <= (status_sent ? 4'd0 : flags_q) | flag_events;
    end
  end

  assign status_number = number_q;
  assign status_flags  = flags_q;

  // ---------------------------------------------------------------------------
  // Reset handshake
  // ---------------------------------------------------------------------------
  // The link side clears its outgoing pointers while the core requests or
  // acknowledges a restart, and moves its request or acknowledge only after
  // they have been zero for a cycle. A track group already on trk_data is
  // finished first.
  sync_2ff #(.WIDTH(2)) u_handshake_sync (
    .clk (clk),
    .d   ({core_req, core_ack}),
    .q   ({core_req_sync, core_ack_sync})
  );

  assign link_clear = (core_req_sync || core_ack_sync) && !track_sending;
  assign cleared    = clear_q[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_q   <= 2'b00;
      req_q     <= 1'b1;
      ack_q     <= 1'b0;
      running_q <= 1'b0;
    end else begin
      clear_q   <= {clear_q[0] && link_clear, link_clear};
      running_q <= !req_q && !ack_q && !core_req_sync && !core_ack_sync;
      if (core_ack_sync && cleared) begin
        req_q <= 1'b0;
      end
      if (core_req_sync && cleared) begin
        ack_q <= 1'b1;
      end else if (!core_req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign link_req     = req_q;
  assign link_ack     = ack_q;
  assign link_running = running_q && !core_req_sync && !core_ack_sync;

endmodule
