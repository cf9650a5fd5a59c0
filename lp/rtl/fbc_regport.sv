// Register port front end in reg_clk and its crossing to the register file.
module fbc_regport (
  // REGISTER PORT CLOCK
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // CORE CLOCK
  input  logic        clk,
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
  output logic        core_tag,
  output logic        answered_tag,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  // RESETS
  logic port_rst_n;
  logic core_released;   // core reset seen released in reg_clk

  fbc_reset_sync u_port_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_rst_n)
  );

  // The core reset reaches reg_clk as data only, so it never clears a flop here and
  // reg_ack changes on reg_clk edges alone. core_running falls with rst_n and rises
  // one clk edge after the core leaves reset.
  logic core_running;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  fbc_sync u_core_release_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (core_running),
    .q     (core_released)
  );

  // REQUEST
  logic req_q;
  logic req_next;
  logic ack_synced;
  logic take;

  // A new request is taken only once the previous acknowledge has dropped.
  assign req_next = reg_req & (req_q | !ack_synced);

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= req_next;
    end
  end

  // Address, data and write enable have no reset and load only on the edge that raises
  // req_q. The reset term keeps them from following a host that drives zeros while
  // reg_rst_n is low, so a write that the core samples at that moment stays whole. They
  // reload no earlier than the third reg_clk edge after reg_rst_n falls, when the core
  // has long dropped a cut-off request, as long as clk stays well faster than reg_clk.
  assign take = port_rst_n & req_next & !req_q;

  always_ff @(posedge reg_clk) begin
    if (take) begin
      core_we    <= reg_we;
      core_addr  <= reg_addr;
      core_wdata <= reg_wdata;
    end
  end

  // Each request carries a one-bit tag, and the front end returns the tag of the last request that
  // it answered, so that the core can tell after a reset whether a held request has been answered.
  logic answered_q;

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      core_tag <= 1'b0;
    end else if (take) begin
      core_tag <= !core_tag;
    end
  end

  // CROSSING TO CLK
  // rst_n leaves the request synchronizer alone, so the core sees a held request fall even in reset.
  fbc_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_q),
    .q     (core_req)
  );

  fbc_sync u_answered_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (answered_q),
    .q     (answered_tag)
  );

  // CROSSING TO REG_CLK
  fbc_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (core_ack),
    .q     (ack_synced)
  );

  // ACKNOWLEDGE AND READ DATA
  // An acknowledge still crossing when rst_n falls can rise on the next two edges, before
  // core_released falls. It answers an access made before the reset.
  logic ack_rise;

  assign ack_rise = ack_synced & req_q & core_released & !reg_ack;

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
    end else if (reg_ack) begin
      reg_ack <= reg_req;
    end else begin
      reg_ack <= ack_rise;
    end
  end

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_rdata  <= '0;
      answered_q <= 1'b0;
    end else if (ack_rise) begin
      reg_rdata  <= core_rdata;
      answered_q <= core_tag;
    end
  end

endmodule
