`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 17;
  localparam int  REG_CHAIN  = 16;            // the only chain in reg_clk
  localparam real HALF_CYCLE = 20.0;          // 25 MHz shift clock
  localparam int  WINDOW     = 256;           // bits compared past the longest chain

  // SHIFT CLOCK AND PORTS
  logic        shift_clk = 1'b0;
  logic        clk_on = 1'b1;
  logic        reg_clk_on = 1'b1;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  always #(HALF_CYCLE) shift_clk = ~shift_clk;

  fbc_top u_dut (
    .clk             (shift_clk & clk_on),
    .rst_n           (1'b1),
    .fail_valid      (1'b0),
    .fail_lane_valid (2'b00),
    .fail_addr0      (32'd0),
    .fail_addr1      (32'd0),
    .fail_dq0        (4'd0),
    .fail_dq1        (4'd0),
    .fail_eoc        (1'b0),
    .fail_ready      (),
    .rec_valid       (),
    .rec_data        (),
    .rec_ready       (1'b0),
    .reg_clk         (shift_clk & reg_clk_on),
    .reg_rst_n       (1'b1),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (16'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (),
    .reg_rdata       (),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // PATTERN
  // Every chain gets its own pseudo-random stream, so a chain wired to the
  // wrong input cannot match.
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] s);
    s ^= s << 13;
    s ^= s >> 17;
    s ^= s << 5;
    return s;
  endfunction

  // FLUSH
  logic [CHAINS-1:0] sent [$];             // scan_in driven in each cycle
  logic [CHAINS-1:0] seen [$];             // scan_out sampled in each cycle

  task automatic flush(int cycles);
    sent.delete();
    seen.delete();
    for (int t = 0; t < cycles; t++) begin
      @(negedge shift_clk);
      seen.push_back(scan_out);
      for (int i = 0; i < CHAINS; i++) begin
        state[i] = next_state(state[i]);
        scan_in[i] = state[i][0];
      end
      sent.push_back(scan_in);
    end
  endtask

  // Length of the chain from input 'from' to output 'to', or 0 if no delay matches.
  function automatic int chain_length(int from, int to, int longest);
    int cycles;
    cycles = seen.size();
    for (int length = 1; length <= longest; length++) begin
      bit match;
      match = 1'b1;
      for (int t = length; t < cycles; t++) begin
        if (seen[t][to] !== sent[t - length][from]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) return length;
    end
    return 0;
  endfunction

  function automatic bit output_moved(int chain);
    for (int t = 1; t < seen.size(); t++) begin
      if (seen[t][chain] !== seen[0][chain]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // CHECKS
  int errors = 0;
  int lengths [CHAINS];

  task automatic check_chains(string phase, bit clk_chains, bit reg_chain, int longest);
    for (int i = 0; i < CHAINS; i++) begin
      bit clocked;
      int length;
      clocked = (i == REG_CHAIN) ? reg_chain : clk_chains;
      if (!clocked) begin
        if (output_moved(i)) begin
          $display("FAIL %s: chain %0d shifts without its own clock", phase, i);
          errors++;
        end
        continue;
      end
      length = chain_length(i, i, longest);
      if (length == 0) begin
        $display("FAIL %s: chain %0d does not carry its input to scan_out[%0d]", phase, i, i);
        for (int j = 0; j < CHAINS; j++) begin
          if (j != i && chain_length(j, i, longest) != 0) $display("     scan_out[%0d] carries scan_in[%0d]", i, j);
        end
        errors++;
      end else if (lengths[i] == 0) begin
        lengths[i] = length;
      end else if (lengths[i] != length) begin
        $display("FAIL %s: chain %0d is %0d flops long, %0d with both clocks", phase, i, length, lengths[i]);
        errors++;
      end
    end
  endtask

  initial begin
    int flops;
    int longest;
    int total;

    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan shift: +flops=N (scan flops in the netlist) is required");
    end
    longest = flops;
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 32'h9E37_79B9 * (i + 1);
      lengths[i] = 0;
    end

    // Both clocks, then each clock alone, so that a chain that mixes the two fails.
    flush(longest + WINDOW);
    check_chains("both clocks", 1'b1, 1'b1, longest);

    @(negedge shift_clk);
    reg_clk_on = 1'b0;
    flush(longest + WINDOW);
    check_chains("clk alone", 1'b1, 1'b0, longest);

    @(negedge shift_clk);
    reg_clk_on = 1'b1;
    clk_on = 1'b0;
    flush(longest + WINDOW);
    check_chains("reg_clk alone", 1'b0, 1'b1, longest);

    total = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d: %0d flops", i, lengths[i]);
      total += lengths[i];
    end
    if (total != flops) begin
      $display("FAIL: the chains hold %0d flops, the netlist %0d", total, flops);
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "scan shift: FAIL, %0d errors", errors);
    end
    $display("scan shift: PASS, %0d chains, %0d flops", CHAINS, total);
    $finish;
  end

endmodule
