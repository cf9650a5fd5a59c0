// Reset synchronizer with asynchronous assertion and release after two clock edges.
module fbc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // The reset port drives the flops directly in scan test. The bypass is a
  // kit multiplexer cell so that synthesis cannot rebuild it from gates.
  sg13g2_mux2_2 u_test_mux (
    .X  (rst_sync_n),
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode)
  );

endmodule
