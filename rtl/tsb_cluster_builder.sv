// Cluster builder of one plane
//
// Hit words pass an input register, with a skid register behind the port so that hit_ready comes from flops,
// and meet a table of ten open groups. Each cycle the table closes the lowest group that the head pixel has left
// behind and, when at most one had to close, places the pixel (join the lowest adjacent group, else open the
// lowest free entry, else drop it) from row touches found as the head was loaded. The sums of the chosen entry
// are written a cycle later, and a closed group is read out of the table in the cycle after it closes, into a
// short queue whose head applies the charge threshold and the eight-cluster limit and writes to the list
// through a register.
module tsb_cluster_builder
  import tsb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clock_gate_test,

  input  logic            hit_valid,
  input  hit_word_t       hit_data,
  output logic            hit_ready,
  input  logic            hold_hits,
  input  logic [7:0]      threshold,

  input  logic [5:0]      oldest_crossing,
  input  logic            scheduler_busy,
  input  logic            port_busy,

  output logic            write_valid,
  output logic            write_store,
  output logic            write_end,
  output logic [5:0]      write_crossing,
  output logic [5:0]      write_offset,
  output logic [2:0]      write_index,
  output cluster_t        write_cluster,

  output logic            cluster_drop,
  output logic            hit_drop
);

  typedef struct packed {
    logic       last;
    logic       empty;
    logic [3:0] charge;
    logic [8:0] column;
    logic [7:0] row;
  } pixel_t;

  // input register and skid register
  pixel_t      head;
  logic        head_valid;
  pixel_t      skid;
  logic        skid_valid;
  logic        head_load;
  logic        head_consume;
  pixel_t      next_head;
  logic [5:0]  input_crossing;
  logic [5:0]  lists_in_use;
  logic        list_full;
  logic        beyond_window;
  logic        hit_accept;
  pixel_t      hit_pixel;
  logic        unused_spare;

  assign hit_pixel.last = hit_data.last;
  assign hit_pixel.empty = hit_data.empty;
  assign hit_pixel.charge = hit_data.charge;
  assign hit_pixel.column = hit_data.column;
  assign hit_pixel.row = hit_data.row;
  assign unused_spare = hit_data.spare;

  assign lists_in_use = input_crossing - oldest_crossing;
  assign list_full = lists_in_use >= 6'(LIST_SLOTS);
  assign hit_ready = !skid_valid && !hold_hits && !list_full;
  assign hit_accept = hit_valid && hit_ready;
  assign head_load = !head_valid || head_consume;
  assign next_head = skid_valid ? skid : hit_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      input_crossing <= '0;
    end else begin
      if (hit_accept && hit_data.last) begin
        input_crossing <= input_crossing + 6'd1;
      end
      if (head_load) begin
        head_valid <= skid_valid || hit_accept;
        skid_valid <= 1'b0;
      end else if (hit_accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= next_head;
    end else if (hit_accept) begin
      skid <= hit_pixel;
    end
  end

  // head word classes
  logic head_pixel;
  logic head_trailer;
  logic head_filler;

  assign head_pixel = head_valid && !head.empty;
  assign head_trailer = head_valid && head.empty && head.last;
  assign head_filler = head_valid && head.empty && !head.last;

  // column step of the head
  // An open group lies in the current column (that of the last pixel taken) or in the one before, so the head
  // only needs its step from the current column, found as the head is loaded.
  logic [8:0] current_column;
  logic [8:0] reference_column;
  logic       head_same;
  logic       head_next;
  logic       next_same;
  logic       next_next;
  logic       pixel_take;
  logic       column_step;
  logic       head_far;

  assign head_far = !head_same && !head_next;
  assign reference_column = head_pixel ? head.column : current_column;
  assign next_same = next_head.column == reference_column;
  assign next_next = next_head.column == reference_column + 9'd1;
  assign column_step = pixel_take && !head_same;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_column <= '0;
      head_same <= 1'b0;
      head_next <= 1'b0;
    end else begin
      if (pixel_take) begin
        current_column <= head.column;
      end
      if (head_load) begin
        head_same <= next_same;
        head_next <= next_next;
      end
    end
  end

  // group table
  // A span is kept as the rows it reaches, one below its lowest and one above its highest row, held inside
  // 0 to 255, so that a touch is a plain compare with the new row. The last span is the group's span in its
  // last column. Of its span in the column before the current one only the top is kept, copied from the last
  // span whenever a pixel moves the current column on. The bottom is not needed: a group in the current
  // column reached its first pixel there from that span, and every later head of the column lies above it.
  logic [OPEN_GROUPS-1:0]       group_open;
  logic [OPEN_GROUPS-1:0]       group_current;
  logic [OPEN_GROUPS-1:0]       group_before_valid;
  logic [OPEN_GROUPS-1:0][7:0]  group_before_high;
  logic [OPEN_GROUPS-1:0][7:0]  group_last_low;
  logic [OPEN_GROUPS-1:0][7:0]  group_last_high;
  logic [OPEN_GROUPS-1:0][8:0]  group_first_column;
  logic [OPEN_GROUPS-1:0][7:0]  group_row_min;
  logic [OPEN_GROUPS-1:0][7:0]  group_row_max;
  logic [OPEN_GROUPS-1:0][3:0]  group_size;
  logic [OPEN_GROUPS-1:0][7:0]  group_charge;
  logic [OPEN_GROUPS-1:0]       group_above;
  logic                         flush_pending;
  logic                         end_extra;

  // neighbourhood of the head pixel
  // The head touches a group's last span, or its span in the column before when the head is in the group's
  // own column. The last span of a group in the head's own column only reaches one row above its top.
  logic [OPEN_GROUPS-1:0] touch_last;
  logic [OPEN_GROUPS-1:0] touch_before;
  logic [OPEN_GROUPS-1:0] adjacent;

  always_comb begin
    for (int i = 0; i < OPEN_GROUPS; i++) begin
      adjacent[i] = group_open[i] && !flush_pending &&
                    (head_same ? touch_last[i] || (group_before_valid[i] && touch_before[i])
                               : head_next && group_current[i] && touch_last[i]);
    end
  end

  // closing choice
  // The groups left behind are either every open group (a far step, a trailer or a flush) or the open groups
  // of the column before (a step to the next column). The lowest entry and the single-close test are formed
  // for both sets straight from the flops, and the head word only picks one of them.
  logic                         close_all;
  logic                         close_every;
  logic                         close_before;
  logic [OPEN_GROUPS-1:0]       open_before;
  logic [OPEN_GROUPS-1:0]       lowest_open;
  logic [OPEN_GROUPS-1:0]       lowest_before;
  logic                         single_open;
  logic                         single_before;
  logic [OPEN_GROUPS-1:0]       close_select;
  logic                         close_any;
  logic                         close_single;
  logic                         close_ready;
  logic                         step_done;
  logic                         close_fire;
  logic                         end_fire;

  assign close_all = flush_pending || end_extra || head_trailer;
  assign close_every = close_all || (head_pixel && head_far);
  assign close_before = !close_all && head_pixel && head_next;
  assign open_before = group_open & ~group_current;
  assign lowest_open = group_open & ~any_lower(group_open);
  assign lowest_before = open_before & ~any_lower(open_before);
  assign single_open = !(|(group_open & any_lower(group_open)));
  assign single_before = !(|(open_before & any_lower(open_before)));
  assign close_select = close_every ? lowest_open : (close_before ? lowest_before : '0);
  assign close_any = close_every ? (|group_open) : (close_before && (|open_before));
  assign close_single = close_every ? single_open : (!close_before || single_before);
  assign step_done = close_single && (!(close_any || close_all) || close_ready);
  assign close_fire = close_any && close_ready;
  assign end_fire = close_all && step_done;

  // pixel placement
  logic [OPEN_GROUPS-1:0]       free_lower;
  logic [OPEN_GROUPS-1:0]       free_select;
  logic                         reuse_closed;
  logic                         entry_free;
  logic [OPEN_GROUPS-1:0]       join_select;
  logic [OPEN_GROUPS-1:0]       open_select;
  logic [OPEN_GROUPS-1:0]       take_select;
  logic [OPEN_GROUPS-1:0]       low_write;
  logic                         pixel_joins;
  logic                         pixel_opens;
  logic                         pixel_lost;
  logic                         join_waits;

  // A pixel that joins a group of its column while a group of the column before closes waits a cycle, so
  // that the read-out of the closed group and the sums of the joined one never need the read port together.
  assign join_waits = close_before && (|open_before) && (|(group_open & group_current & touch_last));

  // The lowest free entry comes from the table flops alone. A group closing in this cycle takes its place
  // only when no free entry lies below it, which keeps the late close choice out of the priority.
  assign pixel_take = head_pixel && step_done && !join_waits;
  assign free_lower = any_lower(~group_open);
  assign free_select = ~group_open & ~free_lower;
  assign reuse_closed = close_fire && |(close_select & ~free_lower);
  assign entry_free = close_fire || !(&group_open);
  assign join_select = adjacent & ~any_lower(adjacent);
  assign open_select = reuse_closed ? close_select : free_select;
  assign pixel_joins = pixel_take && (|adjacent);
  assign pixel_opens = pixel_take && !(|adjacent) && entry_free;
  assign pixel_lost = pixel_take && !(|adjacent) && !entry_free;
  assign take_select = pixel_opens ? open_select : (pixel_joins ? join_select : '0);
  assign low_write = take_select & (pixel_opens || !head_same ? '1 : ~group_current);

  // A trailer is taken in any cycle that sends an end. When the end belongs to the crossing before it, its own
  // end follows in the next cycle (end_extra), which leaves the close path free for that one end only, so an
  // empty crossing costs a single cycle. A filler word carries nothing.
  assign head_consume = pixel_take || head_filler || (head_trailer && end_fire);

  logic [7:0] head_reach_low;
  logic [7:0] head_reach_high;

  assign head_reach_low = (head.row == 8'd0) ? 8'd0 : head.row - 8'd1;
  assign head_reach_high = (head.row == 8'hFF) ? 8'hFF : head.row + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_open <= '0;
      group_current <= '0;
      flush_pending <= 1'b0;
      end_extra <= 1'b0;
    end else begin
      if (close_fire) begin
        group_open <= group_open & ~close_select;
      end
      if (pixel_opens) begin
        group_open <= (group_open & ~(close_fire ? close_select : '0)) | open_select;
      end
      if (column_step) begin
        group_current <= '0;
      end
      if (pixel_opens || pixel_joins) begin
        group_current <= (head_same ? group_current : '0) | take_select;
      end
      if (end_fire) begin
        flush_pending <= 1'b0;
        end_extra <= head_trailer && (flush_pending || end_extra);
      end
      if (pixel_take && head.last) begin
        flush_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OPEN_GROUPS; i++) begin
      if (column_step) begin
        group_before_valid[i] <= group_current[i];
      end
      if (pixel_opens && open_select[i]) begin
        group_before_valid[i] <= 1'b0;
      end
    end
  end

  // span registers, each group behind its own clock gate
  for (genvar i = 0; i < OPEN_GROUPS; i++) begin : g_span
    logic span_clk;

    tsb_clock_gate u_span_gate (
      .clk        (clk),
      .enable     (take_select[i]),
      .test_enable(clock_gate_test),
      .gated_clk  (span_clk)
    );

    logic [7:0] last_low;
    logic [7:0] last_high;

    always_ff @(posedge span_clk) begin
      if (low_write[i]) begin
        last_low <= head_reach_low;
      end
      last_high <= head_reach_high;
    end

    assign group_last_low[i] = last_low;
    assign group_last_high[i] = last_high;
  end

  logic before_clk;

  tsb_clock_gate u_before_gate (
    .clk        (clk),
    .enable     (column_step),
    .test_enable(clock_gate_test),
    .gated_clk  (before_clk)
  );

  always_ff @(posedge before_clk) begin
    group_before_high <= group_last_high;
  end

  // row touches of the next head
  // The next head's row is compared as it is loaded, against the spans as they stand after this edge. Only
  // the last span of the entry placed now has to be read through. A head pixel is always taken when the next
  // head loads, so its own column step picks the span before without waiting for the decision.
  logic [7:0]             next_row;
  logic                   taken_high;
  logic                   taken_low;
  logic                   step_load;
  logic [OPEN_GROUPS-1:0] span_low;
  logic [OPEN_GROUPS-1:0] span_high;
  logic [OPEN_GROUPS-1:0] before_high;
  logic [OPEN_GROUPS-1:0] next_last;
  logic [OPEN_GROUPS-1:0] next_before;

  assign next_row = next_head.row;
  assign taken_high = next_row <= head_reach_high;
  assign taken_low = head_reach_low <= next_row;
  assign step_load = head_pixel && !head_same;

  always_comb begin
    for (int i = 0; i < OPEN_GROUPS; i++) begin
      span_low[i] = group_last_low[i] <= next_row;
      span_high[i] = next_row <= group_last_high[i];
      before_high[i] = next_row <= group_before_high[i];
      next_before[i] = span_low[i] && (step_load ? span_high[i] : before_high[i]);
      if (take_select[i]) begin
        next_last[i] = taken_high && (low_write[i] ? taken_low : span_low[i]);
      end else begin
        next_last[i] = span_low[i] && span_high[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      touch_last <= next_last;
      touch_before <= next_before;
    end
  end

  // read-out of the closed group
  // The group is read a cycle after it closes, when its last sums have landed. An entry that a pixel opens in
  // the closing cycle gets its sums only at the end of the read-out cycle, so the read sees the closed group.
  logic [OPEN_GROUPS-1:0] closed_entry;
  logic                   closed_valid;
  logic                   closed_end;
  logic [8:0]             closed_last_column;
  cluster_t               closed_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_valid <= 1'b0;
    end else begin
      closed_valid <= close_fire || end_fire;
    end
  end

  always_ff @(posedge clk) begin
    closed_entry <= close_fire ? close_select : '0;
    closed_end <= end_fire;
    closed_last_column <= (|(close_select & group_current)) ? current_column : current_column - 9'd1;
  end

  // sums of the entry placed a cycle ago
  logic [OPEN_GROUPS-1:0] update_entry;
  logic                   update_open;
  logic [8:0]             update_column;
  logic [7:0]             update_row;
  logic [3:0]             update_charge;
  logic                   update_above;
  logic [7:0]             update_need;
  logic [7:0]             entry_row_min;
  logic [7:0]             entry_row_max;
  logic [3:0]             entry_size;
  logic [7:0]             entry_charge;
  logic [7:0]             new_row_min;
  logic [7:0]             new_row_max;
  logic [3:0]             new_size;
  logic [7:0]             new_charge;
  logic                   new_above;
  logic                   entry_above;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_entry <= '0;
    end else begin
      update_entry <= take_select;
    end
  end

  always_ff @(posedge clk) begin
    update_open <= pixel_opens;
    update_column <= head.column;
    update_row <= head.row;
    update_charge <= head.charge;
    update_above <= {4'd0, head.charge} >= threshold;
    update_need <= threshold - {4'd0, head.charge};
  end

  // shared read port
  // An opened entry needs no read, so at most one entry is read in a cycle: the one in read-out or the one
  // that a pixel joined. Its select is registered on its own to keep the read short.
  logic [OPEN_GROUPS-1:0] read_entry;
  logic [8:0]             read_first_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry <= '0;
    end else begin
      read_entry <= (close_fire ? close_select : '0) | (pixel_joins ? join_select : '0);
    end
  end

  always_comb begin
    read_first_column = '0;
    entry_row_min = '0;
    entry_row_max = '0;
    entry_size = '0;
    entry_charge = '0;
    entry_above = 1'b0;
    for (int i = 0; i < OPEN_GROUPS; i++) begin
      read_first_column |= read_entry[i] ? group_first_column[i] : '0;
      entry_row_min |= read_entry[i] ? group_row_min[i] : '0;
      entry_row_max |= read_entry[i] ? group_row_max[i] : '0;
      entry_size |= read_entry[i] ? group_size[i] : '0;
      entry_charge |= read_entry[i] ? group_charge[i] : '0;
      entry_above |= read_entry[i] && group_above[i];
    end
  end

  always_comb begin
    if (update_open) begin
      new_row_min = update_row;
      new_row_max = update_row;
      new_size = 4'd1;
      new_charge = {4'd0, update_charge};
    end else begin
      new_row_min = (update_row < entry_row_min) ? update_row : entry_row_min;
      new_row_max = (update_row > entry_row_max) ? update_row : entry_row_max;
      new_size = (entry_size == 4'd15) ? entry_size : entry_size + 4'd1;
      new_charge = saturate_charge(entry_charge, update_charge);
    end
  end

  // The threshold is applied as the sums are written, so the keep decision at read-out only picks a flag. A
  // group that takes no pixel after a threshold write is judged by the old value. The new pixel's charge is
  // taken off the threshold a cycle early, so the flag needs no sum behind the read multiplexer.
  assign new_above = update_above || (!update_open && entry_charge >= update_need);

  for (genvar i = 0; i < OPEN_GROUPS; i++) begin : g_sums
    logic sums_clk;

    tsb_clock_gate u_sums_gate (
      .clk        (clk),
      .enable     (update_entry[i]),
      .test_enable(clock_gate_test),
      .gated_clk  (sums_clk)
    );

    logic [8:0] first_column;
    logic [7:0] row_min;
    logic [7:0] row_max;
    logic [3:0] size;
    logic [7:0] charge;
    logic       above;

    always_ff @(posedge sums_clk) begin
      if (update_open) begin
        first_column <= update_column;
      end
      row_min <= new_row_min;
      row_max <= new_row_max;
      size <= new_size;
      charge <= new_charge;
      above <= new_above;
    end

    assign group_first_column[i] = first_column;
    assign group_row_min[i] = row_min;
    assign group_row_max[i] = row_max;
    assign group_size[i] = size;
    assign group_charge[i] = charge;
    assign group_above[i] = above;
  end

  // bit i tells whether any bit below i is set; each bit is its own OR tree, so the lowest-entry choice
  // stays a few levels deep
  function automatic logic [OPEN_GROUPS-1:0] any_lower(logic [OPEN_GROUPS-1:0] vector);
    logic [OPEN_GROUPS-1:0] below;
    for (int i = 0; i < OPEN_GROUPS; i++) begin
      below[i] = |(vector & ((OPEN_GROUPS'(1) << i) - OPEN_GROUPS'(1)));
    end
    return below;
  endfunction

  function automatic logic [7:0] saturate_charge(logic [7:0] sum, logic [3:0] charge);
    logic [8:0] wide;
    wide = {1'b0, sum} + {5'd0, charge};
    return wide[8] ? 8'hFF : wide[7:0];
  endfunction

  always_comb begin
    closed_group.x = {1'b0, read_first_column} + {1'b0, closed_last_column};
    closed_group.y = {1'b0, entry_row_min} + {1'b0, entry_row_max};
    closed_group.size = entry_size;
    closed_group.charge = entry_charge;
  end

  // close queue
  // The group in read-out goes straight to the list write bus when the queue is empty. The table closes only
  // while the queue has room for that group and the one it closes. Four entries hold about two crossings, so
  // the table keeps taking words while a write waits for a staging slot.
  localparam int CLOSE_DEPTH = 8;
  localparam int POINTER_BITS = (CLOSE_DEPTH > 1) ? $clog2(CLOSE_DEPTH) : 1;

  cluster_t [CLOSE_DEPTH-1:0]          queue_group;
  logic [CLOSE_DEPTH-1:0]              queue_has_group;
  logic [CLOSE_DEPTH-1:0]              queue_end;
  logic [CLOSE_DEPTH-1:0]              queue_above;
  logic [CLOSE_DEPTH-1:0]              queue_valid;
  logic [POINTER_BITS-1:0]             queue_write;
  logic [POINTER_BITS-1:0]             queue_read;
  logic [POINTER_BITS:0]               queue_used;
  cluster_t                            close_group;
  logic                                close_valid;
  logic                                close_has_group;
  logic                                close_end;
  logic                                queue_head;
  logic                                queue_push;
  logic                                queue_pop;
  logic                                keep_move;

  always_comb begin
    queue_used = '0;
    for (int e = 0; e < CLOSE_DEPTH; e++) begin
      queue_used += (POINTER_BITS + 1)'(queue_valid[e]);
    end
  end

  assign close_ready = queue_used + (POINTER_BITS + 1)'(closed_valid) < (POINTER_BITS + 1)'(CLOSE_DEPTH);

  function automatic logic [POINTER_BITS-1:0] pointer_step(logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(CLOSE_DEPTH - 1)) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (queue_push) begin
        queue_valid[queue_write] <= 1'b1;
        queue_write <= pointer_step(queue_write);
      end
      if (queue_pop) begin
        queue_valid[queue_read] <= 1'b0;
        queue_read <= pointer_step(queue_read);
      end
    end
  end

  for (genvar e = 0; e < CLOSE_DEPTH; e++) begin : g_queue
    logic entry_clk;

    tsb_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (queue_push && queue_write == POINTER_BITS'(e)),
      .test_enable(clock_gate_test),
      .gated_clk  (entry_clk)
    );

    cluster_t entry_group;
    logic     entry_has_group;
    logic     entry_end;
    logic     entry_pass;

    always_ff @(posedge entry_clk) begin
      entry_group <= closed_group;
      entry_has_group <= |closed_entry;
      entry_end <= closed_end;
      entry_pass <= entry_above;
    end

    assign queue_group[e] = entry_group;
    assign queue_has_group[e] = entry_has_group;
    assign queue_end[e] = entry_end;
    assign queue_above[e] = entry_pass;
  end

  assign queue_head = queue_valid[queue_read];
  assign queue_push = closed_valid && (queue_head || !keep_move);
  assign queue_pop = queue_head && keep_move;
  assign close_valid = queue_head || closed_valid;
  assign close_group = queue_head ? queue_group[queue_read] : closed_group;
  assign close_has_group = queue_head ? queue_has_group[queue_read] : |closed_entry;
  assign close_end = queue_head ? queue_end[queue_read] : closed_end;

  // keep decision on the queue head, which drives the list write bus
  logic [3:0]  kept_count;
  logic [5:0]  build_crossing;
  logic [5:0]  build_offset;
  logic        above_threshold;
  logic        keep_cluster;
  logic        store_request;
  logic        store_pending;
  logic        store_go;
  logic        cluster_lost;

  // A write for a crossing past the eight staging slots waits while the scheduler is busy, because the slot it
  // needs frees soon and a snooped cluster costs no read-back. An idle scheduler lets it through. The window
  // is judged from the crossing being decided, which runs a cycle ahead of the registered bus.
  assign build_offset = build_crossing - oldest_crossing;
  assign beyond_window = build_offset >= 6'd8 && scheduler_busy;
  assign store_go = !port_busy && !beyond_window;
  assign above_threshold = close_has_group && (queue_head ? queue_above[queue_read] : entry_above);
  assign keep_cluster = above_threshold && !kept_count[3];
  assign store_request = keep_cluster || close_end;
  assign store_pending = close_valid && store_request;
  assign keep_move = close_valid && (!store_request || store_go);
  assign cluster_lost = keep_move && above_threshold && kept_count[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_count <= '0;
      build_crossing <= '0;
    end else if (keep_move) begin
      if (close_end) begin
        kept_count <= '0;
        build_crossing <= build_crossing + 6'd1;
      end else if (keep_cluster) begin
        kept_count <= kept_count + 4'd1;
      end
    end
  end

  // drop pulses, registered here because the register file lies across the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_drop <= 1'b0;
      cluster_drop <= 1'b0;
    end else begin
      hit_drop <= pixel_lost;
      cluster_drop <= cluster_lost;
    end
  end

  // list write bus
  // The bus is registered, so the loader's counts and the scheduler's pair sizes behind it start from flops.
  // A write is decided a cycle before it reaches the list, and the loader lets such a write pass ahead of a
  // read that became pending in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= store_pending && store_go;
    end
  end

  logic write_clock;

  tsb_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (store_pending && store_go),
    .test_enable(clock_gate_test),
    .gated_clk  (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_store <= keep_cluster;
    write_end <= close_end;
    write_crossing <= build_crossing;
    write_offset <= build_offset;
    write_index <= kept_count[2:0];
    write_cluster <= close_group;
  end

endmodule
