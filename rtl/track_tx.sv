// -----------------------------------------------------------------------------
// track_tx.sv : track FIFO to the link clock and output words
// -----------------------------------------------------------------------------
module track_tx
  import emtf_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_reset,
  input  logic               link_clk,
  input  logic               link_reset,
  input  logic               scan_en,

  input  logic               track_soon,
  input  logic               track_valid,
  input  logic [63:0]        track_word,
  input  logic               track_last,
  input  logic               core_running,
  input  logic               core_clear,

  input  logic               link_running,
  input  logic               link_clear,
  input  logic               status_request,
  input  logic [XING_W-1:0]  status_number,
  input  logic [3:0]         status_flags,
  output logic               status_sent,
  output logic               track_sending,

  output logic [63:0]        trk_data,
  output logic               trk_valid
);

  // A track word's kind and its twelve low bits are constant, so an entry
  // keeps bits 61:12 and the group's last-word flag.
  localparam int STORED_LO = TW_PT_LO;
  localparam int STORED_HI = TW_RANK_HI;
  localparam int ENTRY_W   = STORED_HI - STORED_LO + 2;

  logic [ENTRY_W-1:0]     entry   [TRACK_FIFO_DEPTH];
  logic [TRACK_PTR_W-1:0] write_q;
  logic [COUNT_W-1:0]     groups_q;
  logic [COUNT_W-1:0]     groups_gray_q;

  // ---------------------------------------------------------------------------
  // Core side: storage and group count
  // ---------------------------------------------------------------------------
  // The FIFO holds at most two crossings (network runs are at least 30 core
  // cycles apart, the link drains a group in three link cycles), so the core
  // writes without a full check. Storage and the group count have no reset and
  // are not forced open by it: a group already on trk_data is read to its end.
  logic                        fifo_write;
  logic                        groups_clk;
  logic [TRACK_PTR_W-1:0]      write_next;
  logic [TRACK_FIFO_DEPTH-1:0] entry_open_q;

  assign fifo_write = track_valid && core_running;
  assign write_next = (core_reset || core_clear) ? '0 : write_q + TRACK_PTR_W'(fifo_write);

  always_ff @(posedge core_clk) begin
    write_q <= write_next;
  end

  // Entry enables are registered a cycle ahead from track_soon, so they do
  // not wait for core_running, which follows the handshake synchronizer. An
  // entry is therefore also written in the cycle in which core_clear stops
  // the FIFO, but write_q does not step over it and returns to 0, so the
  // link side never reads that word.
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < TRACK_FIFO_DEPTH; e++) begin
      entry_open_q[e] <= track_soon && (write_next == TRACK_PTR_W'(e));
    end
  end

  for (genvar e = 0; e < TRACK_FIFO_DEPTH; e++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_open_q[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {track_last, track_word[STORED_HI:STORED_LO]};
    end

    assign entry[e] = entry_q;
  end

  clock_gate u_groups_gate (
    .clk         (core_clk),
    .enable      ((fifo_write && track_last) || core_clear),
    .test_enable (scan_en),
    .gated_clk   (groups_clk)
  );

  always_ff @(posedge groups_clk) begin
    if (core_clear) begin
      groups_q      <= '0;
      groups_gray_q <= '0;
    end else begin
      groups_q      <= groups_q + 1'b1;
      groups_gray_q <= count_gray(groups_q + 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Link side: group and status selection
  // ---------------------------------------------------------------------------
  logic                   link_gate_open;
  logic [COUNT_W-1:0]     groups_sync;
  logic [COUNT_W-1:0]     groups_seen;
  logic [COUNT_W-1:0]     groups_read_q;
  logic [TRACK_PTR_W-1:0] read_q;
  logic                   sending_q;
  logic                   after_status_q;
  logic                   status_pending_q;
  logic [ENTRY_W-1:0]     head;
  logic                   head_last;
  logic                   available;
  logic                   send_status;
  logic                   send_track;
  logic                   emit;
  logic [63:0]            status_word;
  logic [63:0]            out_word;
  logic                   out_clk;

  always_ff @(posedge link_clk) begin
    link_gate_open <= link_reset;
  end

  sync_2ff #(.WIDTH(COUNT_W)) u_groups_sync (
    .clk (link_clk),
    .d   (groups_gray_q),
    .q   (groups_sync)
  );

  assign groups_seen = count_binary(groups_sync);
  assign available   = link_running && (groups_seen != groups_read_q);
  always_comb begin
    head = '0;
    for (int e = 0; e < TRACK_FIFO_DEPTH; e++) begin
      head = head | ({ENTRY_W{read_q == TRACK_PTR_W'(e)}} & entry[e]);
    end
  end
  assign head_last   = head[ENTRY_W-1];

  // A pending status word goes out between groups, and yields once to a waiting group after each status word.
  assign send_status = !sending_q && status_pending_q && !(after_status_q && available);
  assign send_track  = sending_q || (available && !send_status);
  assign emit        = send_status || send_track;
  assign status_sent = send_status;

  assign status_word = {OUT_STATUS, 2'b00, status_number, 44'd0, status_flags};
  assign out_word    = send_status ? status_word : {OUT_TRACK, head[ENTRY_W-2:0], STORED_LO'(0)};

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      sending_q        <= 1'b0;
      after_status_q   <= 1'b0;
      status_pending_q <= 1'b0;
      read_q           <= '0;
      groups_read_q    <= '0;
    end else begin
      status_pending_q <= (status_pending_q || status_request) && !send_status;
      if (emit) begin
        after_status_q <= send_status;
      end
      if (link_clear) begin
        read_q        <= '0;
        groups_read_q <= '0;
      end else if (send_track) begin
        read_q        <= read_q + 1'b1;
        sending_q     <= !head_last;
        groups_read_q <= groups_read_q + COUNT_W'(head_last);
      end
    end
  end

  assign track_sending = sending_q;

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  clock_gate u_out_gate (
    .clk         (link_clk),
    .enable      (emit || trk_valid || link_gate_open || link_reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      trk_valid <= 1'b0;
    end else begin
      trk_valid <= emit;
    end
  end

  always_ff @(posedge out_clk) begin
    if (link_reset || !emit) begin
      trk_data <= '0;
    end else begin
      trk_data <= out_word;
    end
  end

endmodule
