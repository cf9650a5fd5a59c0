// Scan lane: mask counts and class for the 67 positions of one row of a slot.
module fbc_lane
  import fbc_pkg::*;
#(
  parameter int LANE      = 0,      // labels view row LANE + 4
  parameter int FIRST_ROW = 4,      // view rows whose horizontal sums this lane computes for all lanes
  parameter int LAST_ROW  = 4
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  // WINDOW VIEW
  input  logic [VIEW_ROWS-1:0][WINDOW_COLS-1:0]     view,

  // HORIZONTAL SUMS, OWN ROWS OUT AND ALL ROWS IN
  output logic [VIEW_ROWS-1:0][POSITIONS-1:0][1:0]  sum3_out,
  output logic [VIEW_ROWS-1:0][POSITIONS-1:0][2:0]  sum5_out,
  output logic [VIEW_ROWS-1:0][POSITIONS-1:0][3:0]  sum8_out,
  input  logic [VIEW_ROWS-1:0][POSITIONS-1:0][1:0]  sum3_in,
  input  logic [VIEW_ROWS-1:0][POSITIONS-1:0][2:0]  sum5_in,
  input  logic [VIEW_ROWS-1:0][POSITIONS-1:0][3:0]  sum8_in,

  // LINE FLAGS AND THRESHOLDS, ALIGNED WITH THE VERTICAL SUMS
  input  logic                                      row_flag,
  input  logic [POSITIONS-1:0]                      col_flag,
  input  logic [POSITIONS-1:0]                      col_active,
  input  logic [6:0]                                cfg_block,
  input  logic [4:0]                                cfg_cluster,

  // LABELS
  output logic [POSITIONS-1:0]                      fail,
  output logic [POSITIONS-1:0][2:0]                 class_code
);

  localparam int CENTER = LANE + 4;
  localparam int PAD    = 3;                        // columns right of the window, always clear

  // STAGE 1: HORIZONTAL SUMS
  // Pairs and quads are shared by neighbouring positions, so each sum is at most two short adds.
  for (genvar row = 0; row < VIEW_ROWS; row++) begin : g_row
    if (row >= FIRST_ROW && row <= LAST_ROW) begin : g_own
      logic [WINDOW_COLS+PAD-1:0] bits;
      logic [WINDOW_COLS+PAD-2:0][1:0] pair;
      logic [WINDOW_COLS+PAD-4:0][2:0] quad;

      assign bits = {{PAD{1'b0}}, view[row]};

      for (genvar column = 0; column < WINDOW_COLS + PAD - 1; column++) begin : g_pair
        assign pair[column] = {1'b0, bits[column]} + {1'b0, bits[column+1]};
      end

      for (genvar column = 0; column < WINDOW_COLS + PAD - 3; column++) begin : g_quad
        assign quad[column] = {1'b0, pair[column]} + {1'b0, pair[column+2]};
      end

      for (genvar position = 0; position < POSITIONS; position++) begin : g_position
        logic [3:0] sum8;
        logic [3:0] sum8_q;

        assign sum8 = {1'b0, quad[position]} + {1'b0, quad[position+4]};

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            sum8_q <= '0;
          end else begin
            sum8_q <= sum8;
          end
        end

        assign sum8_out[row][position] = sum8_q;

        if (row >= 2 && row < VIEW_ROWS - 1) begin : g_sum5
          logic [2:0] sum5;
          logic [2:0] sum5_q;

          assign sum5 = quad[position+2] + {2'b0, bits[position+6]};

          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              sum5_q <= '0;
            end else begin
              sum5_q <= sum5;
            end
          end

          assign sum5_out[row][position] = sum5_q;
        end else begin : g_no_sum5
          assign sum5_out[row][position] = '0;
        end

        if (row >= 3 && row < VIEW_ROWS - 2) begin : g_sum3
          logic [1:0] sum3;
          logic [1:0] sum3_q;

          assign sum3 = pair[position+4] + {1'b0, bits[position+3]};

          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              sum3_q <= '0;
            end else begin
              sum3_q <= sum3;
            end
          end

          assign sum3_out[row][position] = sum3_q;
        end else begin : g_no_sum3
          assign sum3_out[row][position] = '0;
        end
      end
    end else begin : g_other
      assign sum3_out[row] = '0;
      assign sum5_out[row] = '0;
      assign sum8_out[row] = '0;
    end
  end

  // CENTER BITS THROUGH STAGES 1 AND 2
  logic [POSITIONS-1:0] center1;
  logic [POSITIONS-1:0] center2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center1 <= '0;
      center2 <= '0;
    end else begin
      center1 <= view[CENTER][POSITIONS+3:4];
      center2 <= center1;
    end
  end

  // THRESHOLD COPY
  // The thresholds only change while no tile is busy, so a local copy loaded on every scan edge
  // holds the register values well before the first compare.
  logic [6:0] block_threshold;
  logic [4:0] cluster_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_threshold <= BLOCK_DEFAULT;
      cluster_threshold <= CLUSTER_DEFAULT;
    end else begin
      block_threshold <= cfg_block;
      cluster_threshold <= cfg_cluster;
    end
  end

  // STAGE 2: VERTICAL SUMS
  // The 3x3 count is kept only up to 3, which is all the class rules distinguish.
  for (genvar position = 0; position < POSITIONS; position++) begin : g_vertical
    logic [3:0] count3;
    logic [4:0] count5;
    logic [6:0] count8;
    logic [1:0] count3_capped;
    logic [1:0] count3_q;
    logic [4:0] count5_q;
    logic [6:0] count8_q;

    assign count3 = {2'b0, sum3_in[CENTER-1][position]}
                  + {2'b0, sum3_in[CENTER][position]}
                  + {2'b0, sum3_in[CENTER+1][position]};
    assign count5 = {2'b0, sum5_in[CENTER-2][position]}
                  + {2'b0, sum5_in[CENTER-1][position]}
                  + {2'b0, sum5_in[CENTER][position]}
                  + {2'b0, sum5_in[CENTER+1][position]}
                  + {2'b0, sum5_in[CENTER+2][position]};
    assign count8 = {3'b0, sum8_in[CENTER-4][position]}
                  + {3'b0, sum8_in[CENTER-3][position]}
                  + {3'b0, sum8_in[CENTER-2][position]}
                  + {3'b0, sum8_in[CENTER-1][position]}
                  + {3'b0, sum8_in[CENTER][position]}
                  + {3'b0, sum8_in[CENTER+1][position]}
                  + {3'b0, sum8_in[CENTER+2][position]}
                  + {3'b0, sum8_in[CENTER+3][position]};
    assign count3_capped = (count3 > 4'd3) ? 2'd3 : count3[1:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count3_q <= '0;
        count5_q <= '0;
        count8_q <= '0;
      end else begin
        count3_q <= count3_capped;
        count5_q <= count5;
        count8_q <= count8;
      end
    end

    // STAGE 3: COMPARE AND CLASSIFY
    logic line;
    logic block;
    logic cluster;

    assign line = row_flag | col_flag[position];
    assign block = count8_q >= block_threshold;
    assign cluster = ({2'b0, count5_q} >= {2'b0, cluster_threshold}) | (count3_q == 2'd3);
    assign fail[position] = center2[position] & col_active[position];

    always_comb begin
      if (line) begin
        class_code[position] = CLASS_LINE;
      end else if (block) begin
        class_code[position] = CLASS_BLOCK;
      end else if (cluster) begin
        class_code[position] = CLASS_CLUSTER;
      end else if (count3_q == 2'd2) begin
        class_code[position] = CLASS_PAIR;
      end else begin
        class_code[position] = CLASS_SINGLE;
      end
    end
  end

endmodule
