// Register file in clk: configuration, status, counter clears and read mux.
module fbc_regs
  import fbc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // ACCESS FROM THE PORT
  input  logic                     core_req,
  input  logic                     core_we,
  input  logic [15:0]              core_addr,
  input  logic [31:0]              core_wdata,
  input  logic                     core_tag,
  input  logic                     answered_tag,
  output logic                     core_ack,
  output logic [31:0]              core_rdata,

  // STATUS AND COUNTERS
  input  logic                     status_busy,
  input  logic                     status_scanning,
  input  logic                     status_clearing,
  input  logic [31:0]              drop_count,
  output logic                     drop_clear,
  input  logic [5:0][31:0]         class_count,
  output logic [5:0]               class_clear,
  input  logic [15:0]              scan_cycles,
  input  logic [7:0]               latency_max,
  output logic                     latency_clear,

  // CONFIGURATION
  output logic                     cfg_enable,
  output logic                     cfg_start,
  input  logic                     start_clear,       // end-of-capture beat taken at the fail port
  output logic [TILE_BITS-1:0]     cfg_tile,
  output logic [COUNT_BITS-1:0]    cfg_line_row,
  output logic [COUNT_BITS-1:0]    cfg_line_col,
  output logic [6:0]               cfg_block,
  output logic [4:0]               cfg_cluster,
  output logic [MAP_BITS-1:0][5:0] cfg_map_sel,
  output logic [MAP_BITS-1:0][5:0] cfg_map_xsel,
  output logic [MAP_BITS-1:0]      cfg_map_xen,
  output logic [MAP_BITS-1:0]      cfg_map_inv
);

  // ACCESS SIGNALS
  logic access;
  logic write;
  logic config_write;
  logic map_hit;
  logic [5:0] map_index;

  // SERVICE AFTER A CORE RESET
  // Requests are served from the third edge after the release of rst_n. A request that was
  // performed before the reset and is still held is performed again from the twelfth edge, when
  // any answer from the window after the fall of rst_n has crossed back, and its acknowledge is
  // raised only if the front end has not answered it. This holds for a reg_clk of 50 MHz and a clk
  // of 127.5 MHz.
  localparam logic [3:0] SERVE_FROM = 4'd2;
  localparam logic [3:0] SETTLED    = 4'd11;

  logic [3:0] released_cycles;
  logic       serve;
  logic       settled;
  logic       served;
  logic       core_done;
  logic       answered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_cycles <= '0;
    end else if (released_cycles != SETTLED) begin
      released_cycles <= released_cycles + 4'd1;
    end
  end

  assign serve    = released_cycles >= SERVE_FROM;
  assign settled  = released_cycles == SETTLED;
  assign answered = core_done & (answered_tag == core_tag);

  // core_done marks the held request as performed until the core sees it fall, and rst_n leaves
  // it alone. served and core_ack, which the reset clears, mark it as performed since the release.
  always_ff @(posedge clk) begin
    core_done <= core_req & (core_done | access);
  end

  assign access = core_req & !served & serve & (!core_done | settled);
  assign write  = access & core_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served   <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      served   <= core_req & (served | access);
      core_ack <= core_req & (core_ack | (access & !answered));
    end
  end

  // ADDRESS DECODE
  assign map_index = core_addr[7:2];
  assign map_hit   = (core_addr[15:8] == ADDR_MAP_BASE[15:8]) & (core_addr[1:0] == 2'b00) & (map_index < 6'(MAP_BITS));

  always_comb begin
    case (core_addr)
      ADDR_TILE        : config_write = write;
      ADDR_LINE_ROW    : config_write = write;
      ADDR_LINE_COL    : config_write = write;
      ADDR_MASK_THRESH : config_write = write;
      default          : config_write = write & map_hit;
    endcase
  end

  // CONTROL AND STATUS
  logic cfg_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
    end else if (write & (core_addr == ADDR_CTRL)) begin
      cfg_enable <= core_wdata[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_start <= 1'b0;
    end else if (start_clear) begin
      cfg_start <= 1'b0;
    end else if (write & (core_addr == ADDR_CTRL)) begin
      cfg_start <= core_wdata[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_error <= 1'b0;
    end else if (config_write & status_busy) begin
      cfg_error <= 1'b1;
    end else if (write & (core_addr == ADDR_STATUS) & core_wdata[1]) begin
      cfg_error <= 1'b0;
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

  // CONFIGURATION REGISTERS
  logic config_taken;
  logic clk_config;

  assign config_taken = config_write & !status_busy;

  // Covers every load: a configuration register loads only on a taken write, which is an access.
  fbc_clock_gate u_config_clock_gate (
    .clk       (clk),
    .enable    (in_reset | access),
    .test_en   (scan_en),
    .clk_gated (clk_config)
  );

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tile     <= '0;
      cfg_line_row <= LINE_ROW_DEFAULT;
      cfg_line_col <= LINE_COL_DEFAULT;
      cfg_block    <= BLOCK_DEFAULT;
      cfg_cluster  <= CLUSTER_DEFAULT;
    end else if (config_taken) begin
      if (core_addr == ADDR_TILE) begin
        cfg_tile <= core_wdata[TILE_BITS-1:0];
      end
      if (core_addr == ADDR_LINE_ROW) begin
        cfg_line_row <= core_wdata[COUNT_BITS-1:0];
      end
      if (core_addr == ADDR_LINE_COL) begin
        cfg_line_col <= core_wdata[COUNT_BITS-1:0];
      end
      if (core_addr == ADDR_MASK_THRESH) begin
        cfg_block   <= core_wdata[6:0];
        cfg_cluster <= core_wdata[12:8];
      end
    end
  end

  // DESCRAMBLER MAP
  // Four gates of nine map entries each.
  localparam int MAP_GROUP = 9;

  logic [MAP_BITS/MAP_GROUP-1:0] clk_map;

  for (genvar g = 0; g < MAP_BITS / MAP_GROUP; g++) begin : g_map_gate
    // Covers every load: a map entry loads only on a taken write, which is an access.
    fbc_clock_gate u_map_clock_gate (
      .clk       (clk),
      .enable    (in_reset | access),
      .test_en   (scan_en),
      .clk_gated (clk_map[g])
    );
  end

  for (genvar k = 0; k < MAP_BITS; k++) begin : g_map
    logic [5:0] sel;
    logic [5:0] xsel;
    logic       xen;
    logic       inv;

    always_ff @(posedge clk_map[k / MAP_GROUP] or negedge rst_n) begin
      if (!rst_n) begin
        sel  <= 6'(k);
        xsel <= '0;
        xen  <= 1'b0;
        inv  <= 1'b0;
      end else if (config_taken & map_hit & (map_index == 6'(k))) begin
        sel  <= core_wdata[5:0];
        xsel <= core_wdata[13:8];
        xen  <= core_wdata[16];
        inv  <= core_wdata[24];
      end
    end

    assign cfg_map_sel[k]  = sel;
    assign cfg_map_xsel[k] = xsel;
    assign cfg_map_xen[k]  = xen;
    assign cfg_map_inv[k]  = inv;
  end

  // COUNTER CLEARS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_clear    <= 1'b0;
      class_clear   <= '0;
      latency_clear <= 1'b0;
    end else begin
      drop_clear     <= write & (core_addr == ADDR_DROP_COUNT);
      class_clear[0] <= write & (core_addr == ADDR_COUNT_SINGLE);
      class_clear[1] <= write & (core_addr == ADDR_COUNT_PAIR);
      class_clear[2] <= write & (core_addr == ADDR_COUNT_CLUSTER);
      class_clear[3] <= write & (core_addr == ADDR_COUNT_BLOCK);
      class_clear[4] <= write & (core_addr == ADDR_COUNT_LINE);
      class_clear[5] <= write & (core_addr == ADDR_COUNT_EOT);
      latency_clear  <= write & (core_addr == ADDR_LATENCY_MAX);
    end
  end

  // READ MUX
  logic [31:0] read_data;
  logic [31:0] map_data;

  always_comb begin
    map_data = '0;
    for (int k = 0; k < MAP_BITS; k++) begin
      if (map_hit & (map_index == 6'(k))) begin
        map_data[5:0]  = cfg_map_sel[k];
        map_data[13:8] = cfg_map_xsel[k];
        map_data[16]   = cfg_map_xen[k];
        map_data[24]   = cfg_map_inv[k];
      end
    end
  end

  always_comb begin
    case (core_addr)
      ADDR_ID            : read_data = {ID_CODE, 8'(LANES)};
      ADDR_CTRL          : read_data = {30'd0, cfg_start, cfg_enable};
      ADDR_STATUS        : read_data = {28'd0, status_clearing, status_scanning, cfg_error, status_busy};
      ADDR_TILE          : read_data = {14'd0, cfg_tile};
      ADDR_LINE_ROW      : read_data = {16'd0, cfg_line_row};
      ADDR_LINE_COL      : read_data = {16'd0, cfg_line_col};
      ADDR_MASK_THRESH   : read_data = {19'd0, cfg_cluster, 1'b0, cfg_block};
      ADDR_DROP_COUNT    : read_data = drop_count;
      ADDR_COUNT_SINGLE  : read_data = class_count[0];
      ADDR_COUNT_PAIR    : read_data = class_count[1];
      ADDR_COUNT_CLUSTER : read_data = class_count[2];
      ADDR_COUNT_BLOCK   : read_data = class_count[3];
      ADDR_COUNT_LINE    : read_data = class_count[4];
      ADDR_COUNT_EOT     : read_data = class_count[5];
      ADDR_SCAN_CYCLES   : read_data = {16'd0, scan_cycles};
      ADDR_LATENCY_MAX   : read_data = {24'd0, latency_max};
      default            : read_data = map_data;
    endcase
  end

  // Read data loads only when an access is performed. After a reset it reloads no earlier than the
  // twelfth edge after the release, when the window's acknowledge has loaded it. Writes return zero.
  logic clk_read;

  // Covers every load: the register loads on an access alone.
  fbc_clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (access),
    .test_en   (scan_en),
    .clk_gated (clk_read)
  );

  always_ff @(posedge clk_read) begin
    if (access) begin
      core_rdata <= core_we ? '0 : read_data;
    end
  end

endmodule
