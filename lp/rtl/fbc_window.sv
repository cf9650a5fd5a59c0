// Scan window: bank rows of three row groups, the edge buffer and the view presented to the lanes.
module fbc_window
  import fbc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   clk_scan,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // BANK OUTPUT REGISTERS
  input  logic [BANKS-1:0][WORD_BITS-1:0]        bank_rd_data,

  // EDGE BUFFER
  input  logic                                   read_issue,       // bitmap read on this edge
  input  logic                                   read_first_pass,  // that read belongs to pass 0
  input  logic                                   edge_rd_en,
  input  logic [7:0]                             edge_rd_addr,
  input  logic                                   edge_wr_en,
  input  logic [7:0]                             edge_wr_addr,

  // WINDOW CONTROL
  input  logic                                   br_last_pass,     // bank registers hold pass 7
  input  logic                                   window_shift,
  input  logic                                   view_first,
  input  logic                                   view_last,
  input  logic                                   view_half,

  // VIEW AND FAIL COUNTS
  output logic [VIEW_ROWS-1:0][WINDOW_COLS-1:0]  view,
  output logic [1:0][6:0]                        br_fails,         // rows 0-3 and 4-7, bit n: more than n
  output logic [6:0]                             br_fails_all,     // all eight rows, same form
  output logic [1:0][8:0]                        next_fails        // rows 0-3 and 4-7 of the next row group
);

  localparam int EDGE_BITS = BANKS * EDGE_COLS;
  localparam int HALF_BITS = 4 * (WORD_BITS + EDGE_COLS);
  localparam int LEAVES    = 512;

  // The counts that the sequencer needs in the same cycle stay in thermometer form, bit n set
  // when the count is above n, so a threshold is one bit and no carry chain is needed.
  function automatic logic [6:0] capped_add(input logic [6:0] a, input logic [6:0] b);
    logic [7:0] at_least_a;
    logic [7:0] at_least_b;
    logic [6:0] sum;
    at_least_a = {a, 1'b1};
    at_least_b = {b, 1'b1};
    for (int n = 1; n <= 7; n++) begin
      sum[n-1] = 1'b0;
      for (int i = 0; i <= n; i++) begin
        sum[n-1] = sum[n-1] | (at_least_a[i] & at_least_b[n-i]);
      end
    end
    return sum;
  endfunction

  function automatic logic [6:0] capped_count(input logic [HALF_BITS-1:0] bits);
    logic [6:0] node [2*LEAVES];
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      node[LEAVES+leaf] = (leaf < HALF_BITS) ? {6'b0, bits[leaf]} : 7'b0;
    end
    for (int index = LEAVES - 1; index >= 1; index--) begin
      node[index] = capped_add(node[2*index], node[2*index+1]);
    end
    return node[1];
  endfunction

  function automatic logic [6:0] row_count(input logic [WINDOW_COLS-1:0] bits);
    logic [6:0] node [256];
    for (int leaf = 0; leaf < 128; leaf++) begin
      node[128+leaf] = (leaf < WINDOW_COLS) ? {6'b0, bits[leaf]} : 7'd0;
    end
    for (int index = 127; index >= 1; index--) begin
      node[index] = node[2*index] + node[2*index+1];
    end
    node[0] = '0;
    return node[1];
  endfunction

  // EDGE BUFFER
  // Pass p writes its last seven columns at {p[0], group} and pass p+1 reads them at the other
  // parity, so the two ports never meet on one word.
  logic [EDGE_BITS-1:0] edge_dout;
  logic [EDGE_BITS-1:0] edge_din;
  logic [63:0]          edge_read_word;
  logic [63:0]          edge_write_word;

  for (genvar half = 0; half < 2; half++) begin : g_edge
    fbc_sram_2p #(
      .WIDTH (32)
    ) u_sram (
      .clk    (clk),
      .a_men  (~scan_en & edge_rd_en),
      .a_wen  (1'b0),
      .a_ren  (1'b1),
      .a_addr (edge_rd_addr),
      .a_din  (32'd0),
      .a_bm   (32'd0),
      .a_dout (edge_read_word[32*half+:32]),
      .b_men  (~scan_en & edge_wr_en),
      .b_wen  (1'b1),
      .b_ren  (1'b0),
      .b_addr (edge_wr_addr),
      .b_din  (edge_write_word[32*half+:32]),
      .b_bm   ('1),
      .b_dout ()
    );
  end

  assign edge_dout = edge_read_word[EDGE_BITS-1:0];
  assign edge_write_word = {{(64 - EDGE_BITS){1'b0}}, edge_din};

  // EDGE OUTPUT REGISTER
  // It follows the bank output registers: loaded on the edge after a bitmap read and held
  // otherwise. Pass 0 has no left context, so it loads zeros.
  logic                 edge_load;
  logic                 edge_zero;
  logic [EDGE_BITS-1:0] edge_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_load <= 1'b0;
      edge_zero <= 1'b0;
      edge_q <= '0;
    end else begin
      edge_load <= read_issue;
      edge_zero <= read_first_pass;
      if (edge_load) begin
        edge_q <= edge_zero ? '0 : edge_dout;
      end
    end
  end

  // WINDOW ROWS
  // Row layout: bits 6:0 are the edge columns 64p-7 to 64p-1, bits 70:7 the bank word.
  // The next rows copy the bank output registers on every advancing edge, with no enable in
  // front: those registers hold between reads, so the copy only changes when a read has landed.
  // A read lands on the edge after it is issued, and window_shift is high from then until the
  // advancing edge that copies it, so the row gates behind the scan clock's gate open with
  // window_shift alone.
  logic [BANKS-1:0][WINDOW_COLS-1:0] next_rows;
  logic [BANKS-1:0][WINDOW_COLS-1:0] cur_rows;
  logic [BANKS-1:0][6:0]             row_fails_d;
  logic [BANKS-1:0][6:0]             next_row_fails;

  for (genvar row = 0; row < BANKS; row++) begin : g_rows
    logic                   clk_rows;
    logic [WINDOW_COLS-1:0] next_row;
    logic [WINDOW_COLS-1:0] cur_row;
    logic [6:0]             row_fails;

    // Covers every load: a read lands with window_shift high until the copy, and cur_row loads with it.
    fbc_clock_gate u_rows_clock_gate (
      .clk       (clk_scan),
      .enable    (window_shift),
      .test_en   (scan_en),
      .clk_gated (clk_rows)
    );

    always_ff @(posedge clk_rows or negedge rst_n) begin
      if (!rst_n) begin
        next_row <= '0;
      end else begin
        next_row <= {bank_rd_data[row], edge_q[EDGE_COLS*row+:EDGE_COLS]};
      end
    end

    always_ff @(posedge clk_rows or negedge rst_n) begin
      if (!rst_n) begin
        cur_row <= '0;
      end else if (window_shift) begin
        cur_row <= next_row;
      end
    end

    always_ff @(posedge clk_rows or negedge rst_n) begin
      if (!rst_n) begin
        row_fails <= '0;
      end else begin
        row_fails <= row_fails_d[row];
      end
    end

    assign next_rows[row] = next_row;
    assign cur_rows[row] = cur_row;
    assign next_row_fails[row] = row_fails;
  end

  for (genvar row = 0; row < BANKS; row++) begin : g_edge_din
    assign edge_din[EDGE_COLS*row+:EDGE_COLS] = next_rows[row][WINDOW_COLS-1:WINDOW_COLS-EDGE_COLS];
  end

  // VIEW
  // Rows outside the tile read as zero: the rows above group 0 and below group 63. The lanes read
  // the next rows from copies of their own, loaded exactly like next_rows, so each copy can be
  // placed beside the lane that sums it.
  if (LANES == 8) begin : g_view8
    // The last four rows of the previous group are kept only at eight lanes; at four lanes
    // slot A takes them from the current rows.
    logic [3:0][WINDOW_COLS-1:0] prev_rows;
    logic [2:0][WINDOW_COLS-1:0] last_lane_rows;   // next rows 0-2 for lane 7
    logic                        clk_prev;
    logic                        clk_last_lane;

    // Covers every load: the previous rows load only with window_shift.
    fbc_clock_gate u_prev_clock_gate (
      .clk       (clk_scan),
      .enable    (window_shift),
      .test_en   (scan_en),
      .clk_gated (clk_prev)
    );

    // Covers every load: a copy of the next rows changes only when they do.
    fbc_clock_gate u_last_lane_clock_gate (
      .clk       (clk_scan),
      .enable    (window_shift),
      .test_en   (scan_en),
      .clk_gated (clk_last_lane)
    );

    always_ff @(posedge clk_prev or negedge rst_n) begin
      if (!rst_n) begin
        prev_rows <= '0;
      end else if (window_shift) begin
        prev_rows <= cur_rows[7:4];
      end
    end

    always_ff @(posedge clk_last_lane or negedge rst_n) begin
      if (!rst_n) begin
        last_lane_rows <= '0;
      end else begin
        for (int row = 0; row < 3; row++) begin
          last_lane_rows[row] <= {bank_rd_data[row], edge_q[EDGE_COLS*row+:EDGE_COLS]};
        end
      end
    end

    always_comb begin
      for (int row = 0; row < 4; row++) begin
        view[row] = view_first ? '0 : prev_rows[row];
      end
      for (int row = 0; row < 8; row++) begin
        view[4+row] = cur_rows[row];
      end
      for (int row = 0; row < 3; row++) begin
        view[12+row] = view_last ? '0 : last_lane_rows[row];
      end
    end
  end else begin : g_view4
    // Slot B labels rows 4-7 of the current group, slot A rows 0-3 of the next one.
    logic [2:0][WINDOW_COLS-1:0] lane_rows;        // next rows 0-2 for lanes 0-2
    logic [6:0][WINDOW_COLS-1:0] last_lane_rows;   // next rows 0-6 for lane 3
    logic                        clk_lane;
    logic [1:0]                  clk_last_lane;    // rows 0-3 and 4-6

    // Covers every load: a copy of the next rows changes only when they do.
    fbc_clock_gate u_lane_clock_gate (
      .clk       (clk_scan),
      .enable    (window_shift),
      .test_en   (scan_en),
      .clk_gated (clk_lane)
    );

    for (genvar part = 0; part < 2; part++) begin : g_last_lane
      // Covers every load: a copy of the next rows changes only when they do.
      fbc_clock_gate u_last_lane_clock_gate (
        .clk       (clk_scan),
        .enable    (window_shift),
        .test_en   (scan_en),
        .clk_gated (clk_last_lane[part])
      );
    end

    always_ff @(posedge clk_lane or negedge rst_n) begin
      if (!rst_n) begin
        lane_rows <= '0;
      end else begin
        for (int row = 0; row < 3; row++) begin
          lane_rows[row] <= {bank_rd_data[row], edge_q[EDGE_COLS*row+:EDGE_COLS]};
        end
      end
    end

    for (genvar row = 0; row < 7; row++) begin : g_last_lane_row
      logic [WINDOW_COLS-1:0] copy;

      always_ff @(posedge clk_last_lane[row / 4] or negedge rst_n) begin
        if (!rst_n) begin
          copy <= '0;
        end else begin
          copy <= {bank_rd_data[row], edge_q[EDGE_COLS*row+:EDGE_COLS]};
        end
      end

      assign last_lane_rows[row] = copy;
    end

    always_comb begin
      if (view_half) begin
        for (int row = 0; row < 4; row++) begin
          view[row] = view_first ? '0 : cur_rows[4+row];
        end
        for (int row = 0; row < 3; row++) begin
          view[4+row] = lane_rows[row];
        end
        for (int row = 3; row < 7; row++) begin
          view[4+row] = last_lane_rows[row];
        end
      end else begin
        for (int row = 0; row < 8; row++) begin
          view[row] = cur_rows[row];
        end
        for (int row = 0; row < 3; row++) begin
          view[8+row] = view_last ? '0 : last_lane_rows[row];
        end
      end
    end
  end

  // FAIL COUNTS
  // Only labeled columns count: 64p-3 to 64p+60, and up to 64p+63 in pass 7. The exact count of
  // each row is taken from the bank output registers and loaded beside the next rows, so the
  // halves of the next group only add four row counts.
  logic [WINDOW_COLS-1:0]            br_mask;
  logic [1:0][HALF_BITS-1:0]         br_bits;
  logic [1:0][8:0]                   next_fails_d;

  assign br_mask = {{3{br_last_pass}}, 64'hFFFF_FFFF_FFFF_FFFF, 4'b0000};

  for (genvar half = 0; half < 2; half++) begin : g_count
    for (genvar row = 0; row < 4; row++) begin : g_row
      localparam int BANK_ROW = 4 * half + row;
      assign br_bits[half][WINDOW_COLS*row+:WINDOW_COLS] =
        {bank_rd_data[BANK_ROW], edge_q[EDGE_COLS*BANK_ROW+:EDGE_COLS]} & br_mask;
      assign row_fails_d[BANK_ROW] = row_count(br_bits[half][WINDOW_COLS*row+:WINDOW_COLS]);
    end

    assign br_fails[half] = capped_count(br_bits[half]);
    assign next_fails_d[half] = ({2'b0, next_row_fails[4*half]} + {2'b0, next_row_fails[4*half+1]})
                              + ({2'b0, next_row_fails[4*half+2]} + {2'b0, next_row_fails[4*half+3]});
  end

  assign br_fails_all = capped_add(br_fails[0], br_fails[1]);

  always_ff @(posedge clk_scan or negedge rst_n) begin
    if (!rst_n) begin
      next_fails <= '0;
    end else begin
      next_fails <= next_fails_d;
    end
  end

endmodule
