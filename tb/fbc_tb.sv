module fbc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fbc_model_pkg::*;

  typedef struct {
    logic [17:0] tile;
    int          row;
    int          column;
  } fail_t;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_PATTERN} ready_mode_t;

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
  wire         fail_ready;
  wire         rec_valid;
  wire  [63:0] rec_data;
  logic        rec_ready = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [16:0] scan_out;

  fbc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fail_valid      (fail_valid),
    .fail_lane_valid (fail_lane_valid),
    .fail_addr0      (fail_addr0),
    .fail_addr1      (fail_addr1),
    .fail_dq0        (fail_dq0),
    .fail_dq1        (fail_dq1),
    .fail_eoc        (fail_eoc),
    .fail_ready      (fail_ready),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (rec_ready),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (17'b0),
    .scan_out        (scan_out)
  );

  // CLOCKS
  real period_ns = 7.843;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Offset so that the two clocks drift through every phase.
  initial begin
    #3.3;
    forever #10.0 reg_clk = ~reg_clk;
  end

  // BENCH STATE
  fbc_model model = new();
  string test_name = "workload";
  int errors = 0;
  bit checks_on = 1'b0;
  longint unsigned cycle = 0;
  int lanes = 8;
  int worst_latency = 0;
  int worst_gap = 0;
  real watchdog_ns = 1.5e6;
  bit trace = 1'b0;

  // Reset checks wait one edge, so that a reset landing on an edge does not race the outputs.
  logic rst_before = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_before <= rst_n;
  end

  // Errors are also tallied by their text with the numbers masked, so that a check that
  // fails many times still leaves the others visible in the summary.
  int error_kinds [string];
  string error_first [string];

  function automatic void error(string text);
    string kind = text;
    errors++;
    if (kind.len() > 64)
      kind = kind.substr(0, 63);
    for (int i = 0; i < kind.len(); i++) begin
      if (kind.getc(i) >= "0" && kind.getc(i) <= "9")
        kind.putc(i, "#");
    end
    if (!error_kinds.exists(kind)) begin
      error_kinds[kind] = 0;
      error_first[kind] = $sformatf("%0.1f ns", $realtime);
    end
    error_kinds[kind]++;
    if (error_kinds[kind] <= 5)
      $display("[%0.1f ns, cycle %0d] ERROR %s", $realtime, cycle, text);
  endfunction

  // FAIL BUS DRIVER
  beat_t offer_queue[$];
  beat_t current_beat;
  bit presenting = 1'b0;
  bit offer_hold = 1'b0;
  int pending_ends = 0;                 // eoc beats taken whose end-of-tile record is still due
  longint unsigned end_cycle = 0;       // edge that took the first of them
  longint unsigned take_first [int];
  longint unsigned take_last [int];
  int take_count [int];
  int ready_low [int];
  record_t expected[$];
  beat_t held_beats[$];                 // taken behind an end of capture, captured once CTRL.start is written
  logic ready_before = 1'b0;

  // RECORD SCHEDULE
  // With rec_ready high the stall rule fixes the edge of every bitmap read and of every record's
  // take, counted from the first read of the scan. A read that completes the window of a group
  // with fails waits until that group's first record can be picked within plan_pick_limit edges
  // of it; the records are picked one an edge, rows 0-3 from 5 edges after the read at four lanes
  // and all others from 6, and taken 2 edges after their pick. No port shows the first read, so
  // the first record of the tile, which has nothing ahead of it, anchors the plan.
  //
  // The interface lets a read wait only while a group's first record would otherwise be taken
  // more than 10 edges after it, which is a pick within 8 edges. The stall rule of the
  // specification holds reads to a pick within 6; the engine does not keep that margin, and the
  // listed miss stall_rule plans with 6.
  typedef struct {
    longint take;                       // edge that takes the record, from the first read
    longint read;                       // read that completes the window of its row group
    bit     first;                      // first record of its row group
  } planned_t;

  planned_t plan[$];
  bit plan_armed = 1'b0;                // plan the next tile whose end of capture enters
  bit plan_active = 1'b0;
  int plan_index = 0;
  longint plan_anchor = 0;
  int plan_scan_cycles = 0;
  int plan_latency = 0;
  int measured_latency = 0;             // worst latency at the port against the planned reads
  int plan_pick_limit = 8;

  function automatic void plan_tile(int first);
    int step = 8 / lanes;
    longint read = 0;
    longint last_pick = -1000;
    longint pick;
    int index = first;
    int group;
    int row;
    bit first_record;
    planned_t entry;
    plan.delete();
    plan_latency = 0;
    for (int pass = 0; pass < 8; pass++) begin
      for (int slot = 0; slot <= 64; slot++) begin
        if (pass != 0 || slot != 0)
          read += step;
        if (slot == 0)
          continue;

        // Slot s completes group s-1; slot 64 is the second read of group 63
        group = 64 * pass + slot - 1;
        if (index >= expected.size() - 1 || expected[index].group != group)
          continue;
        if (read < last_pick + 1 - plan_pick_limit)
          read = last_pick + 1 - plan_pick_limit;
        first_record = 1'b1;
        while (index < expected.size() - 1 && expected[index].group == group) begin
          row = int'(expected[index].data[42:34]);
          pick = read + ((lanes == 4 && row % 8 < 4) ? 5 : 6);
          if (pick <= last_pick)
            pick = last_pick + 1;
          last_pick = pick;
          entry.take = pick + 2;
          entry.read = read;
          entry.first = first_record;
          if (first_record && int'(entry.take - read) > plan_latency)
            plan_latency = int'(entry.take - read);
          first_record = 1'b0;
          plan.push_back(entry);
          index++;
        end
      end
    end
    plan_scan_cycles = int'(read) + step;
    plan_index = 0;
    measured_latency = 0;
    plan_active = 1'b1;
  endfunction

  function automatic void plan_record(logic [63:0] data);
    longint latency;
    if (record_class(data) == CLASS_END) begin
      if (plan_index != plan.size())
        error($sformatf("%0d of %0d planned records taken before the end of the tile", plan_index, plan.size()));
      plan_active = 1'b0;
      return;
    end
    if (plan_index >= plan.size()) begin
      error("record beyond the planned tile");
      return;
    end
    if (plan_index == 0)
      plan_anchor = longint'(cycle) - plan[0].take;
    else if (longint'(cycle) != plan_anchor + plan[plan_index].take) begin
      error($sformatf("record %0d of the tile taken on edge %0d of the scan, the stall rule gives %0d", plan_index,
                      longint'(cycle) - plan_anchor, plan[plan_index].take));
    end
    if (plan[plan_index].first) begin
      latency = longint'(cycle) - plan_anchor - plan[plan_index].read;
      if (latency > measured_latency)
        measured_latency = int'(latency);
    end
    plan_index++;
  endfunction

  function automatic void enter_capture(beat_t beat);
    int first;
    model.capture_beat(beat);
    if (beat.eoc) begin
      first = expected.size();
      model.scan(expected);
      if (plan_armed) begin
        plan_armed = 1'b0;
        plan_tile(first);
      end
    end
  endfunction

  // The model sets enable and start when their write is issued and clears them when it is
  // acknowledged, so a bit that the model holds clear is clear in the engine too.
  function automatic void beat_taken(beat_t beat);
    bit behind_end = pending_ends == 1 && cycle == end_cycle + 1;
    if (pending_ends > 1 || (pending_ends == 1 && cycle != end_cycle + 1))
      error($sformatf("beat (tag %0d) taken %0d cycles after an end-of-capture beat whose tile is not done",
                      beat.tag, cycle - end_cycle));
    if (!behind_end && !(model.enable && model.start))
      error($sformatf("beat (tag %0d) taken while CTRL.enable %0d, CTRL.start %0d", beat.tag, model.enable,
                      model.start));
    if (beat.eoc) begin
      if (pending_ends == 0)
        end_cycle = cycle;
      pending_ends++;
    end
    if (!take_count.exists(beat.tag)) begin
      take_first[beat.tag] = cycle;
      take_count[beat.tag] = 0;
    end
    take_last[beat.tag] = cycle;
    take_count[beat.tag]++;
    if (trace)
      $display("cycle %0d beat tag %0d lanes %b eoc %b", cycle, beat.tag, beat.lanes, beat.eoc);
    if (beat.eoc)
      model.start = 1'b0;
    if (behind_end)
      held_beats.push_back(beat);
    else
      enter_capture(beat);
  endfunction

  always @(posedge clk) begin
    if (checks_on && !rst_n && !rst_before && fail_ready !== 1'b0)
      error("fail_ready not low during the core reset");
    if (checks_on && rst_n && $isunknown(fail_ready))
      error("fail_ready unknown");
    if (checks_on && rst_n && fail_ready === 1'b1 && ready_before !== 1'b1 && !(model.enable && model.start))
      error($sformatf("fail_ready rose while CTRL.enable %0d, CTRL.start %0d", model.enable, model.start));
    ready_before = rst_n ? fail_ready : 1'b0;
    if (presenting && rst_n && fail_ready === 1'b1) begin
      beat_taken(current_beat);
      presenting = 1'b0;
    end
    else if (presenting && rst_n) begin
      if (ready_low.exists(current_beat.tag))
        ready_low[current_beat.tag]++;
      else
        ready_low[current_beat.tag] = 1;
    end

    if (!presenting && !offer_hold && offer_queue.size() > 0) begin
      if (offer_queue[0].gap > 0)
        offer_queue[0].gap--;
      else begin
        current_beat = offer_queue.pop_front();
        presenting = 1'b1;
      end
    end

    // Inputs change 1 ns after the edge that sampled them, so that no clock tree or
    // simulator can order them against that edge. Lanes without a fail carry random
    // addresses, which the engine must ignore.
    #1.0;
    fail_valid = presenting;
    if (presenting) begin
      fail_lane_valid = current_beat.lanes;
      fail_addr0 = current_beat.lanes[0] ? current_beat.addr0 : $urandom;
      fail_dq0 = current_beat.lanes[0] ? current_beat.dq0 : 4'($urandom);
      fail_addr1 = current_beat.lanes[1] ? current_beat.addr1 : $urandom;
      fail_dq1 = current_beat.lanes[1] ? current_beat.dq1 : 4'($urandom);
      fail_eoc = current_beat.eoc;
    end
    else begin
      fail_lane_valid = 2'($urandom);
      fail_addr0 = $urandom;
      fail_addr1 = $urandom;
      fail_dq0 = 4'($urandom);
      fail_dq1 = 4'($urandom);
      fail_eoc = 1'($urandom);
    end
  end

  // RECORD MONITOR
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 50;
  bit [31:0] ready_pattern = 32'b11011;
  int pattern_length = 5;
  int pattern_index = 0;
  int tiles_done = 0;
  int records_taken = 0;
  bit holding = 1'b0;
  logic [63:0] held_data;
  longint unsigned last_record_cycle = 0;
  int last_group = -2;
  bit ready_run = 1'b0;
  int ready_low_cycles = 0;

  always @(posedge clk) begin
    #1.0;
    case (ready_mode)
      READY_HIGH:    rec_ready = 1'b1;
      READY_LOW:     rec_ready = 1'b0;
      READY_RANDOM:  rec_ready = ($urandom_range(99) < ready_percent);
      READY_PATTERN: begin
        rec_ready = ready_pattern[pattern_index];
        pattern_index = (pattern_index + 1) % pattern_length;
      end
    endcase
  end

  // The clear follows every end-of-tile record, so no record can be offered for 512 edges after one
  // is taken; a second end-of-tile record on the next edge would also start a second clear.
  bit end_seen = 1'b0;
  longint unsigned end_taken = 0;

  always @(posedge clk) begin
    if (checks_on && rst_n && end_seen && cycle > end_taken && cycle <= end_taken + 512 && rec_valid === 1'b1)
      error($sformatf("record offered %0d edges after an end-of-tile record was taken", cycle - end_taken));
  end

  always @(negedge rst_n)
    end_seen = 1'b0;

  function automatic void record_taken(logic [63:0] data);
    record_t entry;
    records_taken++;
    if (expected.size() == 0) begin
      error($sformatf("unexpected record %s", record_text(data)));
      return;
    end
    entry = expected.pop_front();
    if (trace)
      $display("cycle %0d record %s", cycle, record_text(data));
    if (data !== entry.data)
      error($sformatf("record %0d: got %s, expected %s", records_taken, record_text(data), record_text(entry.data)));
    if (entry.group >= 0 && entry.group == last_group && ready_run && int'(cycle - last_record_cycle) > worst_gap)
      worst_gap = int'(cycle - last_record_cycle);
    last_group = entry.group;
    last_record_cycle = cycle;
    ready_run = 1'b1;
    model.count_record(data);
    if (plan_active)
      plan_record(data);
    if (record_class(entry.data) == CLASS_END) begin
      end_seen = 1'b1;
      end_taken = cycle;
      tiles_done++;
      if (pending_ends > 0)
        pending_ends--;
    end
  endfunction

  // A core reset pulse can fall between two edges, so the held record is forgotten on the fall too.
  always @(negedge rst_n) begin
    holding = 1'b0;
    last_group = -2;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (checks_on && !rst_before && rec_valid !== 1'b0)
        error("rec_valid not low during the core reset");
      holding = 1'b0;
      last_group = -2;
    end
    else if (checks_on) begin
      if ($isunknown(rec_valid) || (rec_valid && $isunknown(rec_data)))
        error("record port unknown");
      if (holding && (rec_valid !== 1'b1 || rec_data !== held_data))
        error($sformatf("record changed while rec_ready was low: %s became %s",
                        record_text(held_data), record_text(rec_data)));
      holding = rec_valid && !rec_ready;
      held_data = rec_data;
      if (!rec_ready) begin
        ready_run = 1'b0;
        ready_low_cycles++;
      end
      if (rec_valid && rec_ready)
        record_taken(rec_data);
    end
  end

  // WATCHDOG
  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime + 1.0);
    error($sformatf("watchdog expired in run %s: %0d beats offered, %0d records taken, %0d expected%s", test_name,
                    offer_queue.size(), records_taken, expected.size(),
                    expected.size() != 0 ? {", next ", record_text(expected[0].data)} : ""));
    foreach (error_kinds[kind])
      $display("  %0d from %s: %s", error_kinds[kind], error_first[kind], kind);
    $display("BENCH FAIL");
    $finish;
  end

  // REGISTER PORT MONITOR
  // The host samples and drives 1 ns after each reg_clk edge, so that no simulator
  // can order a request change against the edge that samples it.
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  realtime reg_edge_time = 0.0;

  // Core reset as seen from reg_clk: edges after rst_n fell and after it rose. An edge that
  // the change meets counts as edge 0.
  realtime rst_fall_time = -1.0;
  realtime rst_rise_time = -1.0;
  int edges_after_fall = 1000;
  int edges_after_rise = 1000;
  bit rise_meets = 1'b0;
  bit port_reset_seen = 1'b0;            // reg_rst_n low at some time since the last edge

  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    edges_after_fall = 0;
  end

  always @(posedge rst_n) begin
    rst_rise_time = $realtime;
    edges_after_rise = 0;
    rise_meets = reg_edge_time == $realtime;
  end

  always @(negedge reg_rst_n)
    port_reset_seen = 1'b1;

  // reg_ack and reg_rdata leave reg_clk flops that only reg_rst_n clears, so any change
  // away from a rising reg_clk edge is an error while reg_rst_n is high.
  always @(reg_ack or reg_rdata) begin
    if (checks_on && reg_rst_n && $realtime != reg_edge_time)
      error($sformatf("reg_ack %b, reg_rdata 0x%08h changed %0.3f ns after a reg_clk edge", reg_ack, reg_rdata,
                      $realtime - reg_edge_time));
  end

  always @(posedge reg_clk) begin
    logic req_at_edge;
    logic rst_at_edge;
    bit port_reset;
    int after_fall;
    int after_rise;
    bit meets_rise;
    reg_edge_time = $realtime;
    if ($realtime != rst_fall_time)
      edges_after_fall++;
    if ($realtime == rst_rise_time)
      rise_meets = 1'b1;
    else
      edges_after_rise++;
    req_at_edge = reg_req;
    rst_at_edge = rst_n;
    after_fall = edges_after_fall;
    after_rise = edges_after_rise;
    meets_rise = rise_meets;
    port_reset = port_reset_seen || !reg_rst_n;
    port_reset_seen = 1'b0;
    #1.0;
    port_reset = port_reset || !reg_rst_n;
    if (checks_on) begin
      if (!reg_rst_n && reg_ack !== 1'b0)
        error("reg_ack high during the register port reset");
      if (reg_ack === 1'b1 && !ack_before && !req_before)
        error("reg_ack rose without a request");
      if (rst_n && reg_rst_n && $isunknown(reg_ack))
        error("reg_ack unknown");

      // A rise in or just after a core reset is a stale acknowledge, seen only on the first
      // two edges after rst_n falls, and none while the synchronized reset is still held.
      if (!port_reset && reg_ack === 1'b1 && ack_before !== 1'b1 &&
          (rst_at_edge !== 1'b1 || after_rise <= 2 - meets_rise) && after_fall > 2)
        error($sformatf("reg_ack rose on edge %0d after rst_n fell and %0d after it rose", after_fall, after_rise));

      // Once high, the acknowledge falls on the first edge that sees the request low
      if (!port_reset && ack_before === 1'b1 && req_at_edge === 1'b0 && reg_ack !== 1'b0)
        error("reg_ack still high after an edge with reg_req low");
      if (!port_reset && ack_before === 1'b1 && req_at_edge === 1'b1 && reg_ack !== 1'b1)
        error("reg_ack fell while reg_req was held");
    end
    if (trace && (reg_ack !== ack_before || reg_req !== req_before))
      $display("%0.1f ns reg_clk edge: req %b ack %b we %b addr %04h wdata %08h rdata %08h rst_n %b reg_rst_n %b",
               $realtime - 1.0, reg_req, reg_ack, reg_we, reg_addr, reg_wdata, reg_rdata, rst_n, reg_rst_n);
    ack_before = reg_ack;
    req_before = reg_req;
  end

  // REGISTER ACCESS
  localparam logic [15:0] ADDRESSES_COUNTERS [7] = '{ADDR_DROP_COUNT, ADDR_COUNT_SINGLE, ADDR_COUNT_PAIR,
                                                     ADDR_COUNT_CLUSTER, ADDR_COUNT_BLOCK, ADDR_COUNT_LINE,
                                                     ADDR_COUNT_EOT};
  int reg_gap = 0;                      // reg_clk cycles between an acknowledge falling and the next request
  int reg_hold = 0;                     // reg_clk cycles that reg_req stays high after the acknowledge
  bit reg_busy = 1'b0;

  task automatic reg_edge();
    @(posedge reg_clk);
    #1.0;
  endtask

  // Steps off a reg_clk edge before the host drives the port.
  task automatic reg_settle();
    if ($realtime - reg_edge_time < 0.5)
      #1.0;
  endtask

  task automatic reg_drive(input bit request, input bit write, input logic [15:0] address, input logic [31:0] data);
    reg_req = request;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  // One process drives the port for every caller, which keeps the code of an access out of
  // each place that calls it.
  bit host_request = 1'b0;
  bit host_write;
  logic [15:0] host_address;
  logic [31:0] host_data;
  logic [31:0] host_rdata;

  // A register port reset cuts the request off; it is issued again in the first cycle after the release.
  initial forever begin
    int waited;
    bit done;
    logic [31:0] rdata;
    logic write;
    logic [15:0] address;
    logic [31:0] data;
    wait (host_request);
    write = host_write;
    address = host_address;
    data = host_data;
    done = 1'b0;
    repeat (reg_gap)
      reg_edge();
    reg_settle();
    while (!done) begin
      while (!reg_rst_n)
        reg_edge();
      reg_drive(1'b1, write, address, data);
      waited = 0;
      do begin
        reg_edge();
        waited++;
      end while (reg_ack !== 1'b1 && reg_rst_n && waited < 5000);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        continue;
      end
      if (waited >= 5000)
        error($sformatf("no acknowledge for %s of 0x%04h", write ? "write" : "read", address));
      rdata = reg_rdata;
      if (write && rdata !== 32'b0)
        error($sformatf("reg_rdata 0x%08h for a write", rdata));

      // Bus changed once the acknowledge is up, as the handshake allows
      if (reg_hold > 0) begin
        reg_drive(1'b1, 1'($urandom), 16'($urandom), $urandom);
        repeat (reg_hold) begin
          reg_edge();
          if (reg_ack !== 1'b1 || reg_rdata !== rdata)
            error($sformatf("reg_ack %b, reg_rdata 0x%08h while reg_req is held after the acknowledge of 0x%04h",
                            reg_ack, reg_rdata, address));
        end
      end
      reg_drive(1'b0, 1'($urandom), 16'($urandom), $urandom);
      waited = 0;
      do begin
        reg_edge();
        waited++;
      end while (reg_ack !== 1'b0 && reg_rst_n && waited < 5000);
      if (waited >= 5000)
        error("reg_ack stuck high");
      done = 1'b1;
    end
    host_rdata = rdata;
    host_request = 1'b0;
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    while (reg_busy)
      reg_edge();
    reg_busy = 1'b1;
    host_write = write;
    host_address = address;
    host_data = data;
    host_request = 1'b1;
    wait (!host_request);
    rdata = host_rdata;
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'b0, value);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic check_register(input logic [15:0] address);
    logic [31:0] value;
    logic [31:0] want;
    bit exact;
    reg_read(address, value);
    want = model.read_value(address, lanes, exact);
    if (exact && value !== want)
      error($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", address, value, want));
  endtask

  function automatic void mapped_addresses(ref logic [15:0] list[$]);
    list = {ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_TILE, ADDR_LINE_ROW, ADDR_LINE_COL, ADDR_MASK_THRESH,
            ADDR_DROP_COUNT, ADDR_COUNT_SINGLE, ADDR_COUNT_PAIR, ADDR_COUNT_CLUSTER, ADDR_COUNT_BLOCK,
            ADDR_COUNT_LINE, ADDR_COUNT_EOT, ADDR_SCAN_CYCLES, ADDR_LATENCY_MAX};
    for (int k = 0; k < MAP_BITS; k++)
      list.push_back(ADDR_MAP + 16'(4 * k));
  endfunction

  task automatic check_all_registers();
    logic [15:0] list[$];
    mapped_addresses(list);
    foreach (list[i])
      check_register(list[i]);
  endtask

  task automatic check_counters();
    foreach (ADDRESSES_COUNTERS[i])
      check_register(ADDRESSES_COUNTERS[i]);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[31:4] != 0)
      error($sformatf("STATUS 0x%08h has bits above 3", status));
    if ((status[2] || status[3]) && !status[0])
      error($sformatf("STATUS 0x%08h scanning or clearing without busy", status));
  endtask

  // Waits until the engine is idle: no tile, no scan, no clear.
  task automatic wait_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_status(status);
      polls++;
    end while ((status & (STATUS_BUSY | STATUS_SCANNING | STATUS_CLEARING)) != 0 && polls < 400);
    if (polls >= 400)
      error($sformatf("engine not idle, STATUS 0x%08h", status));
  endtask

  task automatic config_write(input logic [15:0] address, input logic [31:0] value);
    wait_idle();
    reg_write(address, value);
    model.config_write(address, value);
    check_register(address);
  endtask

  task automatic counter_clear(input logic [15:0] address);
    reg_write(address, $urandom);
    model.counter_clear(address);
  endtask

  // Bits that a write sets are set in the model before it is issued, and bits that it clears
  // once it is acknowledged. Held beats enter capture in the model when start is written.
  task automatic write_ctrl(input bit enable, input bit start);
    if (enable)
      model.enable = 1'b1;
    if (start) begin
      model.start = 1'b1;
      while (held_beats.size() > 0)
        enter_capture(held_beats.pop_front());
    end
    reg_write(ADDR_CTRL, {30'b0, start, enable});
    model.enable = enable;
    if (!start)
      model.start = 1'b0;
  endtask

  task automatic enable_engine(input bit value);
    write_ctrl(value, model.start);
  endtask

  // Every tile is started by the host; start is cleared again by the tile's end-of-capture beat.
  task automatic start_tile();
    write_ctrl(1'b1, 1'b1);
  endtask

  task automatic read_latency();
    logic [31:0] value;
    reg_read(ADDR_LATENCY_MAX, value);
    if (value[31:8] != 0)
      error($sformatf("LATENCY_MAX 0x%08h has bits above 7", value));
    if (value[7:0] > 10 && int'(value[7:0]) > worst_latency)
      error($sformatf("LATENCY_MAX %0d above 10 cycles", value[7:0]));
    if (int'(value[7:0]) > worst_latency)
      worst_latency = int'(value[7:0]);
  endtask

  // FAIL LISTS
  fail_t fails[$];

  function automatic void add(int row, int column);
    fail_t entry;
    entry.tile = model.tile;
    entry.row = row;
    entry.column = column;
    fails.push_back(entry);
  endfunction

  // Bit 17 stays, since the scrambled map of the regs run holds that tile bit constant.
  function automatic void add_other_tile(int row, int column);
    fail_t entry;
    entry.tile = model.tile ^ 18'(1 << $urandom_range(16));
    entry.row = row;
    entry.column = column;
    fails.push_back(entry);
  endfunction

  function automatic void add_area(int row, int column, int height, int width, int percent);
    for (int r = row; r < row + height; r++) begin
      for (int c = column; c < column + width; c++) begin
        if (r >= 0 && r < SIZE && c >= 0 && c < SIZE && $urandom_range(99) < percent)
          add(r, c);
      end
    end
  endfunction

  function automatic void add_random(int count, int row, int column, int height, int width);
    repeat (count)
      add($urandom_range(row + height - 1, row), $urandom_range(column + width - 1, column));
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

  // Addresses come from the model's map, or from the map of another model given as mapping.
  function automatic beat_t make_beat(fail_t first, bit first_valid, fail_t second, bit second_valid,
                                      fbc_model mapping = null);
    beat_t beat;
    if (mapping == null)
      mapping = model;
    beat.lanes = {second_valid, first_valid};
    beat.addr0 = $urandom;
    beat.addr1 = $urandom;
    beat.dq0 = 4'($urandom);
    beat.dq1 = 4'($urandom);
    if (first_valid && !mapping.encode(first.tile, first.row, first.column, beat.addr0, beat.dq0))
      error("no address maps to a fail of the test");
    if (second_valid && !mapping.encode(second.tile, second.row, second.column, beat.addr1, beat.dq1))
      error("no address maps to a fail of the test");
    beat.eoc = 1'b0;
    beat.gap = 0;
    beat.tag = 0;
    return beat;
  endfunction

  function automatic fail_t at(int row, int column);
    return at_tile(row, column, model.tile);
  endfunction

  function automatic fail_t at_tile(int row, int column, logic [17:0] tile);
    fail_t entry;
    entry.tile = tile;
    entry.row = row;
    entry.column = column;
    return entry;
  endfunction

  // Puts the list on the bus two fails a beat; a lone fail goes on a random lane.
  function automatic void send_fails(int tag, bit eoc, int gap_max = 0);
    beat_t beat;
    int i = 0;
    while (i < fails.size()) begin
      if (i + 1 < fails.size())
        beat = make_beat(fails[i], 1'b1, fails[i + 1], 1'b1);
      else if ($urandom_range(1))
        beat = make_beat(fails[i], 1'b1, fails[i], 1'b0);
      else
        beat = make_beat(fails[i], 1'b0, fails[i], 1'b1);
      i += 2;
      beat.tag = tag;
      beat.gap = (gap_max > 0) ? $urandom_range(gap_max) : 0;
      beat.eoc = eoc && i >= fails.size();
      offer_queue.push_back(beat);
    end
    if (eoc && fails.size() == 0) begin
      beat = make_beat(at(0, 0), 1'b0, at(0, 0), 1'b0);
      beat.tag = tag;
      beat.eoc = 1'b1;
      offer_queue.push_back(beat);
    end
    fails.delete();
  endfunction

  function automatic void send_beat(beat_t beat, int tag, int gap = 0, bit eoc = 1'b0);
    beat.tag = tag;
    beat.gap = gap;
    beat.eoc = eoc;
    offer_queue.push_back(beat);
  endfunction

  task automatic clocks(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Waits until every offered beat has been taken and every expected record has left.
  task automatic wait_records(int limit = 400000);
    int waited = 0;
    while ((offer_queue.size() != 0 || presenting || expected.size() != 0 || pending_ends != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit && expected.size() != 0)
      error($sformatf("records still due: %0d beats offered, %0d records expected, next %s", offer_queue.size(),
                      expected.size(), record_text(expected[0].data)));
    else if (waited >= limit)
      error($sformatf("beats still due: %0d offered, %0d ends pending", offer_queue.size(), pending_ends));
  endtask

  task automatic wait_beats(int tag, int count, int limit = 20000);
    int waited = 0;
    while ((!take_count.exists(tag) || take_count[tag] < count) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      error($sformatf("beats of tag %0d not taken", tag));
  endtask

  // Waits until every tile whose end of capture was taken has sent its records.
  task automatic wait_ends(int limit = 400000);
    int waited = 0;
    while ((expected.size() != 0 || pending_ends != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      error($sformatf("tile not finished: %0d records expected, %0d ends pending", expected.size(), pending_ends));
  endtask

  task automatic run_tile(int tag, int gap_max = 0);
    start_tile();
    send_fails(tag, 1'b1, gap_max);
    wait_records();
    wait_idle();
  endtask

  // A tile scanned with rec_ready high and held to its plan. LATENCY_MAX is cleared first, so the
  // engine's own figure must equal the worst latency measured at the port.
  int planned_tiles = 0;
  int port_latency = 0;

  task automatic run_planned_tile(int tag, string name);
    logic [31:0] scan;
    logic [31:0] counter;
    int low_before = ready_low_cycles;
    reg_write(ADDR_LATENCY_MAX, 0);
    plan_armed = 1'b1;
    run_tile(tag);
    if (ready_low_cycles != low_before)
      error($sformatf("rec_ready low for %0d cycles in %s", ready_low_cycles - low_before, name));
    if (plan_armed || plan_active)
      error($sformatf("%s not planned to its end", name));
    reg_read(ADDR_SCAN_CYCLES, scan);
    if (scan !== 32'(plan_scan_cycles))
      error($sformatf("SCAN_CYCLES %0d for %s, the stall rule gives %0d", scan, name, plan_scan_cycles));
    reg_read(ADDR_LATENCY_MAX, counter);
    if (counter !== 32'(measured_latency))
      error($sformatf("LATENCY_MAX %0d for %s, %0d measured at the port", counter, name, measured_latency));
    if (measured_latency > 10)
      error($sformatf("latency %0d measured at the port for %s", measured_latency, name));
    if (int'(counter) > worst_latency)
      worst_latency = int'(counter);
    if (measured_latency > port_latency)
      port_latency = measured_latency;
    planned_tiles++;
    $display("%s: SCAN_CYCLES %0d, rule %0d; latency at the port %0d, planned %0d, LATENCY_MAX %0d", name, scan,
             plan_scan_cycles, measured_latency, plan_latency, counter);
  endtask

  // RESET
  task automatic start_up();
    logic [31:0] value;
    void'($value$plusargs("test=%s", test_name));
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clocks(4);
    checks_on = 1'b1;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    #7.0;
    reg_rst_n = 1'b1;
    reg_read(ADDR_ID, value);
    if (value[31:8] != 24'hFBC001 || !(value[7:0] inside {8'd4, 8'd8}))
      error($sformatf("ID reads 0x%08h", value));
    lanes = int'(value[7:0]);
    read_status(value);
    if ((value & (STATUS_BUSY | STATUS_CLEARING)) != (STATUS_BUSY | STATUS_CLEARING))
      error($sformatf("STATUS 0x%08h right after the core reset, busy and clearing expected", value));
    wait_idle();
  endtask

  function automatic void core_reset_model();
    model.reset();
    expected.delete();
    held_beats.delete();
    pending_ends = 0;
  endfunction

  task automatic core_reset(real low_ns);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    core_reset_model();
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // A core reset pulse shorter than one clk period, starting offset_ns after an edge. It is a
  // whole reset: both outputs fall with it and stay low through the clear, and every register and
  // counter reads its reset value afterwards.
  task automatic short_core_reset(real offset_ns, real width_ns, string name);
    logic [31:0] status;
    logic [31:0] value;
    int edges = 0;
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    core_reset_model();
    #0.1;
    if (rec_valid !== 1'b0 || fail_ready !== 1'b0)
      error($sformatf("rec_valid %b, fail_ready %b after the fall of a %0.1f ns core reset %s", rec_valid, fail_ready,
                      width_ns, name));
    #(width_ns - 0.1);
    rst_n = 1'b1;
    fork
      repeat (512) begin
        @(posedge clk);
        edges++;
        if (rec_valid !== 1'b0 || fail_ready !== 1'b0) begin
          error($sformatf("rec_valid %b, fail_ready %b on edge %0d after a %0.1f ns core reset %s", rec_valid,
                          fail_ready, edges, width_ns, name));
          break;
        end
      end
      begin
        read_status(status);
        if ((status & (STATUS_BUSY | STATUS_CLEARING)) != (STATUS_BUSY | STATUS_CLEARING))
          error($sformatf("STATUS 0x%08h after a %0.1f ns core reset %s, busy and clearing expected", status, width_ns,
                          name));
      end
    join
    check_config_registers();
    check_counters();
    reg_read(ADDR_SCAN_CYCLES, value);
    if (value !== 32'b0)
      error($sformatf("SCAN_CYCLES %0d after a %0.1f ns core reset %s", value, width_ns, name));
    reg_read(ADDR_LATENCY_MAX, value);
    if (value !== 32'b0)
      error($sformatf("LATENCY_MAX %0d after a %0.1f ns core reset %s", value, width_ns, name));
  endtask

  task automatic finish_run();
    wait_records();
    read_latency();
    if (expected.size() != 0)
      error($sformatf("%0d records never sent", expected.size()));
    if (worst_gap > 1)
      error($sformatf("records of one row group %0d cycles apart", worst_gap));
    if (planned_tiles > 0)
      $display("latency at the port %0d over %0d planned tiles", port_latency, planned_tiles);
    $display("FIGURE record_latency %0d", worst_latency);
    $display("FIGURE record_gap %0d", worst_gap);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      foreach (error_kinds[kind])
        $display("  %0d from %s: %s", error_kinds[kind], error_first[kind], kind);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // TILE CONTENTS
  // 256 fails as singles and pairs, at most one labeled group in two holding fails.
  function automatic void throughput_tile();
    int row;
    int column;
    for (int pass = 0; pass < 8; pass++) begin
      for (int half = 0; half < 32; half++) begin
        if (half % 4 == 3)
          continue;
        row = 16 * half + (half + 3 * pass) % 8;
        column = 64 * pass + 8 + (5 * half) % 40;
        add(row, column);
        if (half % 4 == 2)
          add(row, column + 1);
      end
    end
  endfunction

  function automatic void scattered_tile(int blobs, int singles);
    int row;
    int column;
    repeat (blobs) begin
      row = $urandom_range(SIZE - 1);
      column = $urandom_range(SIZE - 1);
      add_area(row - 4, column - 4, $urandom_range(9, 2), $urandom_range(9, 2), $urandom_range(80, 20));
    end
    add_random(singles, 0, 0, SIZE, SIZE);
    shuffle_fails();
  endfunction

  // RUNS
  task automatic test_workload();
    logic [31:0] value;
    beat_t beat;
    int burst = 1024;
    real rate;
    enable_engine(1'b1);

    throughput_tile();
    run_planned_tile(1, "throughput tile");
    reg_read(ADDR_SCAN_CYCLES, value);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE tile_scan_cycles %0d", value[15:0]);
    if (value !== 32'(SCAN_READS / lanes))
      error($sformatf("SCAN_CYCLES %0d for the throughput tile, expected %0d", value, SCAN_READS / lanes));
    reg_read(ADDR_LATENCY_MAX, value);
    if (value !== 32'd8)
      error($sformatf("LATENCY_MAX %0d for the throughput tile, expected 8", value));
    read_latency();

    // Sequential addresses, two a beat, offered back to back.
    start_tile();
    for (int i = 0; i < burst; i += 2) begin
      beat = make_beat(at(100 + i / 512, i % 512), 1'b1, at(100 + (i + 1) / 512, (i + 1) % 512), 1'b1);
      send_beat(beat, 2, 0, i + 2 >= burst);
    end
    wait_beats(2, burst / 2);
    rate = real'(burst) / real'(take_last[2] - take_first[2] + 1);
    $display("FIGURE capture_rate %0.3f", rate);
    wait_records();
    wait_idle();
    read_latency();

    scattered_tile(60, 900);
    run_tile(3);
    scattered_tile(30, 1500);
    run_tile(4);
    read_latency();
    check_counters();
  endtask

  task automatic test_dense();
    enable_engine(1'b1);

    // Defaults: lines, clusters, blocks, duplicates and threshold edges
    for (int i = 0; i < 20; i++)
      add(37, 25 * i + 3);
    for (int i = 0; i < 18; i++)
      add(27 * i + 5, 300);
    for (int i = 0; i < 15; i++)
      add(45, 31 * i + 7);
    for (int i = 0; i < 15; i++)
      add(29 * i + 11, 420);
    repeat (16)
      add(200, 200);
    add_area(60, 100, 3, 3, 100);
    add(80, 150); add(80, 154); add(82, 152); add(84, 150); add(84, 154); add(82, 150);
    for (int r = 120; r < 128; r += 2)
      for (int c = 200; c < 208; c += 2)
        add(r, c);
    add_area(140, 230, 8, 8, 40);
    add_area(250, 60, 6, 6, 60);
    add_area(400, 380, 5, 5, 30);
    shuffle_fails();
    run_tile(1);
    read_latency();

    // Full row words, each just before a single in the next row group
    for (int c = 61; c <= 124; c++)
      add(8 * 10 + 5, c);
    add(8 * 11 + 1, 90);
    for (int c = 256; c < 320; c++)
      add(8 * 30 + 7, c);
    add(8 * 31 + 0, 300);
    for (int c = 0; c < 61; c++)
      add(8 * 40 + 2, c);
    add(8 * 41 + 6, 30);
    add(8 * 41 + 6, 31);
    for (int c = 445; c < 512; c++)
      add(8 * 63 + 3, c);
    add(8 * 62 + 1, 470);
    run_tile(2);
    read_latency();

    // Row groups 62 and 63 of a pass complete their windows with one read, and groups
    // holding 3, 1 and 1 fails are read back to back
    add_area(8 * 62, 10, 3, 3, 100);
    add(8 * 63 + 2, 30);
    add(8 * 62, 200); add(8 * 62 + 3, 210); add(8 * 62 + 6, 220);
    add(8 * 63 + 5, 230);
    add(8 * 20, 130); add(8 * 20 + 3, 140); add(8 * 20 + 6, 150);
    add(8 * 21 + 2, 160);
    add(8 * 22 + 4, 170);
    run_tile(9);
    read_latency();

    // A row group full across the columns of one pass, then one fail in the next group:
    // group 62 before group 63 (R12), and groups elsewhere, most of them in pass 7 with its
    // 67 columns
    full_group_tile(0, 62, 20);
    full_group_tile(3, 62, 21);
    full_group_tile(7, 62, 22);
    full_group_tile(7, 0, 23);
    full_group_tile(7, 30, 24);
    full_group_tile(7, 61, 25);
    full_group_tile(2, 45, 26);

    // Lower thresholds
    config_write(ADDR_LINE_ROW, 5);
    config_write(ADDR_LINE_COL, 3);
    config_write(ADDR_MASK_THRESH, {19'b0, 5'd4, 1'b0, 7'd8});
    for (int i = 0; i < 5; i++)
      add(300, 40 * i + 10);
    for (int i = 0; i < 4; i++)
      add(310, 40 * i + 30);
    for (int i = 0; i < 3; i++)
      add(100 * i + 20, 333);
    for (int i = 0; i < 2; i++)
      add(100 * i + 40, 343);
    scattered_tile(25, 60);
    run_tile(3);
    read_latency();

    // Mask rules at their largest thresholds, lines off
    config_write(ADDR_LINE_ROW, 16'hFFFF);
    config_write(ADDR_LINE_COL, 16'hFFFF);
    config_write(ADDR_MASK_THRESH, {19'b0, 5'd25, 1'b0, 7'd64});
    add_area(16, 16, 8, 8, 100);
    add_area(100, 300, 5, 5, 100);
    add_area(200, 64, 9, 9, 100);
    add_area(300, 450, 8, 8, 90);
    run_tile(4);
    read_latency();

    // Rules switched off, then thresholds of zero
    config_write(ADDR_MASK_THRESH, {19'b0, 5'd31, 1'b0, 7'd127});
    add_area(16, 16, 8, 8, 100);
    add_area(400, 100, 3, 3, 100);
    add(10, 10); add(10, 11);
    run_tile(5);
    config_write(ADDR_MASK_THRESH, {19'b0, 5'd0, 1'b0, 7'd0});
    add(5, 5); add(500, 500); add(250, 251); add(250, 252);
    run_tile(6);
    config_write(ADDR_LINE_ROW, 0);
    add(7, 7); add(7, 9); add(300, 300);
    run_tile(7);
    read_latency();

    // Defaults again on a dense random tile
    config_write(ADDR_LINE_ROW, 16);
    config_write(ADDR_LINE_COL, 16);
    config_write(ADDR_MASK_THRESH, 32'h060C);
    scattered_tile(90, 400);
    run_tile(8);
    read_latency();
    check_counters();
  endtask

  // Every fail of the row group's labeled columns in one pass, and a single fail in the next
  // group. The single's first record must leave within the latency limit of the last read
  // its window needs, with rec_ready high throughout. Both groups have fails in their last
  // four rows, so a measure below 8 means that a group went unmeasured.
  task automatic full_group_tile(int pass, int group, int tag);
    logic [31:0] value;
    int first = (pass == 0) ? 0 : 64 * pass - 3;
    int last = (pass == 7) ? SIZE - 1 : 64 * pass + 60;
    int low_before;
    for (int row = 8 * group; row < 8 * group + 8; row++) begin
      for (int column = first; column <= last; column++)
        add(row, column);
    end
    add(8 * (group + 1) + 4, 64 * pass + 30);
    reg_write(ADDR_LATENCY_MAX, 0);
    low_before = ready_low_cycles;
    run_tile(tag);
    if (ready_low_cycles != low_before)
      error($sformatf("rec_ready low for %0d cycles in the full group tile of pass %0d", ready_low_cycles - low_before,
                      pass));
    reg_read(ADDR_LATENCY_MAX, value);
    if (value > 32'd10 || value < 32'd8)
      error($sformatf("LATENCY_MAX %0d after group %0d full in pass %0d and one fail in group %0d", value, group, pass,
                      group + 1));
    if (int'(value) > worst_latency)
      worst_latency = int'(value);
    $display("group %0d full in pass %0d, one fail in group %0d: LATENCY_MAX %0d", group, pass, group + 1, value);
  endtask

  // Beats offered back to back; a conflict costs one cycle a beat, visible as fail_ready low.
  task automatic conflict_stream(string name, int tag, bit conflict);
    int count = offer_queue.size();
    int span;
    foreach (offer_queue[i])
      offer_queue[i].tag = tag;
    offer_hold = 1'b0;
    wait_beats(tag, count);
    span = int'(take_last[tag] - take_first[tag]);
    if (!conflict && span > count)
      error($sformatf("%s: %0d beats took %0d cycles without conflicts", name, count, span + 1));
    if (conflict && (span + 4 < 2 * (count - 1) || span > 2 * (count - 1) + 2))
      error($sformatf("%s: %0d conflicting beats took %0d cycles", name, count, span + 1));
    if (conflict && (!ready_low.exists(tag) || ready_low[tag] == 0))
      error($sformatf("%s: fail_ready never fell", name));
    clocks(12);
    offer_hold = 1'b1;
  endtask

  // Rows and columns reach the line threshold exactly or stop one short, so that a lost
  // or doubled increment changes a class.
  task automatic test_conflicts();
    int column;
    beat_t beat;
    enable_engine(1'b1);
    offer_hold = 1'b1;
    start_tile();

    // Same word, one write with both bits
    for (int k = 0; k < 8; k++)
      send_beat(make_beat(at(16, 64 * k + 2), 1'b1, at(16, 64 * k + 3), 1'b1), 0);
    for (int k = 0; k < 7; k++)
      send_beat(make_beat(at(18, 64 * k + 4), 1'b1, at(18, 64 * k + 5), 1'b1), 0);
    conflict_stream("same word", 10, 1'b0);

    // Same bank, different word, in one row
    for (int k = 0; k < 8; k++)
      send_beat(make_beat(at(24, 64 * k + 8), 1'b1, at(24, (64 * k + 8 + 65) % 512), 1'b1), 0);
    for (int k = 0; k < 7; k++)
      send_beat(make_beat(at(26, 64 * k + 10), 1'b1, at(26, 64 * k + 10 + 65), 1'b1), 0);
    conflict_stream("same bank", 11, 1'b1);

    // Same row and word, columns of one parity
    for (int k = 0; k < 8; k++)
      send_beat(make_beat(at(32, 64 * k + 14), 1'b1, at(32, 64 * k + 16), 1'b1), 0);
    for (int k = 0; k < 7; k++)
      send_beat(make_beat(at(34, 64 * k + 18), 1'b1, at(34, 64 * k + 20), 1'b1), 0);
    conflict_stream("same row, column parity", 12, 1'b1);

    // Same bit
    for (int k = 0; k < 8; k++)
      send_beat(make_beat(at(40, 64 * k + 26), 1'b1, at(40, 64 * k + 26), 1'b1), 0);
    for (int k = 0; k < 7; k++)
      send_beat(make_beat(at(42, 64 * k + 28), 1'b1, at(42, 64 * k + 28), 1'b1), 0);
    conflict_stream("same bit", 13, 1'b0);

    // Different rows of one parity
    for (int k = 0; k < 16; k++)
      send_beat(make_beat(at(48, 32 * k + 20), 1'b1, at(50, 32 * k + 21), 1'b1), 0);
    for (int k = 0; k < 15; k++)
      send_beat(make_beat(at(56, 32 * k + 22), 1'b1, at(58, 32 * k + 23), 1'b1), 0);
    conflict_stream("row parity", 14, 1'b1);

    // Same column
    for (int k = 0; k < 8; k++)
      send_beat(make_beat(at(100 + 2 * k, 312), 1'b1, at(101 + 2 * k, 312), 1'b1), 0);
    for (int k = 0; k < 7; k++)
      send_beat(make_beat(at(120 + 2 * k, 316), 1'b1, at(121 + 2 * k, 316), 1'b1), 0);
    conflict_stream("same column", 15, 1'b0);

    // Different columns of one parity
    for (int k = 0; k < 16; k++)
      send_beat(make_beat(at(150 + 2 * k, 376), 1'b1, at(151 + 2 * k, 378), 1'b1), 0);
    for (int k = 0; k < 15; k++)
      send_beat(make_beat(at(190 + 2 * k, 380), 1'b1, at(191 + 2 * k, 382), 1'b1), 0);
    conflict_stream("column parity", 16, 1'b1);

    // A dropped fail never conflicts
    for (int k = 0; k < 12; k++) begin
      column = 64 * (k % 7) + 32;
      send_beat(make_beat(at_tile(64, column + 64, model.tile ^ 18'h00100), 1'b1, at(64, column), 1'b1), 0);
    end
    conflict_stream("dropped lane", 17, 1'b0);

    // One more fail on each short row and column, then the end of capture
    send_beat(make_beat(at(18, 492), 1'b1, at(26, 493), 1'b1), 18);
    send_beat(make_beat(at(34, 494), 1'b1, at(42, 495), 1'b1), 18);
    send_beat(make_beat(at(250, 316), 1'b1, at(251, 316), 1'b0), 18, 0, 1'b1);
    offer_hold = 1'b0;
    wait_records();
    wait_idle();
    check_counters();

    // Random beats on a small area, thresholds near the mean count
    config_write(ADDR_LINE_ROW, 31);
    config_write(ADDR_LINE_COL, 31);
    start_tile();
    for (int k = 0; k < 250; k++)
      send_beat(make_beat(at($urandom_range(463, 448), $urandom_range(215, 200)), $urandom_range(7) != 0,
                          at_tile($urandom_range(463, 448), $urandom_range(215, 200),
                                  $urandom_range(9) == 0 ? model.tile ^ 18'h1 : model.tile), 1'b1), 19,
                $urandom_range(3) == 0 ? $urandom_range(2) : 0, k == 249);
    wait_records();
    wait_idle();
    read_latency();
    check_counters();

    // Saturation: 32,768 beats add 2 to one row count each, so the count passes 65,535 and
    // must stop there to reach a row threshold of 65,535. The columns stay below theirs.
    config_write(ADDR_LINE_ROW, 16'hFFFF);
    config_write(ADDR_LINE_COL, 16'hFFFF);
    start_tile();
    beat = make_beat(at(300, 200), 1'b1, at(300, 201), 1'b1);
    for (int k = 0; k < 32768; k++)
      send_beat(beat, 20, 0, k == 32767);
    wait_records();
    wait_idle();
    check_counters();
  endtask

  task automatic test_edges();
    enable_engine(1'b1);

    // Right columns of the first, middle and last rows
    add(0, 508); add(0, 511); add(255, 509); add(255, 510); add(511, 510); add(511, 511);
    add(254, 508); add(0, 0); add(511, 0); add(255, 0);
    run_tile(1);

    // Lines on the outer rows and columns
    for (int i = 0; i < 20; i++)
      add(25 * i + 7, 511);
    for (int i = 0; i < 17; i++)
      add(511, 29 * i + 3);
    for (int i = 0; i < 16; i++)
      add(0, 31 * i + 1);
    for (int i = 0; i < 16; i++)
      add(30 * i + 13, 0);
    run_tile(2);

    // Pass boundaries, row group boundaries and corners
    for (int pass = 1; pass < 8; pass++) begin
      add_area($urandom_range(500), 64 * pass - 6, 5, 12, 35);
      add(8 * $urandom_range(63) + 7, 64 * pass - 4);
      add(8 * $urandom_range(63) + 3, 64 * pass + 60);
      add(8 * $urandom_range(63) + 4, 64 * pass + 61);
      add(8 * $urandom_range(63), 64 * pass - 3);
    end
    for (int c = 60; c <= 67; c++)
      add(77, c);
    add_area(4, 58, 8, 8, 100);
    add_area(0, 0, 3, 3, 100);
    add_area(509, 509, 3, 3, 100);
    add_area(0, 505, 4, 7, 50);
    add_area(506, 0, 6, 6, 50);
    add_area(252, 187, 8, 6, 45);
    run_tile(3);

    // Lower mask thresholds along every boundary
    config_write(ADDR_MASK_THRESH, {19'b0, 5'd4, 1'b0, 7'd6});
    for (int pass = 1; pass < 8; pass++)
      add_area(0, 64 * pass - 5, 512, 9, 3);
    add_area(0, 0, 6, 512, 3);
    add_area(506, 0, 6, 512, 3);
    for (int group = 1; group < 64; group += 9)
      add_area(8 * group - 3, 0, 6, 512, 2);
    add_area(0, 506, 512, 6, 3);
    run_tile(4);
    read_latency();
    check_counters();
  endtask

  task automatic test_drops();
    int column;
    enable_engine(1'b1);
    config_write(ADDR_TILE, 18'h2A5C3);

    for (int i = 0; i < 40; i++) begin
      add(i * 12, (i * 37) % 512);
      add_other_tile(i * 12 + 1, (i * 37) % 512);
      add_other_tile(i * 12 + 3, (i * 41) % 512);
    end
    shuffle_fails();
    start_tile();
    send_fails(1, 1'b0);
    send_beat(make_beat(at_tile(7, 7, 18'h3FFFF), 1'b1, at_tile(8, 8, 18'h0), 1'b1), 1, 0, 1'b1);
    wait_records();
    wait_idle();
    check_counters();

    // Dropped lane 0 beside a lane 1 fail that would conflict with it
    offer_hold = 1'b1;
    start_tile();
    for (int k = 0; k < 12; k++) begin
      column = 64 * (k % 7) + 5;
      send_beat(make_beat(at_tile(300 + k, column, model.tile ^ 18'h20000), 1'b1, at(300 + k, column + 64), 1'b1), 0);
    end
    conflict_stream("dropped lane", 2, 1'b0);
    offer_hold = 1'b0;
    send_beat(make_beat(at_tile(3, 3, model.tile ^ 18'h1), 1'b1, at_tile(3, 3, model.tile ^ 18'h2), 1'b1), 2, 0, 1'b1);
    wait_records();
    wait_idle();
    check_counters();

    counter_clear(ADDR_DROP_COUNT);
    check_counters();
    for (int i = 0; i < 100; i++) begin
      if (i % 3 == 0)
        add(i * 5, i * 3);
      else
        add_other_tile(i * 5, i * 3);
    end
    run_tile(3);
    check_counters();
    check_all_registers();
  endtask

  task automatic test_backpressure();
    enable_engine(1'b1);

    ready_mode = READY_RANDOM;
    ready_percent = 50;
    scattered_tile(40, 300);
    for (int i = 0; i < 20; i++)
      add(333, 25 * i + 1);
    run_tile(1);
    check_counters();

    ready_mode = READY_PATTERN;
    ready_pattern = 32'b11011;
    pattern_length = 5;
    scattered_tile(40, 300);
    run_tile(2);
    check_counters();

    ready_pattern = 32'b0111_1111_1111_1110_1111_1111_1011_1111;
    pattern_length = 32;
    scattered_tile(30, 200);
    run_tile(3);

    // Long stalls with a full queue
    ready_mode = READY_LOW;
    scattered_tile(30, 200);
    start_tile();
    send_fails(4, 1'b1);
    clocks(3000);
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    clocks(600);
    ready_mode = READY_HIGH;
    wait_records();
    wait_idle();
    check_counters();

    ready_mode = READY_RANDOM;
    ready_percent = 85;
    scattered_tile(60, 400);
    run_tile(5);
    ready_mode = READY_HIGH;
    read_latency();
    check_counters();
  endtask

  // A non-identity map: a random permutation, XOR terms, inversions and one constant tile bit.
  // Each XOR term selects an input bit that is already known when the output is inverted,
  // so the model can find an address for any row and column.
  task automatic program_map();
    int order [MAP_BITS];
    int swap;
    int other;
    int known[$];
    logic [5:0] xsel;
    bit xen;
    bit inv;
    foreach (order[i])
      order[i] = i;
    for (int i = MAP_BITS - 1; i > 0; i--) begin
      other = $urandom_range(i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    known.push_back(order[35]);
    for (int k = 0; k < 28; k++)
      known.push_back(MAP_BITS + k);
    for (int k = 0; k < MAP_BITS; k++) begin
      xen = (k < 35) && $urandom_range(2) == 0;
      xsel = xen ? 6'(known[$urandom_range(known.size() - 1)]) : 6'($urandom_range(63));
      inv = (k == 35) ? 1'b1 : 1'($urandom_range(1));
      config_write(ADDR_MAP + 16'(4 * k), {7'b0, inv, 7'b0, xen, 2'b0, xsel, 2'b0, (k == 35) ? 6'd47 : 6'(order[k])});
      if (k < 35)
        known.push_back(order[k]);
    end
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] status;
    logic [15:0] list[$];
    logic [15:0] unmapped[$];
    bit found;
    int tiles_before;

    // Reset values and field widths
    check_all_registers();
    mapped_addresses(list);
    foreach (list[i]) begin
      if (model.is_config(list[i]))
        config_write(list[i], 32'hFFFF_FFFF);
    end
    check_all_registers();
    foreach (list[i]) begin
      if (model.is_config(list[i]))
        config_write(list[i], $urandom);
    end
    check_all_registers();
    enable_engine(1'b1);
    check_register(ADDR_CTRL);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    model.enable = 1'b0;
    model.start = 1'b1;
    check_register(ADDR_CTRL);
    write_ctrl(1'b1, 1'b0);
    check_register(ADDR_CTRL);
    write_ctrl(1'b1, 1'b1);
    check_register(ADDR_CTRL);

    // The next request from 0 to 7 reg_clk cycles after the acknowledge falls
    for (int gap = 0; gap < 8; gap++) begin
      reg_gap = gap;
      reg_write(ADDR_LINE_ROW, 32'(100 + gap));
      model.config_write(ADDR_LINE_ROW, 32'(100 + gap));
      check_register(ADDR_LINE_ROW);
      reg_write(ADDR_LINE_COL, 32'(200 + gap));
      model.config_write(ADDR_LINE_COL, 32'(200 + gap));
      check_register(ADDR_LINE_ROW);
      check_register(ADDR_LINE_COL);
    end
    reg_gap = 0;

    // Address, data and write enable changed while reg_req stays high after the acknowledge
    for (int hold = 1; hold < 4; hold++) begin
      reg_hold = hold;
      reg_write(ADDR_LINE_ROW, 32'(300 + hold));
      model.config_write(ADDR_LINE_ROW, 32'(300 + hold));
      reg_write(ADDR_MAP + 16'(4 * hold), 32'h0100_0000 | 32'(hold));
      model.config_write(ADDR_MAP + 16'(4 * hold), 32'h0100_0000 | 32'(hold));
      check_all_registers();
    end
    reg_hold = 0;

    // Read-only registers and unmapped addresses change nothing
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_write(ADDR_SCAN_CYCLES, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
    unmapped = {16'h000C, 16'h0020, 16'h003C, 16'h005C, 16'h0068, 16'h00FC, 16'h0190, 16'h0200,
                16'h1010, 16'h4004, 16'h8010, 16'hFFFC, 16'h0F00, 16'h0110 + 16'h1000};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], $urandom);
      reg_read(unmapped[i], value);
      if (value !== 32'b0)
        error($sformatf("unmapped address 0x%04h reads 0x%08h", unmapped[i], value));
    end
    check_all_registers();
    reg_read(ADDR_SCAN_CYCLES, value);
    if (value !== 32'b0)
      error($sformatf("SCAN_CYCLES 0x%08h before any scan", value));

    // Defaults back, then the descrambler with a scrambled map
    foreach (list[i]) begin
      if (list[i] >= ADDR_MAP)
        config_write(list[i], 32'(list[i] - ADDR_MAP) / 4);
    end
    config_write(ADDR_LINE_ROW, 16);
    config_write(ADDR_LINE_COL, 16);
    config_write(ADDR_MASK_THRESH, 32'h060C);
    program_map();
    config_write(ADDR_TILE, 18'h20000 | 18'($urandom));
    scattered_tile(20, 200);
    for (int i = 0; i < 50; i++)
      add_other_tile($urandom_range(511), $urandom_range(511));
    shuffle_fails();
    run_tile(1);
    check_all_registers();
    reg_read(ADDR_SCAN_CYCLES, value);
    if (value[31:16] != 0 || value[15:0] < 16'(SCAN_READS / lanes))
      error($sformatf("SCAN_CYCLES %0d, below %0d", value, SCAN_READS / lanes));

    // Configuration writes while busy: capture, scan held by rec_ready, clear
    tiles_before = tiles_done;
    add(1, 1); add(2, 2);
    start_tile();
    send_fails(2, 1'b0);
    wait_beats(2, 1);
    read_status(status);
    if (status[0] !== 1'b1 || status[2] !== 1'b0)
      error($sformatf("STATUS 0x%08h during capture", status));
    reg_write(ADDR_TILE, 18'h00123);
    reg_write(ADDR_MAP + 16'd8, 32'h0000_0003);
    read_status(status);
    if (status[1] !== 1'b1)
      error($sformatf("STATUS 0x%08h: cfg_error not set by a write while busy", status));
    check_all_registers();
    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
    read_status(status);
    if (status[1] !== 1'b1)
      error("cfg_error cleared by a write of 0");
    reg_write(ADDR_STATUS, STATUS_CFG_ERROR);
    read_status(status);
    if (status[1] !== 1'b0)
      error("cfg_error not cleared by a write of 1");

    // Enable cleared while busy stops the bus
    enable_engine(1'b0);
    add(3, 3); add(4, 4); add(5, 5); add(6, 6);
    send_fails(3, 1'b0);
    clocks(200);
    if (take_count.exists(3))
      error("beat taken while CTRL.enable was clear");
    enable_engine(1'b1);
    wait_beats(3, 2);

    ready_mode = READY_LOW;
    add(9, 9); add(9, 10);
    send_fails(4, 1'b1);
    wait_beats(4, 1);
    found = 0;
    for (int i = 0; i < 40 && !found; i++) begin
      read_status(status);
      found = status[2];
    end
    if (!found)
      error($sformatf("STATUS 0x%08h: scanning never set while records were held", status));
    config_write_busy(ADDR_LINE_ROW, 32'd3);
    ready_mode = READY_HIGH;

    // A write just after the end-of-tile record lands in the clear; whether it is refused
    // depends on the clear's length, so only its agreement with cfg_error is checked.
    wait (tiles_done == tiles_before + 1);
    @(posedge clk);
    reg_write(ADDR_MASK_THRESH, 32'h0101);
    read_status(status);
    if (status[1] === 1'b1)
      reg_write(ADDR_STATUS, STATUS_CFG_ERROR);
    else
      model.config_write(ADDR_MASK_THRESH, 32'h0101);
    found = 0;
    for (int i = 0; i < 40 && !found; i++) begin
      read_status(status);
      found = status[3];
    end
    if (!found)
      error("STATUS.clearing never seen after an end-of-tile record");
    wait_idle();
    check_all_registers();

    // Counters clear on any write
    check_counters();
    foreach (ADDRESSES_COUNTERS[i]) begin
      counter_clear(ADDRESSES_COUNTERS[i]);
      check_counters();
    end
    reg_write(ADDR_LATENCY_MAX, $urandom);
    reg_read(ADDR_LATENCY_MAX, value);
    if (value !== 32'b0)
      error($sformatf("LATENCY_MAX %0d after a write", value));
    scattered_tile(10, 30);
    run_tile(5);
    read_latency();
    check_all_registers();
  endtask

  // A configuration write that must be refused because the engine is busy.
  task automatic config_write_busy(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] status;
    reg_write(address, value);
    read_status(status);
    if (status[1] !== 1'b1 || status[0] !== 1'b1)
      error($sformatf("STATUS 0x%08h after a configuration write while busy", status));
    check_register(address);
    reg_write(ADDR_STATUS, STATUS_CFG_ERROR);
  endtask

  task automatic check_config_registers();
    logic [15:0] list[$];
    mapped_addresses(list);
    foreach (list[i]) begin
      if (model.is_config(list[i]) || list[i] == ADDR_CTRL)
        check_register(list[i]);
    end
  endtask

  // Enables the engine with a request raised in the first reg_clk cycle after a reset.
  task automatic enable_at_release();
    enable_engine(1'b1);
  endtask

  task automatic test_resets();
    logic [31:0] status;
    int records_before;

    // Core reset in mid-capture; a beat stays offered through it
    enable_engine(1'b1);
    config_write(ADDR_TILE, 18'h00077);
    config_write(ADDR_LINE_ROW, 40);
    config_write(ADDR_MASK_THRESH, 32'h0303);
    for (int i = 0; i < 15; i++)
      add(100, 30 * i + 2);
    for (int i = 0; i < 15; i++)
      add(30 * i + 1, 50);
    scattered_tile(10, 40);
    start_tile();
    send_fails(1, 1'b0, 2);
    wait_beats(1, 30);
    offer_queue.delete();
    core_reset(10 * period_ns);
    enable_at_release();
    read_status(status);
    if (status[0] !== 1'b1)
      error($sformatf("STATUS 0x%08h after the core reset", status));
    check_config_registers();

    // The offered beat belonged to tile 0x77 and is dropped; stale bits or counts would show here
    add(100, 400);
    add(3, 50);
    add(200, 201);
    run_tile(2);
    check_all_registers();

    // Core reset in mid-scan; a beat waits on the bus through it
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    scattered_tile(50, 300);
    start_tile();
    send_fails(3, 1'b1);
    records_before = records_taken;
    wait (pending_ends != 0);
    wait (records_taken > records_before + 100);
    read_latency();
    add(10, 10);
    send_fails(4, 1'b0);
    core_reset(6 * period_ns);
    ready_mode = READY_HIGH;
    enable_at_release();
    check_config_registers();
    add(11, 12);
    add(300, 300);
    run_tile(5);
    check_counters();

    // Register port resets with accesses in flight, during capture and scan
    config_write(ADDR_LINE_COL, 9);
    scattered_tile(40, 400);
    start_tile();
    send_fails(6, 1'b1, 1);
    for (int round = 0; round < 6; round++) begin
      fork
        check_register(ADDR_LINE_COL);
      join_none
      repeat (round + 1)
        @(posedge reg_clk);
      #3.0;
      reg_rst_n = 1'b0;
      #(30.0 + 7.0 * round);
      reg_rst_n = 1'b1;
      #1;
      wait (!reg_busy);
      check_register(ADDR_TILE);
    end
    wait_records();
    wait_idle();
    check_all_registers();

    // Core reset pulses shorter than one clk period: in mid-capture between two edges, in mid-scan
    // across an edge and, with records leaving, between two edges
    config_write(ADDR_LINE_ROW, 7);
    scattered_tile(20, 100);
    start_tile();
    send_fails(8, 1'b0, 1);
    wait_beats(8, 20);
    offer_queue.delete();
    short_core_reset(0.3 * period_ns, 0.4 * period_ns, "in mid-capture");
    enable_engine(1'b1);
    wait_idle();
    add(100, 400); add(101, 401);
    run_tile(9);
    check_all_registers();

    config_write(ADDR_MASK_THRESH, 32'h0305);
    scattered_tile(30, 150);
    start_tile();
    send_fails(10, 1'b1);
    wait (pending_ends != 0);
    clocks(300);
    short_core_reset(0.7 * period_ns, 0.6 * period_ns, "in mid-scan");
    enable_engine(1'b1);
    wait_idle();

    scattered_tile(30, 150);
    start_tile();
    send_fails(11, 1'b1);
    records_before = records_taken;
    wait (records_taken > records_before + 50);
    short_core_reset(0.2 * period_ns, 0.1 * period_ns, "with records leaving");
    enable_engine(1'b1);
    wait_idle();
    add(3, 3); add(4, 4); add(500, 7);
    run_tile(12);
    check_all_registers();

    // Register port reset while idle, then an access in the first cycle
    @(posedge reg_clk);
    #4.0;
    reg_rst_n = 1'b0;
    #45.0;
    reg_rst_n = 1'b1;
    check_register(ADDR_LINE_COL);
    add(50, 50);
    run_tile(7);
    read_latency();
    check_counters();
  endtask

  // Core reset from 0 to 100 ns after the request of a write to CTRL. The reset lands
  // 0.25 ns past each step, so that it never falls on a reg_clk edge.
  task automatic test_ack();
    logic [31:0] value;
    realtime reset_at;
    realtime ack_at;
    realtime ack_edge;
    int after_fall;
    int waited;
    int outcomes [3] = '{0, 0, 0};     // undone, either, in effect
    int outcome;
    for (int delay = 0; delay <= 100; delay++) begin
      while (!reg_rst_n || reg_busy)
        reg_edge();
      reg_busy = 1'b1;
      reg_settle();
      reg_drive(1'b1, 1'b1, ADDR_CTRL, 32'h1);
      reset_at = $realtime + delay + 0.25;
      fork
        begin
          #(real'(delay) + 0.25);
          rst_n = 1'b0;
          core_reset_model();
          #(25.0 + 0.5 * (delay % 7));
          rst_n = 1'b1;
        end
      join_none
      waited = 0;
      do begin
        reg_edge();
        waited++;
      end while (reg_ack !== 1'b1 && waited < 400);
      if (waited >= 400)
        error($sformatf("no acknowledge for a write %0d ns before the core reset", delay));
      ack_at = $realtime;
      ack_edge = reg_edge_time;
      after_fall = edges_after_fall;
      reg_drive(1'b0, 1'b0, 16'($urandom), $urandom);
      waited = 0;
      do begin
        reg_edge();
        waited++;
      end while (reg_ack !== 1'b0 && waited < 400);
      reg_busy = 1'b0;
      while ($realtime <= reset_at || !rst_n)
        reg_edge();
      check_register(ADDR_ID);
      reg_read(ADDR_CTRL, value);

      // An acknowledge that rose before rst_n fell was for a write that the reset undid. The
      // request is dropped more than a reg_clk cycle before the release, so the core cannot
      // serve it again. One that rose on the edge that the fall met or on the next two edges may be
      // that stale acknowledge or the one for the service after the release, so either value
      // is allowed. A later one is for a write performed after the release.
      if (ack_edge < reset_at)
        outcome = 0;
      else
        outcome = (after_fall <= 2) ? 1 : 2;
      outcomes[outcome]++;
      if (outcome == 2 && value !== 32'h1)
        error($sformatf("CTRL 0x%08h after a write acknowledged on edge %0d after the core reset (%0d ns)", value,
                        after_fall, delay));
      if (outcome == 0 && value !== 32'h0)
        error($sformatf("CTRL 0x%08h after a write that the core reset undid (%0d ns)", value, delay));
      if (value !== 32'h0 && value !== 32'h1)
        error($sformatf("CTRL 0x%08h after a write of 0x1 (%0d ns)", value, delay));
      model.enable = value[0];
    end
    $display("ack sweep: %0d acknowledges before the core reset, %0d on its first edges, %0d after it", outcomes[0],
             outcomes[1], outcomes[2]);

    // Core reset from 0 to 50 ns after the acknowledge of a write to CTRL, while the engine
    // still waits for the request to fall. The write is undone, and the next reads must be
    // served with their own data.
    for (int delay = 0; delay <= 50; delay++) begin
      while (!reg_rst_n || reg_busy || !rst_n)
        reg_edge();
      reg_busy = 1'b1;
      reg_settle();
      reg_drive(1'b1, 1'b1, ADDR_CTRL, 32'h1);
      waited = 0;
      do begin
        reg_edge();
        waited++;
      end while (reg_ack !== 1'b1 && waited < 400);
      if (waited >= 400)
        error($sformatf("no acknowledge for a write to CTRL (%0d ns)", delay));
      reg_drive(1'b0, 1'b1, ADDR_CTRL, 32'h1);
      reset_at = $realtime + delay + 0.25;
      fork
        begin
          #(real'(delay) + 0.25);
          rst_n = 1'b0;
          core_reset_model();
          #(25.0 + 0.5 * (delay % 7));
          rst_n = 1'b1;
        end
      join_none
      waited = 0;
      do begin
        reg_edge();
        waited++;
      end while (reg_ack !== 1'b0 && waited < 400);
      if (waited >= 400)
        error($sformatf("reg_ack stuck high after a write to CTRL (%0d ns)", delay));
      reg_busy = 1'b0;
      while ($realtime <= reset_at || !rst_n)
        reg_edge();
      check_register(ADDR_ID);
      check_register(ADDR_CTRL);
      check_register(ADDR_LINE_ROW);
    end

    // A write to CTRL held past its acknowledge with another access on the bus, and a core
    // reset while it is held. The core serves the held request again after the release, from
    // the registers that took it, so CTRL ends as first written whatever the bus carries.
    for (int round = 0; round < 4; round++) begin
      while (!reg_rst_n || reg_busy || !rst_n)
        reg_edge();
      reg_busy = 1'b1;
      reg_settle();
      reg_drive(1'b1, 1'b1, ADDR_CTRL, 32'h1);
      waited = 0;
      do begin
        reg_edge();
        waited++;
      end while (reg_ack !== 1'b1 && waited < 400);
      if (waited >= 400)
        error("no acknowledge for a held write to CTRL");
      reg_drive(1'b1, round[0], round[1] ? ADDR_LINE_ROW : ADDR_CTRL, 32'h0000_0002);
      repeat (1 + round)
        reg_edge();
      #(3.7 * round);
      rst_n = 1'b0;
      core_reset_model();
      #(25.0 + 4.0 * round);
      rst_n = 1'b1;
      repeat (8)
        reg_edge();
      if (reg_ack !== 1'b1)
        error("reg_ack fell while a request was held across a core reset");
      reg_drive(1'b0, 1'b1, 16'($urandom), $urandom);
      waited = 0;
      do begin
        reg_edge();
        waited++;
      end while (reg_ack !== 1'b0 && waited < 400);
      reg_busy = 1'b0;
      model.enable = 1'b1;
      check_register(ADDR_CTRL);
      check_register(ADDR_LINE_ROW);
    end

    wait_idle();
    check_all_registers();
    enable_engine(1'b1);
    scattered_tile(10, 50);
    run_tile(1);
    read_latency();
    check_counters();
  endtask

  // Register port reset at every reg_clk offset of a write. The host then drops the request
  // at once, or holds it for one to three edges of the reset with zeros on the bus, or with
  // another register's write on the bus. In the last mode, for the first target only, the reset
  // is a pulse shorter than one clk period, mostly between two reg_clk edges, and reg_ack must
  // still fall at once.
  task automatic test_regreset();
    logic [31:0] value;
    logic [31:0] status;
    logic [15:0] targets [3] = '{ADDR_LINE_COL, ADDR_MAP + 16'd4, ADDR_TILE};
    logic [31:0] old_values [3] = '{32'h0000_0010, 32'h0000_0001, 32'h0000_0000};
    logic [31:0] new_values [3] = '{32'h0000_5A5A, 32'h0101_2A15, 32'h0001_3C69};
    logic [15:0] other_targets [3] = '{ADDR_LINE_ROW, ADDR_MAP + 16'd8, ADDR_MASK_THRESH};
    logic [15:0] bus_address;
    logic [31:0] bus_data;
    bit acked;
    enable_engine(1'b1);
    for (int mode = 0; mode < 4; mode++) begin
      for (int target = 0; target < 3; target++) begin
        for (int offset = 0; offset < 18; offset++) begin
          if (mode == 3 && target != 0)
            break;
          config_write(targets[target], old_values[target]);
          reg_busy = 1'b1;
          reg_settle();
          reg_drive(1'b1, 1'b1, targets[target], new_values[target]);
          acked = 1'b0;
          repeat (offset / 2) begin
            reg_edge();
            if (reg_ack === 1'b1)
              acked = 1'b1;
          end
          #((offset % 2) ? 13.0 : 3.0);
          reg_rst_n = 1'b0;
          if (mode == 3) begin
            #0.1;
            if (reg_ack !== 1'b0)
              error($sformatf("reg_ack %b after the fall of a short register port reset", reg_ack));
            #((offset % 3 == 0) ? 7.0 : 2.9);
            reg_rst_n = 1'b1;
          end

          // A write on the bus during the reset, which no register may take
          if (mode == 0 && (offset / 2) % 2) begin
            bus_address = targets[target];
            bus_data = 32'h0000_0C3B;
          end
          else if (mode == 1) begin
            bus_address = 16'h0000;
            bus_data = 32'h0000_0000;
          end
          else begin
            bus_address = other_targets[target];
            bus_data = 32'h0000_0B0B;
          end
          if (mode == 0 || mode == 3) begin
            reg_drive(1'b0, 1'b1, bus_address, bus_data);
            #40.0;
          end
          else begin
            reg_drive(1'b1, 1'b1, bus_address, bus_data);
            repeat (1 + offset % 3)
              @(posedge reg_clk);
            #1.0;
            reg_drive(1'b0, 1'b1, bus_address, bus_data);
            #20.0;
          end
          reg_rst_n = 1'b1;
          reg_busy = 1'b0;
          reg_read(targets[target], value);
          if (trace)
            $display("register port reset at offset %0d, mode %0d: acknowledged %b, 0x%04h reads 0x%08h", offset, mode,
                     acked, targets[target], value);
          if (value !== old_values[target] && value !== new_values[target])
            error($sformatf("register 0x%04h reads 0x%08h after a register port reset during its write",
                            targets[target], value));
          if (acked && value !== new_values[target])
            error($sformatf("acknowledged write to 0x%04h lost", targets[target]));
          model.config_write(targets[target], value);
          check_register(bus_address);
          config_write(targets[target], new_values[target]);
        end
        config_write(targets[target], old_values[target]);

        // Nothing else writes the other registers during the sweep, so a stray write from any
        // offset is still there to be seen once the target's sweep is done.
        check_all_registers();
      end
    end
    read_status(status);
    if (status[1] !== 1'b0)
      error($sformatf("STATUS 0x%08h after writes while idle", status));
    scattered_tile(10, 50);
    run_tile(1);
    read_latency();
    check_counters();
  endtask

  task automatic test_eoc();
    logic [31:0] status;
    start_after_core_reset();
    enable_engine(1'b1);
    next_tile_after_end();

    // The beat right behind the end of capture belongs to the next tile
    offer_hold = 1'b1;
    start_tile();
    add(10, 10); add(20, 20); add(30, 30); add(10, 11);
    send_fails(1, 1'b1);
    send_beat(make_beat(at(40, 40), 1'b1, at(10, 12), 1'b1), 2);
    add(50, 50); add(10, 13);
    send_fails(3, 1'b1);
    offer_hold = 1'b0;
    wait_beats(2, 1);
    if (take_first[2] != take_last[1] + 1)
      error($sformatf("beat behind the end of capture taken %0d cycles after it", take_first[2] - take_last[1]));
    wait_ends();
    wait_idle();
    start_tile();
    wait_records();
    wait_idle();

    // End of capture without fails, and an empty tile
    start_tile();
    add(60, 60); add(61, 61);
    send_fails(4, 1'b0);
    send_beat(make_beat(at(0, 0), 1'b0, at(0, 0), 1'b0), 4, 3, 1'b1);
    send_beat(make_beat(at(0, 0), 1'b0, at(0, 0), 1'b0), 5, 0, 1'b1);
    wait_ends();
    wait_idle();
    start_tile();
    wait_records();
    wait_idle();
    start_tile();
    send_beat(make_beat(at(0, 0), 1'b0, at(0, 0), 1'b0), 6, 0, 1'b1);
    wait_records();
    wait_idle();

    // The held beat ends its own tile
    offer_hold = 1'b1;
    start_tile();
    add(70, 70); add(71, 72);
    send_fails(7, 1'b1);
    send_beat(make_beat(at(80, 80), 1'b1, at(70, 70), 1'b1), 8, 0, 1'b1);
    offer_hold = 1'b0;
    wait_ends();
    wait_idle();
    start_tile();
    wait_records();
    wait_idle();

    // End of capture with dropped fails, then behind a queue of conflicting beats
    start_tile();
    send_beat(make_beat(at_tile(90, 90, model.tile ^ 18'h4), 1'b1, at(91, 91), 1'b1), 9, 0, 1'b1);
    wait_records();
    wait_idle();
    offer_hold = 1'b1;
    start_tile();
    for (int k = 0; k < 10; k++)
      send_beat(make_beat(at(100 + 2 * k, 5), 1'b1, at(102 + 2 * k, 7), 1'b1), 10, 0, k == 9);
    for (int k = 0; k < 4; k++)
      send_beat(make_beat(at(200 + k, 9), 1'b1, at(300 + k, 11), 1'b1), 11, 0, k == 3);
    offer_hold = 1'b0;
    wait_ends();
    wait_idle();
    start_tile();
    wait_records();
    wait_idle();
    start_tile();
    scattered_tile(20, 100);
    send_fails(12, 1'b1);
    add(1, 1);
    send_fails(13, 1'b1);
    wait_ends();
    wait_idle();
    start_tile();
    wait_records();
    wait_idle();

    // End-of-tile record held at the port well past a scan and a clear, with the next tile
    // offered behind it. Its fails touch the held tile's, so an early clear or a lost beat
    // changes a record.
    ready_mode = READY_LOW;
    start_tile();
    add(150, 150); add(151, 300); add(152, 152);
    send_fails(14, 1'b1);
    add(150, 151); add(151, 301); add(151, 151); add(400, 400); add(151, 299); add(153, 153);
    send_fails(15, 1'b1);
    wait_beats(14, 2);
    clocks(2 * SCAN_READS / lanes);
    repeat (8) begin
      read_status(status);
      if (status[3] !== 1'b0)
        error($sformatf("STATUS 0x%08h: clearing while the end-of-tile record is held", status));
    end
    clocks(2000);
    if (take_count.exists(15) && (take_count[15] > 1 || take_first[15] != take_last[14] + 1))
      error($sformatf("%0d beats of the next tile taken while the end-of-tile record was held", take_count[15]));
    ready_mode = READY_HIGH;
    wait_ends();
    wait_idle();
    start_tile();
    wait_records();
    wait_idle();

    // The same with rec_ready dropped only for the last records of a tile, and start written
    // during that tile's scan, which takes effect once its clear has ended
    start_tile();
    scattered_tile(10, 60);
    send_fails(16, 1'b1);
    add(20, 20); add(21, 21); add(300, 22); add(301, 300);
    send_fails(17, 1'b1);
    wait (pending_ends != 0 && expected.size() <= 3);
    ready_mode = READY_LOW;
    start_tile();
    clocks(SCAN_READS / lanes + 2000);
    if (take_count.exists(17) && (take_count[17] > 1 || take_first[17] != take_last[16] + 1))
      error($sformatf("%0d beats of the next tile taken while the end-of-tile record was held", take_count[17]));
    ready_mode = READY_HIGH;
    wait_records();
    wait_idle();

    read_latency();
    check_counters();
  endtask

  // A beat of tile 6 right behind the end of capture of tile 5 waits in the port queue while
  // the host changes the tile and the map, and is captured with the new settings once start
  // is written.
  task automatic next_tile_after_end();
    fbc_model next = new();
    logic [31:0] status;
    logic [31:0] map_values [3] = '{32'h0000_0001, 32'h0000_0000, 32'h0001_0012};
    logic [15:0] map_addresses [3] = '{ADDR_MAP + 16'd0, ADDR_MAP + 16'd4, ADDR_MAP + 16'd72};

    // Column bits 0 and 1 swapped and tile bit 0 XORed with address bit 0
    config_write(ADDR_TILE, 5);
    next.copy_config(model);
    next.config_write(ADDR_TILE, 6);
    foreach (map_addresses[i])
      next.config_write(map_addresses[i], map_values[i]);

    offer_hold = 1'b1;
    start_tile();
    add(199, 301); add(200, 300); add(202, 303);
    send_fails(30, 1'b1);
    send_beat(make_beat(at_tile(200, 301, 18'd6), 1'b1, at_tile(201, 302, 18'd6), 1'b1, next), 31);
    offer_hold = 1'b0;
    wait_beats(31, 1);
    if (take_first[31] != take_last[30] + 1)
      error($sformatf("beat of tile 6 taken %0d cycles after the end of capture of tile 5",
                      take_first[31] - take_last[30]));
    wait_ends();
    wait_idle();
    config_write(ADDR_TILE, 6);
    foreach (map_addresses[i])
      config_write(map_addresses[i], map_values[i]);
    read_status(status);
    if (status[1] !== 1'b0)
      error($sformatf("STATUS 0x%08h: configuration written after the clear refused", status));
    start_tile();
    add(200, 302); add(203, 301);
    send_fails(32, 1'b1);
    wait_records();
    wait_idle();
    read_status(status);
    if (status[1] !== 1'b0)
      error($sformatf("STATUS 0x%08h after tile 6", status));

    foreach (map_addresses[i])
      config_write(map_addresses[i], (int'(map_addresses[i]) - int'(ADDR_MAP)) / 4);
    config_write(ADDR_TILE, 0);
  endtask

  // After a core reset, with only CTRL.enable written during the clear, beats offered during
  // and after the clear stay on the bus and the configuration can still be written.
  task automatic start_after_core_reset();
    fbc_model next = new();
    logic [31:0] status;
    logic [15:0] map_address = ADDR_MAP + 16'd8;
    logic [31:0] map_value = 32'h0101_1402;            // column bit 2 XOR address bit 20, inverted

    next.config_write(ADDR_TILE, 18'h00C35);
    next.config_write(map_address, map_value);
    core_reset(6 * period_ns);
    write_ctrl(1'b1, 1'b0);
    send_beat(make_beat(at_tile(12, 40, 18'h00C35), 1'b1, at_tile(13, 41, 18'h00C35), 1'b1, next), 33);
    read_status(status);
    if ((status & (STATUS_BUSY | STATUS_CLEARING)) != (STATUS_BUSY | STATUS_CLEARING))
      error($sformatf("STATUS 0x%08h after the core reset, busy and clearing expected", status));
    wait_idle();
    send_beat(make_beat(at_tile(14, 40, 18'h00C35), 1'b1, at_tile(14, 42, 18'h00C35), 1'b0, next), 34);
    clocks(200);
    if (take_count.exists(33) || take_count.exists(34))
      error("beat taken after the core reset before CTRL.start was written");
    config_write(ADDR_TILE, 18'h00C35);
    config_write(map_address, map_value);
    read_status(status);
    if (status !== 32'b0)
      error($sformatf("STATUS 0x%08h: configuration written after the clear refused", status));
    check_register(ADDR_CTRL);
    start_tile();
    add(12, 41);
    send_fails(35, 1'b1);
    wait_records();
    wait_idle();
    if (!take_count.exists(33) || !take_count.exists(34))
      error("beats offered before CTRL.start not taken after it");

    config_write(map_address, 2);
    config_write(ADDR_TILE, 0);
  endtask

  // Every fourth row group of each pass holds count fails in one half, and the next group one
  // fail in its last four rows, whose first record waits behind them. Four of the fails lie in
  // one row at window bits 4m+r to 4m+r+3 (row r of the half, counted with the edge columns),
  // the leaves of one node of the window's fail-count tree, so that the groups together fill
  // each such node of both halves once or more. The others lie in the half's other rows.
  function automatic void heavy_groups(int count, int half);
    int slot_index = 0;
    int row;
    int first;
    int column;
    for (int pass = 0; pass < 8; pass++) begin
      for (int group = 1; group < 63; group += 4) begin
        row = slot_index % 4;
        first = 4 * (1 + (slot_index / 4) % 15) + row - 7;
        if (pass == 0 && first < 0)
          first += 56;
        for (int k = 0; k < count; k++) begin
          if (k < 4)
            add(8 * group + 4 * half + row, 64 * pass + first + k);
          else
            add(8 * group + 4 * half + (row + k - 3) % 4, 64 * pass + 2 + 9 * k);
        end
        add(8 * group + 13, 64 * pass + 30);
        slot_index++;
      end
    end
  endfunction

  task automatic test_masks();
    int base;
    int parity;
    int offset;
    enable_engine(1'b1);

    // Every row group of every pass holds as many fails as the scan reads in its slot, all in
    // the first four rows and inside the pass's own columns, so no read may stall and no
    // first record waits behind another group
    for (int per_group = 1; per_group <= 8 / lanes; per_group++) begin
      for (int pass = 0; pass < 8; pass++) begin
        for (int group = 0; group < 64; group++) begin
          for (int k = 0; k < per_group; k++)
            add(8 * group + 2 * k + pass % 2, 64 * pass + 4 + (7 * group + 23 * k) % 50);
        end
      end
      run_planned_tile(per_group, $sformatf("%0d fails in every row group", per_group));
    end

    // Row groups at the edge of the stall rule of the specification: two fails in the last four
    // rows of every group, or groups of three fails in the first four rows or two in the last
    // four, each followed by a group of one fail in the last four. Every first record is still
    // taken 8 cycles after the read that completes its window, so again no read may stall.
    for (int layout = 0; layout < 3; layout++) begin
      for (int pass = 0; pass < 8; pass++) begin
        for (int group = 0; group < 64; group++) begin
          if (group % 2 == 1 && layout != 0)
            add(8 * group + 5 + pass % 2, 64 * pass + 4 + (7 * group) % 50);
          else if (layout == 1)
            for (int k = 0; k < 3; k++)
              add(8 * group + k + pass % 2, 64 * pass + 4 + (7 * group + 23 * k) % 50);
          else
            for (int k = 0; k < 2; k++)
              add(8 * group + 4 + 2 * k + pass % 2, 64 * pass + 4 + (7 * group + 23 * k) % 50);
        end
      end
      run_planned_tile(10 + layout, $sformatf("row groups at the edge of the stall rule, layout %0d", layout));
    end

    // The engine's own stall edge, one record either side: a group of five fails in its first
    // four rows still lets the next group's first record leave 10 edges after its read, and six
    // hold that read back by one edge. In the last four rows the edge lies between four and five.
    // Each exact SCAN_CYCLES also catches a fail count that is one too high.
    for (int count = 5; count <= 6; count++) begin
      heavy_groups(count, 0);
      run_planned_tile(20 + count, $sformatf("%0d fails in rows 0-3 before a group of one", count));
    end
    for (int count = 4; count <= 5; count++) begin
      heavy_groups(count, 1);
      run_planned_tile(30 + count, $sformatf("%0d fails in rows 4-7 before a group of one", count));
    end

    // Three fails in the first four rows of every group: the records outrun the reads, the
    // backlog grows until reads wait for it, and every first record from then on is taken on the
    // limit of 10 edges after its read
    for (int pass = 0; pass < 8; pass++) begin
      for (int group = 0; group < 64; group++) begin
        for (int k = 0; k < 3; k++)
          add(8 * group + k, 64 * pass + 4 + (7 * group + 11 * k) % 56);
      end
    end
    run_planned_tile(40, "three fails in rows 0-3 of every group");

    // One fail in every row and every column, a line by its row flag and then by its column flag
    config_write(ADDR_LINE_ROW, 1);
    config_write(ADDR_LINE_COL, 16'hFFFF);
    for (int row = 0; row < SIZE; row++)
      add(row, (37 * row + 11) % SIZE);
    run_tile(3);
    config_write(ADDR_LINE_ROW, 16'hFFFF);
    config_write(ADDR_LINE_COL, 1);
    for (int row = 0; row < SIZE; row++)
      add(row, (101 * row + 200) % SIZE);
    run_tile(4);
    check_counters();

    // Column pairs {4k, 4k+1} on every other row, in four bands of two row parities and two
    // column offsets. Inside a band n3 = 2, n5 = 6 and n8 = 16, one below the cluster and
    // block thresholds, at every lane and position of the band's middle row group.
    config_write(ADDR_LINE_COL, 16'hFFFF);
    config_write(ADDR_MASK_THRESH, {19'b0, 5'd7, 1'b0, 7'd17});
    for (int band = 0; band < 4; band++) begin
      base = 8 * (10 + 8 * band);
      parity = band % 2;
      offset = 2 * (band / 2);
      for (int row = base - 4; row <= base + 10; row++) begin
        if (row % 2 != parity)
          continue;
        for (int column = offset; column < SIZE; column += 4) begin
          add(row, column);
          add(row, column + 1);
        end
      end
    end
    run_tile(5);
    read_latency();
    check_counters();

    // Probes with n3 = 1 and n5 from the cluster threshold to three above it, in every column
    // of pass 7 on rows 8g+1 and 8g+5. Each threshold has bit 2 clear, so a threshold raised
    // by 4 turns the probes into singles.
    config_write(ADDR_LINE_ROW, 16'hFFFF);
    config_write(ADDR_LINE_COL, 16'hFFFF);

    // Full rows two above and two below, n5 = 11 (9 in column 510, 7 in column 511)
    config_write(ADDR_MASK_THRESH, {19'b0, 5'd8, 1'b0, 7'd64});
    for (int phase = 0; phase < 3; phase++) begin
      base = 8 * (30 + 2 * phase);
      for (int column = 443; column < SIZE; column++) begin
        add(base - 1, column);
        add(base + 3, column);
        add(base + 7, column);
      end
      for (int column = 445 + phase; column < SIZE; column += 3) begin
        add(base + 1, column);
        add(base + 5, column);
      end
    end
    run_tile(6);

    // Full rows two above and two below, and columns c-2 and c+2 on the three rows between, n5 = 17
    config_write(ADDR_MASK_THRESH, {19'b0, 5'd17, 1'b0, 7'd64});
    for (int phase = 0; phase < 4; phase++) begin
      base = 8 * (30 + 2 * phase);
      for (int column = 443; column < SIZE; column++) begin
        add(base - 1, column);
        add(base + 3, column);
        add(base + 7, column);
      end
      for (int row = base; row <= base + 6; row++) begin
        if (row == base + 3)
          continue;
        for (int column = 443 + phase; column < SIZE; column += 4)
          add(row, column);
      end
      for (int column = 445 + phase; column < SIZE; column += 4) begin
        add(base + 1, column);
        add(base + 5, column);
      end
    end
    run_tile(7);

    // Single fails on every odd row of a group, n5 = 3
    config_write(ADDR_MASK_THRESH, {19'b0, 5'd3, 1'b0, 7'd64});
    for (int phase = 0; phase < 3; phase++) begin
      base = 8 * (30 + 2 * phase);
      for (int row = base - 1; row <= base + 7; row += 2) begin
        for (int column = 445 + phase; column < SIZE; column += 3)
          add(row, column);
      end
    end
    run_tile(8);
    read_latency();
    check_counters();
  endtask

  // Listed miss, outside the sign-off's runs: the engine against the stall rule of the
  // specification, which picks a group's first record within 6 edges of the read that completes
  // its window, and a read that completes a group without fails, which the interface lets wait
  // only while a later group's record would break the limit.
  task automatic test_stall_rule();
    enable_engine(1'b1);
    plan_pick_limit = 6;
    heavy_groups(4, 0);
    run_planned_tile(1, "four fails in rows 0-3 before a group of one, pick within 6");
    heavy_groups(3, 1);
    run_planned_tile(2, "three fails in rows 4-7 before a group of one, pick within 6");
    plan_pick_limit = 8;
    for (int pass = 0; pass < 8; pass++) begin
      for (int group = 1; group < 62; group += 4) begin
        for (int k = 0; k < 8; k++)
          add(8 * group + k % 4, 64 * pass + 4 + 7 * k);
        add(8 * group + 21, 64 * pass + 30);
      end
    end
    run_planned_tile(3, "eight fails in rows 0-3, a group without fails, then a group of one");
  endtask

  // BACK-TO-BACK REGISTER ACCESSES
  // The host raises each request gap edges after the edge on which it sees reg_ack low, with
  // gap 0 being the edge right after the fall. Every read must return its own register's value,
  // so an acknowledge left over from the previous access shows as a wrong value.
  task automatic back_to_back(int gap, int count);
    logic [15:0] writable [$];
    logic [15:0] readable [$];
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] want;
    bit write;
    bit exact;
    int edges;
    int period;
    int fastest_ack = 1000;
    int slowest_ack = 0;
    int fastest_period = 1000;
    int slowest_period = 0;
    int reads = 0;
    writable = {ADDR_TILE, ADDR_LINE_ROW, ADDR_LINE_COL, ADDR_MASK_THRESH, ADDR_MAP + 16'd4, ADDR_MAP + 16'd140};
    readable = writable;
    readable.push_back(ADDR_ID);
    readable.push_back(ADDR_CTRL);
    readable.push_back(ADDR_STATUS);
    while (reg_busy)
      reg_edge();
    reg_busy = 1'b1;
    reg_settle();
    for (int i = 0; i < count; i++) begin
      write = $urandom_range(2) == 0;
      address = write ? writable[$urandom_range(writable.size() - 1)] : readable[$urandom_range(readable.size() - 1)];
      data = $urandom;
      reg_drive(1'b1, write, address, data);
      edges = 0;
      do begin
        reg_edge();
        edges++;
      end while (reg_ack !== 1'b1 && edges < 200);
      if (edges >= 200) begin
        error($sformatf("no acknowledge for back-to-back access %0d", i));
        break;
      end

      // STATUS reads zero while the engine is idle and no configuration write was refused
      if (write) begin
        want = 32'b0;
        model.config_write(address, data);
      end
      else begin
        want = (address == ADDR_STATUS) ? 32'b0 : model.read_value(address, lanes, exact);
        reads++;
      end
      if (reg_rdata !== want)
        error($sformatf("back-to-back %s %0d of 0x%04h, gap %0d: reg_rdata 0x%08h, expected 0x%08h",
                        write ? "write" : "read", i, address, gap, reg_rdata, want));
      if (edges < fastest_ack)
        fastest_ack = edges;
      if (edges > slowest_ack)
        slowest_ack = edges;
      period = edges;
      reg_drive(1'b0, 1'($urandom), 16'($urandom), $urandom);
      edges = 0;
      do begin
        reg_edge();
        edges++;
      end while (reg_ack !== 1'b0 && edges < 200);
      if (edges >= 200)
        error("reg_ack stuck high in back-to-back accesses");
      repeat (gap)
        reg_edge();
      period += edges + gap;
      if (period < fastest_period)
        fastest_period = period;
      if (period > slowest_period)
        slowest_period = period;
    end
    reg_busy = 1'b0;
    $display("back-to-back, gap %0d: %0d accesses (%0d reads), request to acknowledge %0d to %0d reg_clk edges, request to next request %0d to %0d",
             gap, count, reads, fastest_ack, slowest_ack, fastest_period, slowest_period);
  endtask

  task automatic test_back_to_back();
    back_to_back(0, 300);
    back_to_back(1, 200);
    check_all_registers();
  endtask

  // TIMING AT THE RECORD PORT
  // Edge that takes the first fail record after the host arms the measure.
  bit first_fail_armed = 1'b0;
  longint unsigned first_fail_take = 0;

  always @(posedge clk) begin
    if (first_fail_armed && rst_n && rec_valid === 1'b1 && rec_ready === 1'b1 && record_class(rec_data) != CLASS_END) begin
      first_fail_take = cycle;
      first_fail_armed = 1'b0;
    end
  end

  // LEFT CONTEXT IN THE STALL ESTIMATE
  // A group whose fails all lie in the three labeled columns left of the pass's bank word (the
  // edge buffer's part of the window), followed by three groups of one fail. Its fails must count
  // in the read decisions that follow it, or the singles' records are taken late.
  task automatic left_context_tile(int pass, int group, int count, int tag, int follow_row = 0);
    int first = (pass == 0) ? 0 : 64 * pass - 3;
    int column = (pass == 7) ? 470 : 64 * pass + 36;
    int placed = 0;
    for (int row = 8 * group; row < 8 * group + 8 && placed < count; row++) begin
      for (int offset = 0; offset < 3 && placed < count; offset++) begin
        add(row, first + offset);
        placed++;
      end
    end
    for (int k = 1; k <= 3; k++) begin
      if (group + k < 64)
        add(8 * (group + k) + follow_row, column);
      else if (pass < 7)
        add(8 * (group + k - 64) + follow_row, 64 * (pass + 1) + 36);
    end
    run_planned_tile(tag, $sformatf("%0d fails in columns %0d-%0d of group %0d, pass %0d, then groups of one in row %0d",
                                    count, first, first + 2, group, pass, follow_row));
  endtask

  task automatic test_stall_estimate();
    enable_engine(1'b1);

    // The tile of the review, then the same in other passes, with follower rows 4-7 and near the cap
    left_context_tile(1, 10, 24, 1);
    left_context_tile(1, 10, 24, 2, 4);
    left_context_tile(1, 10, 7, 3);
    left_context_tile(1, 10, 8, 4, 4);
    left_context_tile(2, 10, 24, 5);
    left_context_tile(4, 30, 24, 6, 4);
    left_context_tile(0, 10, 24, 7);

    // Pass 7 labels columns 509-511 from the bank word's last three columns
    for (int row = 80; row < 88; row++)
      for (int column = 509; column < 512; column++)
        add(row, column);
    add(88, 470); add(96, 470); add(108, 470);
    run_planned_tile(8, "24 fails in columns 509-511 of group 10, pass 7, then groups of one");

    // Group 63 and group 62 with their fails in the left context, followed across the pass boundary
    left_context_tile(1, 63, 24, 9);
    left_context_tile(3, 63, 24, 10, 4);
    left_context_tile(1, 62, 24, 11, 4);
    read_latency();
    check_counters();
  endtask

  // SECOND HALF OF A GROUP AT FOUR LANES
  // Single fails in each half of a group: the engine's own LATENCY_MAX and the take edge counted
  // from the end-of-capture beat. The second half is taken one edge after the first, and the next
  // group two edges later, one read every two cycles.
  task automatic half_tile(int row, int column, int tag, int latency, ref longint reference, input int offset);
    longint taken;
    logic [31:0] value;
    add(row, column);
    first_fail_armed = 1'b1;
    run_planned_tile(tag, $sformatf("one fail at row %0d, column %0d", row, column));
    taken = longint'(first_fail_take) - longint'(end_cycle);
    reg_read(ADDR_LATENCY_MAX, value);
    if (value !== 32'(latency))
      error($sformatf("LATENCY_MAX %0d for one fail in row %0d of its group, expected %0d", value, row % 8, latency));
    if (offset == 0)
      reference = taken;
    else if (taken != reference + offset)
      error($sformatf("record of row %0d taken %0d edges after the end of capture, %0d expected", row, taken,
                      reference + offset));
    $display("row %0d (row %0d of group %0d), column %0d: taken %0d edges after the end-of-capture beat, LATENCY_MAX %0d",
             row, row % 8, row / 8, column, taken, value);
  endtask

  task automatic test_half_latency();
    longint reference = 0;
    logic [31:0] value;
    enable_engine(1'b1);
    if (lanes != 4)
      error($sformatf("half_latency is written for 4 lanes, the engine has %0d", lanes));
    half_tile(0, 10, 1, 7, reference, 0);
    half_tile(3, 10, 2, 7, reference, 0);
    half_tile(4, 10, 3, 8, reference, 1);
    half_tile(7, 10, 4, 8, reference, 1);
    half_tile(8, 10, 5, 7, reference, 2);
    half_tile(12, 10, 6, 8, reference, 3);
    half_tile(160, 200, 7, 7, reference, 40 + 2 * 65 * 3);
    half_tile(164, 200, 8, 8, reference, 41 + 2 * 65 * 3);

    // Both halves of one group: consecutive records, timed by the first
    add(0, 10); add(4, 10);
    run_planned_tile(9, "one fail in each half of group 0");
    reg_read(ADDR_LATENCY_MAX, value);
    if (value !== 32'd7)
      error($sformatf("LATENCY_MAX %0d for one fail in each half of group 0, expected 7", value));

    // One fail in the last four rows of every group: no read may wait, and every latency is 8
    for (int pass = 0; pass < 8; pass++)
      for (int group = 0; group < 64; group++)
        add(8 * group + 4 + (group + pass) % 4, 64 * pass + 4 + (7 * group) % 50);
    run_planned_tile(10, "one fail in rows 4-7 of every group");
    reg_read(ADDR_LATENCY_MAX, value);
    if (value !== 32'd8)
      error($sformatf("LATENCY_MAX %0d with one fail in rows 4-7 of every group, expected 8", value));
    reg_read(ADDR_SCAN_CYCLES, value);
    if (value !== 32'(SCAN_READS / lanes))
      error($sformatf("SCAN_CYCLES %0d without stalls, expected %0d", value, SCAN_READS / lanes));
    $display("SCAN_CYCLES without stalls %0d at %0d lanes", value, lanes);
    check_counters();
  endtask

  // CTRL.START AROUND THE END OF CAPTURE
  // The beat taken on the edge after the end-of-capture beat belongs to the next tile. A start
  // written from before that beat to past the first bitmap read may be cleared by it or kept, and
  // either way the held beat enters capture only after the clear. Its fails touch the closing
  // tile's, so a capture into that tile changes a record.
  task automatic test_eoc_start();
    logic [31:0] value;
    int tag = 40;
    int kept = 0;
    int cleared = 0;
    int behind = 0;
    int later = 0;
    longint write_cycle;
    longint earliest = 1000;
    longint latest = -1000;
    enable_engine(1'b1);

    // Start requested from 130 ns before the bus is released to 120 ns after it, which lands it
    // from before the end-of-capture beat to past the first bitmap read
    for (int step = 0; step < 19; step++) begin
      start_tile();
      offer_hold = 1'b1;
      add(200, 200); add(201, 300); add(202, 400);
      send_fails(tag, 1'b1);
      send_beat(make_beat(at(200, 201), 1'b1, at(203, 400), 1'b1), tag + 1);
      @(posedge clk);
      #2.0;
      fork
        begin
          #130.0;
          offer_hold = 1'b0;
        end
        begin
          #(14.0 * step);
          write_cycle = longint'(cycle);
          reg_write(ADDR_CTRL, 32'h3);
        end
      join
      wait_beats(tag + 1, 1);
      if (take_first[tag + 1] != take_last[tag] + 1)
        error($sformatf("beat behind the end of capture taken %0d edges after it", take_first[tag + 1] - take_last[tag]));
      write_cycle -= longint'(take_last[tag]);
      if (write_cycle < earliest)
        earliest = write_cycle;
      if (write_cycle > latest)
        latest = write_cycle;

      // A start that survived the end of capture lets the held beat in once the clear ends
      reg_read(ADDR_CTRL, value);
      if (value[1]) begin
        kept++;
        model.start = 1'b1;
        while (held_beats.size() > 0)
          enter_capture(held_beats.pop_front());
      end
      else
        cleared++;
      if (trace)
        $display("start requested %0d edges from the end of capture, CTRL 0x%08h", write_cycle, value);
      wait_ends();
      if (!value[1])
        start_tile();
      add(210, 210);
      send_fails(tag + 2, 1'b1);
      wait_records();
      wait_idle();
      tag += 3;
    end
    $display("start requested from %0d to %0d edges after the end-of-capture beat: kept %0d times, cleared %0d times",
             earliest, latest, kept, cleared);
    if (kept == 0 || cleared == 0)
      error($sformatf("start sweep did not reach both sides of the end of capture (kept %0d, cleared %0d)", kept,
                      cleared));

    // End of capture behind conflicting beats, which can leave the queue full on its edge
    for (int length = 2; length <= 7; length++) begin
      start_tile();
      offer_hold = 1'b1;
      for (int k = 0; k < length; k++)
        send_beat(make_beat(at(100 + 2 * k, 5), 1'b1, at(102 + 2 * k, 7), 1'b1), tag, 0, k == length - 1);
      send_beat(make_beat(at(100, 6), 1'b1, at(151, 151), 1'b1), tag + 1);
      offer_hold = 1'b0;
      wait_beats(tag, length);
      wait_ends();
      if (take_count.exists(tag + 1) && take_first[tag + 1] == take_last[tag] + 1)
        behind++;
      else if (take_count.exists(tag + 1))
        error($sformatf("beat taken %0d edges after an end of capture", take_first[tag + 1] - take_last[tag]));
      else
        later++;
      start_tile();
      add(160, 160);
      send_fails(tag + 2, 1'b1);
      wait_records();
      wait_idle();
      tag += 3;
    end
    $display("beat after the end-of-capture beat: taken on the next edge %0d times, after the clear %0d times", behind,
             later);

    // Core reset with the held beat in the queue: the beat is lost, and no later tile holds its fails
    start_tile();
    offer_hold = 1'b1;
    add(300, 300); add(301, 301);
    send_fails(tag, 1'b1);
    send_beat(make_beat(at(300, 302), 1'b1, at(305, 305), 1'b1), tag + 1);
    offer_hold = 1'b0;
    wait_beats(tag + 1, 1);
    if (take_first[tag + 1] != take_last[tag] + 1)
      error("beat behind the end of capture not taken on the next edge");
    clocks(100);
    core_reset(6 * period_ns);
    enable_engine(1'b1);
    wait_idle();
    start_tile();
    add(310, 310);
    send_fails(tag + 2, 1'b1);
    wait_records();
    wait_idle();
    check_counters();
  endtask

  // READ ACKNOWLEDGED AROUND A CORE RESET
  // Core reset from 0 to 120 ns after the request of a read of ID or MASK_THRESH, neither of which a
  // core reset changes. Whichever acknowledge completes the read, before the reset, in its window
  // or after the release, reg_rdata must hold the register's value.
  task automatic test_ack_rdata();
    logic [15:0] address;
    logic [31:0] want;
    logic [31:0] value;
    realtime reset_at;
    realtime ack_edge;
    bit exact;
    int after_fall;
    int waited;
    int outcome;
    int outcomes [3] = '{0, 0, 0};      // before the reset, on its first edges, after it
    int wrong [3] = '{0, 0, 0};
    for (int step = 0; step <= 240; step++) begin
      while (!reg_rst_n || reg_busy || !rst_n)
        reg_edge();
      address = step % 2 ? ADDR_MASK_THRESH : ADDR_ID;
      want = model.read_value(address, lanes, exact);
      reg_busy = 1'b1;
      reg_settle();
      reg_drive(1'b1, 1'b0, address, 32'b0);
      reset_at = $realtime + 0.5 * step + 0.25;
      fork
        begin
          #(0.5 * step + 0.25);
          rst_n = 1'b0;
          core_reset_model();
          #(25.0 + 0.5 * (step % 7));
          rst_n = 1'b1;
        end
      join_none
      waited = 0;
      do begin
        reg_edge();
        waited++;
      end while (reg_ack !== 1'b1 && waited < 400);
      if (waited >= 400)
        error($sformatf("no acknowledge for a read %0.1f ns before the core reset", 0.5 * step));
      value = reg_rdata;
      ack_edge = reg_edge_time;
      after_fall = edges_after_fall;
      if (ack_edge < reset_at)
        outcome = 0;
      else
        outcome = (after_fall <= 2) ? 1 : 2;
      outcomes[outcome]++;
      if (value !== want) begin
        wrong[outcome]++;
        error($sformatf("read of 0x%04h acknowledged on edge %0d after rst_n fell (%0.1f ns after the request): reg_rdata 0x%08h, expected 0x%08h",
                        address, after_fall, 0.5 * step + 0.25, value, want));
      end
      reg_drive(1'b0, 1'b0, 16'($urandom), $urandom);
      waited = 0;
      do begin
        reg_edge();
        waited++;
      end while (reg_ack !== 1'b0 && waited < 400);
      reg_busy = 1'b0;
      while ($realtime <= reset_at || !rst_n)
        reg_edge();
    end
    $display("read around a core reset: acknowledged before it %0d (%0d wrong), on its first edges %0d (%0d wrong), after it %0d (%0d wrong)",
             outcomes[0], wrong[0], outcomes[1], wrong[1], outcomes[2], wrong[2]);
    wait_idle();
    check_all_registers();
  endtask

  // RUN SELECTION
  // One process per run, so that the simulator keeps each run's code in a
  // function of its own instead of one function holding every run.
  bit run_started = 1'b0;
  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($urandom(32'h5EED_0000 + test_name.len()));
    start_up();
    run_started = 1'b1;
    if (!(test_name == "workload" || test_name == "dense" || test_name == "conflicts" || test_name == "edges" || test_name == "drops" || test_name == "backpressure" || test_name == "regs" || test_name == "resets" || test_name == "ack_sweep" || test_name == "regrst_sweep" || test_name == "eoc" || test_name == "masks" || test_name == "stall_rule" ||
          test_name == "back_to_back" || test_name == "stall_estimate" || test_name == "half_latency" ||
          test_name == "eoc_start" || test_name == "ack_rdata"))
      error($sformatf("unknown run %s", test_name));
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "dense") begin
      test_dense();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "conflicts") begin
      test_conflicts();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "edges") begin
      test_edges();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "drops") begin
      test_drops();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "regs") begin
      test_regs();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ack_sweep") begin
      test_ack();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "regrst_sweep") begin
      test_regreset();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "eoc") begin
      test_eoc();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stall_rule") begin
      test_stall_rule();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "masks") begin
      test_masks();
      finish_run();
    end
  end


  initial begin
    wait (run_started);
    if (test_name == "back_to_back") begin
      test_back_to_back();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stall_estimate") begin
      test_stall_estimate();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "half_latency") begin
      test_half_latency();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "eoc_start") begin
      test_eoc_start();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ack_rdata") begin
      test_ack_rdata();
      finish_run();
    end
  end

endmodule
