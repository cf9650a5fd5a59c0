module sg13g2_lgcp_1 (GCLK, CLK, GATE);

  output GCLK;
  input  CLK;
  input  GATE;

  reg enable_latch;

  // Transparent while CLK is low
  always @(CLK or GATE) begin
    if (!CLK) begin
      enable_latch = GATE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
