// Lane descrambler: programmable bit permutation and XOR map from address and DQ to tile, row and column.
module fbc_descrambler
  import fbc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     load,
  input  logic [31:0]              addr,
  input  logic [3:0]               dq,
  input  logic [MAP_BITS-1:0][5:0] map_sel,
  input  logic [MAP_BITS-1:0][5:0] map_xsel,
  input  logic [MAP_BITS-1:0]      map_xen,
  input  logic [MAP_BITS-1:0]      map_inv,
  output logic [TILE_BITS-1:0]     tile,
  output logic [ROW_BITS-1:0]      row,
  output logic [COL_BITS-1:0]      col
);

  // Select codes reach 63, so bits 36 to 63 of the input word read as zero.
  logic [63:0]         in_word;
  logic [MAP_BITS-1:0] out_word;

  assign in_word = {28'd0, dq, addr};

  // MAP
  always_comb begin
    for (int k = 0; k < MAP_BITS; k++) begin
      out_word[k] = in_word[map_sel[k]] ^ (map_xen[k] & in_word[map_xsel[k]]) ^ map_inv[k];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile <= '0;
      row <= '0;
      col <= '0;
    end else if (load) begin
      tile <= out_word[35:18];
      row <= out_word[17:9];
      col <= out_word[8:0];
    end
  end

endmodule
