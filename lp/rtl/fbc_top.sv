// LANNER-FBC fail-bitmap descrambler and defect-signature classifier.
module fbc_top
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // FAIL BUS
  input  logic        fail_valid,
  input  logic [1:0]  fail_lane_valid,
  input  logic [31:0] fail_addr0,
  input  logic [31:0] fail_addr1,
  input  logic [3:0]  fail_dq0,
  input  logic [3:0]  fail_dq1,
  input  logic        fail_eoc,
  output logic        fail_ready,

  // RECORD OUTPUT
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,

  // REGISTER PORT
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // Chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = '0;

  // CORE RESET
  logic core_rst_n;

  fbc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // REGISTER PORT AND REGISTER FILE
  logic        core_req;
  logic        core_we;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_tag;
  logic        answered_tag;
  logic        core_ack;
  logic [31:0] core_rdata;

  fbc_regport u_regport (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_req     (core_req),
    .core_we      (core_we),
    .core_addr    (core_addr),
    .core_wdata   (core_wdata),
    .core_tag     (core_tag),
    .answered_tag (answered_tag),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  logic                       cfg_enable;
  logic                       cfg_start;
  logic                       start_clear;
  logic [TILE_BITS-1:0]       cfg_tile;
  logic [COUNT_BITS-1:0]      cfg_line_row;
  logic [COUNT_BITS-1:0]      cfg_line_col;
  logic [6:0]                 cfg_block;
  logic [4:0]                 cfg_cluster;
  logic [MAP_BITS-1:0][5:0]   cfg_map_sel;
  logic [MAP_BITS-1:0][5:0]   cfg_map_xsel;
  logic [MAP_BITS-1:0]        cfg_map_xen;
  logic [MAP_BITS-1:0]        cfg_map_inv;

  logic                       status_busy;
  logic                       status_scanning;
  logic                       status_clearing;
  logic [31:0]                drop_count;
  logic                       drop_clear;
  logic [5:0][31:0]           class_count;        // single, pair, cluster, block, line, eot
  logic [5:0]                 class_clear;
  logic [15:0]                scan_cycles;
  logic [7:0]                 latency_max;
  logic                       latency_clear;

  fbc_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_req        (core_req),
    .core_we         (core_we),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_tag        (core_tag),
    .answered_tag    (answered_tag),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .status_busy     (status_busy),
    .status_scanning (status_scanning),
    .status_clearing (status_clearing),
    .drop_count      (drop_count),
    .drop_clear      (drop_clear),
    .class_count     (class_count),
    .class_clear     (class_clear),
    .scan_cycles     (scan_cycles),
    .latency_max     (latency_max),
    .latency_clear   (latency_clear),
    .cfg_enable      (cfg_enable),
    .cfg_start       (cfg_start),
    .start_clear     (start_clear),
    .cfg_tile        (cfg_tile),
    .cfg_line_row    (cfg_line_row),
    .cfg_line_col    (cfg_line_col),
    .cfg_block       (cfg_block),
    .cfg_cluster     (cfg_cluster),
    .cfg_map_sel     (cfg_map_sel),
    .cfg_map_xsel    (cfg_map_xsel),
    .cfg_map_xen     (cfg_map_xen),
    .cfg_map_inv     (cfg_map_inv)
  );

  // CLOCK GATES
  logic scan_clk_en;
  logic capture_clk_en;
  logic clk_scan;
  logic clk_capture;

  fbc_clock_gate u_scan_clock_gate (
    .clk       (clk),
    .enable    (scan_clk_en),
    .test_en   (scan_en),
    .clk_gated (clk_scan)
  );

  fbc_clock_gate u_capture_clock_gate (
    .clk       (clk),
    .enable    (capture_clk_en),
    .test_en   (scan_en),
    .clk_gated (clk_capture)
  );

  // FAIL INPUT
  logic        tile_accept;
  logic        tile_start;
  logic        fail_pending;
  logic        beat_valid;
  logic        beat_ready;
  logic [1:0]  beat_lane_valid;
  logic [31:0] beat_addr0;
  logic [31:0] beat_addr1;
  logic [3:0]  beat_dq0;
  logic [3:0]  beat_dq1;
  logic        beat_eoc;

  fbc_fail_in u_fail_in (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fail_valid      (fail_valid),
    .fail_lane_valid (fail_lane_valid),
    .fail_addr0      (fail_addr0),
    .fail_addr1      (fail_addr1),
    .fail_dq0        (fail_dq0),
    .fail_dq1        (fail_dq1),
    .fail_eoc        (fail_eoc),
    .fail_ready      (fail_ready),
    .start           (cfg_start),
    .start_clear     (start_clear),
    .tile_accept     (tile_accept),
    .tile_start      (tile_start),
    .pending         (fail_pending),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_lane_valid (beat_lane_valid),
    .beat_addr0      (beat_addr0),
    .beat_addr1      (beat_addr1),
    .beat_dq0        (beat_dq0),
    .beat_dq1        (beat_dq1),
    .beat_eoc        (beat_eoc)
  );

  // DESCRAMBLERS
  logic                  descr_load;
  logic [TILE_BITS-1:0]  lane_tile [2];
  logic [ROW_BITS-1:0]   lane_row [2];
  logic [COL_BITS-1:0]   lane_col [2];

  fbc_descrambler u_descrambler0 (
    .clk      (clk_capture),
    .rst_n    (core_rst_n),
    .load     (descr_load),
    .addr     (beat_addr0),
    .dq       (beat_dq0),
    .map_sel  (cfg_map_sel),
    .map_xsel (cfg_map_xsel),
    .map_xen  (cfg_map_xen),
    .map_inv  (cfg_map_inv),
    .tile     (lane_tile[0]),
    .row      (lane_row[0]),
    .col      (lane_col[0])
  );

  fbc_descrambler u_descrambler1 (
    .clk      (clk_capture),
    .rst_n    (core_rst_n),
    .load     (descr_load),
    .addr     (beat_addr1),
    .dq       (beat_dq1),
    .map_sel  (cfg_map_sel),
    .map_xsel (cfg_map_xsel),
    .map_xen  (cfg_map_xen),
    .map_inv  (cfg_map_inv),
    .tile     (lane_tile[1]),
    .row      (lane_row[1]),
    .col      (lane_col[1])
  );

  // CAPTURE
  logic [BANKS-1:0]                  cap_bank_we;
  logic [BANKS-1:0][WADDR_BITS-1:0]  cap_bank_word;
  logic [BANKS-1:0][WORD_BITS-1:0]   cap_bank_mask;
  logic [1:0]                        row_inc_valid;      // index 0: even rows, 1: odd rows
  logic [1:0][7:0]                   row_inc_index;
  logic [1:0]                        row_inc_two;
  logic [1:0]                        col_inc_valid;      // index 0: even columns, 1: odd columns
  logic [1:0][7:0]                   col_inc_index;
  logic [1:0]                        col_inc_two;
  logic                              eoc_done;
  logic                              capture_idle;

  fbc_capture u_capture (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_lane_valid (beat_lane_valid),
    .beat_eoc        (beat_eoc),
    .descr_load      (descr_load),
    .lane_tile       (lane_tile),
    .lane_row        (lane_row),
    .lane_col        (lane_col),
    .cfg_tile        (cfg_tile),
    .drop_count      (drop_count),
    .drop_clear      (drop_clear),
    .bank_we         (cap_bank_we),
    .bank_word       (cap_bank_word),
    .bank_mask       (cap_bank_mask),
    .row_inc_valid   (row_inc_valid),
    .row_inc_index   (row_inc_index),
    .row_inc_two     (row_inc_two),
    .col_inc_valid   (col_inc_valid),
    .col_inc_index   (col_inc_index),
    .col_inc_two     (col_inc_two),
    .eoc_done        (eoc_done),
    .idle            (capture_idle)
  );

  // COUNT TABLES AND LINE FLAGS
  logic         count_clear_start;
  logic         count_clear_busy;
  logic         count_idle;
  logic [511:0] row_flags;
  logic [511:0] col_flags;

  fbc_count u_count (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .row_inc_valid (row_inc_valid),
    .row_inc_index (row_inc_index),
    .row_inc_two   (row_inc_two),
    .col_inc_valid (col_inc_valid),
    .col_inc_index (col_inc_index),
    .col_inc_two   (col_inc_two),
    .cfg_line_row  (cfg_line_row),
    .cfg_line_col  (cfg_line_col),
    .clear_start   (count_clear_start),
    .clear_busy    (count_clear_busy),
    .idle          (count_idle),
    .row_flags     (row_flags),
    .col_flags     (col_flags)
  );

  // BITMAP BANKS
  logic                             bank_rd_en;
  logic [WADDR_BITS-1:0]            bank_rd_word;
  logic                             bank_clr_en;
  logic [WADDR_BITS-1:0]            bank_clr_word;
  logic [BANKS-1:0][WORD_BITS-1:0]  bank_rd_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fbc_bank u_bank (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .wr_en    (cap_bank_we[b]),
      .wr_word  (cap_bank_word[b]),
      .wr_mask  (cap_bank_mask[b]),
      .rd_en    (bank_rd_en),
      .rd_word  (bank_rd_word),
      .clr_en   (bank_clr_en),
      .clr_word (bank_clr_word),
      .rd_data  (bank_rd_data[b])
    );
  end

  // SCAN SEQUENCER
  logic                                         eot_taken;
  logic                                         read_first_pass;
  logic                                         edge_rd_en;
  logic [7:0]                                   edge_rd_addr;
  logic                                         edge_wr_en;
  logic [7:0]                                   edge_wr_addr;
  logic                                         br_last_pass;
  logic                                         window_shift;
  logic                                         view_first;
  logic                                         view_last;
  logic                                         view_half;
  logic [1:0][6:0]                              br_fails;
  logic [6:0]                                   br_fails_all;
  logic [1:0][8:0]                              next_fails;
  logic [LANES-1:0]                             label_row_flag;
  logic [POSITIONS-1:0]                         label_col_flag;
  logic [POSITIONS-1:0]                         label_col_active;
  logic                                         record_room;
  logic                                         record_empty;
  logic                                         port_quiet;
  logic                                         scan_advance;
  logic [STAMP_BITS-1:0]                        cycle_stamp;
  logic                                         label_valid;
  logic                                         label_end;
  logic [SLOT_COUNT_BITS-1:0]                   label_count;
  logic [2:0]                                   label_pass;
  logic [5:0]                                   label_group;
  logic                                         label_half;
  logic                                         label_first;
  logic [STAMP_BITS-1:0]                        label_stamp;
  logic                                         label_quiet;

  fbc_scan_ctrl u_scan_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_enable        (cfg_enable),
    .fail_pending      (fail_pending),
    .eoc_done          (eoc_done),
    .capture_idle      (capture_idle),
    .count_idle        (count_idle),
    .count_clear_busy  (count_clear_busy),
    .eot_taken         (eot_taken),
    .tile_accept       (tile_accept),
    .tile_start        (tile_start),
    .status_busy       (status_busy),
    .status_scanning   (status_scanning),
    .status_clearing   (status_clearing),
    .scan_clk_en       (scan_clk_en),
    .capture_clk_en    (capture_clk_en),
    .scan_cycles       (scan_cycles),
    .bank_rd_en        (bank_rd_en),
    .bank_rd_word      (bank_rd_word),
    .bank_clr_en       (bank_clr_en),
    .bank_clr_word     (bank_clr_word),
    .count_clear_start (count_clear_start),
    .read_first_pass   (read_first_pass),
    .edge_rd_en        (edge_rd_en),
    .edge_rd_addr      (edge_rd_addr),
    .edge_wr_en        (edge_wr_en),
    .edge_wr_addr      (edge_wr_addr),
    .br_last_pass      (br_last_pass),
    .window_shift      (window_shift),
    .view_first        (view_first),
    .view_last         (view_last),
    .view_half         (view_half),
    .br_fails          (br_fails),
    .br_fails_all      (br_fails_all),
    .next_fails        (next_fails),
    .row_flags         (row_flags),
    .col_flags         (col_flags),
    .label_row_flag    (label_row_flag),
    .label_col_flag    (label_col_flag),
    .label_col_active  (label_col_active),
    .record_room       (record_room),
    .record_empty      (record_empty),
    .port_quiet        (port_quiet),
    .advance           (scan_advance),
    .cycle_stamp       (cycle_stamp),
    .label_valid       (label_valid),
    .label_end         (label_end),
    .label_count       (label_count),
    .label_pass        (label_pass),
    .label_group       (label_group),
    .label_half        (label_half),
    .label_first       (label_first),
    .label_stamp       (label_stamp),
    .label_quiet       (label_quiet)
  );

  // WINDOW
  logic [VIEW_ROWS-1:0][WINDOW_COLS-1:0]        view;

  fbc_window u_window (
    .clk             (clk),
    .clk_scan        (clk_scan),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bank_rd_data    (bank_rd_data),
    .read_issue      (bank_rd_en),
    .read_first_pass (read_first_pass),
    .edge_rd_en      (edge_rd_en),
    .edge_rd_addr    (edge_rd_addr),
    .edge_wr_en      (edge_wr_en),
    .edge_wr_addr    (edge_wr_addr),
    .br_last_pass    (br_last_pass),
    .window_shift    (window_shift),
    .view_first      (view_first),
    .view_last       (view_last),
    .view_half       (view_half),
    .view            (view),
    .br_fails        (br_fails),
    .br_fails_all    (br_fails_all),
    .next_fails      (next_fails)
  );

  // LANES
  // Each view row has its horizontal sums computed once, by the lane that owns it: lane 0 also
  // owns the four rows above, the last lane the three rows below.
  logic [LANES-1:0][VIEW_ROWS-1:0][POSITIONS-1:0][1:0] lane_sum3;
  logic [LANES-1:0][VIEW_ROWS-1:0][POSITIONS-1:0][2:0] lane_sum5;
  logic [LANES-1:0][VIEW_ROWS-1:0][POSITIONS-1:0][3:0] lane_sum8;
  logic [VIEW_ROWS-1:0][POSITIONS-1:0][1:0]            row_sum3;
  logic [VIEW_ROWS-1:0][POSITIONS-1:0][2:0]            row_sum5;
  logic [VIEW_ROWS-1:0][POSITIONS-1:0][3:0]            row_sum8;
  logic [LANES-1:0][POSITIONS-1:0]                     lane_fail;
  logic [LANES-1:0][POSITIONS-1:0][2:0]                lane_class;

  for (genvar row = 0; row < VIEW_ROWS; row++) begin : g_row_sum
    localparam int OWNER = (row < 4) ? 0 : ((row - 4 >= LANES) ? LANES - 1 : row - 4);
    assign row_sum3[row] = lane_sum3[OWNER][row];
    assign row_sum5[row] = lane_sum5[OWNER][row];
    assign row_sum8[row] = lane_sum8[OWNER][row];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fbc_lane #(
      .LANE      (l),
      .FIRST_ROW ((l == 0) ? 0 : l + 4),
      .LAST_ROW  ((l == LANES - 1) ? VIEW_ROWS - 1 : l + 4)
    ) u_lane (
      .clk         (clk_scan),
      .rst_n       (core_rst_n),
      .view        (view),
      .sum3_out    (lane_sum3[l]),
      .sum5_out    (lane_sum5[l]),
      .sum8_out    (lane_sum8[l]),
      .sum3_in     (row_sum3),
      .sum5_in     (row_sum5),
      .sum8_in     (row_sum8),
      .row_flag    (label_row_flag[l]),
      .col_flag    (label_col_flag),
      .col_active  (label_col_active),
      .cfg_block   (cfg_block),
      .cfg_cluster (cfg_cluster),
      .fail        (lane_fail[l]),
      .class_code  (lane_class[l])
    );
  end

  // RECORD QUEUE
  fbc_record u_record (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_tile      (cfg_tile),
    .advance       (scan_advance),
    .cycle_stamp   (cycle_stamp),
    .label_valid   (label_valid),
    .label_end     (label_end),
    .label_count   (label_count),
    .label_pass    (label_pass),
    .label_group   (label_group),
    .label_half    (label_half),
    .label_first   (label_first),
    .label_stamp   (label_stamp),
    .label_quiet   (label_quiet),
    .label_fail    (lane_fail),
    .label_class   (lane_class),
    .record_room   (record_room),
    .record_empty  (record_empty),
    .port_quiet    (port_quiet),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .class_count   (class_count),
    .class_clear   (class_clear),
    .latency_max   (latency_max),
    .latency_clear (latency_clear),
    .eot_taken     (eot_taken)
  );

endmodule
