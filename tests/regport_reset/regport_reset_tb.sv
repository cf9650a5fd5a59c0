module regport_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fbc_pkg::*;

  localparam realtime REG_PERIOD = 20.0;
  localparam realtime HOST_DELAY = 0.5;    // the host samples and drives this long after a reg_clk edge
  localparam int      ACK_LIMIT  = 40;     // reg_clk cycles from a request to its acknowledge
  localparam int      REPORT     = 5;      // messages printed per kind

  localparam logic [31:0] ID_VALUE          = {24'hFBC001, 8'(LANES)};
  localparam logic [31:0] MASK_THRESH_RESET = 32'h0000_060C;
  localparam logic [31:0] CTRL_RESET        = 32'h0;
  localparam logic [31:0] CTRL_ENABLE       = 32'h1;
  localparam logic [31:0] TILE_RESET        = 32'h0;
  localparam int          IDLE_READS        = 40;   // reads of STATUS while the clear after rst_n runs

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         fail_ready;
  wire         rec_valid;
  wire  [63:0] rec_data;
  wire  [16:0] scan_out;

  fbc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fail_valid      (1'b0),
    .fail_lane_valid (2'b00),
    .fail_addr0      (32'd0),
    .fail_addr1      (32'd0),
    .fail_dq0        (4'd0),
    .fail_dq1        (4'd0),
    .fail_eoc        (1'b0),
    .fail_ready      (fail_ready),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (1'b1),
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
    .scan_in         (17'd0),
    .scan_out        (scan_out)
  );

  // CLOCKS
  real clk_period = 7.843;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // EDGE BOOKKEEPING
  realtime clk_seen = 0.0;
  realtime clk_step = 7.843;
  int      reg_edges = 0;
  realtime reg_edge_at [256];

  always @(posedge clk) begin
    if (clk_seen > 0.0)
      clk_step = $realtime - clk_seen;
    clk_seen = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_edges++;
    reg_edge_at[reg_edges % 256] = $realtime;
  end

  // Time of a reg_clk edge by its number, past or coming.
  function automatic realtime reg_time(int number);
    if (number <= reg_edges)
      return reg_edge_at[number % 256];
    return reg_edge_at[reg_edges % 256] + REG_PERIOD * (number - reg_edges);
  endfunction

  // Number of the last reg_clk edge at or before time_ns.
  function automatic int reg_edge_before(realtime time_ns);
    return reg_edges + int'($floor((time_ns - reg_edge_at[reg_edges % 256]) / REG_PERIOD + 1.0e-6));
  endfunction

  function automatic realtime clk_phase(realtime time_ns);
    realtime since = time_ns - clk_seen;
    return since - clk_step * $floor(since / clk_step);
  endfunction

  // Moves a reset change at least 0.05 ns off both clocks' rising edges, so that no simulator has
  // to order the two.
  function automatic realtime off_edges(realtime time_ns);
    repeat (4) begin
      realtime clk_at = clk_phase(time_ns);
      realtime reg_at = time_ns - reg_time(reg_edge_before(time_ns));
      if (clk_at < 0.05 || clk_at > clk_step - 0.05 || reg_at < 0.05 || reg_at > REG_PERIOD - 0.05)
        time_ns += 0.1;
    end
    return time_ns;
  endfunction

  // CHECKS
  typedef enum int {OWN_ACK, READ_DATA, WINDOW_DATA, WRITE_ZERO, RDATA_STABLE, ACK_FALL, NOT_LOST, WRITE_ONCE,
                    READ_ONCE, KINDS} kind_t;

  string kind_text [KINDS] = '{
    "acknowledge not before its own",
    "read returns its own register",
    "window read returns the old value",
    "write acknowledged with zero",
    "reg_rdata stable while reg_ack high",
    "reg_ack falls after reg_req falls",
    "access acknowledged within 40 cycles",
    "write performed at most once",
    "read acknowledged exactly once"
  };
  string kind_name [KINDS] = '{"own_ack", "read_data", "window_data", "write_zero", "rdata_stable", "ack_fall",
                               "not_lost", "write_once", "read_once"};
  int checked [KINDS];
  int failed [KINDS];
  string placement_text = "setup";

  function automatic void check(kind_t kind, bit ok, string text);
    checked[kind]++;
    if (!ok) begin
      failed[kind]++;
      if (failed[kind] <= REPORT)
        $display("regport-reset: %s FAILED at %0.1f ns, %s: %s", kind_name[kind], $realtime, placement_text, text);
    end
  endfunction

  // HOST
  // The host works HOST_DELAY after each reg_clk edge. It holds a request until reg_ack is high and
  // then drops it with the other port inputs scrambled, as the handshake allows.
  bit          host_pending = 1'b0;
  int          port_takes = 0;   // requests taken since the front end left reset, all answered
  logic        ack_before = 1'b0;
  logic [31:0] rdata_before = '0;
  int          ack_rises = 0;

  task automatic host_edge();
    @(posedge reg_clk);
    #(HOST_DELAY);
    if (ack_before === 1'b1 && reg_ack === 1'b1)
      check(RDATA_STABLE, reg_rdata === rdata_before,
            $sformatf("reg_rdata 0x%08h, was 0x%08h on the edge before", reg_rdata, rdata_before));
    if (ack_before !== 1'b1 && reg_ack === 1'b1) begin
      ack_rises++;
      if (!host_pending)
        check(OWN_ACK, 1'b0, $sformatf("reg_ack rose with no request held, reg_rdata 0x%08h", reg_rdata));
    end
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  endtask

  typedef struct {
    int          raised;   // edge after which the request was raised
    int          acked;    // edge on which reg_ack rose
    int          fell;     // edge on which reg_ack fell
    logic [31:0] rdata;
    bit          lost;
  } access_t;

  function automatic string access_name(bit write, logic [15:0] address);
    string name;
    case (address)
      ADDR_ID          : name = "ID";
      ADDR_CTRL        : name = "CTRL";
      ADDR_STATUS      : name = "STATUS";
      ADDR_TILE        : name = "TILE";
      ADDR_MASK_THRESH : name = "MASK_THRESH";
      default          : name = $sformatf("0x%04h", address);
    endcase
    return {write ? "write of " : "read of ", name};
  endfunction

  // Runs one access from the current host time. take_floor is the earliest reg_clk edge on which
  // the documents let the front end take it; its own acknowledge cannot rise before the third edge
  // after the take, since it crosses into clk and back through two-flop synchronizers.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, input int take_floor,
                        input int hold, output access_t result);
    int waited = 0;
    int take;
    string name = access_name(write, address);

    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    host_pending = 1'b1;
    result.raised = reg_edges;
    result.lost = 1'b0;
    do begin
      host_edge();
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    check(NOT_LOST, reg_ack === 1'b1, $sformatf("%s raised after %0.1f ns has no acknowledge after %0d cycles",
                                                name, reg_time(result.raised), ACK_LIMIT));
    if (reg_ack !== 1'b1) begin
      result.lost = 1'b1;
      host_pending = 1'b0;
      recover();
      return;
    end
    result.acked = reg_edges;
    result.rdata = reg_rdata;
    port_takes++;

    take = result.raised + 1;
    if (take < take_floor)
      take = take_floor;
    check(OWN_ACK, result.acked >= take + 3,
          $sformatf("%s acknowledged on edge %0d after its raise, expected edge %0d or later", name,
                    result.acked - result.raised, take + 3 - result.raised));
    if (write)
      check(WRITE_ZERO, result.rdata === 32'b0, $sformatf("%s acknowledged with reg_rdata 0x%08h", name, result.rdata));

    // reg_req held for hold more edges with the rest of the port scrambled, as the handshake allows
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    repeat (hold) begin
      host_edge();
      check(ACK_FALL, reg_ack === 1'b1, $sformatf("reg_ack fell with reg_req held after the %s", name));
    end
    reg_req = 1'b0;
    host_pending = 1'b0;
    host_edge();
    check(ACK_FALL, reg_ack === 1'b0, $sformatf("reg_ack %b on the first edge with reg_req low after the %s",
                                                reg_ack, name));
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      host_edge();
      waited++;
    end
    result.fell = reg_edges;
  endtask

  task automatic quiet(int edges);
    repeat (edges)
      host_edge();
  endtask

  // Both resets, after an access was lost, so that the next placement starts clean.
  task automatic recover();
    reg_req = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    quiet(4);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    port_takes = 0;
    quiet(8);
  endtask

  // RESET PLACEMENT
  realtime fall_at;
  realtime rise_at;

  task automatic pulse_rst_n(realtime fall, realtime width);
    fall_at = off_edges(fall);
    rise_at = off_edges(fall_at + width);
    fork
      begin
        #(fall_at - $realtime);
        rst_n = 1'b0;
        #(rise_at - fall_at);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // Earliest take of a request raised after the previous access's reg_ack fell. The
  // interface (Register port, and Crossings and resets) lets a core reset that clears the core's
  // acknowledge bring the take forward to the first edge after the fall of reg_ack if rst_n fell
  // before the edge ahead of that one, the second if it fell in the cycle before it, else the third.
  function automatic int take_after(access_t previous);
    bit reset_seen = fall_at > reg_time(previous.raised);
    if (reset_seen && fall_at < reg_time(previous.fell - 1))
      return previous.fell + 1;
    if (reset_seen && fall_at < reg_time(previous.fell))
      return previous.fell + 2;
    return previous.fell + 3;
  endfunction

  // Where the acknowledge of an access lies against the fall of rst_n.
  typedef enum int {ACK_BEFORE, ACK_WINDOW, ACK_AFTER, PLACES} place_t;

  string place_name [PLACES] = '{"acknowledge before the fall", "acknowledge in the window",
                                 "acknowledge after the release"};

  // An acknowledge that rises on the first three reg_clk edges after the fall of rst_n is one that
  // was crossing when it fell. An access served after the release takes at least two clk edges to
  // leave reset, three to be sampled and performed and three reg_clk edges to cross back.
  function automatic place_t place_of(access_t result);
    if (reg_time(result.acked) < fall_at)
      return ACK_BEFORE;
    if (result.acked - reg_edge_before(fall_at) <= 3)
      return ACK_WINDOW;
    return ACK_AFTER;
  endfunction

  // The core cannot perform a request before the third clk edge after the edge that takes it.
  function automatic bit fell_before_service(access_t result);
    return fall_at < reg_time(result.raised + 1) + 2.0 * clk_step;
  endfunction

  // SWEEP
  real     step_ns = 0.5;
  real     first_ns = -5.0;
  real     last_ns = 150.0;
  int      phases = 3;
  int      rounds = 4;
  realtime widths [] = '{1.0, 2.0, 5.0, 9.0, 20.0};
  int      delays [] = '{0, 1, 2};
  string   sweep = "read";
  int      placements = 0;
  int      place_count [PLACES];
  int      either_count = 0;
  int      phase_count [];
  int      delay_count [3];
  int      width_count [];
  int      early_take_count = 0;   // next request raised at once, which may be taken before the third edge
  int      early_ack_count = 0;    // next request raised at once and acknowledged before the sixth edge
  int      ctrl_value = 0;

  // Waits for a reg_clk edge whose clk phase lies in bucket phase of phases.
  task automatic align(int phase);
    int waited = 0;
    while (int'($floor(clk_phase($realtime - HOST_DELAY + REG_PERIOD) / clk_step * phases)) % phases != phase
           && waited < 16) begin
      host_edge();
      waited++;
    end
  endtask

  // A placement takes its fall offset from its index, in order, each round shifted by a fraction of
  // the step, and a mix of pulse width, next request delay, clk phase and hold of the first request
  // that changes from one offset to the next and from round to round.
  task automatic placement(int index, int offsets);
    int round = index / offsets;
    int mix = (index * 7 + round * 11) % (widths.size() * delays.size() * phases * 2);
    realtime offset = first_ns + step_ns * ((index % offsets) + real'(round) / rounds);
    realtime width = widths[mix % widths.size()];
    int delay = delays[(mix / widths.size()) % delays.size()];
    int phase = (mix / (widths.size() * delays.size())) % phases;
    int hold = mix / (widths.size() * delays.size() * phases);
    access_t prep;
    access_t old;
    access_t next;
    access_t final_read;
    place_t place;
    int floor;
    logic [31:0] old_value;
    logic [31:0] expect_value;

    // Start state: CTRL as the sweep needs it, acknowledges down on both sides
    if (sweep == "read" || (sweep == "once" && ctrl_value != 0)) begin
      placement_text = $sformatf("placement %0d, preparing CTRL", index);
      access(1'b1, ADDR_CTRL, (sweep == "read") ? CTRL_ENABLE : CTRL_RESET, 0, 0, prep);
      ctrl_value = (sweep == "read") ? 1 : 0;
    end
    quiet(3);
    align(phase);

    // First access with rst_n placed against it
    placement_text = $sformatf("placement %0d (rst_n %0.2f ns after the take edge, %0.1f ns wide, clk phase %0d of %0d, reg_req held %0d edges after reg_ack, next request %0d edges after reg_ack falls)",
                               index, offset, width, phase, phases, hold, delay);
    pulse_rst_n(reg_time(reg_edges + 1) + offset, width);
    placements++;
    phase_count[phase]++;
    width_count[mix % widths.size()]++;
    delay_count[delay]++;
    if (sweep == "read")
      access(1'b0, ADDR_CTRL, 32'b0, 0, hold, old);
    else if (sweep == "write")
      access(1'b0, ADDR_MASK_THRESH, 32'b0, 0, hold, old);
    else
      access(1'b1, ADDR_CTRL, CTRL_ENABLE, 0, hold, old);
    if (old.lost) begin
      ctrl_value = 1;
      return;
    end
    place = place_of(old);
    place_count[place]++;
    placement_text = $sformatf("%s, first access acknowledged %0.1f ns after the fall (%s)", placement_text,
                               reg_time(old.acked) - fall_at, place_name[place]);

    // Data of the first access
    if (sweep == "read") begin
      if (place != ACK_AFTER)
        check(WINDOW_DATA, old.rdata === CTRL_ENABLE,
              $sformatf("read of CTRL returned 0x%08h, expected 0x%08h from before the reset", old.rdata, CTRL_ENABLE));
      else if (fell_before_service(old))
        check(READ_DATA, old.rdata === CTRL_RESET,
              $sformatf("read of CTRL served after the release returned 0x%08h, expected 0x%08h", old.rdata, CTRL_RESET));
      else begin
        // Performed before the reset and acknowledged after it: either value is its own
        either_count++;
        check(READ_DATA, old.rdata === CTRL_ENABLE || old.rdata === CTRL_RESET,
              $sformatf("read of CTRL returned 0x%08h, expected 0x%08h or 0x%08h", old.rdata, CTRL_ENABLE, CTRL_RESET));
      end
    end
    if (sweep == "write")
      check(kind_t'(place == ACK_AFTER ? READ_DATA : WINDOW_DATA), old.rdata === MASK_THRESH_RESET,
            $sformatf("read of MASK_THRESH returned 0x%08h, expected 0x%08h", old.rdata, MASK_THRESH_RESET));

    // Next access, right after reg_ack falls or one or two edges later
    quiet(delay);
    floor = take_after(old);
    if (floor < old.fell + 3 && delay == 0)
      early_take_count++;
    if (sweep == "write") begin
      access(1'b1, ADDR_CTRL, CTRL_ENABLE, floor, 0, next);
      ctrl_value = 1;
    end else begin
      access(1'b0, ADDR_ID, 32'b0, floor, 0, next);
      if (!next.lost)
        check(READ_DATA, next.rdata === ID_VALUE,
              $sformatf("read of ID raised %0d edges after reg_ack fell returned 0x%08h, expected 0x%08h", delay,
                        next.rdata, ID_VALUE));
    end
    if (next.lost)
      return;
    if (delay == 0 && next.acked - next.raised < 6)
      early_ack_count++;

    // Writes seen through CTRL: one undone by the reset stays undone, one made after it stays made
    if (sweep != "read") begin
      quiet(1);
      access(1'b0, ADDR_CTRL, 32'b0, take_after(next), 0, final_read);
      if (final_read.lost)
        return;
      if (sweep == "write") begin
        if (fell_before_service(next))
          check(WRITE_ONCE, final_read.rdata === CTRL_ENABLE,
                $sformatf("CTRL reads 0x%08h after a write of 0x%08h made after the reset", final_read.rdata, CTRL_ENABLE));
        else
          either_count++;
      end else if (place != ACK_AFTER)
        check(WRITE_ONCE, final_read.rdata === CTRL_RESET,
              $sformatf("CTRL reads 0x%08h after the reset undid a write of 0x%08h acknowledged %s", final_read.rdata,
                        CTRL_ENABLE, place == ACK_BEFORE ? "before it" : "in its window"));
      else if (fell_before_service(old))
        check(WRITE_ONCE, final_read.rdata === CTRL_ENABLE,
              $sformatf("CTRL reads 0x%08h after a write of 0x%08h served after the release", final_read.rdata, CTRL_ENABLE));
      else
        either_count++;
      ctrl_value = (final_read.rdata === CTRL_RESET) ? 0 : 1;
    end
    quiet(2);
  endtask

  // TAG SWEEP
  // A read of TILE, the first request after a reg_rst_n pulse, is met by a short rst_n pulse. The
  // last request answered before reg_rst_n carried tag 1, as does this read, so a front end that
  // kept its answered tag through reg_rst_n would show the core the read as answered.
  realtime port_widths [] = '{0.5, 3.0, 11.0, 24.0, 41.0, 60.0};
  int      holds [] = '{0, 1, 3, 6};
  int      before_perform_count = 0;
  int      after_perform_count = 0;
  int      near_perform_count = 0;
  realtime port_fall_at;
  realtime port_rise_at;

  task automatic pulse_reg_rst_n(realtime fall, realtime width);
    port_fall_at = off_edges(fall);
    port_rise_at = off_edges(port_fall_at + width);
    fork
      begin
        #(port_fall_at - $realtime);
        reg_rst_n = 1'b0;
        port_takes = 0;
        #(port_rise_at - port_fall_at);
        reg_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic tag_trial(int index, int offsets);
    int round = index / offsets;
    int mix = (index * 7 + round * 11) % (widths.size() * port_widths.size() * phases * holds.size());
    realtime offset = first_ns + step_ns * ((index % offsets) + real'(round) / rounds);
    realtime width = widths[mix % widths.size()];
    realtime port_width = port_widths[(mix / widths.size()) % port_widths.size()];
    int phase = (mix / (widths.size() * port_widths.size())) % phases;
    int hold = holds[mix / (widths.size() * port_widths.size() * phases)];
    realtime port_offset = 0.5 + REG_PERIOD * ((index * 3 + round) % 20) / 20.0;
    logic [31:0] tile_value = 32'(1 + (index * 9973) % 262143);
    access_t status;
    access_t setup;
    access_t read;
    realtime take_at;
    place_t place;
    int reads = 0;
    int rises;

    // Clear after the last rst_n
    placement_text = $sformatf("trial %0d, waiting for STATUS.busy to clear", index);
    do begin
      quiet(8);
      access(1'b0, ADDR_STATUS, 32'b0, 0, 0, status);
      if (status.lost)
        return;
      reads++;
    end while (status.rdata[0] !== 1'b0 && reads < IDLE_READS);
    check(READ_DATA, status.rdata[0] === 1'b0,
          $sformatf("STATUS reads 0x%08h after %0d reads, busy never cleared", status.rdata, reads));

    // Old TILE value, and tag 1 on the last request answered
    placement_text = $sformatf("trial %0d, writing TILE", index);
    quiet(3);
    access(1'b1, ADDR_TILE, tile_value, 0, 0, setup);
    if (setup.lost)
      return;
    quiet(3);
    access(1'b0, ADDR_TILE, 32'b0, 0, 0, setup);
    if (setup.lost)
      return;
    check(READ_DATA, setup.rdata === tile_value,
          $sformatf("TILE reads 0x%08h after a write of 0x%08h", setup.rdata, tile_value));
    if (port_takes % 2 == 0) begin
      quiet(3);
      access(1'b0, ADDR_ID, 32'b0, 0, 0, setup);
      if (setup.lost)
        return;
      check(READ_DATA, setup.rdata === ID_VALUE, $sformatf("ID reads 0x%08h, expected 0x%08h", setup.rdata, ID_VALUE));
    end

    // reg_rst_n alone, then the read of TILE once the front end is out of reset
    quiet(3);
    pulse_reg_rst_n(reg_time(reg_edges + 1) + port_offset, port_width);
    quiet(int'($ceil((port_offset + port_width) / REG_PERIOD)) + 4);
    align(phase);

    // rst_n placed against the read
    placement_text = $sformatf("trial %0d (rst_n %0.2f ns after the take edge, %0.1f ns wide, reg_rst_n %0.1f ns wide, clk phase %0d of %0d, reg_req held %0d edges after reg_ack)",
                               index, offset, width, port_width, phase, phases, hold);
    take_at = reg_time(reg_edges + 1);
    pulse_rst_n(take_at + offset, width);
    placements++;
    phase_count[phase]++;
    width_count[mix % widths.size()]++;
    rises = ack_rises;
    access(1'b0, ADDR_TILE, 32'b0, 0, hold, read);
    if (read.lost)
      return;

    // A second acknowledge would come from a perform on the twelfth clk edge after the release
    quiet(12);
    check(READ_ONCE, ack_rises - rises == 1,
          $sformatf("read of TILE raised reg_ack %0d times", ack_rises - rises));

    // The read crosses two flops into clk and is performed on the third clk edge after the take
    // edge. Its acknowledge needs three more reg_clk edges to reach reg_ack, on the fourth or fifth
    // edge after the raise. Falls from before the take edge to 75 ns after it therefore land before
    // the perform, between the perform and reg_ack, and in the window.
    place = place_of(read);
    place_count[place]++;
    placement_text = $sformatf("%s, read acknowledged %0.1f ns after the fall (%s)", placement_text,
                               reg_time(read.acked) - fall_at, place_name[place]);
    if (place == ACK_AFTER) begin
      if (fall_at < take_at + 2.0 * clk_step)
        before_perform_count++;
      else if (fall_at > take_at + 3.0 * clk_step + 0.1)
        after_perform_count++;
      else
        near_perform_count++;
      check(READ_DATA, read.rdata === TILE_RESET,
            $sformatf("read of TILE answered after the release returned 0x%08h, expected 0x%08h", read.rdata, TILE_RESET));
    end else begin
      check(kind_t'(place == ACK_WINDOW ? WINDOW_DATA : READ_DATA), read.rdata === tile_value,
            $sformatf("read of TILE returned 0x%08h, expected 0x%08h from before the reset", read.rdata, tile_value));
    end
  endtask

  // RUN
  real watchdog_us = 0.0;
  real placement_us = 1.5;

  initial begin
    int offsets;
    int total;
    int failures;
    access_t first;

    void'($value$plusargs("sweep=%s", sweep));
    if (sweep == "tag") begin
      last_ns = 75.0;
      rounds = 2;
      placement_us = 8.0;
    end
    void'($value$plusargs("step_ns=%f", step_ns));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    phase_count = new[phases];
    width_count = new[widths.size()];
    offsets = int'($floor((last_ns - first_ns) / step_ns + 1.0e-6)) + 1;
    total = offsets * rounds;
    if (sweep != "read" && sweep != "write" && sweep != "once" && sweep != "tag") begin
      $display("regport-reset: unknown sweep %s", sweep);
      $display("BENCH FAIL");
      $finish;
    end

    // Both resets, then an access far from any reset
    #100.0;
    reg_rst_n = 1'b1;
    #37.0;
    rst_n = 1'b1;
    quiet(6);
    placement_text = "read of ID after both resets";
    access(1'b0, ADDR_ID, 32'b0, 0, 0, first);
    check(READ_DATA, !first.lost && first.rdata === ID_VALUE,
          $sformatf("ID reads 0x%08h, expected 0x%08h", first.rdata, ID_VALUE));

    for (int index = 0; index < total; index++) begin
      if (sweep == "tag")
        tag_trial(index, offsets);
      else
        placement(index, offsets);
    end
    failures = 0;

    $display("regport-reset: sweep %s, %0d placements of rst_n from %0.1f to %0.1f ns after the take edge in %0.2f ns steps",
             sweep, placements, first_ns, last_ns, step_ns);
    if (sweep == "tag") begin
      $display("regport-reset: rst_n %0.1f to %0.1f ns wide, reg_rst_n %0.1f to %0.1f ns wide, reg_req held %0d to %0d edges after reg_ack",
               widths[0], widths[widths.size() - 1], port_widths[0], port_widths[port_widths.size() - 1], holds[0],
               holds[holds.size() - 1]);
      $display("regport-reset: read of TILE %s %0d, %s %0d, %s %0d; of the last, rst_n fell before the perform in %0d, after it in %0d, near it in %0d",
               place_name[ACK_BEFORE], place_count[ACK_BEFORE], place_name[ACK_WINDOW], place_count[ACK_WINDOW],
               place_name[ACK_AFTER], place_count[ACK_AFTER], before_perform_count, after_perform_count,
               near_perform_count);
    end else begin
      $display("regport-reset: first access %s %0d, %s %0d, %s %0d; either value allowed in %0d",
               place_name[ACK_BEFORE], place_count[ACK_BEFORE], place_name[ACK_WINDOW], place_count[ACK_WINDOW],
               place_name[ACK_AFTER], place_count[ACK_AFTER], either_count);
      $display("regport-reset: next request 0, 1, 2 edges after reg_ack fell: %0d, %0d, %0d; early take allowed in %0d, seen in %0d",
               delay_count[0], delay_count[1], delay_count[2], early_take_count, early_ack_count);
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("regport-reset: %s: %0d checked, %0d failed (%s)", kind_name[kind], checked[kind], failed[kind],
               kind_text[kind]);
      failures += failed[kind];
    end
    if (sweep != "tag" && (place_count[ACK_BEFORE] == 0 || place_count[ACK_WINDOW] == 0 || place_count[ACK_AFTER] == 0)) begin
      $display("regport-reset: the sweep missed a placement of the acknowledge against the fall of rst_n");
      failures++;
    end
    if (sweep == "tag" && (place_count[ACK_WINDOW] == 0 || before_perform_count == 0 || after_perform_count == 0)) begin
      $display("regport-reset: the sweep missed a read answered in the window, or one answered after the release with rst_n falling before or after the perform");
      failures++;
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      // The read and tag sweeps make no write near a reset, the once sweep's first access is a
      // write, and only the tag sweep counts acknowledges
      if (checked[kind] == 0 && !(kind == WRITE_ONCE && (sweep == "read" || sweep == "tag"))
          && !(kind == WINDOW_DATA && sweep == "once") && !(kind == READ_ONCE && sweep != "tag")) begin
        $display("regport-reset: %s was never checked", kind_name[kind]);
        failures++;
      end
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog: about twice the run's own length unless +watchdog_us sets it.
  initial begin
    #1;
    if (watchdog_us <= 0.0)
      watchdog_us = 100.0 + placement_us * rounds * ((last_ns - first_ns) / step_ns + 1.0);
    #(watchdog_us * 1000.0 - 1.0);
    $display("regport-reset: watchdog expired after %0.0f us, %s", watchdog_us, placement_text);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
