// Record queue: labeled slot buffers, find-first-and-clear, record format, output port and counters.
module fbc_record
  import fbc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [TILE_BITS-1:0]                   cfg_tile,

  // LABELED SLOTS FROM THE LANES
  input  logic                                   advance,
  input  logic [STAMP_BITS-1:0]                  cycle_stamp,
  input  logic                                   label_valid,
  input  logic                                   label_end,
  input  logic [SLOT_COUNT_BITS-1:0]             label_count,
  input  logic [2:0]                             label_pass,
  input  logic [5:0]                             label_group,
  input  logic                                   label_half,
  input  logic                                   label_first,
  input  logic [STAMP_BITS-1:0]                  label_stamp,
  input  logic                                   label_quiet,
  input  logic [LANES-1:0][POSITIONS-1:0]        label_fail,
  input  logic [LANES-1:0][POSITIONS-1:0][2:0]   label_class,
  output logic                                   record_room,
  output logic                                   record_empty,
  output logic                                   port_quiet,

  // RECORD OUTPUT
  output logic                                   rec_valid,
  output logic [63:0]                            rec_data,
  input  logic                                   rec_ready,

  // COUNTERS
  output logic [5:0][31:0]                       class_count,
  input  logic [5:0]                             class_clear,
  output logic [7:0]                             latency_max,
  input  logic                                   latency_clear,
  output logic                                   eot_taken
);

  localparam int LANE_BITS  = (LANES == 8) ? 3 : 2;
  localparam int LEAF_BITS  = LANE_BITS + 7;
  localparam int LEAVES     = 1 << LEAF_BITS;
  localparam int OCC_BITS   = $clog2(LABEL_BUFFERS + 1);
  localparam int FIFO_BITS  = $clog2(RECORD_FIFO_DEPTH);
  localparam int INDEX_BITS = 19;

  typedef struct packed {
    logic [2:0]            pass;
    logic [5:0]            group;
    logic                  half;
    logic                  first;
    logic [STAMP_BITS-1:0] stamp;
  } slot_tag_t;

  typedef struct packed {
    logic                  eot;
    logic [2:0]            class_code;
    logic [ROW_BITS-1:0]   row;
    logic [COL_BITS-1:0]   col;
    logic                  first;
    logic [STAMP_BITS-1:0] stamp;
  } entry_t;

  // LABELED SLOT BUFFERS
  // Buffer 0 is the one being picked. When its last fail is picked the others move down, so the
  // find-first always looks at buffer 0 and needs no select in front of it.
  logic [LABEL_BUFFERS-1:0][LANES-1:0][POSITIONS-1:0]      buffer_fail;
  logic [LABEL_BUFFERS-1:0][LANES-1:0][POSITIONS-1:0][2:0] buffer_class;
  logic [LABEL_BUFFERS-1:0][SLOT_COUNT_BITS-1:0]           buffer_left;
  slot_tag_t [LABEL_BUFFERS-1:0]                           buffer_tag;
  logic [LABEL_BUFFERS-1:0]                                buffer_quiet;
  logic [OCC_BITS-1:0]                                     occupancy;
  logic                                                    head_started;
  logic                                                    picking;
  logic                                                    head_done;
  logic                                                    loading;
  logic [OCC_BITS-1:0]                                     load_index;
  slot_tag_t                                               label_tag;

  // NEXT BUFFER UP
  // The buffers move down by one when the head is done; the top buffer takes nothing from above.
  logic [LABEL_BUFFERS-1:0][LANES-1:0][POSITIONS-1:0]      above_fail;
  logic [LABEL_BUFFERS-1:0][LANES-1:0][POSITIONS-1:0][2:0] above_class;
  logic [LABEL_BUFFERS-1:0][SLOT_COUNT_BITS-1:0]           above_left;
  slot_tag_t [LABEL_BUFFERS-1:0]                           above_tag;
  logic [LABEL_BUFFERS-1:0]                                above_quiet;

  for (genvar index = 0; index < LABEL_BUFFERS; index++) begin : g_above
    if (index + 1 < LABEL_BUFFERS) begin : g_next
      assign above_fail[index] = buffer_fail[index+1];
      assign above_class[index] = buffer_class[index+1];
      assign above_left[index] = buffer_left[index+1];
      assign above_tag[index] = buffer_tag[index+1];
      assign above_quiet[index] = buffer_quiet[index+1];
    end else begin : g_top
      assign above_fail[index] = '0;
      assign above_class[index] = '0;
      assign above_left[index] = '0;
      assign above_tag[index] = '0;
      assign above_quiet[index] = 1'b0;
    end
  end

  assign label_tag = '{pass: label_pass, group: label_group, half: label_half,
                       first: label_first, stamp: label_stamp};

  assign picking = advance & (occupancy != '0);
  assign head_done = picking & (buffer_left[0] == 10'd1);
  assign loading = advance & label_valid;
  assign load_index = occupancy - {{(OCC_BITS - 1){1'b0}}, head_done};

  // FIND FIRST
  // A binary tree over {lane, position} in row-major order; every node carries the index and
  // class of its first fail, so the class needs no second select after the index.
  logic                 node_valid [2*LEAVES];
  logic [LEAF_BITS-1:0] node_index [2*LEAVES];
  logic [2:0]           node_class [2*LEAVES];
  logic [LANE_BITS-1:0] pick_lane;
  logic [6:0]           pick_position;
  logic [2:0]           pick_class;

  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if ((leaf % 128) < POSITIONS) begin
        node_valid[LEAVES+leaf] = buffer_fail[0][leaf/128][leaf%128];
        node_class[LEAVES+leaf] = buffer_class[0][leaf/128][leaf%128];
      end else begin
        node_valid[LEAVES+leaf] = 1'b0;
        node_class[LEAVES+leaf] = 3'd0;
      end
      node_index[LEAVES+leaf] = LEAF_BITS'(leaf);
    end
    for (int node = LEAVES - 1; node >= 1; node--) begin
      node_valid[node] = node_valid[2*node] | node_valid[2*node+1];
      node_index[node] = node_valid[2*node] ? node_index[2*node] : node_index[2*node+1];
      node_class[node] = node_valid[2*node] ? node_class[2*node] : node_class[2*node+1];
    end
    node_valid[0] = 1'b0;
    node_index[0] = '0;
    node_class[0] = '0;
  end

  // EARLIER FAILS
  // A fail stays pending after the pick only if an earlier one exists. The left siblings on the
  // path from its leaf to the root cover every earlier leaf, so the clear needs no index decode.
  logic [LANES-1:0][POSITIONS-1:0] earlier_fail;

  always_comb begin
    int node;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        earlier_fail[lane][position] = 1'b0;
        for (int level = 0; level < LEAF_BITS; level++) begin
          node = (LEAVES + 128 * lane + position) >> level;
          if (node % 2 == 1) begin
            earlier_fail[lane][position] = earlier_fail[lane][position] | node_valid[node-1];
          end
        end
      end
    end
  end

  assign pick_lane = node_index[1][LEAF_BITS-1:7];
  assign pick_position = node_index[1][6:0];
  assign pick_class = node_class[1];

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

  // BUFFER UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      head_started <= 1'b0;
    end else if (advance) begin
      occupancy <= occupancy - {{(OCC_BITS - 1){1'b0}}, head_done} + {{(OCC_BITS - 1){1'b0}}, loading};
      head_started <= picking & ~head_done;
    end
  end

  // Each buffer's fields sit behind clock gates of their own: one for the fail bits, the count
  // left and the tag, and one for each lane's classes. Each gate opens on exactly the cycles in
  // which the register block below assigns its fields.
  for (genvar index = 0; index < LABEL_BUFFERS; index++) begin : g_buffer
    logic                                      shift;        // takes the buffer above
    logic                                      fill;         // takes the labeled slot
    logic                                      fail_enable;
    logic                                      clk_fail;
    logic [LANES-1:0][POSITIONS-1:0]           fail;
    logic [SLOT_COUNT_BITS-1:0]                left;
    slot_tag_t                                 tag;

    assign shift = head_done & (index + 1 < int'(occupancy));
    assign fill = loading & (index == int'(load_index));

    if (index == 0) begin : g_head
      assign fail_enable = shift | fill | picking;
    end else begin : g_queued
      assign fail_enable = shift | fill;
    end

    // Covers every load: shift, fill and, for buffer 0, picking are the block's only branches.
    fbc_clock_gate u_fail_clock_gate (
      .clk       (clk),
      .enable    (in_reset | fail_enable),
      .test_en   (scan_en),
      .clk_gated (clk_fail)
    );

    always_ff @(posedge clk_fail or negedge rst_n) begin
      if (!rst_n) begin
        fail <= '0;
        left <= '0;
        tag <= '0;
      end else if (advance) begin
        if (head_done && index + 1 < int'(occupancy)) begin
          fail <= above_fail[index];
          left <= above_left[index];
          tag <= above_tag[index];
        end else if (loading && index == int'(load_index)) begin
          fail <= label_fail;
          left <= label_count;
          tag <= label_tag;
        end else if (index == 0 && picking) begin
          fail <= fail & earlier_fail;
          left <= left - 10'd1;
        end
      end
    end

    assign buffer_fail[index] = fail;
    assign buffer_left[index] = left;
    assign buffer_tag[index] = tag;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic                      clk_class;
      logic [POSITIONS-1:0][2:0] classes;

      // Covers every load: a pick clears fail bits only, so the classes take a shift or a fill.
      fbc_clock_gate u_class_clock_gate (
        .clk       (clk),
        .enable    (in_reset | shift | fill),
        .test_en   (scan_en),
        .clk_gated (clk_class)
      );

      always_ff @(posedge clk_class or negedge rst_n) begin
        if (!rst_n) begin
          classes <= '0;
        end else if (advance) begin
          if (head_done && index + 1 < int'(occupancy)) begin
            classes <= above_class[index][lane];
          end else if (loading && index == int'(load_index)) begin
            classes <= label_class[lane];
          end
        end
      end

      assign buffer_class[index][lane] = classes;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_quiet <= '0;
    end else begin
      for (int index = 0; index < LABEL_BUFFERS; index++) begin
        if (advance && head_done && index + 1 < int'(occupancy)) begin
          buffer_quiet[index] <= above_quiet[index] & port_quiet;
        end else if (advance && loading && index == int'(load_index)) begin
          buffer_quiet[index] <= label_quiet & port_quiet;
        end else begin
          buffer_quiet[index] <= buffer_quiet[index] & port_quiet;
        end
      end
    end
  end

  // PICK REGISTER
  // The end-of-tile record follows once the end slot has passed and every buffer is empty.
  logic                 pick_valid;
  logic                 pick_eot;
  logic [LANE_BITS-1:0] pick_lane_q;
  logic [6:0]           pick_position_q;
  logic [2:0]           pick_class_q;
  slot_tag_t            pick_tag;
  logic                 pick_quiet;
  logic                 eot_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_eot <= 1'b0;
      pick_lane_q <= '0;
      pick_position_q <= '0;
      pick_class_q <= '0;
      pick_tag <= '0;
      eot_pending <= 1'b0;
    end else if (advance) begin
      if (picking) begin
        pick_valid <= 1'b1;
        pick_eot <= 1'b0;
        pick_lane_q <= pick_lane;
        pick_position_q <= pick_position;
        pick_class_q <= pick_class;
        pick_tag <= buffer_tag[0];
        pick_tag.first <= buffer_tag[0].first & ~head_started;
      end else if (eot_pending) begin
        pick_valid <= 1'b1;
        pick_eot <= 1'b1;
        pick_tag.first <= 1'b0;
      end else begin
        pick_valid <= 1'b0;
      end
      if (label_end) begin
        eot_pending <= 1'b1;
      end else if (!picking && eot_pending) begin
        eot_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_quiet <= 1'b0;
    end else if (advance && picking) begin
      pick_quiet <= buffer_quiet[0] & port_quiet;
    end else begin
      pick_quiet <= pick_quiet & port_quiet;
    end
  end

  // RECORD FORMAT
  entry_t              entry_now;
  logic                deliver;
  logic [ROW_BITS-1:0] pick_row;

  if (LANES == 8) begin : g_row8
    assign pick_row = {pick_tag.group, pick_lane_q};
  end else begin : g_row4
    assign pick_row = {pick_tag.group, pick_tag.half, pick_lane_q};
  end

  assign deliver = advance & pick_valid;

  always_comb begin
    entry_now.eot = pick_eot;
    entry_now.class_code = pick_eot ? CLASS_EOT : pick_class_q;
    entry_now.row = pick_row;
    entry_now.col = {pick_tag.pass, 6'd0} + {2'b0, pick_position_q} - 9'd3;
    entry_now.first = pick_tag.first;
    entry_now.stamp = pick_tag.stamp;
  end

  // RECORD FIFO AND OUTPUT REGISTER
  // rec_ready drives the output register's load enable and the FIFO pop with no register in
  // between, so each record leaves once and in order.
  entry_t [RECORD_FIFO_DEPTH-1:0] fifo;
  logic [RECORD_FIFO_DEPTH-1:0]   fifo_quiet;
  logic [FIFO_BITS-1:0]           fifo_read;
  logic [FIFO_BITS-1:0]           fifo_write;
  logic [FIFO_BITS:0]             fifo_count;
  logic                           fifo_has;
  logic                           out_load;
  logic                           push;
  logic                           pop;
  entry_t                         source;
  logic                           source_quiet;
  logic                           source_valid;
  logic [INDEX_BITS-1:0]          record_index;
  logic                           out_eot;
  logic                           out_first;
  logic [STAMP_BITS-1:0]          out_stamp;
  logic                           out_quiet;

  assign fifo_has = (fifo_count != '0);
  assign out_load = ~rec_valid | rec_ready;
  assign push = deliver & (fifo_has | ~out_load);
  assign pop = out_load & fifo_has;
  assign source = fifo_has ? fifo[fifo_read] : entry_now;
  assign source_quiet = fifo_has ? fifo_quiet[fifo_read] : pick_quiet;
  assign source_valid = fifo_has | deliver;
  assign record_room = (fifo_count <= (FIFO_BITS + 1)'(RECORD_FIFO_DEPTH - 2));
  assign record_empty = ~fifo_has;

  for (genvar index = 0; index < RECORD_FIFO_DEPTH; index++) begin : g_fifo
    logic   write;
    logic   clk_entry;
    entry_t entry;

    assign write = deliver & (fifo_write == FIFO_BITS'(index));

    // Covers every load: the entry is written only on a delivery at its own write address.
    fbc_clock_gate u_entry_clock_gate (
      .clk       (clk),
      .enable    (in_reset | write),
      .test_en   (scan_en),
      .clk_gated (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (write) begin
        entry <= entry_now;
      end
    end

    assign fifo[index] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + {{FIFO_BITS{1'b0}}, push} - {{FIFO_BITS{1'b0}}, pop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_quiet <= '0;
    end else begin
      for (int index = 0; index < RECORD_FIFO_DEPTH; index++) begin
        if (deliver && index == int'(fifo_write)) begin
          fifo_quiet[index] <= pick_quiet & port_quiet;
        end else begin
          fifo_quiet[index] <= fifo_quiet[index] & port_quiet;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data <= '0;
      record_index <= '0;
      out_eot <= 1'b0;
      out_first <= 1'b0;
      out_stamp <= '0;
    end else if (out_load) begin
      rec_valid <= source_valid;
      if (source_valid) begin
        out_eot <= source.eot;
        out_first <= source.first;
        out_stamp <= source.stamp;
        if (source.eot) begin
          rec_data <= {CLASS_EOT, cfg_tile, record_index, 24'd0};
          record_index <= '0;
        end else begin
          rec_data <= {source.class_code, cfg_tile, source.row, source.col, record_index, 6'd0};
          record_index <= record_index + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_quiet <= 1'b0;
    end else if (out_load && source_valid) begin
      out_quiet <= source_quiet & port_quiet;
    end else begin
      out_quiet <= out_quiet & port_quiet;
    end
  end

  // TAKEN RECORDS
  // Counters update one cycle after the record leaves; their clears are delayed to match, so a
  // clear still wins over a record taken on its own edge.
  logic                  taken;
  logic [2:0]            taken_class;
  logic                  taken_first;
  logic [STAMP_BITS-1:0] taken_stamp;
  logic                  taken_quiet;
  logic [5:0]            class_clear_q;
  logic                  latency_clear_q;
  logic [STAMP_BITS-1:0] latency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_quiet <= 1'b0;
      taken <= 1'b0;
      taken_class <= '0;
      taken_first <= 1'b0;
      taken_stamp <= '0;
      taken_quiet <= 1'b0;
      class_clear_q <= '0;
      latency_clear_q <= 1'b0;
    end else begin
      port_quiet <= rec_ready;
      taken <= rec_valid & rec_ready;
      taken_class <= rec_data[63:61];
      taken_first <= out_first & ~out_eot;
      taken_stamp <= out_stamp;
      taken_quiet <= out_quiet & port_quiet;
      class_clear_q <= class_clear;
      latency_clear_q <= latency_clear;
    end
  end

  assign eot_taken = taken & (taken_class == CLASS_EOT);

  // The stamp is the counter value before the read edge and the counter has moved one past the
  // taking edge, hence the extra one.
  assign latency = cycle_stamp - taken_stamp - 1'b1;

  for (genvar index = 0; index < 6; index++) begin : g_class_count
    localparam logic [2:0] CODE = (index == 5) ? CLASS_EOT : 3'(index + 1);

    logic        clk_count;
    logic [31:0] count;

    // Covers every load: the counter changes only on its clear or on a record of its class.
    fbc_clock_gate u_count_clock_gate (
      .clk       (clk),
      .enable    (in_reset | class_clear_q[index] | (taken & (taken_class == CODE))),
      .test_en   (scan_en),
      .clk_gated (clk_count)
    );

    always_ff @(posedge clk_count or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (class_clear_q[index]) begin
        count <= '0;
      end else if (taken && taken_class == CODE) begin
        count <= count + 32'd1;
      end
    end

    assign class_count[index] = count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_max <= '0;
    end else if (latency_clear_q) begin
      latency_max <= '0;
    end else if (taken && taken_first && taken_quiet && latency > latency_max) begin
      latency_max <= latency;
    end
  end

endmodule
