// Cluster builder of one plane
//
// Hit words pass an input register (with a skid register behind the port, so that hit_ready comes from
// flops) and then meet a table of ten open groups. Each cycle the table closes the lowest group that the
// head pixel has left behind and, when at most one group had to close, takes the pixel in the same cycle
// (join the lowest adjacent group, else open the lowest free entry, else drop it). A closed group joins a
// short close queue, whose head takes the keep decision (charge threshold, then the eight-cluster limit)
// and writes a kept cluster to the plane's list once the loader leaves the port free.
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
  logic        head_last;
  logic        head_empty;
  logic        head_valid;
  pixel_t      skid;
  logic        skid_valid;
  logic        head_consume;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      input_crossing <= '0;
    end else begin
      if (hit_accept && hit_data.last) begin
        input_crossing <= input_crossing + 6'd1;
      end
      if (!head_valid || head_consume) begin
        head_valid <= skid_valid || hit_accept;
        skid_valid <= 1'b0;
      end else if (hit_accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || head_consume) begin
      if (skid_valid) begin
        head_last <= skid.last;
        head_empty <= skid.empty;
      end else begin
        head_last <= hit_pixel.last;
        head_empty <= hit_pixel.empty;
      end
    end else if (hit_accept) begin
      skid <= hit_pixel;
    end
  end

  // head copies per pair of groups
  // Every pair of table entries compares with and loads from its own copy of the head pixel, so the head
  // fanout stays local. The keep attribute stops synthesis from merging the copies back into one register.
  localparam int COPIES = (OPEN_GROUPS + 1) / 2;

  logic [COPIES-1:0][8:0] copy_column;
  logic [COPIES-1:0][7:0] copy_row;
  logic [COPIES-1:0][3:0] copy_charge;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!head_valid || head_consume) begin
        if (skid_valid) begin
          copy_column[c] <= skid.column;
          copy_row[c] <= skid.row;
          copy_charge[c] <= skid.charge;
        end else begin
          copy_column[c] <= hit_pixel.column;
          copy_row[c] <= hit_pixel.row;
          copy_charge[c] <= hit_pixel.charge;
        end
      end
    end
  end

  // group table
  logic [OPEN_GROUPS-1:0]       group_open;
  logic [OPEN_GROUPS-1:0][8:0]  group_first_column;
  logic [OPEN_GROUPS-1:0][8:0]  group_last_column;
  logic [OPEN_GROUPS-1:0][7:0]  group_span_low;
  logic [OPEN_GROUPS-1:0][7:0]  group_span_high;
  logic [OPEN_GROUPS-1:0]       group_has_previous;
  logic [OPEN_GROUPS-1:0][7:0]  group_previous_low;
  logic [OPEN_GROUPS-1:0][7:0]  group_previous_high;
  logic [OPEN_GROUPS-1:0][7:0]  group_row_min;
  logic [OPEN_GROUPS-1:0][7:0]  group_row_max;
  logic [OPEN_GROUPS-1:0][3:0]  group_size;
  logic [OPEN_GROUPS-1:0][7:0]  group_charge;
  logic                         flush_pending;

  // head word classes
  logic head_pixel;
  logic head_trailer;
  logic head_filler;

  assign head_pixel = head_valid && !head_empty;
  assign head_trailer = head_valid && head_empty && head_last;
  assign head_filler = head_valid && head_empty && !head_last;

  // neighbourhood of the head pixel
  logic [OPEN_GROUPS-1:0] same_column;
  logic [OPEN_GROUPS-1:0] previous_column;
  logic [OPEN_GROUPS-1:0] left_behind;
  logic [OPEN_GROUPS-1:0] adjacent;
  logic [OPEN_GROUPS-1:0] row_below_min;
  logic [OPEN_GROUPS-1:0] row_above_max;

  always_comb begin
    for (int i = 0; i < OPEN_GROUPS; i++) begin
      logic [9:0] head_column;
      logic [8:0] head_row;
      logic [9:0] next_column;
      logic [8:0] span_low;
      logic [8:0] span_high;
      logic [8:0] previous_low;
      logic [8:0] previous_high;
      logic       touch_same;
      logic       touch_previous_span;
      logic       touch_last_span;
      head_column = {1'b0, copy_column[i / 2]};
      head_row = {1'b0, copy_row[i / 2]};
      next_column = {1'b0, group_last_column[i]} + 10'd1;
      span_low = {1'b0, group_span_low[i]};
      span_high = {1'b0, group_span_high[i]};
      previous_low = {1'b0, group_previous_low[i]};
      previous_high = {1'b0, group_previous_high[i]};
      same_column[i] = group_last_column[i] == copy_column[i / 2];
      previous_column[i] = next_column == head_column;
      left_behind[i] = next_column < head_column;
      touch_same = head_row <= span_high + 9'd1;
      touch_previous_span = group_has_previous[i] && head_row + 9'd1 >= previous_low && head_row <= previous_high + 9'd1;
      touch_last_span = head_row + 9'd1 >= span_low && head_row <= span_high + 9'd1;
      adjacent[i] = group_open[i] && !flush_pending && ((same_column[i] && (touch_same || touch_previous_span)) || (previous_column[i] && touch_last_span));
      row_below_min[i] = copy_row[i / 2] < group_row_min[i];
      row_above_max[i] = copy_row[i / 2] > group_row_max[i];
    end
  end

  // closing choice
  logic                         close_all;
  logic [OPEN_GROUPS-1:0]       closing;
  logic [OPEN_GROUPS-1:0]       close_lower;
  logic [OPEN_GROUPS-1:0]       close_select;
  logic                         close_any;
  logic                         close_single;
  logic                         close_ready;
  logic                         step_done;
  logic                         close_fire;
  logic                         end_fire;

  assign close_all = flush_pending || head_trailer;
  assign closing = group_open & (close_all ? {OPEN_GROUPS{1'b1}} : (head_pixel ? left_behind : '0));
  assign close_lower = any_lower(closing);
  assign close_select = closing & ~close_lower;
  assign close_any = |closing;
  assign close_single = !(|(closing & close_lower));
  assign step_done = close_single && (!(close_any || close_all) || close_ready);
  assign close_fire = close_any && close_ready;
  assign end_fire = close_all && step_done;

  // pixel placement
  logic                         pixel_take;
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
      flush_pending <= 1'b0;
    end else begin
      if (close_fire) begin
        group_open <= group_open & ~close_select;
      end
      if (pixel_opens) begin
        group_open <= (group_open & ~(close_fire ? close_select : '0)) | open_select;
      end
      if (end_fire) begin
        flush_pending <= 1'b0;
      end
      if (pixel_take && head_last) begin
        flush_pending <= 1'b1;
      end
    end
  end

  // table entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < OPEN_GROUPS; i++) begin
      if (pixel_opens && open_select[i]) begin
        group_first_column[i] <= copy_column[i / 2];
        group_last_column[i] <= copy_column[i / 2];
        group_span_low[i] <= copy_row[i / 2];
        group_span_high[i] <= copy_row[i / 2];
        group_has_previous[i] <= 1'b0;
        group_row_min[i] <= copy_row[i / 2];
        group_row_max[i] <= copy_row[i / 2];
        group_size[i] <= 4'd1;
        group_charge[i] <= {4'd0, copy_charge[i / 2]};
      end else if (pixel_joins && join_select[i]) begin
        if (!same_column[i]) begin
          group_last_column[i] <= copy_column[i / 2];
          group_previous_low[i] <= group_span_low[i];
          group_previous_high[i] <= group_span_high[i];
          group_has_previous[i] <= 1'b1;
          group_span_low[i] <= copy_row[i / 2];
        end
        group_span_high[i] <= copy_row[i / 2];
        if (row_below_min[i]) begin
          group_row_min[i] <= copy_row[i / 2];
        end
        if (row_above_max[i]) begin
          group_row_max[i] <= copy_row[i / 2];
        end
        if (group_size[i] != 4'd15) begin
          group_size[i] <= group_size[i] + 4'd1;
        end
        group_charge[i] <= saturate_charge(group_charge[i], copy_charge[i / 2]);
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
  // Four entries let the table go on taking pixels while the head waits for a staging slot, which
  // keeps the builders about one crossing further ahead of the scheduler.
  localparam int CLOSE_DEPTH = 4;

  cluster_t                            close_group;
  group_summary_t                      close_summary;
  logic                                close_valid;
  logic                                close_has_group;
  logic                                close_end;
  group_summary_t                      selected_group;
  logic                                keep_ready;
  logic                                keep_move;
  logic [CLOSE_DEPTH-1:0]              queue_valid;
  logic [CLOSE_DEPTH-1:0]              queue_has_group;
  logic [CLOSE_DEPTH-1:0]              queue_end;
  group_summary_t [CLOSE_DEPTH-1:0]    queue_group;
  logic                                queue_push;
  logic [CLOSE_DEPTH-1:0]              queue_shifted;
  logic [CLOSE_DEPTH-1:0]              queue_target;

  always_comb begin
    selected_group = '0;
    for (int i = 0; i < OPEN_GROUPS; i++) begin
      if (close_select[i]) begin
        selected_group.first_column = group_first_column[i];
        selected_group.last_column = group_last_column[i];
        selected_group.row_min = group_row_min[i];
        selected_group.row_max = group_row_max[i];
        selected_group.size = group_size[i];
        selected_group.charge = group_charge[i];
      end
    end
  end

  assign close_ready = keep_ready;
  assign keep_ready = !queue_valid[CLOSE_DEPTH-1] || keep_move;
  assign queue_push = close_ready && (close_fire || end_fire);
  assign queue_shifted = keep_move ? (queue_valid >> 1) : queue_valid;
  assign queue_target = queue_push ? (queue_shifted ^ {queue_shifted[CLOSE_DEPTH-2:0], 1'b1}) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_shifted | queue_target;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < CLOSE_DEPTH; e++) begin
      if (queue_target[e]) begin
        queue_group[e] <= selected_group;
        queue_has_group[e] <= close_fire;
        queue_end[e] <= end_fire;
      end else if (keep_move && e < CLOSE_DEPTH - 1) begin
        queue_group[e] <= queue_group[(e + 1) % CLOSE_DEPTH];
        queue_has_group[e] <= queue_has_group[(e + 1) % CLOSE_DEPTH];
        queue_end[e] <= queue_end[(e + 1) % CLOSE_DEPTH];
      end
    end
  end

  // The queue keeps the raw column and row bounds and the head forms the centre sums, which keeps the
  // adders out of the closing path.
  assign close_valid = queue_valid[0];
  assign close_summary = queue_group[0];
  assign close_group.x = {1'b0, close_summary.first_column} + {1'b0, close_summary.last_column};
  assign close_group.y = {1'b0, close_summary.row_min} + {1'b0, close_summary.row_max};
  assign close_group.size = close_summary.size;
  assign close_group.charge = close_summary.charge;
  assign close_has_group = queue_has_group[0];
  assign close_end = queue_end[0];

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
