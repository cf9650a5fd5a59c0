`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD       = 7.843;   // 127.5 MHz
  localparam realtime REG_CLK_PERIOD   = 20.0;    // 50 MHz
  localparam int      RESET_CYCLES     = 16;      // clk cycles with rst_n low
  localparam int      REG_RESET_CYCLES = 8;       // reg_clk cycles with reg_rst_n low
  localparam int      SYNC_DEPTH       = 2;       // flops in each reset synchronizer
  localparam int      REPORT_LIMIT     = 5;       // messages per output

  // The clear after rst_n takes 512 clk cycles, so the run goes on well past
  // it into the idle state.
  localparam int      RUN_CYCLES       = 800;     // clk cycles after the release of rst_n

  // Outputs are checked from this rising edge of their own clock after the
  // release on: the synchronizer takes SYNC_DEPTH edges to release, and the
  // output register loads on the next one.
  localparam int      CHECK_FROM       = SYNC_DEPTH + 1;

  // CLOCKS AND PORTS
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        fail_ready;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [16:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // The register clock starts off the core clock's edges.
  initial begin
    #3.0;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  fbc_top u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fail_valid      (1'b0),
    .fail_lane_valid (2'b00),
    .fail_addr0      (32'd0),
    .fail_addr1      (32'd0),
    .fail_dq0        (4'd0),
    .fail_dq1        (4'd0),
    .fail_eoc        (1'b0),
    .fail_ready      (fail_ready),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (1'b1),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (16'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (17'd0),
    .scan_out        (scan_out)
  );

  // RESET RELEASE
  // Each reset is released a quarter period after a rising edge of its own
  // clock, to keep the release off the edges of the zero-delay netlist.
  realtime rst_release;
  realtime reg_rst_release;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
    rst_release = $realtime;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(REG_CLK_PERIOD / 4) reg_rst_n = 1'b1;
    reg_rst_release = $realtime;
  end

  // EDGES SINCE RELEASE
  // reg_ack is cleared by both resets, so its count starts once both are high.
  int clk_edges = 0;
  int reg_clk_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) clk_edges++;
  end

  always @(posedge reg_clk) begin
    if (rst_n === 1'b1 && reg_rst_n === 1'b1) reg_clk_edges++;
  end

  // CONTROL OUTPUTS
  // Sampled at every falling edge of their own clock. In reset they must
  // read 0, and from CHECK_FROM edges after the release they must be 0 or 1.
  int checked [3];
  int unknown [3];
  int wrong_in_reset [3];
  realtime first_unknown [3];
  string control_name [3] = '{"fail_ready", "rec_valid", "reg_ack"};

  task automatic check_control(int index, logic value, bit in_reset, bit after_release);
    if (in_reset) begin
      checked[index]++;
      if (value !== 1'b0) begin
        wrong_in_reset[index]++;
        if (wrong_in_reset[index] <= REPORT_LIMIT)
          $error("reset-x: %s is %b in reset at %0.3f ns", control_name[index], value, $realtime);
      end
    end else if (after_release) begin
      checked[index]++;
      if ($isunknown(value)) begin
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
        if (unknown[index] <= REPORT_LIMIT)
          $error("reset-x: %s is %b at %0.3f ns", control_name[index], value, $realtime);
      end
    end
  endtask

  // Both resets are low from time 0, so the first falling edge already sees
  // the outputs in reset.
  always @(negedge clk) begin
    check_control(0, fail_ready, rst_n === 1'b0, clk_edges >= CHECK_FROM);
    check_control(1, rec_valid,  rst_n === 1'b0, clk_edges >= CHECK_FROM);
  end

  always @(negedge reg_clk) begin
    check_control(2, reg_ack, rst_n === 1'b0 || reg_rst_n === 1'b0, reg_clk_edges >= CHECK_FROM);
  end

  // DATA OUTPUTS
  // Reported only: an unknown here is no failure of this check.
  int data_samples [3];
  int data_unknown [3];
  logic [63:0] data_last [3];
  string data_name [3] = '{"rec_data", "reg_rdata", "scan_out"};

  task automatic note_data(int index, logic [63:0] value);
    data_samples[index]++;
    if ($isunknown(value)) data_unknown[index]++;
    data_last[index] = value;
  endtask

  always @(negedge clk) begin
    if (clk_edges >= CHECK_FROM) begin
      note_data(0, rec_data);
      note_data(2, {47'd0, scan_out});
    end
  end

  always @(negedge reg_clk) begin
    if (reg_clk_edges >= CHECK_FROM) note_data(1, {32'd0, reg_rdata});
  end

  function automatic int unknown_bits(logic [63:0] value);
    int count = 0;
    for (int i = 0; i < 64; i++) if ($isunknown(value[i])) count++;
    return count;
  endfunction

  // One table row, each column padded to 16 characters.
  function automatic string row(string cells [5]);
    string line = "";
    foreach (cells[i]) begin
      line = {line, cells[i]};
      for (int pad = cells[i].len(); pad < 16; pad++) line = {line, " "};
    end
    return line;
  endfunction

  // RUN AND VERDICT
  initial begin
    int failures;

    wait (rst_n === 1'b1);
    repeat (RUN_CYCLES) @(posedge clk);
    #(CLK_PERIOD);

    $display("reset-x: rst_n released at %0.3f ns, reg_rst_n at %0.3f ns, run to %0.3f ns",
             rst_release, reg_rst_release, $realtime);
    $display("reset-x: control outputs checked from rising edge %0d after each release", CHECK_FROM);
    $display("%s", row('{"control", "samples", "unknown", "reset not 0", "first unknown ns"}));
    failures = 0;
    for (int i = 0; i < 3; i++) begin
      $display("%s", row('{control_name[i], $sformatf("%0d", checked[i]), $sformatf("%0d", unknown[i]),
                            $sformatf("%0d", wrong_in_reset[i]),
                            unknown[i] != 0 ? $sformatf("%0.3f", first_unknown[i]) : "-"}));
      failures += unknown[i] + wrong_in_reset[i];
      if (checked[i] == 0) begin
        $error("reset-x: %s was never sampled", control_name[i]);
        failures++;
      end
    end

    $display("%s", row('{"data", "samples", "unknown", "x bits at end", ""}));
    for (int i = 0; i < 3; i++) begin
      $display("%s", row('{data_name[i], $sformatf("%0d", data_samples[i]), $sformatf("%0d", data_unknown[i]),
                            $sformatf("%0d", unknown_bits(data_last[i])), ""}));
    end
    $display("reset-x: at the end rec_data %h, reg_rdata %h, scan_out %h", rec_data, reg_rdata, scan_out);

    if (failures != 0) begin
      $display("RESET-X FAIL, %0d bad samples of control outputs", failures);
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

endmodule
