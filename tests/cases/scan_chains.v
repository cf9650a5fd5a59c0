module fbc_top (clk, rst_n, fail_valid, fail_lane_valid, fail_addr0, fail_addr1, fail_dq0, fail_dq1, fail_eoc, fail_ready,
  rec_valid, rec_data, rec_ready, reg_clk, reg_rst_n, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata,
  test_mode, scan_en, scan_in, scan_out);

  input clk;
  input rst_n;
  input fail_valid;
  input [1:0] fail_lane_valid;
  input [31:0] fail_addr0;
  input [31:0] fail_addr1;
  input [3:0] fail_dq0;
  input [3:0] fail_dq1;
  input fail_eoc;
  output fail_ready;
  output rec_valid;
  output [63:0] rec_data;
  input rec_ready;
  input reg_clk;
  input reg_rst_n;
  input reg_req;
  input reg_we;
  input [15:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input test_mode;
  input scan_en;
  input [16:0] scan_in;
  output [16:0] scan_out;

  wire one;
  wire zero;
  wire core_rst_n;
  wire core_meta;
  wire core_released;
  wire port_rst_n;
  wire port_meta;
  wire port_released;
  wire clk_gated;
  wire c0_0, c1_0, c1_1, c2_0, c2_1, c2_2, c3_0, c4_0, c4_1, c5_0, c5_1, c5_2;
  wire c6_0, c7_0, c7_1, c8_0, c8_0_n, c8_0_b, c8_1, c8_1_n, c8_2, c9_0, c10_0, c10_1;
  wire c11_0, c11_1, c11_2, c12_0, c13_0, c13_1, c14_0, c14_1, c14_2, c15_0, c16_0, c16_1;

  sg13g2_tiehi tie_one (.L_HI(one));
  sg13g2_tielo tie_zero (.L_LO(zero));

  assign fail_ready = zero;
  assign rec_valid = zero;
  assign rec_data = {64{zero}};
  assign reg_ack = zero;
  assign reg_rdata = {32{zero}};

  // core reset synchronizer, chain 0
  sg13g2_sdfrbpq_1 core_meta_reg (.CLK(clk), .D(one), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(core_meta));
  sg13g2_sdfrbpq_1 core_released_reg (.CLK(clk), .D(core_meta), .RESET_B(rst_n), .SCD(core_meta), .SCE(scan_en), .Q(core_released));
  sg13g2_mux2_2 core_reset_mux (.A0(core_released), .A1(rst_n), .S(test_mode), .X(core_rst_n));
  sg13g2_sdfrbpq_1 c0_0_reg (.CLK(clk), .D(fail_addr0[0]), .RESET_B(core_rst_n), .SCD(core_released), .SCE(scan_en), .Q(c0_0));
  assign scan_out[0] = c0_0;

  sg13g2_sdfrbpq_1 c1_0_reg (.CLK(clk), .D(fail_addr0[1]), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(c1_0));
  sg13g2_sdfrbpq_1 c1_1_reg (.CLK(clk), .D(c1_0), .RESET_B(core_rst_n), .SCD(c1_0), .SCE(scan_en), .Q(c1_1));
  assign scan_out[1] = c1_1;

  // chain 2 behind a clock gate that is off in functional terms
  sg13g2_slgcp_1 clock_gate (.GCLK(clk_gated), .GATE(fail_valid), .CLK(clk), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c2_0_reg (.CLK(clk_gated), .D(fail_addr0[2]), .RESET_B(core_rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(c2_0));
  sg13g2_sdfrbpq_1 c2_1_reg (.CLK(clk_gated), .D(fail_addr0[3]), .RESET_B(core_rst_n), .SCD(c2_0), .SCE(scan_en), .Q(c2_1));
  sg13g2_sdfrbpq_1 c2_2_reg (.CLK(clk_gated), .D(fail_addr0[4]), .RESET_B(core_rst_n), .SCD(c2_1), .SCE(scan_en), .Q(c2_2));
  assign scan_out[2] = c2_2;

  sg13g2_sdfrbpq_1 c3_0_reg (.CLK(clk), .D(fail_addr0[5]), .RESET_B(core_rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(c3_0));
  assign scan_out[3] = c3_0;

  sg13g2_sdfrbp_1 c4_0_reg (.CLK(clk), .D(fail_addr0[6]), .RESET_B(core_rst_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(c4_0), .Q_N());
  sg13g2_sdfrbp_1 c4_1_reg (.CLK(clk), .D(fail_addr0[7]), .RESET_B(core_rst_n), .SCD(c4_0), .SCE(scan_en), .Q(c4_1), .Q_N());
  assign scan_out[4] = c4_1;

  // chain 5 leaves through a buffer
  sg13g2_sdfrbpq_1 c5_0_reg (.CLK(clk), .D(fail_addr0[8]), .RESET_B(core_rst_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(c5_0));
  sg13g2_sdfrbpq_1 c5_1_reg (.CLK(clk), .D(fail_addr0[9]), .RESET_B(core_rst_n), .SCD(c5_0), .SCE(scan_en), .Q(c5_1));
  sg13g2_sdfrbpq_1 c5_2_reg (.CLK(clk), .D(fail_addr0[10]), .RESET_B(core_rst_n), .SCD(c5_1), .SCE(scan_en), .Q(c5_2));
  sg13g2_buf_2 c5_out_buf (.A(c5_2), .X(scan_out[5]));

  sg13g2_sdfrbpq_1 c6_0_reg (.CLK(clk), .D(fail_addr0[11]), .RESET_B(core_rst_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(c6_0));
  assign scan_out[6] = c6_0;

  sg13g2_sdfrbpq_1 c7_0_reg (.CLK(clk), .D(fail_addr0[12]), .RESET_B(core_rst_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(c7_0));
  sg13g2_sdfrbpq_1 c7_1_reg (.CLK(clk), .D(fail_addr0[13]), .RESET_B(core_rst_n), .SCD(c7_0), .SCE(scan_en), .Q(c7_1));
  assign scan_out[7] = c7_1;

  // chain 8 runs through an inverter pair and an inverted output
  sg13g2_sdfrbpq_1 c8_0_reg (.CLK(clk), .D(fail_addr0[14]), .RESET_B(core_rst_n), .SCD(scan_in[8]), .SCE(scan_en), .Q(c8_0));
  sg13g2_inv_2 c8_inv_a (.A(c8_0), .Y(c8_0_n));
  sg13g2_inv_2 c8_inv_b (.A(c8_0_n), .Y(c8_0_b));
  sg13g2_sdfrbp_1 c8_1_reg (.CLK(clk), .D(fail_addr0[15]), .RESET_B(core_rst_n), .SCD(c8_0_b), .SCE(scan_en), .Q(), .Q_N(c8_1_n));
  sg13g2_inv_2 c8_inv_c (.A(c8_1_n), .Y(c8_1));
  sg13g2_sdfrbpq_1 c8_2_reg (.CLK(clk), .D(fail_addr0[16]), .RESET_B(core_rst_n), .SCD(c8_1), .SCE(scan_en), .Q(c8_2));
  assign scan_out[8] = c8_2;

  sg13g2_sdfrbpq_1 c9_0_reg (.CLK(clk), .D(fail_addr0[17]), .RESET_B(core_rst_n), .SCD(scan_in[9]), .SCE(scan_en), .Q(c9_0));
  assign scan_out[9] = c9_0;

  sg13g2_sdfrbpq_1 c10_0_reg (.CLK(clk), .D(fail_addr0[18]), .RESET_B(core_rst_n), .SCD(scan_in[10]), .SCE(scan_en), .Q(c10_0));
  sg13g2_sdfrbpq_1 c10_1_reg (.CLK(clk), .D(fail_addr0[19]), .RESET_B(core_rst_n), .SCD(c10_0), .SCE(scan_en), .Q(c10_1));
  assign scan_out[10] = c10_1;

  sg13g2_sdfrbpq_1 c11_0_reg (.CLK(clk), .D(fail_addr0[20]), .RESET_B(core_rst_n), .SCD(scan_in[11]), .SCE(scan_en), .Q(c11_0));
  sg13g2_sdfrbpq_1 c11_1_reg (.CLK(clk), .D(fail_addr0[21]), .RESET_B(core_rst_n), .SCD(c11_0), .SCE(scan_en), .Q(c11_1));
  sg13g2_sdfrbpq_1 c11_2_reg (.CLK(clk), .D(fail_addr0[22]), .RESET_B(core_rst_n), .SCD(c11_1), .SCE(scan_en), .Q(c11_2));
  assign scan_out[11] = c11_2;

  sg13g2_sdfrbpq_1 c12_0_reg (.CLK(clk), .D(fail_addr0[23]), .RESET_B(core_rst_n), .SCD(scan_in[12]), .SCE(scan_en), .Q(c12_0));
  assign scan_out[12] = c12_0;

  sg13g2_sdfrbpq_1 c13_0_reg (.CLK(clk), .D(fail_addr0[24]), .RESET_B(core_rst_n), .SCD(scan_in[13]), .SCE(scan_en), .Q(c13_0));
  sg13g2_sdfrbpq_1 c13_1_reg (.CLK(clk), .D(fail_addr0[25]), .RESET_B(core_rst_n), .SCD(c13_0), .SCE(scan_en), .Q(c13_1));
  assign scan_out[13] = c13_1;

  sg13g2_sdfrbpq_1 c14_0_reg (.CLK(clk), .D(fail_addr0[26]), .RESET_B(core_rst_n), .SCD(scan_in[14]), .SCE(scan_en), .Q(c14_0));
  sg13g2_sdfrbpq_1 c14_1_reg (.CLK(clk), .D(fail_addr0[27]), .RESET_B(core_rst_n), .SCD(c14_0), .SCE(scan_en), .Q(c14_1));
  sg13g2_sdfrbpq_1 c14_2_reg (.CLK(clk), .D(fail_addr0[28]), .RESET_B(core_rst_n), .SCD(c14_1), .SCE(scan_en), .Q(c14_2));
  assign scan_out[14] = c14_2;

  sg13g2_sdfrbpq_1 c15_0_reg (.CLK(clk), .D(fail_addr0[29]), .RESET_B(core_rst_n), .SCD(scan_in[15]), .SCE(scan_en), .Q(c15_0));
  assign scan_out[15] = c15_0;

  // register port reset synchronizer and chain 16, in reg_clk
  sg13g2_sdfrbpq_1 port_meta_reg (.CLK(reg_clk), .D(one), .RESET_B(reg_rst_n), .SCD(scan_in[16]), .SCE(scan_en), .Q(port_meta));
  sg13g2_sdfrbpq_1 port_released_reg (.CLK(reg_clk), .D(port_meta), .RESET_B(reg_rst_n), .SCD(port_meta), .SCE(scan_en), .Q(port_released));
  sg13g2_mux2_2 port_reset_mux (.A0(port_released), .A1(reg_rst_n), .S(test_mode), .X(port_rst_n));
  sg13g2_sdfrbpq_1 c16_0_reg (.CLK(reg_clk), .D(reg_req), .RESET_B(port_rst_n), .SCD(port_released), .SCE(scan_en), .Q(c16_0));
  sg13g2_sdfrbpq_1 c16_1_reg (.CLK(reg_clk), .D(reg_we), .RESET_B(port_rst_n), .SCD(c16_0), .SCE(scan_en), .Q(c16_1));
  assign scan_out[16] = c16_1;

endmodule
