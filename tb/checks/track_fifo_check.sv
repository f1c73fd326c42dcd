// -----------------------------------------------------------------------------
// track_fifo_check.sv : track FIFO overwrite and two-crossing margin
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module track_fifo_check
  import emtf_pkg::*;
(
  input logic                        core_clk,
  input logic [TRACK_FIFO_DEPTH-1:0] entry_write,
  input logic                        fifo_write,
  input logic                        track_last,
  input logic [TRACK_PTR_W-1:0]      write_q,
  input logic                        link_clk,
  input logic                        link_reset,
  input logic                        link_clear,
  input logic                        send_track,
  input logic [TRACK_PTR_W-1:0]      read_q
);

  localparam int MAX_CROSSINGS = 2;

  // An entry is unread from the core's write of a track word until the link
  // side sends it or clears. A core reset drops nothing here, because the
  // link side finishes a group on trk_data and then clears. Each side writes
  // only its own counts.
  int written    [TRACK_FIFO_DEPTH];
  int group_of   [TRACK_FIFO_DEPTH];
  int read_up_to [TRACK_FIFO_DEPTH];
  int group_number;
  bit overwrite_seen;
  bit margin_seen;

  initial begin
    for (int e = 0; e < TRACK_FIFO_DEPTH; e++) begin
      written[e]    = 0;
      group_of[e]   = 0;
      read_up_to[e] = 0;
    end
    group_number   = 0;
    overwrite_seen = 1'b0;
    margin_seen    = 1'b0;
  end

  function automatic bit unread(input int e);
    return written[e] > read_up_to[e];
  endfunction

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  // Every edge at which an entry's clock gate is open writes that entry,
  // whether or not the FIFO counts a word.
  always @(posedge core_clk) begin
    int groups [$];

    for (int e = 0; e < TRACK_FIFO_DEPTH; e++) begin
      if (entry_write[e] && unread(e) && !overwrite_seen) begin
        overwrite_seen = 1'b1;
        $error("track FIFO entry %0d overwritten before the link side read it", e);
      end
    end

    if (fifo_write) begin
      groups = {group_number};
      for (int e = 0; e < TRACK_FIFO_DEPTH; e++) begin
        if (unread(e) && e != int'(write_q) && !(group_of[e] inside {groups})) begin
          groups.push_back(group_of[e]);
        end
      end
      if (groups.size() > MAX_CROSSINGS && !margin_seen) begin
        margin_seen = 1'b1;
        $error("track FIFO holds %0d crossings at a core write, more than %0d", groups.size(), MAX_CROSSINGS);
      end

      written[write_q]  = written[write_q] + 1;
      group_of[write_q] = group_number;
      if (track_last) begin
        group_number++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Link side
  // ---------------------------------------------------------------------------
  always @(posedge link_clk) begin
    if (link_reset || link_clear) begin
      for (int e = 0; e < TRACK_FIFO_DEPTH; e++) begin
        read_up_to[e] = written[e];
      end
    end else if (send_track) begin
      read_up_to[read_q] = written[read_q];
    end
  end

endmodule

bind track_tx track_fifo_check u_track_fifo_check (
  .core_clk    (core_clk),
  .entry_write ({g_entry[7].u_entry_gate.enable, g_entry[6].u_entry_gate.enable,
                 g_entry[5].u_entry_gate.enable, g_entry[4].u_entry_gate.enable,
                 g_entry[3].u_entry_gate.enable, g_entry[2].u_entry_gate.enable,
                 g_entry[1].u_entry_gate.enable, g_entry[0].u_entry_gate.enable}),
  .fifo_write  (fifo_write),
  .track_last  (track_last),
  .write_q     (write_q),
  .link_clk    (link_clk),
  .link_reset  (link_reset),
  .link_clear  (link_clear),
  .send_track  (send_track),
  .read_q      (read_q)
);
