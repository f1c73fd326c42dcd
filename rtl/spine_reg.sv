// -----------------------------------------------------------------------------
// spine_reg.sv : register copy of a tile bus, kept apart
// -----------------------------------------------------------------------------
// The copies of a bus share their input, so each sits in its own instance,
// where synthesis cannot merge it with another.
module spine_reg #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  // Unused where RESET is 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             reset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (reset) begin
        q <= '0;
      end else begin
        q <= d;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      q <= d;
    end
  end

endmodule
