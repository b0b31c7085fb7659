// Cluster builder of one plane
//
// Hit words pass an input register, with a skid register behind the port so that hit_ready comes from flops,
// and meet a table of ten open groups. Each cycle the table closes the lowest group that the head pixel has left
// behind and, when at most one had to close, places the pixel in the same cycle (join the lowest adjacent group,
// else open the lowest free entry, else drop it). That decision reads only registered bits per group (open, in
// the current column or the one before, and the row touches of the head, found as the head was loaded), and the
// wide fields of the chosen entry are written a cycle later. Closed groups wait in a short queue whose head
// applies the charge threshold and the eight-cluster limit and writes kept clusters to the plane's list.
module tsb_cluster_builder
  import tsb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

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

  typedef struct packed {
    logic [8:0] first_column;
    logic [8:0] last_column;
    logic [7:0] row_min;
    logic [7:0] row_max;
    logic [3:0] size;
    logic [7:0] charge;
  } group_summary_t;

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
  // only needs its step from the current column. The step is found as the head is loaded, against both columns
  // that can be current after this edge, and the late pixel decision picks one.
  logic [8:0] current_column;
  logic [8:0] current_column_before;
  logic       head_same;
  logic       head_next;
  logic       pixel_take;
  logic       head_far;

  assign head_far = !head_same && !head_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_column <= '0;
      current_column_before <= '0;
      head_same <= 1'b0;
      head_next <= 1'b0;
    end else begin
      if (pixel_take) begin
        current_column <= head.column;
        current_column_before <= head.column - 9'd1;
      end
      if (head_load) begin
        if (head_pixel) begin
          head_same <= next_head.column == head.column;
          head_next <= next_head.column == head.column + 9'd1;
        end else begin
          head_same <= next_head.column == current_column;
          head_next <= next_head.column == current_column + 9'd1;
        end
      end
    end
  end

  // group table
  logic [OPEN_GROUPS-1:0]       group_open;
  logic [OPEN_GROUPS-1:0]       group_current;
  logic [OPEN_GROUPS-1:0][8:0]  group_first_column;
  logic [OPEN_GROUPS-1:0][7:0]  group_reach_low;
  logic [OPEN_GROUPS-1:0][7:0]  group_reach_high;
  logic [OPEN_GROUPS-1:0]       group_has_previous;
  logic [OPEN_GROUPS-1:0][7:0]  group_previous_reach_low;
  logic [OPEN_GROUPS-1:0][7:0]  group_previous_reach_high;
  logic [OPEN_GROUPS-1:0][7:0]  group_row_min;
  logic [OPEN_GROUPS-1:0][7:0]  group_row_max;
  logic [OPEN_GROUPS-1:0][3:0]  group_size;
  logic [OPEN_GROUPS-1:0][7:0]  group_charge;
  logic                         flush_pending;

  // neighbourhood of the head pixel
  logic [OPEN_GROUPS-1:0] same_column;
  logic [OPEN_GROUPS-1:0] previous_column;
  logic [OPEN_GROUPS-1:0] adjacent;
  logic [OPEN_GROUPS-1:0] touch_high;
  logic [OPEN_GROUPS-1:0] touch_low;
  logic [OPEN_GROUPS-1:0] touch_previous;

  always_comb begin
    for (int i = 0; i < OPEN_GROUPS; i++) begin
      same_column[i] = head_same && group_current[i];
      previous_column[i] = head_same ? !group_current[i] : head_next && group_current[i];
      adjacent[i] = group_open[i] && !flush_pending &&
                    ((same_column[i] && (touch_high[i] || touch_previous[i])) ||
                     (previous_column[i] && touch_low[i] && touch_high[i]));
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

  assign close_all = flush_pending || head_trailer;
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
  logic                         pixel_joins;
  logic                         pixel_opens;
  logic                         pixel_lost;

  // The lowest free entry comes from the table flops alone. A group closing in this cycle takes its place
  // only when no free entry lies below it, which keeps the late close choice out of the priority.
  assign pixel_take = head_pixel && step_done;
  assign free_lower = any_lower(~group_open);
  assign free_select = ~group_open & ~free_lower;
  assign reuse_closed = close_fire && |(close_select & ~free_lower);
  assign entry_free = close_fire || !(&group_open);
  assign join_select = adjacent & ~any_lower(adjacent);
  assign open_select = reuse_closed ? close_select : free_select;
  assign pixel_joins = pixel_take && (|adjacent);
  assign pixel_opens = pixel_take && !(|adjacent) && entry_free;
  assign pixel_lost = pixel_take && !(|adjacent) && !entry_free;

  // a trailer is taken once its own crossing is flushed; a filler word carries nothing
  assign head_consume = pixel_take || head_filler || (head_trailer && !flush_pending && step_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_open <= '0;
      group_current <= '0;
      flush_pending <= 1'b0;
    end else begin
      if (close_fire) begin
        group_open <= group_open & ~close_select;
      end
      if (pixel_opens) begin
        group_open <= (group_open & ~(close_fire ? close_select : '0)) | open_select;
      end
      if (pixel_take && !head_same) begin
        group_current <= '0;
      end
      if (pixel_opens) begin
        group_current <= (head_same ? group_current : '0) | open_select;
      end
      if (pixel_joins) begin
        group_current <= (head_same ? group_current : '0) | join_select;
      end
      if (end_fire) begin
        flush_pending <= 1'b0;
      end
      if (pixel_take && head.last) begin
        flush_pending <= 1'b1;
      end
    end
  end

  // pending field update
  logic [OPEN_GROUPS-1:0] update_entry;
  logic                   update_open;
  logic                   update_advance;
  logic [8:0]             update_column;
  logic [7:0]             update_row;
  logic [7:0]             update_reach_low;
  logic [7:0]             update_reach_high;
  logic [3:0]             update_charge;
  logic                   pixel_advances;
  logic [7:0]             head_reach_low;
  logic [7:0]             head_reach_high;

  // A span is kept as the rows it reaches, one below its lowest and one above its highest row, held inside
  // 0 to 255, so that a touch is a plain compare with the new row.
  assign head_reach_low = (head.row == 8'd0) ? 8'd0 : head.row - 8'd1;
  assign head_reach_high = (head.row == 8'hFF) ? 8'hFF : head.row + 8'd1;
  assign pixel_advances = pixel_joins && !(|(join_select & same_column));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_entry <= '0;
    end else begin
      update_entry <= pixel_opens ? open_select : (pixel_joins ? join_select : '0);
    end
  end

  always_ff @(posedge clk) begin
    update_open <= pixel_opens;
    update_advance <= pixel_advances;
    update_column <= head.column;
    update_row <= head.row;
    update_reach_low <= head_reach_low;
    update_reach_high <= head_reach_high;
    update_charge <= head.charge;
  end

  // new fields of the pending entry
  logic [7:0] entry_row_min;
  logic [7:0] entry_row_max;
  logic [3:0] entry_size;
  logic [7:0] entry_charge;
  logic [7:0] new_row_min;
  logic [7:0] new_row_max;
  logic [3:0] new_size;
  logic [7:0] new_charge;

  always_comb begin
    entry_row_min = '0;
    entry_row_max = '0;
    entry_size = '0;
    entry_charge = '0;
    for (int i = 0; i < OPEN_GROUPS; i++) begin
      if (update_entry[i]) begin
        entry_row_min = group_row_min[i];
        entry_row_max = group_row_max[i];
        entry_size = group_size[i];
        entry_charge = group_charge[i];
      end
    end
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

  // table entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < OPEN_GROUPS; i++) begin
      if (update_entry[i]) begin
        if (update_open) begin
          group_first_column[i] <= update_column;
          group_has_previous[i] <= 1'b0;
        end
        if (update_advance) begin
          group_previous_reach_low[i] <= group_reach_low[i];
          group_previous_reach_high[i] <= group_reach_high[i];
          group_has_previous[i] <= 1'b1;
        end
        if (update_open || update_advance) begin
          group_reach_low[i] <= update_reach_low;
        end
        group_reach_high[i] <= update_reach_high;
        group_row_min[i] <= new_row_min;
        group_row_max[i] <= new_row_max;
        group_size[i] <= new_size;
        group_charge[i] <= new_charge;
      end
    end
  end

  // row touches of the next head
  // The next head's row is compared as it is loaded, against each group's spans as they will stand after this
  // edge. The pending update and the pixel placed now give the spans of their own entries.
  logic [7:0]             next_row;
  logic                   taken_high;
  logic                   taken_low;
  logic                   update_high;
  logic                   update_low;
  logic [OPEN_GROUPS-1:0] field_high;
  logic [OPEN_GROUPS-1:0] field_low;
  logic [OPEN_GROUPS-1:0] field_previous;
  logic [OPEN_GROUPS-1:0] stay_high;
  logic [OPEN_GROUPS-1:0] stay_low;
  logic [OPEN_GROUPS-1:0] stay_previous;

  assign next_row = next_head.row;
  assign taken_high = next_row <= head_reach_high;
  assign taken_low = head_reach_low <= next_row;
  assign update_high = next_row <= update_reach_high;
  assign update_low = update_reach_low <= next_row;

  always_comb begin
    for (int i = 0; i < OPEN_GROUPS; i++) begin
      field_high[i] = next_row <= group_reach_high[i];
      field_low[i] = group_reach_low[i] <= next_row;
      field_previous[i] = group_has_previous[i] && group_previous_reach_low[i] <= next_row &&
                          next_row <= group_previous_reach_high[i];
      if (update_entry[i]) begin
        stay_high[i] = update_high;
        stay_low[i] = (update_open || update_advance) ? update_low : field_low[i];
        stay_previous[i] = update_open ? 1'b0 : (update_advance ? field_low[i] && field_high[i] : field_previous[i]);
      end else begin
        stay_high[i] = field_high[i];
        stay_low[i] = field_low[i];
        stay_previous[i] = field_previous[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OPEN_GROUPS; i++) begin
      if (head_load) begin
        if (pixel_opens && open_select[i]) begin
          touch_high[i] <= taken_high;
          touch_low[i] <= taken_low;
          touch_previous[i] <= 1'b0;
        end else if (pixel_joins && join_select[i]) begin
          touch_high[i] <= taken_high;
          if (same_column[i]) begin
            touch_low[i] <= stay_low[i];
            touch_previous[i] <= stay_previous[i];
          end else begin
            touch_low[i] <= taken_low;
            touch_previous[i] <= stay_low[i] && stay_high[i];
          end
        end else begin
          touch_high[i] <= stay_high[i];
          touch_low[i] <= stay_low[i];
          touch_previous[i] <= stay_previous[i];
        end
      end
    end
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

  // close queue
  // The table closes into the queue only while an entry is free, which keeps the head's write decision out
  // of the table's step.
  localparam int CLOSE_DEPTH = 4;
  localparam int POINTER_BITS = (CLOSE_DEPTH > 1) ? $clog2(CLOSE_DEPTH) : 1;

  cluster_t                            close_group;
  group_summary_t                      close_summary;
  logic                                close_valid;
  logic                                close_has_group;
  logic                                close_end;
  group_summary_t                      selected_group;
  logic                                selected_current;
  logic                                keep_move;
  logic                                queue_push;
  logic [CLOSE_DEPTH-1:0]              queue_valid;
  logic [CLOSE_DEPTH-1:0]              queue_has_group;
  logic [CLOSE_DEPTH-1:0]              queue_end;
  group_summary_t [CLOSE_DEPTH-1:0]    queue_group;
  logic [POINTER_BITS-1:0]             queue_write;
  logic [POINTER_BITS-1:0]             queue_read;

  // a group updated in this cycle is read with its pending values
  always_comb begin
    logic [8:0] first_column;
    first_column = '0;
    selected_group = '0;
    selected_current = 1'b0;
    for (int i = 0; i < OPEN_GROUPS; i++) begin
      if (close_select[i]) begin
        first_column = group_first_column[i];
        selected_group.row_min = group_row_min[i];
        selected_group.row_max = group_row_max[i];
        selected_group.size = group_size[i];
        selected_group.charge = group_charge[i];
        selected_current = group_current[i];
      end
    end
    selected_group.first_column = first_column;
    if (|(close_select & update_entry)) begin
      selected_group.first_column = update_open ? update_column : first_column;
      selected_group.row_min = new_row_min;
      selected_group.row_max = new_row_max;
      selected_group.size = new_size;
      selected_group.charge = new_charge;
    end
    selected_group.last_column = selected_current ? current_column : current_column_before;
  end

  assign close_ready = !(&queue_valid);
  assign queue_push = close_fire || end_fire;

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
      if (keep_move) begin
        queue_valid[queue_read] <= 1'b0;
        queue_read <= pointer_step(queue_read);
      end
    end
  end

  // The free entry at the write pointer takes the selected group in every cycle, and only its valid bit waits
  // for the push, which keeps the late close decision off the queue's data registers.
  always_ff @(posedge clk) begin
    for (int e = 0; e < CLOSE_DEPTH; e++) begin
      if (close_ready && queue_write == POINTER_BITS'(e)) begin
        queue_group[e] <= selected_group;
        queue_has_group[e] <= close_fire;
        queue_end[e] <= end_fire;
      end
    end
  end

  // The queue keeps the raw column and row bounds and the head forms the centre sums, which keeps the
  // adders out of the closing path.
  assign close_valid = queue_valid[queue_read];
  assign close_summary = queue_group[queue_read];
  assign close_group.x = {1'b0, close_summary.first_column} + {1'b0, close_summary.last_column};
  assign close_group.y = {1'b0, close_summary.row_min} + {1'b0, close_summary.row_max};
  assign close_group.size = close_summary.size;
  assign close_group.charge = close_summary.charge;
  assign close_has_group = queue_has_group[queue_read];
  assign close_end = queue_end[queue_read];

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

  // A write for a crossing past the staging window waits while the scheduler is busy, because the slot it
  // needs frees soon and a snooped cluster costs no read-back. An idle scheduler lets it through.
  assign build_offset = build_crossing - oldest_crossing;
  assign beyond_window = build_offset >= 6'd3 && scheduler_busy;
  assign store_go = !port_busy && !beyond_window;
  assign above_threshold = close_has_group && close_group.charge >= threshold;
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
  assign write_valid = store_pending && store_go;
  assign write_store = keep_cluster;
  assign write_end = close_end;
  assign write_crossing = build_crossing;
  assign write_index = kept_count[2:0];
  assign write_cluster = close_group;

endmodule
