// Capture stage: tile check, drop count, lane merge and conflict split, bank writes and count increments.
module fbc_capture
  import fbc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // BEAT FROM THE INPUT QUEUE
  input  logic                              beat_valid,
  output logic                              beat_ready,
  input  logic [1:0]                        beat_lane_valid,
  input  logic                              beat_eoc,

  // DESCRAMBLED LANES
  output logic                              descr_load,
  input  logic [TILE_BITS-1:0]              lane_tile [2],
  input  logic [ROW_BITS-1:0]               lane_row [2],
  input  logic [COL_BITS-1:0]               lane_col [2],

  // CONFIGURATION AND DROP COUNTER
  input  logic [TILE_BITS-1:0]              cfg_tile,
  output logic [31:0]                       drop_count,
  input  logic                              drop_clear,

  // BANK WRITES
  output logic [BANKS-1:0]                  bank_we,
  output logic [BANKS-1:0][WADDR_BITS-1:0]  bank_word,
  output logic [BANKS-1:0][WORD_BITS-1:0]   bank_mask,

  // COUNT INCREMENTS
  output logic [1:0]                        row_inc_valid,
  output logic [1:0][7:0]                   row_inc_index,
  output logic [1:0]                        row_inc_two,
  output logic [1:0]                        col_inc_valid,
  output logic [1:0][7:0]                   col_inc_index,
  output logic [1:0]                        col_inc_two,

  // STATUS
  output logic                              eoc_done,
  output logic                              idle
);

  // STAGE S1
  logic       s1_valid;
  logic [1:0] s1_lane_valid;
  logic       s1_eoc;
  logic       s1_second;     // second cycle of a split beat, lane 1 alone
  logic       out_valid;     // a write or an increment leaves on the outputs

  // LANE DECODE
  logic [1:0]                  captured;
  logic [1:0]                  dropped;
  logic [1:0][2:0]             lane_bank;
  logic [1:0][WADDR_BITS-1:0]  lane_word;
  logic [1:0][WORD_BITS-1:0]   lane_bit;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      captured[i] = s1_lane_valid[i] & (lane_tile[i] == cfg_tile);
      dropped[i] = s1_lane_valid[i] & (lane_tile[i] != cfg_tile);
      lane_bank[i] = lane_row[i][2:0];
      lane_word[i] = {lane_row[i][8:3], lane_col[i][8:6]};
      lane_bit[i] = '0;
      lane_bit[i][lane_col[i][5:0]] = 1'b1;
    end
  end

  // CONFLICTS
  // Two captured fails share one write when they hit one word, and one increment when they hit
  // one row or one column. Any other meeting on a bank or a parity table is split.
  logic both;
  logic same_word;
  logic bank_conflict;
  logic row_conflict;
  logic col_conflict;
  logic split;

  assign both = captured[0] & captured[1];
  assign same_word = (lane_row[0] == lane_row[1]) & (lane_col[0][8:6] == lane_col[1][8:6]);
  assign bank_conflict = (lane_bank[0] == lane_bank[1]) & ~same_word;
  assign row_conflict = (lane_row[0][0] == lane_row[1][0]) & (lane_row[0][8:1] != lane_row[1][8:1]);
  assign col_conflict = (lane_col[0][0] == lane_col[1][0]) & (lane_col[0][8:1] != lane_col[1][8:1]);
  assign split = both & (bank_conflict | row_conflict | col_conflict);

  // ISSUE
  logic       issue0;
  logic       issue1;
  logic       finish;

  assign issue0 = s1_valid & captured[0] & ~s1_second;
  assign issue1 = s1_valid & captured[1] & (split ? s1_second : 1'b1);
  assign finish = s1_valid & (s1_second | ~split);

  assign beat_ready = ~s1_valid | finish;
  assign descr_load = beat_valid & beat_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_lane_valid <= 2'b00;
      s1_eoc <= 1'b0;
      s1_second <= 1'b0;
    end else if (beat_ready) begin
      s1_valid <= beat_valid;
      s1_lane_valid <= beat_lane_valid;
      s1_eoc <= beat_eoc;
      s1_second <= 1'b0;
    end else begin
      s1_second <= 1'b1;
    end
  end

  // BANK WRITE SELECT
  logic [BANKS-1:0]                  bank_we_next;
  logic [BANKS-1:0][WADDR_BITS-1:0]  bank_word_next;
  logic [BANKS-1:0][WORD_BITS-1:0]   bank_mask_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_we_next[b] = 1'b0;
      bank_word_next[b] = lane_word[1];
      bank_mask_next[b] = '0;
      if (issue1 & (lane_bank[1] == 3'(b))) begin
        bank_we_next[b] = 1'b1;
        bank_mask_next[b] = lane_bit[1];
      end
      if (issue0 & (lane_bank[0] == 3'(b))) begin
        bank_we_next[b] = 1'b1;
        bank_word_next[b] = lane_word[0];
        bank_mask_next[b] = bank_mask_next[b] | lane_bit[0];
      end
    end
  end

  // COUNT INCREMENT SELECT
  logic [1:0]      row_valid_next;
  logic [1:0][7:0] row_index_next;
  logic [1:0]      row_two_next;
  logic [1:0]      col_valid_next;
  logic [1:0][7:0] col_index_next;
  logic [1:0]      col_two_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      row_valid_next[p] = 1'b0;
      row_index_next[p] = lane_row[1][8:1];
      row_two_next[p] = 1'b0;
      col_valid_next[p] = 1'b0;
      col_index_next[p] = lane_col[1][8:1];
      col_two_next[p] = 1'b0;
      if (issue1 & (lane_row[1][0] == 1'(p))) begin
        row_valid_next[p] = 1'b1;
      end
      if (issue0 & (lane_row[0][0] == 1'(p))) begin
        row_two_next[p] = row_valid_next[p];
        row_valid_next[p] = 1'b1;
        row_index_next[p] = lane_row[0][8:1];
      end
      if (issue1 & (lane_col[1][0] == 1'(p))) begin
        col_valid_next[p] = 1'b1;
      end
      if (issue0 & (lane_col[0][0] == 1'(p))) begin
        col_two_next[p] = col_valid_next[p];
        col_valid_next[p] = 1'b1;
        col_index_next[p] = lane_col[0][8:1];
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_we <= '0;
      bank_word <= '0;
      row_inc_valid <= '0;
      row_inc_index <= '0;
      row_inc_two <= '0;
      col_inc_valid <= '0;
      col_inc_index <= '0;
      col_inc_two <= '0;
      out_valid <= 1'b0;
      eoc_done <= 1'b0;
    end else begin
      bank_we <= bank_we_next;
      bank_word <= bank_word_next;
      row_inc_valid <= row_valid_next;
      row_inc_index <= row_index_next;
      row_inc_two <= row_two_next;
      col_inc_valid <= col_valid_next;
      col_inc_index <= col_index_next;
      col_inc_two <= col_two_next;
      out_valid <= issue0 | issue1;
      eoc_done <= finish & s1_eoc;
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

  // BANK WRITE MASKS
  // A mask is nonzero only beside its write enable, so it can change only on an edge that writes
  // its bank or on the edge after one. The lanes' banks come straight from the descrambler
  // registers, ahead of the tile check and the conflict split.
  for (genvar b = 0; b < BANKS; b++) begin : g_mask
    logic                 mask_enable;
    logic                 clk_mask;
    logic [WORD_BITS-1:0] mask;

    assign mask_enable = bank_we[b] | (s1_valid & ((lane_bank[0] == 3'(b)) | (lane_bank[1] == 3'(b))));

    // Covers every load: a write needs a lane on this bank, and a set mask clears after bank_we.
    fbc_clock_gate u_mask_clock_gate (
      .clk       (clk),
      .enable    (in_reset | mask_enable),
      .test_en   (scan_en),
      .clk_gated (clk_mask)
    );

    always_ff @(posedge clk_mask or negedge rst_n) begin
      if (!rst_n) begin
        mask <= '0;
      end else begin
        mask <= bank_mask_next[b];
      end
    end

    assign bank_mask[b] = mask;
  end

  // DROP COUNTER
  // Both lanes of a beat can fall outside the tile, and they are counted in the first cycle of the beat.
  // The count of a beat is registered before the add to keep the tile compare and the carry chain apart.
  logic [1:0] drop_add;
  logic [1:0] drop_pending;

  assign drop_add = (s1_valid & ~s1_second) ? {dropped[0] & dropped[1], dropped[0] ^ dropped[1]} : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 2'd0;
      drop_count <= '0;
    end else begin
      drop_pending <= drop_add;
      if (drop_clear) begin
        drop_count <= '0;
      end else begin
        drop_count <= drop_count + 32'(drop_pending);
      end
    end
  end

  assign idle = ~s1_valid & ~out_valid;

endmodule
