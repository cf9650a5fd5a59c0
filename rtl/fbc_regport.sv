// Register port front end in reg_clk and its crossing to the register file.
module fbc_regport (
  // REGISTER PORT CLOCK
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // CORE CLOCK
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // REGISTER FILE
  output logic        core_req,
  output logic        core_we,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  // RESETS
  logic port_rst_n;
  logic ack_rst_n;

  fbc_reset_sync u_port_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_rst_n)
  );

  // The core reset also clears the acknowledge path, so an acknowledge in
  // flight never reaches the port while the core is in reset.
  fbc_reset_sync u_ack_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n & rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ack_rst_n)
  );

  // REQUEST
  logic req_q;
  logic ack_synced;
  logic accept;

  // A new request is taken only once the previous acknowledge has dropped.
  assign accept = reg_req & !req_q & !ack_synced;

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req & (req_q | !ack_synced);
    end
  end

  // Address, data and write enable have no reset, so a reg_rst_n that lands
  // while the core samples them cannot turn a write into a mixed one. The core
  // drops a cut-off request and its acknowledge within four clk edges, and
  // these registers reload no earlier than three reg_clk edges after reg_rst_n,
  // which holds only while the clk period stays well below the reg_clk period.
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      core_we    <= reg_we;
      core_addr  <= reg_addr;
      core_wdata <= reg_wdata;
    end
  end

  // CROSSING TO CLK
  fbc_sync u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (req_q),
    .q     (core_req)
  );

  // CROSSING TO REG_CLK
  fbc_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (ack_rst_n),
    .d     (core_ack),
    .q     (ack_synced)
  );

  // ACKNOWLEDGE AND READ DATA
  always_ff @(posedge reg_clk or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_synced & req_q;
    end
  end

  always_ff @(posedge reg_clk or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      reg_rdata <= '0;
    end else if (ack_synced & req_q & !reg_ack) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
