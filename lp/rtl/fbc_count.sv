// Row and column fail count tables with read-modify-write, forwarding, saturation and line flags.
module fbc_count
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // INCREMENTS, INDEX 0 EVEN AND 1 ODD
  input  logic [1:0]            row_inc_valid,
  input  logic [1:0][7:0]       row_inc_index,
  input  logic [1:0]            row_inc_two,
  input  logic [1:0]            col_inc_valid,
  input  logic [1:0][7:0]       col_inc_index,
  input  logic [1:0]            col_inc_two,

  // THRESHOLDS
  input  logic [COUNT_BITS-1:0] cfg_line_row,
  input  logic [COUNT_BITS-1:0] cfg_line_col,

  // CLEAR AND STATUS
  input  logic                  clear_start,
  output logic                  clear_busy,
  output logic                  idle,

  // LINE FLAGS
  output logic [511:0]          row_flags,
  output logic [511:0]          col_flags
);

  // Tables 0 and 1 hold even and odd rows, tables 2 and 3 even and odd columns.
  localparam int TABLES = 4;

  // REQUESTS
  logic [TABLES-1:0]                  req_valid;
  logic [TABLES-1:0][7:0]             req_index;
  logic [TABLES-1:0]                  req_two;
  logic [TABLES-1:0][COUNT_BITS-1:0]  threshold;

  assign req_valid = {col_inc_valid, row_inc_valid};
  assign req_index = {col_inc_index, row_inc_index};
  assign req_two = {col_inc_two, row_inc_two};
  assign threshold = {cfg_line_col, cfg_line_col, cfg_line_row, cfg_line_row};

  // CLEAR SEQUENCE
  // Port A clears entries 0 to 127 while port B clears 128 to 255.
  logic       clearing;
  logic [6:0] clear_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_index <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 7'd1;
      if (clear_index == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_busy = clearing | clear_start;

  // TABLE PIPELINES
  logic [TABLES-1:0]          valid1;
  logic [TABLES-1:0]          valid2;
  logic [TABLES-1:0]          valid3;
  logic [TABLES-1:0][255:0]   flag_set;
  logic [TABLES-1:0]          flag_hit;    // the update in the first forwarding stage reaches the threshold

  for (genvar t = 0; t < TABLES; t++) begin : g_table
    logic [7:0]            index1;
    logic                  two1;
    logic                  hit3;        // at the add, the entry equals the one in the first forwarding stage
    logic                  hit4;        // at the add, the entry equals the one in the second forwarding stage
    logic [7:0]            index2;
    logic                  two2;
    logic [COUNT_BITS-1:0] stored2;     // table word, registered off the macro
    logic [7:0]            index3;
    logic [COUNT_BITS-1:0] count3;
    logic [COUNT_BITS-1:0] count4;

    logic [COUNT_BITS-1:0] read_data;
    logic [COUNT_BITS-1:0] old_count;
    logic [COUNT_BITS:0]   sum;
    logic [COUNT_BITS-1:0] new_count;
    logic                  write;

    // MACRO
    // A read issued on the same edge as the write of its entry returns the old word, so the
    // two updates behind the write stage are forwarded and DOUT is ignored for them.
    fbc_sram_2p #(.WIDTH(COUNT_BITS)) u_table (
      .clk    (clk),
      .a_men  (~scan_en & (clearing | req_valid[t])),
      .a_wen  (clearing),
      .a_ren  (~clearing & req_valid[t]),
      .a_addr (clearing ? {1'b0, clear_index} : req_index[t]),
      .a_din  ('0),
      .a_bm   ('1),
      .a_dout (read_data),
      .b_men  (~scan_en & (clearing | write)),
      .b_wen  (clearing | write),
      .b_ren  (1'b0),
      .b_addr (clearing ? {1'b1, clear_index} : index2),
      .b_din  (clearing ? '0 : new_count),
      .b_bm   ('1),
      .b_dout ()
    );

    // READ STAGE
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid1[t] <= 1'b0;
        index1 <= '0;
        two1 <= 1'b0;
      end else begin
        valid1[t] <= req_valid[t];
        index1 <= req_index[t];
        two1 <= req_two[t];
      end
    end

    // DOUT REGISTER
    // The forwarding matches are found a cycle ahead, against the updates that will sit in the
    // forwarding stages when this request reaches the add.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid2[t] <= 1'b0;
        index2 <= '0;
        two2 <= 1'b0;
        hit3 <= 1'b0;
        hit4 <= 1'b0;
        stored2 <= '0;
      end else begin
        valid2[t] <= valid1[t];
        index2 <= index1;
        two2 <= two1;
        hit3 <= valid2[t] & (index2 == index1);
        hit4 <= valid3[t] & (index3 == index1);
        if (valid1[t]) begin
          stored2 <= read_data;
        end
      end
    end

    // ADD STAGE
    always_comb begin
      old_count = stored2;
      if (hit4) begin
        old_count = count4;
      end
      if (hit3) begin
        old_count = count3;
      end
    end

    assign sum = {1'b0, old_count} + {15'd0, two2, ~two2};
    assign new_count = sum[COUNT_BITS] ? '1 : sum[COUNT_BITS-1:0];
    assign write = valid2[t];

    // FORWARDING STAGES
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid3[t] <= 1'b0;
        index3 <= '0;
        count3 <= '0;
        count4 <= '0;
      end else begin
        valid3[t] <= valid2[t];
        index3 <= index2;
        count3 <= new_count;
        count4 <= count3;
      end
    end

    // FLAG SET
    assign flag_hit[t] = valid3[t] & (count3 >= threshold[t]);

    always_comb begin
      flag_set[t] = '0;
      flag_set[t][index3] = flag_hit[t];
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

  // LINE FLAGS
  // Flag bit {index, parity} belongs to table entry index of the parity's table.
  logic [TABLES-1:0][255:0] flag_bits;

  for (genvar t = 0; t < TABLES; t++) begin : g_flags
    logic         clk_flags;
    logic [255:0] flags;

    // Covers every load: a flag changes only on the clear or on its table's update at the threshold.
    fbc_clock_gate u_flag_clock_gate (
      .clk       (clk),
      .enable    (in_reset | clear_start | flag_hit[t]),
      .test_en   (scan_en),
      .clk_gated (clk_flags)
    );

    always_ff @(posedge clk_flags or negedge rst_n) begin
      if (!rst_n) begin
        flags <= '0;
      end else begin
        for (int i = 0; i < 256; i++) begin
          if (clear_start) begin
            flags[i] <= 1'b0;
          end else begin
            flags[i] <= flags[i] | flag_set[t][i];
          end
        end
      end
    end

    assign flag_bits[t] = flags;
  end

  for (genvar i = 0; i < 256; i++) begin : g_flag_bits
    assign row_flags[2*i] = flag_bits[0][i];
    assign row_flags[2*i+1] = flag_bits[1][i];
    assign col_flags[2*i] = flag_bits[2][i];
    assign col_flags[2*i+1] = flag_bits[3][i];
  end

  assign idle = ~|{req_valid, valid1, valid2, valid3};

endmodule
