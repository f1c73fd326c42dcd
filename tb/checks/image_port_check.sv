// -----------------------------------------------------------------------------
// image_port_check.sv : readback priority on the image SRAM read ports
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module image_port_check
  import emtf_pkg::*;
(
  input logic                              core_clk,
  input logic                              core_reset,
  input logic [STATIONS-1:0]               readback,
  input logic [STATIONS*RING_ADDR_W-1:0]   readback_address,
  input logic [STATIONS-1:0]               replay_fetch,
  input logic [STATIONS-1:0]               read_enable,
  input logic [STATIONS*RING_ADDR_W-1:0]   read_address
);

  localparam int MAX_WAIT = 3;

  int  held [STATIONS];
  bit  reported;

  initial begin
    for (int s = 0; s < STATIONS; s++) begin
      held[s] = 0;
    end
    reported = 1'b0;
  end

  // A readback read owns its port: the port reads the readback's address and
  // the replay takes no word in that cycle. The replay waits at most three
  // cycles, so no port stays with the readback for longer.
  always @(posedge core_clk) begin
    for (int s = 0; s < STATIONS; s++) begin
      if (core_reset) begin
        held[s] = 0;
      end else if (readback[s]) begin
        held[s]++;
        if (!reported && (!read_enable[s]
            || read_address[s*RING_ADDR_W +: RING_ADDR_W] != readback_address[s*RING_ADDR_W +: RING_ADDR_W])) begin
          reported = 1'b1;
          $error("image SRAM %0d port does not serve the readback read", s);
        end
        if (!reported && replay_fetch[s]) begin
          reported = 1'b1;
          $error("image SRAM %0d replay read in a readback cycle", s);
        end
        if (!reported && held[s] > MAX_WAIT) begin
          reported = 1'b1;
          $error("image SRAM %0d port held by the readback for %0d cycles, more than %0d", s, held[s], MAX_WAIT);
        end
      end else begin
        held[s] = 0;
      end
    end
  end

endmodule

bind replay image_port_check u_image_port_check (
  .core_clk         (core_clk),
  .core_reset       (core_reset),
  .readback         (rb_read_q),
  .readback_address ({rb_address_q[3], rb_address_q[2], rb_address_q[1], rb_address_q[0]}),
  .replay_fetch     ({g_fetch[3].fetch, g_fetch[2].fetch, g_fetch[1].fetch, g_fetch[0].fetch}),
  .read_enable      (read_enable),
  .read_address     (read_address)
);
