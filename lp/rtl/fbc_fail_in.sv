// Fail bus input registers, kept as a two-entry queue behind a registered ready.
module fbc_fail_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FAIL BUS
  input  logic        fail_valid,
  input  logic [1:0]  fail_lane_valid,
  input  logic [31:0] fail_addr0,
  input  logic [31:0] fail_addr1,
  input  logic [3:0]  fail_dq0,
  input  logic [3:0]  fail_dq1,
  input  logic        fail_eoc,
  output logic        fail_ready,

  // TILE CONTROL
  input  logic        start,          // CTRL.start
  output logic        start_clear,    // the end-of-capture beat is taken on this edge
  input  logic        tile_accept,
  input  logic        tile_start,
  output logic        pending,        // a beat is offered to capture

  // BEAT TO CAPTURE
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [1:0]  beat_lane_valid,
  output logic [31:0] beat_addr0,
  output logic [31:0] beat_addr1,
  output logic [3:0]  beat_dq0,
  output logic [3:0]  beat_dq1,
  output logic        beat_eoc
);

  localparam int BEAT_BITS = 2 + 32 + 32 + 4 + 4 + 1;

  logic [BEAT_BITS-1:0] port_beat;
  logic [BEAT_BITS-1:0] head_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 head_valid;
  logic                 skid_valid;
  logic [1:0]           eoc_held;      // end-of-capture beats taken and not yet released by tile_start
  logic                 closed;        // the end-of-capture beat has gone to capture
  logic                 opened;        // start has been seen since the clear

  logic take;
  logic pop;
  logic head_load;
  logic eoc_release;
  logic fits_next;
  logic ready_next;

  assign port_beat = {fail_lane_valid, fail_addr0, fail_addr1, fail_dq0, fail_dq1, fail_eoc};

  // HANDSHAKES
  assign take = fail_valid & fail_ready;
  assign start_clear = take & fail_eoc;

  // A beat needs start to enter capture. Once start has been seen after the clear, the
  // tile's beats keep going in until its end-of-capture beat has, although that beat
  // cleared start when it was taken.
  assign beat_valid = head_valid & ~closed & (opened | start);
  assign pop = beat_valid & beat_ready;
  assign head_load = pop | ~head_valid;
  assign eoc_release = tile_start & (eoc_held != 2'd0);

  // QUEUE ENTRIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | take;
      end
      if (head_load & skid_valid) begin
        skid_valid <= take;
      end else if (~head_load & take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // RESET OPENS THE GATES
  // A simulator applies a reset that is low from time zero only on a clock edge, so the gates
  // below also open from reset to the first edge after its release. The flag is a register of
  // its own to keep the die-wide reset net off the gate enables.
  logic in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // BEAT REGISTERS
  // The gate enables leave out fail_valid, which arrives late from the port.
  logic clk_head;
  logic clk_skid;

  // Covers every load: the head loads the skid entry or a taken beat, and a take needs fail_ready.
  fbc_clock_gate u_head_clock_gate (
    .clk       (clk),
    .enable    (in_reset | skid_valid | fail_ready),
    .test_en   (scan_en),
    .clk_gated (clk_head)
  );

  // Covers every load: the skid entry loads only a taken beat, and a take needs fail_ready.
  fbc_clock_gate u_skid_clock_gate (
    .clk       (clk),
    .enable    (in_reset | fail_ready),
    .test_en   (scan_en),
    .clk_gated (clk_skid)
  );

  always_ff @(posedge clk_head or negedge rst_n) begin
    if (!rst_n) begin
      head_beat <= '0;
    end else if (head_load) begin
      if (skid_valid) begin
        head_beat <= skid_beat;
      end else if (take) begin
        head_beat <= port_beat;
      end
    end
  end

  always_ff @(posedge clk_skid or negedge rst_n) begin
    if (!rst_n) begin
      skid_beat <= '0;
    end else if (take & (skid_valid | ~head_load)) begin
      skid_beat <= port_beat;
    end
  end

  // READY
  // The ready for the next cycle must leave room for a beat taken on the coming edge,
  // because the source sees ready one cycle late. An end-of-capture beat closes the bus
  // one edge after it is taken, so exactly one further beat can follow it.
  assign fits_next = ~(head_valid & skid_valid & ~pop) & ~(head_valid & ~skid_valid & take & ~pop);
  assign ready_next = tile_accept & start & fits_next & (eoc_held == {1'b0, eoc_release});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_ready <= 1'b0;
      eoc_held <= 2'd0;
      closed <= 1'b0;
      opened <= 1'b0;
    end else begin
      fail_ready <= ready_next;
      eoc_held <= eoc_held + {1'b0, start_clear} - {1'b0, eoc_release};
      if (tile_start) begin
        closed <= 1'b0;
      end else if (pop & beat_eoc) begin
        closed <= 1'b1;
      end
      if (pop & beat_eoc) begin
        opened <= 1'b0;
      end else if (start & ~closed) begin
        opened <= 1'b1;
      end
    end
  end

  // OUTPUTS
  assign pending = beat_valid;
  assign {beat_lane_valid, beat_addr0, beat_addr1, beat_dq0, beat_dq1, beat_eoc} = head_beat;

endmodule
