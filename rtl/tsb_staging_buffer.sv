// Staging buffer of one plane: eight crossing slots of four cluster positions and two overflow rows
//
// The slots hold the oldest eight crossings whose first beat the scheduler has not issued, in a ring whose head
// is the next crossing to issue. A slot keeps clusters 0 to 3 of its crossing, and clusters 4 to 7 of the head
// and the crossing behind it go to the overflow row of their crossing parity. A cluster that has room here when
// it is written to the list is taken off the write bus, and every other cluster is read back from the list with
// reads that win the port.
module tsb_staging_buffer
  import tsb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clock_gate_test,

  input  logic                  write_valid,
  input  logic                  write_store,
  input  logic                  write_end,
  input  logic [5:0]            write_crossing,
  input  logic [5:0]            write_offset,
  input  logic [2:0]            write_index,
  input  logic [18:0]           write_position,

  output logic                  read_enable,
  output logic [7:0]            read_address,
  input  logic [18:0]           read_position,
  output logic                  port_busy,
  output logic                  snoop_pulse,
  output logic                  read_pulse,

  input  logic [5:0]            oldest_crossing,
  input  logic [2:0]            head_slot,
  input  logic                  release_head,

  output logic [1:0]            candidate_complete,
  output logic [1:0][3:0]       candidate_count,
  output logic [2:0][3:0]       ahead_count,
  output logic [7:0][18:0]      head_position
);

  localparam int SLOTS = 8;
  localparam int ROW = 4;

  // progress of the write bus
  logic [5:0]  bus_crossing;
  logic [3:0]  bus_count;
  logic [3:0]  bus_final_count;
  logic [5:0]  bus_crossing_next;
  logic [3:0]  bus_count_next;
  logic        bus_end;
  logic [LIST_SLOTS-1:0][3:0] list_count;

  assign bus_end = write_valid && write_end;
  assign bus_final_count = bus_count + {3'd0, write_store};
  assign bus_crossing_next = bus_crossing + {5'd0, bus_end};
  assign bus_count_next = bus_end ? 4'd0 : bus_count + {3'd0, write_valid && write_store};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_crossing <= '0;
      bus_count <= '0;
    end else begin
      bus_crossing <= bus_crossing_next;
      bus_count <= bus_count_next;
    end
  end

  // cluster count of every list slot, kept in flops, one clock gate per slot
  for (genvar c = 0; c < LIST_SLOTS; c++) begin : g_count
    logic       count_clock;
    logic [3:0] count;

    tsb_clock_gate u_count_gate (
      .clk        (clk),
      .enable     (bus_end && write_crossing[4:0] == 5'(c)),
      .test_enable(clock_gate_test),
      .gated_clk  (count_clock)
    );

    always_ff @(posedge count_clock) begin
      count <= bus_final_count;
    end

    assign list_count[c] = count;
  end

  // crossings from the head to the one on the write bus
  logic [5:0] entry_progress;

  assign entry_progress = bus_crossing - oldest_crossing;

  // slot state
  logic [SLOTS-1:0]      slot_ended;
  logic [SLOTS-1:0][2:0] slot_filled;
  logic [SLOTS-1:0][3:0] slot_final;
  logic [SLOTS-1:0][2:0] slot_read_next;
  logic [SLOTS-1:0][2:0] slot_read_end;
  logic [SLOTS-1:0]      slot_done;

  // overflow rows, one per crossing parity, for the head and the crossing behind it
  logic [1:0][2:0] overflow_filled;
  logic [1:0][3:0] overflow_read_next;
  logic [1:0][3:0] overflow_read_end;
  logic            head_row;

  assign head_row = oldest_crossing[0];

  // snoop of the write bus
  // The builder sends each write with its crossing's distance from the head as it stood when the write was
  // decided, a cycle earlier, so the long path from the scheduler's head count stays out of the bus logic. A
  // release in that cycle has moved the head on by one since.
  logic       release_seen;
  logic [5:0] bus_offset;
  logic       unused_crossing_bit;
  logic       write_in_window;
  logic [2:0] write_slot;
  logic       write_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_seen <= 1'b0;
    end else begin
      release_seen <= release_head;
    end
  end

  assign bus_offset = write_offset - {5'd0, release_seen};
  assign unused_crossing_bit = write_crossing[5];
  assign write_in_window = bus_offset < 6'(SLOTS);
  assign write_slot = head_slot + bus_offset[2:0];
  assign write_high = write_index[2];

  // entry of the crossing eight ahead of the head, taken when the head is released
  logic [4:0] entry_crossing;
  logic       progress_over;
  logic       progress_at;
  logic       progress_below;
  logic       entry_finished;
  logic       entry_running;
  logic [3:0] entry_count;

  assign entry_crossing = oldest_crossing[4:0] + 5'(SLOTS);

  // The progress is compared before the late bus end picks the result.
  assign progress_over = entry_progress > 6'(SLOTS);
  assign progress_at = entry_progress == 6'(SLOTS);
  assign progress_below = entry_progress == 6'(SLOTS - 1);
  assign entry_finished = progress_over || (bus_end && progress_at);
  assign entry_running = bus_end ? progress_below : progress_at;

  always_comb begin
    entry_count = '0;
    if (entry_finished) begin
      if (bus_end && bus_offset == 6'(SLOTS)) begin
        entry_count = bus_final_count;
      end else begin
        entry_count = list_count[entry_crossing];
      end
    end else if (entry_running) begin
      entry_count = bus_count_next;
    end
  end

  // clusters already on the list of the crossing two behind the head, which takes the head's row
  // when the head is released
  logic [2:0] next_slot;
  logic [2:0] after_slot;
  logic [3:0] after_written;

  assign next_slot = head_slot + 3'd1;
  assign after_slot = head_slot + 3'd2;

  always_comb begin
    after_written = '0;
    if (bus_end && bus_offset == 6'd2) begin
      after_written = bus_final_count;
    end else if (slot_ended[after_slot]) begin
      after_written = slot_final[after_slot];
    end else if (bus_crossing == oldest_crossing + 6'd2) begin
      after_written = bus_count_next;
    end
  end

  // read of clusters missed on the bus: the head's row, the next row, then the slots from the head on
  logic [1:0]       row_pending;
  logic             overflow_pending;
  logic             read_row;
  logic             read_request;
  logic [SLOTS-1:0] slot_pending;
  logic [SLOTS-1:0] read_select;
  logic [SLOTS-1:0] read_take;
  logic             read_wrap;
  logic [2:0]       read_slot;
  logic [2:0]       read_index;
  logic [2:0]       row_read_next;
  logic [2:0]       slot_read_index;
  logic [4:0]       slot_crossing;
  logic [4:0]       row_crossing;
  logic [4:0]       read_crossing;
  logic             read_tag_valid;
  logic             read_tag_overflow;
  logic             read_tag_row;
  logic [2:0]       read_tag_slot;
  logic [1:0]       read_tag_index;
  logic             return_valid;
  logic             return_overflow;
  logic             return_row;
  logic [2:0]       return_slot;
  logic [1:0]       return_index;

  assign overflow_pending = |row_pending;
  assign read_row = row_pending[head_row] ? head_row : !head_row;

  // ring order from a local one-hot head
  // The ring order is a pick of the lowest pending slot at or above the head, else of the lowest below it, and
  // every slot updates its own read counter, so nothing waits for a select by the head's number. The copy
  // steps with every release, as the scheduler's head does, and resets with it.
  logic [SLOTS-1:0] head_onehot;
  logic [SLOTS-1:0] head_upward;
  logic [SLOTS-1:0] pending_upper;
  logic [SLOTS-1:0] pending_lower;
  logic [SLOTS-1:0] first_upper;
  logic [SLOTS-1:0] first_lower;
  logic [SLOTS-1:0] before_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_onehot <= SLOTS'(1);
    end else if (release_head) begin
      head_onehot <= {head_onehot[SLOTS-2:0], head_onehot[SLOTS-1]};
    end
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_upward
    if (j == 0) begin : g_first
      assign head_upward[j] = head_onehot[j];
    end else begin : g_next
      assign head_upward[j] = head_upward[j - 1] || head_onehot[j];
    end
  end

  assign pending_upper = slot_pending & head_upward;
  assign pending_lower = slot_pending & ~head_upward;
  assign before_head = {head_onehot[0], head_onehot[SLOTS-1:1]};

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      first_upper[j] = pending_upper[j];
      first_lower[j] = pending_lower[j];
      for (int i = 0; i < j; i++) begin
        first_upper[j] &= !pending_upper[i];
        first_lower[j] &= !pending_lower[i];
      end
    end
  end

  // With nothing pending the pick falls on the slot before the head, the last in ring order.
  assign read_select = (|pending_upper) ? first_upper : ((|pending_lower) ? first_lower : before_head);
  assign read_wrap = |(read_select & ~head_upward);

  always_comb begin
    read_slot = '0;
    for (int j = 0; j < SLOTS; j++) begin
      read_slot |= {3{read_select[j]}} & 3'(j);
    end
  end

  // The port request ORs flops only, so it stays out of the ring order and the builder's store decision.
  // The pending flags are registered beside the read counters for the same reason, and a release only
  // picks the new slot's flag at their last select. The builder decides a write a cycle ahead, from the
  // request and the read in flight, so a read that became pending meanwhile waits one cycle for it.
  assign read_request = overflow_pending || (|slot_pending);
  assign read_enable = read_request && !(write_valid && write_store);
  assign row_read_next = 3'(overflow_read_next[read_row]);

  always_comb begin
    slot_read_index = '0;
    for (int j = 0; j < SLOTS; j++) begin
      slot_read_index |= {3{read_select[j]}} & slot_read_next[j];
    end
  end

  // The head's slot number equals the low bits of the oldest crossing, so a slot's crossing is its number
  // above the oldest crossing's upper bits, one more when the slot lies below the head.
  assign slot_crossing = {oldest_crossing[4:3] + {1'b0, read_wrap}, read_slot};
  assign row_crossing = oldest_crossing[4:0] + {4'd0, read_row != head_row};
  assign read_index = overflow_pending ? row_read_next : slot_read_index;
  assign read_crossing = overflow_pending ? row_crossing : slot_crossing;
  assign read_address = {read_crossing, read_index};
  assign port_busy = read_request || read_tag_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_tag_valid <= read_enable;
      return_valid <= read_tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_tag_overflow <= overflow_pending;
    read_tag_row <= read_row;
    read_tag_slot <= read_slot;
    read_tag_index <= read_index[1:0];
    return_overflow <= read_tag_overflow;
    return_row <= read_tag_row;
    return_slot <= read_tag_slot;
    return_index <= read_tag_index;
  end

  // staging write port
  logic        snoop_store;
  logic        snoop_slot;
  logic        snoop_overflow;
  logic        stage_write;
  logic        stage_overflow;
  logic        stage_row;
  logic [2:0]  stage_slot;
  logic [1:0]  stage_index;
  logic [18:0] stage_position;

  assign snoop_store = write_valid && write_store && write_in_window;
  assign snoop_slot = snoop_store && !write_high;
  assign snoop_overflow = snoop_store && write_high && bus_offset[2:1] == 2'd0;
  assign stage_write = snoop_slot || snoop_overflow || return_valid;
  assign stage_overflow = return_valid ? return_overflow : snoop_overflow;
  assign stage_row = return_valid ? return_row : write_crossing[0];
  assign stage_slot = return_valid ? return_slot : write_slot;
  assign stage_index = return_valid ? return_index : write_index[1:0];
  assign stage_position = return_valid ? read_position : write_position;

  // counter pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_pulse <= 1'b0;
      read_pulse <= 1'b0;
    end else begin
      snoop_pulse <= snoop_slot || snoop_overflow;
      read_pulse <= read_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ended <= '0;
      slot_filled <= '0;
      slot_final <= '0;
      overflow_filled <= '0;
    end else begin
      if (stage_write && stage_overflow) begin
        overflow_filled[stage_row] <= overflow_filled[stage_row] + 3'd1;
      end else if (stage_write) begin
        slot_filled[stage_slot] <= slot_filled[stage_slot] + 3'd1;
      end
      if (bus_end && write_in_window) begin
        slot_ended[write_slot] <= 1'b1;
        slot_final[write_slot] <= bus_final_count;
      end
      if (release_head) begin
        slot_ended[head_slot] <= entry_finished;
        slot_filled[head_slot] <= '0;
        slot_final[head_slot] <= entry_count;
        overflow_filled[head_row] <= '0;
      end
    end
  end

  // read counters and their pending flags
  for (genvar j = 0; j < SLOTS; j++) begin : g_read
    assign read_take[j] = read_enable && !overflow_pending && read_select[j];
  end

  logic [SLOTS-1:0][2:0] slot_read_next_state;
  logic [SLOTS-1:0][2:0] slot_read_end_state;
  logic [1:0][3:0]       overflow_read_next_state;
  logic [1:0][3:0]       overflow_read_end_state;

  always_comb begin
    slot_read_next_state = slot_read_next;
    slot_read_end_state = slot_read_end;
    overflow_read_next_state = overflow_read_next;
    overflow_read_end_state = overflow_read_end;
    if (read_enable && overflow_pending) begin
      overflow_read_next_state[read_row] = overflow_read_next[read_row] + 4'd1;
    end
    for (int j = 0; j < SLOTS; j++) begin
      if (read_take[j]) begin
        slot_read_next_state[j] = slot_read_next[j] + 3'd1;
      end
      if (release_head && head_onehot[j]) begin
        slot_read_next_state[j] = '0;
        slot_read_end_state[j] = entry_count[3:2] != 2'd0 ? 3'(ROW) : entry_count[2:0];
      end
    end
    if (release_head) begin
      overflow_read_next_state[head_row] = 4'(ROW);
      overflow_read_end_state[head_row] = after_written > 4'(ROW) ? after_written : 4'(ROW);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_read_next <= '0;
      slot_read_end <= '0;
      slot_pending <= '0;
      overflow_read_next <= {2{4'(ROW)}};
      overflow_read_end <= {2{4'(ROW)}};
      row_pending <= '0;
    end else begin
      slot_read_next <= slot_read_next_state;
      slot_read_end <= slot_read_end_state;
      overflow_read_next <= overflow_read_next_state;
      overflow_read_end <= overflow_read_end_state;
      for (int j = 0; j < SLOTS; j++) begin
        slot_pending[j] <= (release_head && head_onehot[j]) ? entry_count != 4'd0 : slot_read_next_state[j] != slot_read_end[j];
      end
      for (int k = 0; k < 2; k++) begin
        row_pending[k] <= (release_head && head_row == 1'(k)) ? after_written > 4'(ROW) : overflow_read_next_state[k] != overflow_read_end[k];
      end
    end
  end

  // cluster positions, one clock gate per entry
  logic [SLOTS-1:0][ROW-1:0][18:0] slot_position;
  logic [1:0][ROW-1:0][18:0]       overflow_position;

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    for (genvar i = 0; i < ROW; i++) begin : g_entry
      logic        entry_write;
      logic        entry_clock;
      logic [18:0] position;

      assign entry_write = stage_write && !stage_overflow && stage_slot == 3'(j) && stage_index == 2'(i);

      tsb_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (entry_write),
        .test_enable(clock_gate_test),
        .gated_clk  (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        position <= stage_position;
      end

      assign slot_position[j][i] = position;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_row
    for (genvar i = 0; i < ROW; i++) begin : g_entry
      logic        entry_write;
      logic        entry_clock;
      logic [18:0] position;

      assign entry_write = stage_write && stage_overflow && stage_row == 1'(k) && stage_index == 2'(i);

      tsb_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (entry_write),
        .test_enable(clock_gate_test),
        .gated_clk  (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        position <= stage_position;
      end

      assign overflow_position[k][i] = position;
    end
  end

  // Positions shown to the issue copies: the head, from a local copy of its slot number. The copy loads through
  // a clock gate of its own, so that synthesis keeps it apart from the scheduler's head register and each
  // plane's multiplexers get a select of their own. It has no reset and loads in the first cycle after one.
  logic [2:0] view_slot;
  logic       view_row;
  logic       view_stale;
  logic       view_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_stale <= 1'b1;
    end else begin
      view_stale <= 1'b0;
    end
  end

  tsb_clock_gate u_view_gate (
    .clk        (clk),
    .enable     (release_head || view_stale),
    .test_enable(clock_gate_test),
    .gated_clk  (view_clock)
  );

  always_ff @(posedge view_clock) begin
    view_slot <= release_head ? head_slot + 3'd1 : head_slot;
    view_row <= release_head ? !head_row : head_row;
  end

  assign head_position = {overflow_position[view_row], slot_position[view_slot]};

  // status of the head and the slot behind it
  logic [1:0][2:0] candidate_slot;
  logic [1:0]      candidate_row;

  for (genvar j = 0; j < SLOTS; j++) begin : g_status
    assign slot_done[j] = slot_ended[j] && slot_filled[j] == (slot_final[j][3:2] != 2'd0 ? 3'(ROW) : slot_final[j][2:0]);
  end

  assign candidate_slot = {next_slot, head_slot};
  assign candidate_row = {!head_row, head_row};

  for (genvar c = 0; c < 2; c++) begin : g_candidate
    logic [3:0] overflow_needed;

    assign overflow_needed = candidate_count[c] > 4'(ROW) ? candidate_count[c] - 4'(ROW) : 4'd0;
    assign candidate_complete[c] = slot_done[candidate_slot[c]] && {1'b0, overflow_filled[candidate_row[c]]} == overflow_needed;
  end

  // The candidates' counts are kept in flops, loaded from the next state of the three slots from the head on,
  // so that the scheduler's doublet arithmetic starts from a register rather than from the head slot select.
  // The release only picks between finished values, since the slot it empties is never a candidate.
  // The write bus valid and store arrive late, so they only steer the last two selects, apart from the
  // wide fanout of the bus end.
  logic [3:0] bus_count_up;
  logic [2:0] end_at;

  assign bus_count_up = bus_count + 4'd1;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      end_at[r] = write_end && bus_offset == 6'(r);
      ahead_count[r] = slot_final[3'(head_slot + 3'(r))];
      if (write_valid && end_at[r]) begin
        ahead_count[r] = write_store ? bus_count_up : bus_count;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_count <= '0;
    end else if (release_head) begin
      candidate_count <= ahead_count[2:1];
    end else begin
      candidate_count <= ahead_count[1:0];
    end
  end

endmodule
