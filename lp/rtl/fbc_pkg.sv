// Sizes, class codes and register addresses shared by the LANNER-FBC units.
package fbc_pkg;

  // SIZING
  parameter int LANES = 4;                  // rows labeled per scan cycle, 4 or 8
  localparam int GROUP_SLOTS = 8 / LANES;   // scan cycles per row group

  // TILE AND BITMAP
  localparam int TILE_BITS  = 18;
  localparam int ROW_BITS   = 9;
  localparam int COL_BITS   = 9;
  localparam int BANKS      = 8;
  localparam int WORD_BITS  = 64;
  localparam int WADDR_BITS = 9;
  localparam int POSITIONS  = 67;           // labeled columns per lane and pass
  localparam int COUNT_BITS = 16;
  localparam int MAP_BITS   = 36;

  // SCAN WINDOW AND RECORD QUEUE
  localparam int EDGE_COLS          = 7;                      // left context kept in the edge buffer
  localparam int WINDOW_COLS        = EDGE_COLS + WORD_BITS;  // columns of one window row
  localparam int VIEW_ROWS          = LANES + 7;              // rows seen by the lanes in one slot
  localparam int LABEL_BUFFERS      = (LANES == 8) ? 3 : 4;   // labeled slots held for the record queue
  localparam int SLOT_COUNT_BITS    = 10;                     // fails of one slot, up to LANES x 67
  localparam int RECORD_FIFO_DEPTH  = 4;
  localparam int STAMP_BITS         = 8;                      // read time stamps for the latency figure

  // CLASS CODES
  localparam logic [2:0] CLASS_SINGLE  = 3'd1;
  localparam logic [2:0] CLASS_PAIR    = 3'd2;
  localparam logic [2:0] CLASS_CLUSTER = 3'd3;
  localparam logic [2:0] CLASS_BLOCK   = 3'd4;
  localparam logic [2:0] CLASS_LINE    = 3'd5;
  localparam logic [2:0] CLASS_EOT     = 3'd7;

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CTRL          = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_TILE          = 16'h0010;
  localparam logic [15:0] ADDR_LINE_ROW      = 16'h0014;
  localparam logic [15:0] ADDR_LINE_COL      = 16'h0018;
  localparam logic [15:0] ADDR_MASK_THRESH   = 16'h001C;
  localparam logic [15:0] ADDR_DROP_COUNT    = 16'h0040;
  localparam logic [15:0] ADDR_COUNT_SINGLE  = 16'h0044;
  localparam logic [15:0] ADDR_COUNT_PAIR    = 16'h0048;
  localparam logic [15:0] ADDR_COUNT_CLUSTER = 16'h004C;
  localparam logic [15:0] ADDR_COUNT_BLOCK   = 16'h0050;
  localparam logic [15:0] ADDR_COUNT_LINE    = 16'h0054;
  localparam logic [15:0] ADDR_COUNT_EOT     = 16'h0058;
  localparam logic [15:0] ADDR_SCAN_CYCLES   = 16'h0060;
  localparam logic [15:0] ADDR_LATENCY_MAX   = 16'h0064;
  localparam logic [15:0] ADDR_MAP_BASE      = 16'h0100;

  // REGISTER RESET VALUES
  localparam logic [23:0] ID_CODE            = 24'hFBC001;
  localparam logic [15:0] LINE_ROW_DEFAULT   = 16'd16;
  localparam logic [15:0] LINE_COL_DEFAULT   = 16'd16;
  localparam logic [6:0]  BLOCK_DEFAULT      = 7'd12;
  localparam logic [4:0]  CLUSTER_DEFAULT    = 5'd6;

endpackage
