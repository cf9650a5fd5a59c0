module lp_equiv_boxes_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fail_valid = 1'b0;
  logic [1:0]  fail_lane_valid = '0;
  logic [31:0] fail_addr0 = '0;
  logic        fail_eoc = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire         lowpower_fail_ready, reference_fail_ready;
  wire         lowpower_reg_ack, reference_reg_ack;

  fbc_top dut (
    .clk (clk), .rst_n (rst_n),
    .fail_valid (fail_valid), .fail_lane_valid (fail_lane_valid), .fail_addr0 (fail_addr0),
    .fail_addr1 (32'd0), .fail_dq0 (4'd0), .fail_dq1 (4'd0), .fail_eoc (fail_eoc),
    .fail_ready (lowpower_fail_ready),
    .rec_valid (), .rec_data (), .rec_ready (1'b1),
    .reg_clk (reg_clk), .reg_rst_n (reg_rst_n), .reg_req (reg_req), .reg_we (reg_we),
    .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (lowpower_reg_ack), .reg_rdata (),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (17'd0), .scan_out ()
  );

  reference_fbc_top golden (
    .clk (clk), .rst_n (rst_n),
    .fail_valid (fail_valid), .fail_lane_valid (fail_lane_valid), .fail_addr0 (fail_addr0),
    .fail_addr1 (32'd0), .fail_dq0 (4'd0), .fail_dq1 (4'd0), .fail_eoc (fail_eoc),
    .fail_ready (reference_fail_ready),
    .rec_valid (), .rec_data (), .rec_ready (1'b1),
    .reg_clk (reg_clk), .reg_rst_n (reg_rst_n), .reg_req (reg_req), .reg_we (reg_we),
    .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reference_reg_ack), .reg_rdata (),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (17'd0), .scan_out ()
  );

  // CLOCKS
  initial forever #3.9215 clk = ~clk;

  initial begin
    #3.3;
    forever #10.0 reg_clk = ~reg_clk;
  end

  // HOST
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    #1.0;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    do @(posedge reg_clk); while (reference_reg_ack !== 1'b1);
    #1.0;
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reference_reg_ack !== 1'b0);
  endtask

  // One beat with the end of capture, so that the tile goes straight to its scan
  task automatic send_tile();
    reg_write(16'h0004, 32'h3);
    @(posedge clk);
    #1.0;
    fail_valid = 1'b1;
    fail_lane_valid = 2'b01;
    fail_addr0 = 32'h0000_0201;
    fail_eoc = 1'b1;
    do @(posedge clk); while (reference_fail_ready !== 1'b1);
    #1.0;
    fail_valid = 1'b0;
    fail_eoc = 1'b0;
  endtask

  // BOXED ENVIRONMENT
  // In the fbc_top part the record unit and the bank macros are boxes, so the end-of-tile
  // acknowledge may come on any edge and a macro may return any word. Both releases get the same
  // values: eot_taken on the edge where the last read of the tile lands, and, with +other_word,
  // another word from bank 0's macro for that last read (the second read of group 63 pass 7).
  bit other_word = 1'b0;
  bit ended = 1'b0;

  always @(posedge clk) begin
    if (!ended && dut.u_scan_ctrl.go_read && dut.u_scan_ctrl.rd_repeat && dut.u_scan_ctrl.rd_pass == 3'd7) begin
      ended = 1'b1;
      #1.0;
      force dut.u_scan_ctrl.eot_taken = 1'b1;
      force golden.u_scan_ctrl.eot_taken = 1'b1;
      if (other_word) begin
        force dut.g_bank[0].u_bank.dout = 64'hA5A5_5A5A_A5A5_5A5A;
        force golden.g_bank[0].u_bank.dout = 64'hA5A5_5A5A_A5A5_5A5A;
      end
      @(posedge clk);
      #1.0;
      release dut.u_scan_ctrl.eot_taken;
      release golden.u_scan_ctrl.eot_taken;
      release dut.g_bank[0].u_bank.dout;
      release golden.g_bank[0].u_bank.dout;
      $display("boxes: scan of tile 1 ended on the landing of its last read at %0.1f ns, states %0d and %0d",
               $realtime, dut.u_scan_ctrl.state, golden.u_scan_ctrl.state);
    end
  end

  // COMPARISON
  // The view is the lanes' input, which the fbc_top part compares at the lane boxes in every cycle.
  longint unsigned differences = 0;
  longint unsigned scan_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_window.view !== golden.u_window.view) begin
      differences++;
      if (differences == 1)
        $display("boxes: first view difference at %0.1f ns, tile %0d, 2.0 row 4 %h, 1.2 row 4 %h", $realtime,
                 ended ? 2 : 1, dut.u_window.view[4], golden.u_window.view[4]);
    end
    if (ended && dut.u_scan_ctrl.state == dut.u_scan_ctrl.SCAN)
      scan_cycles++;
  end

  initial begin
    void'($value$plusargs("other_word=%d", other_word));
    #100.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    send_tile();
    wait (ended);
    send_tile();
    wait (scan_cycles == 100);
    $display("boxes: other word %0d, view differs in %0d cycles", other_word, differences);
    $display("BOXES %s", differences == 0 ? "SAME" : "DIFFERENT");
    $finish;
  end

  initial begin
    #5ms;
    $display("BOXES ERROR: watchdog");
    $finish;
  end

endmodule
