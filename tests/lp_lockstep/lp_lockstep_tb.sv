module lp_lockstep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_TILE        = 16'h0010;
  localparam logic [15:0] ADDR_LINE_ROW    = 16'h0014;
  localparam logic [15:0] ADDR_LINE_COL    = 16'h0018;
  localparam logic [15:0] ADDR_MASK_THRESH = 16'h001C;
  localparam logic [15:0] ADDR_MAP         = 16'h0100;
  localparam int          MAP_BITS         = 36;

  localparam logic [15:0] READABLE [16] = '{16'h0000, 16'h0004, 16'h0008, 16'h0010, 16'h0014, 16'h0018,
                                           16'h001C, 16'h0040, 16'h0044, 16'h0048, 16'h004C, 16'h0050,
                                           16'h0054, 16'h0058, 16'h0060, 16'h0064};

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fail_valid = 1'b0;
  logic [1:0]  fail_lane_valid = '0;
  logic [31:0] fail_addr0 = '0;
  logic [31:0] fail_addr1 = '0;
  logic [3:0]  fail_dq0 = '0;
  logic [3:0]  fail_dq1 = '0;
  logic        fail_eoc = 1'b0;
  logic        rec_ready = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [16:0] scan_in = '0;

  // Outputs of release 2.0 (lowpower) and release 1.2 (reference)
  wire         lowpower_fail_ready, reference_fail_ready;
  wire         lowpower_rec_valid, reference_rec_valid;
  wire  [63:0] lowpower_rec_data, reference_rec_data;
  wire         lowpower_reg_ack, reference_reg_ack;
  wire  [31:0] lowpower_reg_rdata, reference_reg_rdata;
  wire  [16:0] lowpower_scan_out, reference_scan_out;

  fbc_top dut (
    .clk (clk), .rst_n (rst_n),
    .fail_valid (fail_valid), .fail_lane_valid (fail_lane_valid), .fail_addr0 (fail_addr0),
    .fail_addr1 (fail_addr1), .fail_dq0 (fail_dq0), .fail_dq1 (fail_dq1), .fail_eoc (fail_eoc),
    .fail_ready (lowpower_fail_ready),
    .rec_valid (lowpower_rec_valid), .rec_data (lowpower_rec_data), .rec_ready (rec_ready),
    .reg_clk (reg_clk), .reg_rst_n (reg_rst_n), .reg_req (reg_req), .reg_we (reg_we),
    .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (lowpower_reg_ack), .reg_rdata (lowpower_reg_rdata),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (scan_in), .scan_out (lowpower_scan_out)
  );

  reference_fbc_top golden (
    .clk (clk), .rst_n (rst_n),
    .fail_valid (fail_valid), .fail_lane_valid (fail_lane_valid), .fail_addr0 (fail_addr0),
    .fail_addr1 (fail_addr1), .fail_dq0 (fail_dq0), .fail_dq1 (fail_dq1), .fail_eoc (fail_eoc),
    .fail_ready (reference_fail_ready),
    .rec_valid (reference_rec_valid), .rec_data (reference_rec_data), .rec_ready (rec_ready),
    .reg_clk (reg_clk), .reg_rst_n (reg_rst_n), .reg_req (reg_req), .reg_we (reg_we),
    .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reference_reg_ack), .reg_rdata (reference_reg_rdata),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (scan_in), .scan_out (reference_scan_out)
  );

  // CLOCKS
  real period_ns = 7.843;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The offset lets the two clocks drift through every phase
  initial begin
    #3.3;
    forever #10.0 reg_clk = ~reg_clk;
  end

  // COMPARISON
  // Outputs are sampled on every rising edge of their own clock, where they hold the value of
  // the cycle that ends there. Unknowns count: a bit that is x in one release only differs.
  longint unsigned clk_cycles = 0;
  longint unsigned reg_cycles = 0;
  longint unsigned differences = 0;
  int shown = 0;
  int show_limit = 20;
  string scenario = "start";
  string first_difference = "";

  function automatic void differ(string port, logic [63:0] value_lowpower, logic [63:0] value_reference,
                                 string clock, longint unsigned count);
    differences++;
    if (first_difference == "")
      first_difference = $sformatf("%s at %0.1f ns (%s cycle %0d, %s)", port, $realtime, clock, count, scenario);
    if (shown < show_limit) begin
      shown++;
      $display("lockstep: DIFFERENCE %s at %0.1f ns, %s cycle %0d, scenario %s: 2.0 %h, 1.2 %h", port, $realtime,
               clock, count, scenario, value_lowpower, value_reference);
    end
  endfunction

  always @(posedge clk) begin
    clk_cycles++;
    if (lowpower_fail_ready !== reference_fail_ready)
      differ("fail_ready", 64'(lowpower_fail_ready), 64'(reference_fail_ready), "clk", clk_cycles);
    if (lowpower_rec_valid !== reference_rec_valid)
      differ("rec_valid", 64'(lowpower_rec_valid), 64'(reference_rec_valid), "clk", clk_cycles);
    if (lowpower_rec_data !== reference_rec_data)
      differ("rec_data", lowpower_rec_data, reference_rec_data, "clk", clk_cycles);
    if (lowpower_scan_out !== reference_scan_out)
      differ("scan_out", 64'(lowpower_scan_out), 64'(reference_scan_out), "clk", clk_cycles);
  end

  always @(posedge reg_clk) begin
    reg_cycles++;
    if (lowpower_reg_ack !== reference_reg_ack)
      differ("reg_ack", 64'(lowpower_reg_ack), 64'(reference_reg_ack), "reg_clk", reg_cycles);
    if (lowpower_reg_rdata !== reference_reg_rdata)
      differ("reg_rdata", 64'(lowpower_reg_rdata), 64'(reference_reg_rdata), "reg_clk", reg_cycles);
  end

  // Unknowns on 2.0's outputs once the reset has acted are reported on their own as well
  longint unsigned unknowns = 0;

  always @(posedge clk) begin
    if (rst_n && clk_cycles > 8 && $isunknown({lowpower_fail_ready, lowpower_rec_valid, lowpower_rec_data})) begin
      unknowns++;
      if (unknowns <= 5)
        $display("lockstep: UNKNOWN on 2.0's clk outputs at %0.1f ns: fail_ready %b rec_valid %b rec_data %h",
                 $realtime, lowpower_fail_ready, lowpower_rec_valid, lowpower_rec_data);
    end
  end

  // Stimulus problems end the run as a failure, since the comparison is then incomplete
  int bench_errors = 0;

  function automatic void bench_error(string text);
    bench_errors++;
    $display("lockstep: BENCH ERROR at %0.1f ns, scenario %s: %s", $realtime, scenario, text);
  endfunction

  logic valid_before = 1'b0;

  // ACTIVITY OF THE FINDINGS
  // Counted in 2.0 only, to show that each directed tile reaches the case that it is written for.
  longint unsigned count_loads_shift = 0;       // window fail counts loaded with fails present
  longint unsigned count_held_changed = 0;      // held while the bank registers show another count
  longint unsigned ready_low_presented = 0;     // rec_ready low on the edge after a presentation
  longint unsigned shifts_by_occupancy [5];     // label shifts with rec_ready low, by occupancy
  longint unsigned flag_gate_opened = 0;        // updates at the threshold, which open a flag gate
  longint unsigned edge_reads = 0;              // bitmap reads with the edge port enabled
  longint unsigned edge_enabled_no_read = 0;    // edge port enabled in a cycle without a read
  longint unsigned reads_no_edge = 0;           // reads of passes 1 to 7 without the edge port
  longint unsigned edge_reads_late = 0;         // reads after the edge port was enabled without one
  longint unsigned fills_ready_low = 0;         // labels loaded and tagged with rec_ready low
  bit edge_waited = 1'b0;

  always @(posedge dut.u_window.clk_scan) begin
    if (rst_n && dut.u_window.window_shift && dut.u_window.row_fails_d != '0)
      count_loads_shift++;
    if (rst_n && !dut.u_window.window_shift && dut.u_window.row_fails_d != dut.u_window.next_row_fails)
      count_held_changed++;
  end

  always @(posedge clk) begin
    if (rst_n && lowpower_rec_valid === 1'b1 && rec_ready === 1'b0 && valid_before === 1'b1)
      ready_low_presented++;
    if (rst_n && dut.u_record.advance && dut.u_record.head_done && !rec_ready)
      shifts_by_occupancy[dut.u_record.occupancy > 4 ? 4 : dut.u_record.occupancy]++;
    if (rst_n)
      flag_gate_opened += $countones(dut.u_count.flag_hit);
    if (rst_n && dut.u_scan_ctrl.go_read && dut.u_scan_ctrl.edge_rd_en)
      edge_reads++;
    if (rst_n && !dut.u_scan_ctrl.go_read && dut.u_scan_ctrl.edge_rd_en)
      edge_enabled_no_read++;
    if (rst_n && dut.u_scan_ctrl.go_read && !dut.u_scan_ctrl.edge_rd_en && dut.u_scan_ctrl.rd_pass != 3'd0)
      reads_no_edge++;
    if (rst_n && dut.u_scan_ctrl.go_read && dut.u_scan_ctrl.edge_rd_en && edge_waited)
      edge_reads_late++;
    if (rst_n && dut.u_scan_ctrl.advance)
      edge_waited = dut.u_scan_ctrl.edge_rd_en && !dut.u_scan_ctrl.go_read;
    if (rst_n && dut.u_record.advance && dut.u_record.loading && !rec_ready)
      fills_ready_low++;
  end

  // Edges of the window's row clock while rst_n is low. The window's gates have no reset term,
  // so a simulator that applies a reset held from time zero only on a clock edge resets those
  // registers only if this clock runs during the reset.
  longint unsigned row_clock_in_reset = 0;
  logic row_unknown_at_start;

  always @(posedge dut.u_window.g_rows[0].clk_rows)
    if (!rst_n)
      row_clock_in_reset++;

  initial begin
    #1.0;
    row_unknown_at_start = $isunknown(dut.u_window.g_rows[0].next_row);
  end

  // What the surviving mutants 5 and 105 would need to show at a port: the inputs of the
  // window's row copies changing on a scan clock edge without window_shift, and the end of
  // the scan with the end-of-tile record taken outside the scan state.
  localparam int ROW_INPUT_BITS = $bits(dut.u_window.bank_rd_data) + $bits(dut.u_window.edge_q);
  logic [ROW_INPUT_BITS-1:0] row_inputs_loaded;
  longint unsigned row_inputs_changed_unshifted = 0;
  longint unsigned end_outside_scan = 0;

  // The copies reset to zero, as do the bank and edge output registers
  always @(negedge rst_n)
    row_inputs_loaded = '0;

  always @(posedge dut.u_window.clk_scan) begin
    if (!rst_n)
      row_inputs_loaded = '0;
    else if (dut.u_window.window_shift)
      row_inputs_loaded = {dut.u_window.bank_rd_data, dut.u_window.edge_q};
    else if (rst_n && {dut.u_window.bank_rd_data, dut.u_window.edge_q} !== row_inputs_loaded)
    begin
      row_inputs_changed_unshifted++;
      if (row_inputs_changed_unshifted <= 3)
        $display("lockstep: window row inputs changed without window_shift at %0.1f ns, scenario %s", $realtime, scenario);
    end
  end

  always @(posedge clk)
    if (rst_n && dut.u_scan_ctrl.scan_finished && dut.u_scan_ctrl.eot_taken
        && dut.u_scan_ctrl.state != dut.u_scan_ctrl.SCAN)
      end_outside_scan++;

  function automatic void show_activity();
    $display("lockstep: activity in 2.0: window row inputs changed without window_shift %0d, scan end with the end-of-tile record taken outside the scan state %0d",
             row_inputs_changed_unshifted, end_outside_scan);
    $display("lockstep: activity in 2.0: window row 0 unknown at 1 ns %b, its gated clock edges during the first reset %0d",
             row_unknown_at_start, row_clock_in_reset);
    $display("lockstep: activity in 2.0: window counts loaded with fails %0d, held against another count %0d",
             count_loads_shift, count_held_changed);
    $display("lockstep: activity in 2.0: rec_ready low with a record presented %0d, labels loaded with rec_ready low %0d, label shifts with rec_ready low by occupancy 0-4: %0d %0d %0d %0d %0d",
             ready_low_presented, fills_ready_low, shifts_by_occupancy[0], shifts_by_occupancy[1], shifts_by_occupancy[2],
             shifts_by_occupancy[3], shifts_by_occupancy[4]);
    $display("lockstep: activity in 2.0: flag updates at the threshold %0d, edge reads %0d, edge port enabled without a read %0d, reads after such a cycle %0d, reads of passes 1-7 without it %0d",
             flag_gate_opened, edge_reads, edge_enabled_no_read, edge_reads_late, reads_no_edge);
  endfunction

  // REGISTER PORT HOST
  // One access at a time. The acknowledge is taken from 1.2, so that a difference in 2.0
  // shows in the comparison and cannot stall the stimulus.
  semaphore host = new(1);

  task automatic reg_edge();
    @(posedge reg_clk);
    #1.0;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    host.get(1);
    reg_edge();
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      reg_edge();
      waited++;
    end while (reference_reg_ack !== 1'b1 && waited < 200);
    if (waited >= 200)
      bench_error($sformatf("no acknowledge for 0x%04h", address));
    rdata = reference_reg_rdata;

    // The bus may change once the acknowledge is up
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    do begin
      reg_edge();
      waited++;
    end while (reference_reg_ack !== 1'b0 && waited < 200);
    if (waited >= 200)
      bench_error("reg_ack stuck high");
    host.put(1);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'b0, value);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while ((status & 32'hD) != 0 && polls < 2000);
    if (polls >= 2000)
      bench_error($sformatf("engine not idle, STATUS 0x%08h", status));
  endtask

  task automatic read_all();
    logic [31:0] value;
    foreach (READABLE[i])
      reg_read(READABLE[i], value);
  endtask

  // Reads and writes that leave a tile alone, issued beside it: reads of every register,
  // counter clears, refused configuration writes and writes to unmapped addresses.
  bit side_traffic = 1'b0;
  bit side_writes = 1'b0;

  initial forever begin
    logic [31:0] value;
    int pick;
    wait (side_traffic);
    repeat ($urandom_range(40, 2))
      @(posedge reg_clk);
    if (!side_traffic)
      continue;
    pick = $urandom_range(99);
    if (side_writes && pick < 10)
      reg_write(16'h0040 + 16'(4 * $urandom_range(6)), $urandom);
    else if (side_writes && pick < 15)
      reg_write(16'h0200 + 16'(4 * $urandom_range(60)), $urandom);
    else
      reg_read(READABLE[$urandom_range(15)], value);
  end

  // FAIL BUS
  typedef struct {
    logic [1:0]  lanes;
    logic [31:0] addr0;
    logic [31:0] addr1;
    logic [3:0]  dq0;
    logic [3:0]  dq1;
    logic        eoc;
    int          gap;
  } beat_t;

  beat_t beats[$];
  beat_t current;
  bit presenting = 1'b0;
  longint unsigned beats_taken = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      beats.delete();
      presenting = 1'b0;
    end else if (presenting && fail_valid && reference_fail_ready === 1'b1) begin
      beats_taken++;
      presenting = 1'b0;
    end
    if (!presenting && beats.size() > 0) begin
      if (beats[0].gap > 0)
        beats[0].gap--;
      else begin
        current = beats.pop_front();
        presenting = 1'b1;
      end
    end

    // Inputs change 1 ns after the edge; lanes without a fail carry random values
    #1.0;
    fail_valid = presenting;
    if (presenting) begin
      fail_lane_valid = current.lanes;
      fail_addr0 = current.lanes[0] ? current.addr0 : $urandom;
      fail_dq0 = current.lanes[0] ? current.dq0 : 4'($urandom);
      fail_addr1 = current.lanes[1] ? current.addr1 : $urandom;
      fail_dq1 = current.lanes[1] ? current.dq1 : 4'($urandom);
      fail_eoc = current.eoc;
    end else begin
      fail_lane_valid = 2'($urandom);
      fail_addr0 = $urandom;
      fail_addr1 = $urandom;
      fail_dq0 = 4'($urandom);
      fail_dq1 = 4'($urandom);
      fail_eoc = 1'($urandom);
    end
  end

  // FAIL LISTS
  // The map is the identity while a directed tile runs, so a fail's address is
  // {tile[13:0], row, column} with tile[17:14] on the DQ lines.
  typedef struct {
    logic [17:0] tile;
    int          row;
    int          column;
  } fail_t;

  fail_t fails[$];
  logic [17:0] tile_now = 18'h0;

  function automatic void add_at(logic [17:0] tile, int row, int column);
    fail_t entry;
    if (row < 0 || row > 511 || column < 0 || column > 511)
      return;
    entry.tile = tile;
    entry.row = row;
    entry.column = column;
    fails.push_back(entry);
  endfunction

  function automatic void add(int row, int column);
    add_at(tile_now, row, column);
  endfunction

  function automatic void encode(fail_t entry, output logic [31:0] address, output logic [3:0] dq);
    address = {entry.tile[13:0], 9'(entry.row), 9'(entry.column)};
    dq = entry.tile[17:14];
  endfunction

  function automatic void shuffle_fails();
    fail_t swap;
    int other;
    for (int i = fails.size() - 1; i > 0; i--) begin
      other = $urandom_range(i);
      swap = fails[i];
      fails[i] = fails[other];
      fails[other] = swap;
    end
  endfunction

  // Two fails a beat in list order, a lone fail on a random lane; the last beat ends the capture
  function automatic void send_fails(int gap_max = 0, bit pairs = 1'b1);
    beat_t beat;
    int i = 0;
    while (i < fails.size()) begin
      beat.addr0 = $urandom;
      beat.addr1 = $urandom;
      beat.dq0 = 4'($urandom);
      beat.dq1 = 4'($urandom);
      if (pairs && i + 1 < fails.size()) begin
        encode(fails[i], beat.addr0, beat.dq0);
        encode(fails[i + 1], beat.addr1, beat.dq1);
        beat.lanes = 2'b11;
        i += 2;
      end else if ($urandom_range(1)) begin
        encode(fails[i], beat.addr0, beat.dq0);
        beat.lanes = 2'b01;
        i += 1;
      end else begin
        encode(fails[i], beat.addr1, beat.dq1);
        beat.lanes = 2'b10;
        i += 1;
      end
      beat.gap = (gap_max > 0) ? $urandom_range(gap_max) : 0;
      beat.eoc = 1'b0;
      beats.push_back(beat);
    end
    if (beats.size() == 0 || fails.size() == 0) begin
      beat.lanes = 2'b00;
      beat.gap = 0;
      beats.push_back(beat);
    end
    beats[beats.size() - 1].eoc = 1'b1;
    fails.delete();
  endfunction

  // RECORD PORT
  typedef enum int {READY_HIGH, READY_RANDOM, READY_TOGGLE, READY_LONG_LOW, READY_DROP_ON_PRESENT,
                    READY_BURSTS} ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 50;
  int low_left = 0;
  int high_left = 0;
  longint unsigned records_taken = 0;
  longint unsigned ends_taken = 0;

  always @(posedge clk) begin
    bit presented;
    bit taken;
    taken = rst_n && reference_rec_valid === 1'b1 && rec_ready === 1'b1;
    if (taken) begin
      records_taken++;
      if (reference_rec_data[63:61] == 3'd7)
        ends_taken++;
    end
    valid_before = reference_rec_valid;
    #1.0;

    // A record is presented on this edge if rec_valid rose or stayed high behind a take
    presented = reference_rec_valid === 1'b1 && (valid_before !== 1'b1 || taken);
    case (ready_mode)
      READY_HIGH:   rec_ready = 1'b1;
      READY_RANDOM: rec_ready = ($urandom_range(99) < ready_percent);
      READY_TOGGLE: rec_ready = ~rec_ready;
      READY_LONG_LOW, READY_BURSTS: begin
        if (low_left > 0) begin
          rec_ready = 1'b0;
          low_left--;
        end else if (high_left > 0) begin
          rec_ready = 1'b1;
          high_left--;
        end else if (ready_mode == READY_LONG_LOW) begin
          low_left = $urandom_range(3000, 200);
          high_left = $urandom_range(300, 1);
          rec_ready = 1'b0;
        end else begin
          low_left = $urandom_range(40, 1);
          high_left = $urandom_range(30, 1);
          rec_ready = 1'b0;
        end
      end
      READY_DROP_ON_PRESENT: begin
        if (presented) begin
          low_left = $urandom_range(3) == 0 ? $urandom_range(4, 1) : 0;
          rec_ready = 1'b0;
        end else if (low_left > 0) begin
          rec_ready = 1'b0;
          low_left--;
        end else
          rec_ready = 1'b1;
      end
    endcase
  end

  // RESETS
  // rst_n is pulsed only with the register port quiet: no access in flight and every crossing
  // settled, since 2.0's register port answers a short rst_n during an access differently.
  task automatic core_reset(real width_ns);
    host.get(1);
    repeat (8)
      reg_edge();
    @(posedge clk);
    #(period_ns * $urandom_range(90, 5) / 100.0);
    rst_n = 1'b0;
    beats.delete();
    presenting = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
    repeat (8)
      reg_edge();
    host.put(1);
  endtask

  task automatic port_reset(real width_ns);
    host.get(1);
    repeat (2)
      reg_edge();
    #($urandom_range(180, 5) / 10.0);
    reg_rst_n = 1'b0;
    #(width_ns);
    reg_rst_n = 1'b1;
    repeat (4)
      reg_edge();
    host.put(1);
  endtask

  // CONFIGURATION
  task automatic identity_map();
    for (int k = 0; k < MAP_BITS; k++)
      reg_write(ADDR_MAP + 16'(4 * k), 32'(k));
  endtask

  task automatic configure(logic [17:0] tile, int line_row = 16, int line_col = 16, int block = 12,
                           int cluster = 6);
    wait_idle();
    tile_now = tile;
    reg_write(ADDR_TILE, 32'(tile));
    reg_write(ADDR_LINE_ROW, 32'(line_row));
    reg_write(ADDR_LINE_COL, 32'(line_col));
    reg_write(ADDR_MASK_THRESH, {19'b0, 5'(cluster), 1'b0, 7'(block)});
  endtask

  // TILES
  int tiles_run = 0;

  task automatic wait_end(longint unsigned ends_before, int limit = 400000);
    int waited = 0;
    while (ends_taken == ends_before && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      bench_error("no end-of-tile record");
  endtask

  // Starts the tile, sends the fail list and waits for the end-of-tile record and the clear
  task automatic run_tile(string name, ready_mode_t mode, int gap_max = 0, bit pairs = 1'b1);
    longint unsigned ends_before = ends_taken;
    longint unsigned records_before = records_taken;
    longint unsigned start_cycle = clk_cycles;
    logic [31:0] value;
    scenario = name;
    ready_mode = mode;
    reg_write(ADDR_CTRL, 32'h3);
    send_fails(gap_max, pairs);
    wait_end(ends_before);
    ready_mode = READY_HIGH;
    wait_idle();
    read_all();
    tiles_run++;
    $display("lockstep: tile %s, %0d records, %0d clk cycles", name, records_taken - records_before,
             clk_cycles - start_cycle);
  endtask

  // A tile cut by a core reset after a given number of cycles. The engine needs the map again.
  task automatic run_tile_reset(string name, ready_mode_t mode, int after_cycles, real width_ns);
    scenario = name;
    ready_mode = mode;
    reg_write(ADDR_CTRL, 32'h3);
    send_fails();
    repeat (after_cycles)
      @(posedge clk);
    core_reset(width_ns);
    ready_mode = READY_HIGH;
    wait_idle();
    read_all();
    tiles_run++;
    $display("lockstep: tile %s, core reset after %0d cycles", name, after_cycles);
  endtask

  // RANDOM TILES
  function automatic void random_fails(int count);
    int kind;
    int row;
    int column;
    repeat (count) begin
      kind = $urandom_range(99);
      row = $urandom_range(511);
      column = $urandom_range(511);
      if (kind < 55)
        add(row, column);
      else if (kind < 70) begin
        for (int r = 0; r < 3; r++)
          for (int c = 0; c < 3; c++)
            if ($urandom_range(1))
              add(row + r, column + c);
      end else if (kind < 78) begin
        for (int r = 0; r < 8; r++)
          for (int c = 0; c < 8; c++)
            if ($urandom_range(3) != 0)
              add(row + r, column + c);
      end else if (kind < 84) begin
        for (int c = $urandom_range(40); c < 512; c += $urandom_range(30, 1))
          add(row, c);
      end else if (kind < 88) begin
        for (int r = $urandom_range(40); r < 512; r += $urandom_range(30, 1))
          add(r, column);
      end else if (kind < 95)
        add_at(tile_now ^ 18'(1 << $urandom_range(17)), row, column);
      else begin
        add(row, column);
        add(row, column);
      end
    end
  endfunction

  task automatic random_tile(int index);
    ready_mode_t mode;
    int count;
    mode = ready_mode_t'($urandom_range(5));
    configure(18'($urandom), $urandom_range(3) == 0 ? $urandom_range(30, 1) : 16,
              $urandom_range(3) == 0 ? $urandom_range(30, 1) : 16,
              $urandom_range(3) == 0 ? $urandom_range(70, 1) : 12,
              $urandom_range(3) == 0 ? $urandom_range(27, 1) : 6);
    count = $urandom_range(3) == 0 ? $urandom_range(400, 150) : $urandom_range(60);
    random_fails(count);
    shuffle_fails();
    ready_percent = $urandom_range(90, 10);
    side_traffic = 1'b1;
    side_writes = 1'b1;
    if ($urandom_range(5) == 0) begin
      random_fails($urandom_range(100, 20));
      run_tile_reset($sformatf("random_%0d_reset", index), mode, $urandom_range(6000, 10),
                     $urandom_range(1) ? 2.0 : 60.0);
      identity_map();
    end else
      run_tile($sformatf("random_%0d_%s", index, mode.name()), mode, $urandom_range(2) == 0 ? 3 : 0);
    side_traffic = 1'b0;
    side_writes = 1'b0;
  endtask

  // A permuted map with inverted bits, programmed by the host and undone after the tile
  task automatic scrambled_tile(int index);
    int order [MAP_BITS];
    logic [MAP_BITS-1:0] invert;
    logic [35:0] word;
    logic [35:0] input_word;
    beat_t beat;
    configure(18'($urandom));
    foreach (order[k])
      order[k] = k;
    order.shuffle();
    invert = {$urandom, $urandom};
    for (int k = 0; k < MAP_BITS; k++)
      reg_write(ADDR_MAP + 16'(4 * k), {7'b0, invert[k], 18'b0, 6'(order[k])});
    scenario = $sformatf("scrambled_%0d", index);
    ready_mode = READY_RANDOM;
    reg_write(ADDR_CTRL, 32'h3);
    repeat ($urandom_range(200, 50)) begin
      word = {tile_now, 9'($urandom), 9'($urandom)};
      if ($urandom_range(4) == 0)
        word[35:18] = 18'($urandom);
      for (int k = 0; k < MAP_BITS; k++)
        input_word[order[k]] = word[k] ^ invert[k];
      beat.lanes = 2'b01;
      {beat.dq0, beat.addr0} = input_word;
      beat.addr1 = $urandom;
      beat.dq1 = 4'($urandom);
      beat.gap = $urandom_range(2);
      beat.eoc = 1'b0;
      beats.push_back(beat);
    end
    beats[beats.size() - 1].eoc = 1'b1;
    begin
      longint unsigned ends_before = ends_taken;
      wait_end(ends_before);
    end
    ready_mode = READY_HIGH;
    wait_idle();
    read_all();
    identity_map();
    tiles_run++;
  endtask

  // FINDING 1: WINDOW FAIL COUNTS
  // Every bank row of the chosen groups carries 0 to 8 fails in the pass's labeled columns,
  // edge columns included, so each bank's count register loads a new value while the window
  // shifts and holds while it waits on a stall or on a stopped scan clock.
  task automatic window_counts_tile(string name, ready_mode_t mode, int pass_first, int pass_last, int seed_offset);
    int count;
    int first_column;
    configure(18'h15A5A);
    for (int pass = pass_first; pass <= pass_last; pass++) begin
      first_column = (pass == 0) ? 0 : 64 * pass - 3;
      for (int group = 0; group < 64; group += (group < 8 || group > 56) ? 1 : 5) begin
        for (int bank = 0; bank < 8; bank++) begin
          count = (group * 3 + bank * 5 + pass + seed_offset) % 9;
          for (int i = 0; i < count; i++)
            add(8 * group + bank, first_column + ((i * 9 + bank) % 64));
        end
      end
    end
    shuffle_fails();
    run_tile(name, mode);
  endtask

  // FINDING 2: REC_READY
  task automatic ready_tiles();
    configure(18'h0ABCD);
    random_fails(300);
    shuffle_fails();
    run_tile("ready_toggle", READY_TOGGLE);
    configure(18'h0ABCE);
    random_fails(300);
    shuffle_fails();
    run_tile("ready_long_low", READY_LONG_LOW);
    configure(18'h0ABCF);
    random_fails(300);
    shuffle_fails();
    run_tile("ready_drop_on_present", READY_DROP_ON_PRESENT);
    configure(18'h0ABD0);
    for (int group = 0; group < 64; group++)
      for (int i = 0; i <= group % 6; i++)
        add(8 * group + (i * 3) % 8, 64 * (group % 8) + 5 * i);
    run_tile("ready_drop_on_present_groups", READY_DROP_ON_PRESENT);
  endtask

  // FINDING 3: LABEL BUFFERS
  // Groups of one to five records back to back, so that the buffers shift with zero to three
  // buffers above the head, while rec_ready is low across the shifts.
  task automatic label_tile(string name, ready_mode_t mode, int spacing);
    configure(18'h2C0DE);
    for (int pass = 0; pass < 8; pass += 3)
      for (int group = 0; group < 64; group += spacing)
        for (int i = 0; i <= (group + pass) % 5; i++)
          add(8 * group + (i % 2 ? 4 + i % 4 : i % 4), 64 * pass + 3 + 11 * i);
    run_tile(name, mode);
  endtask

  // One to three fails in each half of every group of three passes, so that every read slot
  // loads a label
  task automatic label_halves_tile(string name, ready_mode_t mode, int most);
    configure(18'h2C0DF);
    for (int pass = 1; pass < 8; pass += 3)
      for (int group = 0; group < 64; group++)
        for (int half = 0; half < 2; half++)
          for (int i = 0; i < 1 + (group + half) % most; i++)
            add(8 * group + 4 * half + i, 64 * pass + 7 * i + 2 * half);
    run_tile(name, mode);
  endtask

  // FINDING 4: LINE FLAGS
  // Eight beats of two fails in one row bring its count to 16, then one more beat follows,
  // so that the flag sets on the update that first opens the flag gate. The same for a column.
  task automatic line_tile(string name, int threshold, int gap, bit column);
    beat_t beat;
    fail_t first;
    fail_t second;
    configure(18'h3F00F, threshold, threshold);
    scenario = name;
    ready_mode = READY_HIGH;
    reg_write(ADDR_CTRL, 32'h3);
    for (int i = 0; i < 9; i++) begin
      first.tile = tile_now;
      second.tile = tile_now;
      if (column) begin
        first.row = 2 * i + 40;
        first.column = 100;
        second.row = 2 * i + 41;
        second.column = 100;
      end else begin
        first.row = 100;
        first.column = 2 * i + 40;
        second.row = 100;
        second.column = 2 * i + 41;
      end
      encode(first, beat.addr0, beat.dq0);
      encode(second, beat.addr1, beat.dq1);
      beat.lanes = 2'b11;
      beat.gap = (i == 8) ? gap : 0;
      beat.eoc = 1'b0;
      beats.push_back(beat);
    end
    add(column ? 300 : 100, column ? 100 : 300);
    add(7, 7);
    send_fails();
    begin
      longint unsigned ends_before = ends_taken;
      wait_end(ends_before);
    end
    wait_idle();
    read_all();
    tiles_run++;
    $display("lockstep: tile %s", name);
  endtask

  // FINDING 5: EDGE BUFFER READS
  // Fails in the first and last rows and columns of the tile, on both sides of every pass
  // boundary and around every group boundary of the first and last groups.
  task automatic edge_tile(string name, ready_mode_t mode, int density);
    configure(18'h00E0E);
    for (int pass = 0; pass < 8; pass++)
      for (int column = 64 * pass - 8; column < 64 * pass + 8; column++)
        for (int row = 0; row < 512; row += (row < 16 || row > 495) ? 1 : 61)
          if ($urandom_range(99) < density)
            add(row, column);
    for (int column = 500; column < 512; column++)
      for (int row = 0; row < 512; row += 37)
        add(row, column);
    for (int column = 0; column < 512; column += 13) begin
      add(0, column);
      add(511, column);
      add(7, column + 1);
      add(8, column + 2);
      add(503, column + 3);
      add(504, column + 4);
    end
    shuffle_fails();
    run_tile(name, mode);
  endtask

  // REGISTER PORT RESET WITH AN ACCESS IN FLIGHT
  // reg_rst_n cuts an access off, and the host issues it again, as the interface asks.
  task automatic port_reset_access(int round);
    logic [31:0] value;
    scenario = $sformatf("port_reset_%0d", round);
    host.get(1);
    reg_edge();
    reg_req = 1'b1;
    reg_we = round % 2;
    reg_addr = (round % 2) ? ADDR_LINE_ROW : READABLE[round % 16];
    reg_wdata = 32'(round + 3);
    repeat (round % 7)
      reg_edge();
    #($urandom_range(180, 5) / 10.0);
    reg_rst_n = 1'b0;
    #($urandom_range(1) ? 3.0 : 45.0);
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    repeat (8)
      reg_edge();
    host.put(1);
    reg_read(ADDR_LINE_ROW, value);
  endtask

  // RUN
  string runs = "random,directed";
  int seed = 1;
  int random_tiles = 12;

  function automatic bit selected(string name);
    string list = {",", runs, ","};
    string key = {",", name, ","};
    for (int i = 0; i + key.len() <= list.len(); i++)
      if (list.substr(i, i + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  // Unknown state after the clear, for the four-state run from reset
  string dump_file = "";

  initial begin
    logic [31:0] value;
    void'($value$plusargs("runs=%s", runs));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tiles=%d", random_tiles));
    void'($value$plusargs("dump=%s", dump_file));
    process::self().srandom(seed);
    $display("lockstep: runs %s, seed %0d", runs, seed);

    // Both resets low from time zero, as the sign-off's bench starts
    scenario = "reset";
    repeat (4)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    #7.0;
    reg_rst_n = 1'b1;
    reg_read(ADDR_ID, value);
    wait_idle();
    read_all();
    if (dump_file != "") begin
      $dumpfile(dump_file);
      $dumpvars(0, lp_lockstep_tb);
      repeat (2)
        @(posedge clk);
      $dumpflush;
      $dumpoff;
    end

    if (selected("window")) begin
      window_counts_tile("window_counts_high", READY_HIGH, 0, 1, 0);
      window_counts_tile("window_counts_bursts", READY_BURSTS, 1, 2, 4);
      window_counts_tile("window_counts_random", READY_RANDOM, 6, 7, 2);
    end
    if (selected("ready"))
      ready_tiles();
    if (selected("label")) begin
      label_tile("label_high", READY_HIGH, 1);
      label_tile("label_bursts", READY_BURSTS, 1);
      label_tile("label_long_low", READY_LONG_LOW, 2);
      label_tile("label_drop_on_present", READY_DROP_ON_PRESENT, 1);
      label_halves_tile("label_halves_toggle", READY_TOGGLE, 1);
      label_halves_tile("label_halves_bursts", READY_BURSTS, 3);
    end
    if (selected("line")) begin
      line_tile("line_row_16", 16, 0, 1'b0);
      line_tile("line_row_16_gap1", 16, 1, 1'b0);
      line_tile("line_row_16_gap3", 16, 3, 1'b0);
      line_tile("line_row_17", 17, 0, 1'b0);
      line_tile("line_row_2", 2, 0, 1'b0);
      line_tile("line_column_16", 16, 0, 1'b1);
      line_tile("line_column_16_gap2", 16, 2, 1'b1);
      line_tile("line_column_3", 3, 0, 1'b1);
    end
    if (selected("edge")) begin
      edge_tile("edge_high", READY_HIGH, 60);
      edge_tile("edge_random", READY_RANDOM, 40);
      edge_tile("edge_bursts", READY_BURSTS, 50);
    end
    if (selected("resets")) begin
      configure(18'h11111);
      random_fails(200);
      run_tile_reset("reset_in_capture", READY_HIGH, 40, 2.0);
      identity_map();
      configure(18'h11112);
      random_fails(200);
      run_tile_reset("reset_in_scan", READY_RANDOM, 900, 1.5);
      identity_map();
      configure(18'h11113);
      random_fails(30);
      run_tile_reset("reset_in_clear", READY_HIGH, 1500, 30.0);
      identity_map();
      for (int round = 0; round < 6; round++)
        port_reset_access(round);
      port_reset(5.0);
    end
    if (selected("random")) begin
      for (int index = 0; index < random_tiles; index++) begin
        if (index % 5 == 4)
          scrambled_tile(index);
        else
          random_tile(index);
      end
    end

    scenario = "end";
    repeat (20)
      @(posedge clk);
    show_activity();
    $display("lockstep: %0d tiles, %0d clk cycles and %0d reg_clk cycles compared, %0d differences, %0d unknown",
             tiles_run, clk_cycles, reg_cycles, differences, unknowns);
    if (differences == 0 && bench_errors == 0 && unknowns == 0)
      $display("LOCKSTEP PASS");
    else begin
      if (first_difference != "")
        $display("lockstep: first difference %s", first_difference);
      $display("LOCKSTEP FAIL");
    end
    $finish;
  end

  // WATCHDOG
  real watchdog_ns = 4.0e7;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("lockstep: watchdog at %0.1f ns, scenario %s", $realtime, scenario);
    $display("LOCKSTEP FAIL");
    $finish;
  end

endmodule
