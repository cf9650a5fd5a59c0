package fbc_model_pkg;

  // CLASS CODES
  localparam logic [2:0] CLASS_SINGLE  = 3'd1;
  localparam logic [2:0] CLASS_PAIR    = 3'd2;
  localparam logic [2:0] CLASS_CLUSTER = 3'd3;
  localparam logic [2:0] CLASS_BLOCK   = 3'd4;
  localparam logic [2:0] CLASS_LINE    = 3'd5;
  localparam logic [2:0] CLASS_END     = 3'd7;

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
  localparam logic [15:0] ADDR_MAP           = 16'h0100;

  localparam int MAP_BITS = 36;
  localparam int SCAN_READS = 8 * 65 * 8;   // read cycles of a tile at one lane; each pass reads its last word twice
  localparam int SIZE = 512;
  localparam int COUNT_LIMIT = 65535;

  localparam logic [31:0] STATUS_BUSY      = 32'h1;
  localparam logic [31:0] STATUS_CFG_ERROR = 32'h2;
  localparam logic [31:0] STATUS_SCANNING  = 32'h4;
  localparam logic [31:0] STATUS_CLEARING  = 32'h8;

  // TYPES
  typedef struct {
    logic [1:0]  lanes;
    logic [31:0] addr0;
    logic [31:0] addr1;
    logic [3:0]  dq0;
    logic [3:0]  dq1;
    logic        eoc;
    int          gap;                    // idle cycles before the beat is offered
    int          tag;
  } beat_t;

  typedef struct {
    logic [63:0] data;
    int          group;                  // pass * 64 + row group, -1 for the end-of-tile record
  } record_t;

  // FIELD HELPERS
  function automatic logic [2:0] record_class(logic [63:0] data);
    return data[63:61];
  endfunction

  function automatic string record_text(logic [63:0] data);
    if (data[63:61] == CLASS_END)
      return $sformatf("end tile=%05h count=%0d raw=%016h", data[60:43], data[42:24], data);
    return $sformatf("class=%0d tile=%05h row=%0d col=%0d index=%0d raw=%016h",
                     data[63:61], data[60:43], data[42:34], data[33:25], data[24:6], data);
  endfunction

  class fbc_model;

    // CONFIGURATION
    logic [5:0]  map_sel [MAP_BITS];
    logic [5:0]  map_xsel [MAP_BITS];
    bit          map_xen [MAP_BITS];
    bit          map_inv [MAP_BITS];
    logic [17:0] tile;
    logic [15:0] line_row;
    logic [15:0] line_col;
    logic [6:0]  block_threshold;
    logic [4:0]  cluster_threshold;
    bit          enable;
    bit          start;

    // TILE STATE
    bit [SIZE-1:0] bitmap [SIZE];        // bitmap[row][column]
    int unsigned row_count [SIZE];
    int unsigned col_count [SIZE];
    int          captured;
    int          tiles_finished;

    // COUNTERS
    logic [31:0] drop_count;
    logic [31:0] class_count [8];

    function new();
      reset();
    endfunction

    function void reset_config();
      for (int k = 0; k < MAP_BITS; k++) begin
        map_sel[k] = 6'(k);
        map_xsel[k] = '0;
        map_xen[k] = 1'b0;
        map_inv[k] = 1'b0;
      end
      tile = '0;
      line_row = 16'd16;
      line_col = 16'd16;
      block_threshold = 7'd12;
      cluster_threshold = 5'd6;
      enable = 1'b0;
      start = 1'b0;
    endfunction

    // Configuration registers of another model, for beats encoded ahead of a change.
    function void copy_config(fbc_model source);
      for (int k = 0; k < MAP_BITS; k++) begin
        map_sel[k] = source.map_sel[k];
        map_xsel[k] = source.map_xsel[k];
        map_xen[k] = source.map_xen[k];
        map_inv[k] = source.map_inv[k];
      end
      tile = source.tile;
      line_row = source.line_row;
      line_col = source.line_col;
      block_threshold = source.block_threshold;
      cluster_threshold = source.cluster_threshold;
    endfunction

    function void clear_tile();
      for (int r = 0; r < SIZE; r++) begin
        bitmap[r] = '0;
        row_count[r] = 0;
        col_count[r] = 0;
      end
      captured = 0;
    endfunction

    // Core reset: defaults, cleared counters and an empty tile.
    function void reset();
      reset_config();
      clear_tile();
      drop_count = '0;
      foreach (class_count[k])
        class_count[k] = '0;
    endfunction

    // REGISTERS
    function bit is_config(logic [15:0] address);
      if (address inside {ADDR_TILE, ADDR_LINE_ROW, ADDR_LINE_COL, ADDR_MASK_THRESH})
        return 1'b1;
      return address >= ADDR_MAP && address < ADDR_MAP + 16'(4 * MAP_BITS) && address[1:0] == 2'b00;
    endfunction

    function bit is_counter(logic [15:0] address);
      return address inside {ADDR_DROP_COUNT, ADDR_COUNT_SINGLE, ADDR_COUNT_PAIR, ADDR_COUNT_CLUSTER,
                             ADDR_COUNT_BLOCK, ADDR_COUNT_LINE, ADDR_COUNT_EOT, ADDR_LATENCY_MAX};
    endfunction

    function bit is_mapped(logic [15:0] address);
      return is_config(address) || is_counter(address) ||
             address inside {ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_SCAN_CYCLES};
    endfunction

    // Applies a configuration write as the engine does while idle.
    function void config_write(logic [15:0] address, logic [31:0] data);
      int k;
      case (address)
        ADDR_TILE:        tile = data[17:0];
        ADDR_LINE_ROW:    line_row = data[15:0];
        ADDR_LINE_COL:    line_col = data[15:0];
        ADDR_MASK_THRESH: begin
          block_threshold = data[6:0];
          cluster_threshold = data[12:8];
        end
        default: begin
          if (is_config(address)) begin
            k = (int'(address) - int'(ADDR_MAP)) / 4;
            map_sel[k] = data[5:0];
            map_xsel[k] = data[13:8];
            map_xen[k] = data[16];
            map_inv[k] = data[24];
          end
        end
      endcase
    endfunction

    function void counter_clear(logic [15:0] address);
      case (address)
        ADDR_DROP_COUNT:    drop_count = '0;
        ADDR_COUNT_SINGLE:  class_count[CLASS_SINGLE] = '0;
        ADDR_COUNT_PAIR:    class_count[CLASS_PAIR] = '0;
        ADDR_COUNT_CLUSTER: class_count[CLASS_CLUSTER] = '0;
        ADDR_COUNT_BLOCK:   class_count[CLASS_BLOCK] = '0;
        ADDR_COUNT_LINE:    class_count[CLASS_LINE] = '0;
        ADDR_COUNT_EOT:     class_count[CLASS_END] = '0;
        default: ;
      endcase
    endfunction

    // Expected read value; exact is clear for registers whose value depends on timing.
    function logic [31:0] read_value(logic [15:0] address, int lanes, output bit exact);
      int k;
      exact = 1'b1;
      case (address)
        ADDR_ID:            return {24'hFBC001, 8'(lanes)};
        ADDR_CTRL:          return {30'b0, start, enable};
        ADDR_TILE:          return {14'b0, tile};
        ADDR_LINE_ROW:      return {16'b0, line_row};
        ADDR_LINE_COL:      return {16'b0, line_col};
        ADDR_MASK_THRESH:   return {19'b0, cluster_threshold, 1'b0, block_threshold};
        ADDR_DROP_COUNT:    return drop_count;
        ADDR_COUNT_SINGLE:  return class_count[CLASS_SINGLE];
        ADDR_COUNT_PAIR:    return class_count[CLASS_PAIR];
        ADDR_COUNT_CLUSTER: return class_count[CLASS_CLUSTER];
        ADDR_COUNT_BLOCK:   return class_count[CLASS_BLOCK];
        ADDR_COUNT_LINE:    return class_count[CLASS_LINE];
        ADDR_COUNT_EOT:     return class_count[CLASS_END];
        ADDR_STATUS, ADDR_SCAN_CYCLES, ADDR_LATENCY_MAX: begin
          exact = 1'b0;
          return '0;
        end
        default: begin
          if (is_config(address)) begin
            k = (int'(address) - int'(ADDR_MAP)) / 4;
            return {7'b0, map_inv[k], 7'b0, map_xen[k], 2'b0, map_xsel[k], 2'b0, map_sel[k]};
          end
          return '0;
        end
      endcase
    endfunction

    // DESCRAMBLER
    function void descramble(input logic [31:0] address, input logic [3:0] dq,
                             output logic [17:0] tile_out, output logic [8:0] row, output logic [8:0] column);
      logic [63:0] word;
      logic [35:0] result;
      word = {28'b0, dq, address};
      for (int k = 0; k < MAP_BITS; k++)
        result[k] = word[map_sel[k]] ^ (map_xen[k] & word[map_xsel[k]]) ^ map_inv[k];
      column = result[8:0];
      row = result[17:9];
      tile_out = result[35:18];
    endfunction

    // CAPTURE
    function bit capture(logic [31:0] address, logic [3:0] dq);
      logic [17:0] fail_tile;
      logic [8:0] row;
      logic [8:0] column;
      descramble(address, dq, fail_tile, row, column);
      if (fail_tile != tile) begin
        drop_count++;
        return 1'b0;
      end
      bitmap[row][column] = 1'b1;
      if (row_count[row] < COUNT_LIMIT)
        row_count[row]++;
      if (col_count[column] < COUNT_LIMIT)
        col_count[column]++;
      captured++;
      return 1'b1;
    endfunction

    function void capture_beat(beat_t beat);
      if (beat.lanes[0])
        void'(capture(beat.addr0, beat.dq0));
      if (beat.lanes[1])
        void'(capture(beat.addr1, beat.dq1));
    endfunction

    // CLASSIFICATION
    function int window_count(int row, int column, int above, int below, int left, int right);
      int total = 0;
      for (int r = row - above; r <= row + below; r++) begin
        if (r < 0 || r >= SIZE)
          continue;
        for (int c = column - left; c <= column + right; c++) begin
          if (c >= 0 && c < SIZE && bitmap[r][c])
            total++;
        end
      end
      return total;
    endfunction

    // Flags are set when an update reaches the threshold, and counts only rise, so a
    // row or column that holds a set bit is flagged exactly when its final count reaches it.
    function logic [2:0] classify(int row, int column);
      int n3;
      if (row_count[row] >= line_row || col_count[column] >= line_col)
        return CLASS_LINE;
      if (window_count(row, column, 4, 3, 4, 3) >= block_threshold)
        return CLASS_BLOCK;
      n3 = window_count(row, column, 1, 1, 1, 1);
      if (n3 >= 3 || window_count(row, column, 2, 2, 2, 2) >= cluster_threshold)
        return CLASS_CLUSTER;
      if (n3 == 2)
        return CLASS_PAIR;
      return CLASS_SINGLE;
    endfunction

    // SCAN
    // Appends the tile's records in scan order and clears the tile for the next one.
    function void scan(ref record_t records[$]);
      int first;
      int last;
      logic [18:0] index = '0;
      record_t entry;
      for (int pass = 0; pass < 8; pass++) begin
        first = (pass == 0) ? 0 : 64 * pass - 3;
        last = (pass == 7) ? SIZE - 1 : 64 * pass + 60;
        for (int group = 0; group < 64; group++) begin
          for (int row = 8 * group; row < 8 * group + 8; row++) begin
            if (bitmap[row] == '0)
              continue;
            for (int column = first; column <= last; column++) begin
              if (!bitmap[row][column])
                continue;
              entry.data = {classify(row, column), tile, 9'(row), 9'(column), index, 6'b0};
              entry.group = 64 * pass + group;
              records.push_back(entry);
              index++;
            end
          end
        end
      end
      entry.data = {CLASS_END, tile, index, 24'b0};
      entry.group = -1;
      records.push_back(entry);
      tiles_finished++;
      clear_tile();
    endfunction

    // Records counted as they leave the port.
    function void count_record(logic [63:0] data);
      class_count[data[63:61]]++;
    endfunction

    // Inverse map: an address and DQ that the current map turns into this tile, row and
    // column. Free input bits are random. Returns 0 when no such input exists.
    function bit encode(input logic [17:0] tile_in, input int row, input int column,
                        output logic [31:0] address, output logic [3:0] dq);
      logic [35:0] target;
      logic [35:0] value;
      bit known [MAP_BITS];
      bit progress;
      bit xor_bit;
      logic [17:0] check_tile;
      logic [8:0] check_row;
      logic [8:0] check_column;
      target = {tile_in, 9'(row), 9'(column)};
      value = 36'({$urandom, $urandom});
      foreach (known[i])
        known[i] = 1'b1;
      for (int k = 0; k < MAP_BITS; k++) begin
        if (map_sel[k] < MAP_BITS)
          known[map_sel[k]] = 1'b0;
      end

      do begin
        progress = 1'b0;
        for (int k = 0; k < MAP_BITS; k++) begin
          if (map_sel[k] >= MAP_BITS || known[map_sel[k]])
            continue;
          if (map_xen[k] && map_xsel[k] < MAP_BITS && !known[map_xsel[k]])
            continue;
          xor_bit = map_xen[k] && map_xsel[k] < MAP_BITS && value[map_xsel[k]];
          value[map_sel[k]] = target[k] ^ map_inv[k] ^ xor_bit;
          known[map_sel[k]] = 1'b1;
          progress = 1'b1;
        end
      end while (progress);

      address = value[31:0];
      dq = value[35:32];
      descramble(address, dq, check_tile, check_row, check_column);
      return check_tile == tile_in && check_row == 9'(row) && check_column == 9'(column);
    endfunction

  endclass

endpackage
