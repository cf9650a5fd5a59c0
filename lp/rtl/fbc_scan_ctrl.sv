// Scan sequencer: tile states, bitmap reads and clears, record-rate stalls and slot tags.
module fbc_scan_ctrl
  import fbc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // TILE FLOW
  input  logic                            cfg_enable,
  input  logic                            fail_pending,
  input  logic                            eoc_done,
  input  logic                            capture_idle,
  input  logic                            count_idle,
  input  logic                            count_clear_busy,
  input  logic                            eot_taken,
  output logic                            tile_accept,
  output logic                            tile_start,
  output logic                            status_busy,
  output logic                            status_scanning,
  output logic                            status_clearing,
  output logic                            scan_clk_en,
  output logic                            capture_clk_en,
  output logic [15:0]                     scan_cycles,

  // BANKS AND COUNT TABLES
  output logic                            bank_rd_en,
  output logic [WADDR_BITS-1:0]           bank_rd_word,
  output logic                            bank_clr_en,
  output logic [WADDR_BITS-1:0]           bank_clr_word,
  output logic                            count_clear_start,

  // WINDOW
  output logic                            read_first_pass,
  output logic                            edge_rd_en,
  output logic [7:0]                      edge_rd_addr,
  output logic                            edge_wr_en,
  output logic [7:0]                      edge_wr_addr,
  output logic                            br_last_pass,
  output logic                            window_shift,
  output logic                            view_first,
  output logic                            view_last,
  output logic                            view_half,
  input  logic [1:0][6:0]                 br_fails,         // bit n: more than n fails
  input  logic [6:0]                      br_fails_all,
  input  logic [1:0][8:0]                 next_fails,

  // LINE FLAGS FOR THE LANES
  input  logic [511:0]                    row_flags,
  input  logic [511:0]                    col_flags,
  output logic [LANES-1:0]                label_row_flag,
  output logic [POSITIONS-1:0]            label_col_flag,
  output logic [POSITIONS-1:0]            label_col_active,

  // RECORD QUEUE
  input  logic                            record_room,      // the queue takes two more records
  input  logic                            record_empty,
  input  logic                            port_quiet,       // rec_ready was high on the last edge
  output logic                            advance,
  output logic [STAMP_BITS-1:0]           cycle_stamp,
  output logic                            label_valid,
  output logic                            label_end,
  output logic [SLOT_COUNT_BITS-1:0]      label_count,
  output logic [2:0]                      label_pass,
  output logic [5:0]                      label_group,
  output logic                            label_half,
  output logic                            label_first,
  output logic [STAMP_BITS-1:0]           label_stamp,
  output logic                            label_quiet
);

  localparam int LEAD_BITS = 11;

  // A read that completes a group with fails waits until the lead is at most 5, so the group's
  // first record is picked by t+6 and two cycles of the latency limit stay in reserve. A read
  // that completes a group whose count shows no fails waits for neither the lead nor the FIFO.
  localparam int LEAD_LIMIT = 5;

  typedef enum logic [2:0] {
    CLEAR,
    READY,
    CAPTURE,
    SETTLE,
    SCAN
  } tile_state_t;

  function automatic logic [LEAD_BITS-1:0] excess(input logic [SLOT_COUNT_BITS-1:0] fails);
    return (fails > 10'd7) ? {{(LEAD_BITS - SLOT_COUNT_BITS){1'b0}}, fails - 10'd7} : '0;
  endfunction

  function automatic logic [2:0] capped_value(input logic [6:0] above);
    logic [2:0] value;
    value = 3'd0;
    for (int n = 0; n < 7; n++) begin
      if (above[n]) begin
        value = 3'(n + 1);
      end
    end
    return value;
  endfunction

  // Whether a slot arriving at lead 4 keeps the lead within the limit, from the lead capped at 8
  // and the fails in thermometer form; one bit select instead of an add and a compare.
  function automatic logic fits_after(input logic [3:0] lead_small,
                                      input logic [6:0] above,
                                      input int         limit);
    logic fits;
    fits = 1'b0;
    for (int lead = 0; lead <= limit; lead++) begin
      if (lead_small == 4'(lead)) begin
        fits = ~above[limit - ((lead > 4) ? lead : 4)];
      end
    end
    return fits;
  endfunction

  // The lead plus late fails capped at 8, from the fails in thermometer form.
  function automatic logic [3:0] capped_sum(input logic [LEAD_BITS-1:0] lead,
                                            input logic [6:0]           above);
    logic [3:0] lead_small;
    logic [3:0] sum;
    lead_small = (lead > 11'd8) ? 4'd8 : lead[3:0];
    sum = lead_small;
    for (int total = 1; total <= 8; total++) begin
      for (int start = 0; start < total; start++) begin
        if (lead_small == 4'(start) && total - start <= 7 && above[total-start-1]) begin
          sum = 4'(total);
        end
      end
    end
    return sum;
  endfunction

  // The lead plus late fails, with the carry past the low four bits selected.
  function automatic logic [LEAD_BITS-1:0] late_sum(input logic [LEAD_BITS-1:0] lead,
                                                    input logic [3:0]           fails);
    logic [4:0] low;
    low = {1'b0, lead[3:0]} + {1'b0, fails};
    return {(low[4] ? lead[LEAD_BITS-1:4] + 1'b1 : lead[LEAD_BITS-1:4]), low[3:0]};
  endfunction

  // TILE STATE
  tile_state_t            state;
  logic                   clear_kick;
  logic                   banks_cleared;
  logic [WADDR_BITS-1:0]  clear_word;
  logic [1:0]             settle_count;
  logic                   scan_finished;

  assign bank_clr_en = (state == CLEAR) & ~banks_cleared;
  assign bank_clr_word = clear_word;
  assign count_clear_start = clear_kick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      clear_kick <= 1'b1;
      banks_cleared <= 1'b0;
      clear_word <= '0;
      settle_count <= '0;
      tile_start <= 1'b0;
    end else begin
      clear_kick <= 1'b0;
      tile_start <= 1'b0;
      case (state)
        CLEAR: begin
          if (!banks_cleared) begin
            clear_word <= clear_word + 9'd1;
            banks_cleared <= (clear_word == 9'd511);
          end
          if (banks_cleared && !count_clear_busy && !clear_kick) begin
            state <= READY;
            tile_start <= 1'b1;
          end
        end
        READY: begin
          if (fail_pending) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (eoc_done) begin
            state <= SETTLE;
            settle_count <= '0;
          end
        end
        SETTLE: begin
          // Three idle cycles in a row let the last bank write and count update land.
          if (capture_idle && count_idle) begin
            settle_count <= settle_count + 2'd1;
            if (settle_count == 2'd2) begin
              state <= SCAN;
            end
          end else begin
            settle_count <= '0;
          end
        end
        SCAN: begin
          if (scan_finished && eot_taken) begin
            state <= CLEAR;
            clear_kick <= 1'b1;
            banks_cleared <= 1'b0;
            clear_word <= '0;
          end
        end
        default: begin
          state <= CLEAR;
        end
      endcase
    end
  end

  assign tile_accept = cfg_enable & ((state == READY) | (state == CAPTURE));
  assign status_busy = ~((state == READY) & ~fail_pending);
  assign status_clearing = (state == CLEAR);
  assign capture_clk_en = (state != SCAN);

  // PIPELINE ADVANCE
  // The scan pipeline moves only while the record queue can take what it delivers; the queue
  // fills only while rec_ready is low.
  logic in_scan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b1;
      cycle_stamp <= '0;
    end else begin
      advance <= record_room;
      cycle_stamp <= cycle_stamp + 1'b1;
    end
  end

  assign in_scan = (state == SCAN);
  assign scan_clk_en = in_scan & advance;

  // READ POSITION
  logic       have_prev;       // a read of this tile has been issued
  logic [2:0] rd_pass;
  logic [5:0] rd_group;
  logic       rd_repeat;       // the second read of group 63 is next
  logic       rd_done;
  logic       issue_ok;
  logic       go_read;

  assign issue_ok = in_scan & ~rd_done & advance & record_room;

  // EVENT PIPELINE
  // Stage A holds the read issued on the last advancing edge, stage B the one before, whose
  // data sits in the bank output registers.
  logic                  eva_valid;
  logic                  eva_new;          // not the second read of group 63
  logic [2:0]            eva_pass;
  logic [5:0]            eva_group;
  logic [STAMP_BITS-1:0] eva_stamp;
  logic                  eva_quiet;
  logic                  evb_valid;
  logic                  evb_new;
  logic [2:0]            evb_pass;
  logic [5:0]            evb_group;
  logic [STAMP_BITS-1:0] evb_stamp;
  logic                  evb_quiet;
  logic [2:0]            br_pass;

  // RECORD LEAD
  // The lead counts the cycles from this edge to the pick of the last record already known,
  // assuming rec_ready stays high. Slots are added with fail counts capped at 7 from the bank
  // output registers, and the excess is added back from the exact counts once they are out.
  // The lead is stored already moved on by one cycle, with a copy capped at 8 beside it, so the
  // read decision starts from registers.
  logic [LEAD_BITS-1:0]  lead_base;
  logic [3:0]            lead_small;       // lead_base capped at 8
  logic [LEAD_BITS-1:0]  lead_following;
  logic [3:0]            small_following;  // lead_following capped at 8, by a shorter path
  logic [1:0]            correct_pipe;     // a slot was added one and two edges ago
  logic [LEAD_BITS-1:0]  correction;
  logic [LEAD_BITS-1:0]  correction_q;
  logic [LEAD_BITS:0]    lead_corrected;
  logic [LEAD_BITS-1:0]  lead_plain;       // next lead when no slot is added
  logic [LEAD_BITS-1:0]  lead_from4;       // next lead less the fails, for a slot arriving at 4
  logic [LEAD_BITS-1:0]  lead_from5;
  logic                  read_allowed;
  logic                  add_any;

  // The slot fails come late, so everything else is summed first and they are added last.
  assign lead_corrected = {1'b0, lead_base} + {1'b0, correction_q};
  assign lead_plain = (lead_corrected == '0) ? '0 : lead_corrected[LEAD_BITS-1:0] - 1'b1;
  assign lead_from4 = ((lead_base > 11'd4) ? lead_base : 11'd4) + correction_q - 1'b1;
  assign lead_from5 = ((lead_base > 11'd5) ? lead_base : 11'd5) + correction_q - 1'b1;

  if (LANES == 8) begin : g_lead8
    logic [2:0]           fails;
    logic                 pending;          // captured group still waiting for its slot edge
    logic                 add_ahead;
    logic                 add_own;

    assign fails = capped_value(br_fails_all);
    assign correction = excess({1'b0, next_fails[0]} + {1'b0, next_fails[1]});

    // A group captured now whose slot edge was the last event is ahead of the group that this
    // read completes.
    assign add_ahead = evb_new & eva_valid;
    assign add_own = ((evb_new & ~eva_valid) | pending) & go_read;

    always_comb begin
      if (fails == 3'd0) begin
        lead_following = lead_plain;
        small_following = capped_sum(lead_plain, 7'd0);
      end else if (add_ahead) begin
        lead_following = late_sum(lead_from4, {1'b0, fails});
        small_following = capped_sum(lead_from4, br_fails_all);
      end else if (add_own) begin
        lead_following = late_sum(lead_from5, {1'b0, fails});
        small_following = capped_sum(lead_from5, br_fails_all);
      end else begin
        lead_following = lead_plain;
        small_following = capped_sum(lead_plain, 7'd0);
      end
    end

    assign add_any = add_ahead | add_own;

    // A group's count is known once the read before this one has landed; until then the group
    // is taken to have fails.
    always_comb begin
      if (rd_group == 6'd0) begin
        read_allowed = 1'b1;
      end else begin
        read_allowed = (~eva_valid & ~br_fails_all[0])
                     | (record_empty & (add_ahead ? fits_after(lead_small, br_fails_all, LEAD_LIMIT)
                                                  : (lead_small <= 4'(LEAD_LIMIT))));
      end
    end

    assign go_read = issue_ok & read_allowed;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= 1'b0;
      end else if (!in_scan) begin
        pending <= 1'b0;
      end else if (advance) begin
        if (go_read) begin
          pending <= 1'b0;
        end else if (evb_new && !eva_valid) begin
          pending <= 1'b1;
        end
      end
    end
  end else begin : g_lead4
    // Both slots of the completed group join the lead in two steps: the read edge starts them
    // at lead 4 or 5 and registers their capped counts, and the next advancing edge adds the
    // counts. No read can be issued on that next edge, so the lead in between is never read.
    logic                 any_a;
    logic                 any_b;
    logic                 late_add;         // the registered counts join the lead on this edge
    logic [6:0]           late_a;
    logic [6:0]           late_b;
    logic [6:0]           late_all;
    logic [3:0]           late_fails;

    assign any_a = br_fails[0][0];
    assign any_b = br_fails[1][0];
    assign correction = excess({1'b0, next_fails[0]}) + excess({1'b0, next_fails[1]});
    assign late_fails = {1'b0, capped_value(late_a)} + {1'b0, capped_value(late_b)};

    // A read of group 0 completes no group. The bank registers then hold the second read of
    // group 63, whose fails were already added on its own slot edge.
    assign add_any = go_read & (rd_group != 6'd0);

    always_comb begin
      if (late_add) begin
        lead_following = late_sum(lead_plain, late_fails);
        small_following = capped_sum(lead_plain, late_all);
      end else if (!add_any || (!any_a && !any_b)) begin
        lead_following = lead_plain;
        small_following = capped_sum(lead_plain, 7'd0);
      end else if (!any_a) begin
        lead_following = lead_from5;
        small_following = capped_sum(lead_from5, 7'd0);
      end else begin
        lead_following = lead_from4;
        small_following = capped_sum(lead_from4, 7'd0);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        late_add <= 1'b0;
        late_a <= '0;
        late_b <= '0;
        late_all <= '0;
      end else if (!in_scan) begin
        late_add <= 1'b0;
      end else if (advance) begin
        late_add <= add_any & (any_a | any_b);
        late_a <= br_fails[0];
        late_b <= br_fails[1];
        late_all <= br_fails_all;
      end
    end

    always_comb begin
      if (rd_group == 6'd0) begin
        read_allowed = 1'b1;
      end else begin
        read_allowed = (~any_a & ~any_b) | (record_empty & (lead_small <= 4'(LEAD_LIMIT)));
      end
    end

    // One read every two cycles.
    assign go_read = issue_ok & ~eva_valid & read_allowed;
  end

  // The exact count of a slot added on edge e is out of the window after edge e+1; its excess
  // is registered on edge e+2 and joins the lead on edge e+3. Counts capped at 7 keep every
  // read decision before then on the held side.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_base <= '0;
      lead_small <= '0;
      correct_pipe <= '0;
      correction_q <= '0;
    end else if (!in_scan) begin
      lead_base <= '0;
      lead_small <= '0;
      correct_pipe <= '0;
      correction_q <= '0;
    end else if (advance) begin
      lead_base <= lead_following;
      lead_small <= small_following;
      correct_pipe <= {correct_pipe[0], add_any};
      correction_q <= correct_pipe[1] ? correction : '0;
    end
  end

  // READS
  assign bank_rd_en = go_read;
  assign bank_rd_word = {rd_group, rd_pass};
  assign read_first_pass = (rd_pass == 3'd0);

  // The edge buffer is read only where a bitmap read can go, since its word is used only on
  // the edge after a bitmap read. This leaves out the read decision, which settles late.
  if (LANES == 8) begin : g_edge_read8
    assign edge_rd_en = issue_ok & (rd_pass != 3'd0);
  end else begin : g_edge_read4
    assign edge_rd_en = issue_ok & ~eva_valid & (rd_pass != 3'd0);
  end

  assign edge_rd_addr = {1'b0, ~rd_pass[0], rd_group};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_prev <= 1'b0;
      rd_pass <= '0;
      rd_group <= '0;
      rd_repeat <= 1'b0;
      rd_done <= 1'b0;
    end else if (!in_scan) begin
      have_prev <= 1'b0;
      rd_pass <= '0;
      rd_group <= '0;
      rd_repeat <= 1'b0;
      rd_done <= 1'b0;
    end else if (go_read) begin
      have_prev <= 1'b1;
      if (rd_group != 6'd63) begin
        rd_group <= rd_group + 6'd1;
      end else if (!rd_repeat) begin
        rd_repeat <= 1'b1;
      end else begin
        rd_group <= '0;
        rd_repeat <= 1'b0;
        rd_pass <= rd_pass + 3'd1;
        rd_done <= (rd_pass == 3'd7);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eva_valid <= 1'b0;
      eva_new <= 1'b0;
      eva_pass <= '0;
      eva_group <= '0;
      eva_stamp <= '0;
      evb_valid <= 1'b0;
      evb_new <= 1'b0;
      evb_pass <= '0;
      evb_group <= '0;
      evb_stamp <= '0;
      br_pass <= '0;
    end else if (!in_scan) begin
      eva_valid <= 1'b0;
      eva_new <= 1'b0;
      evb_valid <= 1'b0;
      evb_new <= 1'b0;
    end else if (advance) begin
      eva_valid <= go_read;
      eva_new <= go_read & ~rd_repeat;
      eva_pass <= rd_pass;
      eva_group <= rd_group;
      eva_stamp <= cycle_stamp;
      evb_valid <= eva_valid;
      evb_new <= eva_new;
      evb_pass <= eva_pass;
      evb_group <= eva_group;
      evb_stamp <= eva_stamp;
      if (eva_new) begin
        br_pass <= eva_pass;
      end
    end
  end

  // Quiet bits clear on every edge where rec_ready was low, whether or not the pipeline moves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eva_quiet <= 1'b0;
      evb_quiet <= 1'b0;
    end else if (advance) begin
      eva_quiet <= go_read | (eva_quiet & port_quiet);
      evb_quiet <= eva_quiet & port_quiet;
    end else begin
      eva_quiet <= eva_quiet & port_quiet;
      evb_quiet <= evb_quiet & port_quiet;
    end
  end

  assign br_last_pass = (br_pass == 3'd7);

  // EDGE BUFFER WRITE
  // Written on the cycle after the next rows load, from those rows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_wr_en <= 1'b0;
      edge_wr_addr <= '0;
    end else begin
      edge_wr_en <= in_scan & advance & evb_new & (evb_pass != 3'd7);
      edge_wr_addr <= {1'b0, evb_pass[0], evb_group};
    end
  end

  // WINDOW TAGS
  logic                  next_valid;
  logic [2:0]            next_pass;
  logic [5:0]            next_group;
  logic                  shifted;             // the window shifted on the last advancing edge
  logic                  slot_valid;          // the row group that moved into the current rows
  logic                  slot_end;
  logic [2:0]            slot_pass;
  logic [5:0]            slot_group;
  logic [STAMP_BITS-1:0] slot_stamp;
  logic                  slot_quiet;
  logic                  next_is_last;

  assign window_shift = evb_valid;
  assign next_is_last = (next_group == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_pass <= '0;
      next_group <= '0;
      shifted <= 1'b0;
      slot_valid <= 1'b0;
      slot_end <= 1'b0;
      slot_pass <= '0;
      slot_group <= '0;
      slot_stamp <= '0;
      view_first <= 1'b0;
      view_last <= 1'b0;
    end else if (!in_scan) begin
      next_valid <= 1'b0;
      shifted <= 1'b0;
      slot_valid <= 1'b0;
    end else if (advance) begin
      shifted <= evb_valid;
      if (evb_valid) begin
        next_valid <= evb_new;
        next_pass <= evb_pass;
        next_group <= evb_group;
        // The slot of a group is stamped with its last read, which is the next group's read or,
        // for group 63, the second read of the same word.
        slot_valid <= next_valid;
        slot_end <= next_valid & (next_pass == 3'd7) & next_is_last;
        slot_pass <= next_pass;
        slot_group <= next_group;
        slot_stamp <= evb_stamp;
        if (LANES == 8) begin
          view_first <= (next_group == 6'd0);
        end else begin
          view_first <= (evb_group == 6'd0);
        end
        view_last <= next_is_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_quiet <= 1'b0;
    end else if (advance && evb_valid) begin
      slot_quiet <= evb_quiet & port_quiet;
    end else begin
      slot_quiet <= slot_quiet & port_quiet;
    end
  end

  assign view_half = (LANES == 4) & ~shifted;

  // SLOT TAGS THROUGH THE LANE STAGES
  logic                       s1_valid;
  logic                       s1_end;
  logic [2:0]                 s1_pass;
  logic [5:0]                 s1_group;
  logic                       s1_half;
  logic                       s1_first;
  logic [SLOT_COUNT_BITS-1:0] s1_count;
  logic [STAMP_BITS-1:0]      s1_stamp;
  logic                       s1_quiet;
  logic                       s2_valid;
  logic                       s2_end;
  logic [SLOT_COUNT_BITS-1:0] s2_count;
  logic                       s2_quiet;
  logic                       slot_a_valid;
  logic                       s1_quiet_d;

  // At four lanes the cycle before a shift labels rows 0-3 of the group in the next rows.
  assign slot_a_valid = (LANES == 4) & ~shifted & evb_valid & next_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_end <= 1'b0;
      s1_pass <= '0;
      s1_group <= '0;
      s1_half <= 1'b0;
      s1_first <= 1'b0;
      s1_count <= '0;
      s1_stamp <= '0;
      s2_valid <= 1'b0;
      s2_end <= 1'b0;
      s2_count <= '0;
      label_pass <= '0;
      label_group <= '0;
      label_half <= 1'b0;
      label_first <= 1'b0;
      label_stamp <= '0;
    end else if (!in_scan) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else if (advance) begin
      if (LANES == 8) begin
        s1_valid <= shifted & slot_valid;
        s1_end <= slot_end;
        s1_pass <= slot_pass;
        s1_group <= slot_group;
        s1_half <= 1'b0;
        s1_first <= 1'b1;
        s1_count <= {1'b0, next_fails[0]} + {1'b0, next_fails[1]};
        s1_stamp <= slot_stamp;
      end else if (shifted) begin
        s1_valid <= slot_valid;
        s1_end <= slot_end;
        s1_pass <= slot_pass;
        s1_group <= slot_group;
        s1_half <= 1'b1;
        s1_first <= (next_fails[0] == 9'd0);
        s1_count <= {1'b0, next_fails[1]};
        s1_stamp <= slot_stamp;
      end else begin
        s1_valid <= slot_a_valid;
        s1_end <= 1'b0;
        s1_pass <= next_pass;
        s1_group <= next_group;
        s1_half <= 1'b0;
        s1_first <= 1'b1;
        s1_count <= {1'b0, next_fails[0]};
        s1_stamp <= evb_stamp;
      end
      s2_valid <= s1_valid;
      s2_end <= s1_end;
      s2_count <= s1_count;
      label_pass <= s1_pass;
      label_group <= s1_group;
      label_half <= s1_half;
      label_first <= s1_first;
      label_stamp <= s1_stamp;
    end
  end

  assign s1_quiet_d = ((LANES == 8) | shifted) ? slot_quiet : evb_quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_quiet <= 1'b0;
      s2_quiet <= 1'b0;
    end else if (advance) begin
      s1_quiet <= s1_quiet_d & port_quiet;
      s2_quiet <= s1_quiet & port_quiet;
    end else begin
      s1_quiet <= s1_quiet & port_quiet;
      s2_quiet <= s2_quiet & port_quiet;
    end
  end

  assign label_valid = s2_valid & (s2_count != '0);
  assign label_end = s2_valid & s2_end;
  assign label_count = s2_count;
  assign label_quiet = s2_quiet;

  // LINE FLAGS AND ACTIVE COLUMNS
  // Position j of pass p is column 64p-3+j; positions 0-2 of pass 0 and 64-66 of passes 0-6
  // lie outside the pass.
  logic [LANES-1:0]     row_flag_d;
  logic [POSITIONS-1:0] col_flag_d;
  logic [POSITIONS-1:0] col_active_d;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_row_flag
    logic [ROW_BITS-1:0] row;

    if (LANES == 8) begin : g_row8
      assign row = {s1_group, lane[2:0]};
    end else begin : g_row4
      assign row = {s1_group, s1_half, lane[1:0]};
    end

    assign row_flag_d[lane] = row_flags[row];
  end

  for (genvar position = 0; position < POSITIONS; position++) begin : g_col_flag
    logic [7:0] by_pass;

    for (genvar pass = 0; pass < 8; pass++) begin : g_pass
      localparam int COLUMN = 64 * pass - 3 + position;
      if (COLUMN >= 0 && COLUMN < 512) begin : g_inside
        assign by_pass[pass] = col_flags[COLUMN];
      end else begin : g_outside
        assign by_pass[pass] = 1'b0;
      end
    end

    assign col_flag_d[position] = by_pass[s1_pass];
    assign col_active_d[position] = ((s1_pass != 3'd0) | (position >= 3)) & ((s1_pass == 3'd7) | (position < 64));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_row_flag <= '0;
      label_col_flag <= '0;
      label_col_active <= '0;
    end else if (advance) begin
      label_row_flag <= row_flag_d;
      label_col_flag <= col_flag_d;
      label_col_active <= col_active_d;
    end
  end

  // SCAN FIGURES AND STATUS
  logic [15:0] scan_count;

  assign scan_finished = rd_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_count <= '0;
      scan_cycles <= '0;
      status_scanning <= 1'b0;
    end else begin
      if (go_read && !have_prev) begin
        scan_count <= 16'd1;
        status_scanning <= 1'b1;
      end else if (in_scan && !rd_done) begin
        scan_count <= scan_count + 16'd1;
      end
      // At four lanes the last read still owns its second cycle, so a tile reads as 1,040.
      if (go_read && rd_repeat && rd_pass == 3'd7) begin
        scan_cycles <= scan_count + 16'(GROUP_SLOTS);
      end
      if (eot_taken) begin
        status_scanning <= 1'b0;
      end
    end
  end

endmodule
