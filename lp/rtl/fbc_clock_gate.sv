// Clock gate built on the kit's latch-based gating cell.
module fbc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic clk_gated
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (clk_gated),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_en)
  );

endmodule
