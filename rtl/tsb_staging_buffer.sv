// Staging buffer of one plane: three crossing slots of eight cluster positions
//
// The slots hold the oldest three crossings whose first beat the scheduler has not issued, in a ring whose
// head is the next crossing to issue. A cluster written to the list of a crossing that already has a slot is taken
// off the write bus; clusters written before their crossing got a slot are read back from the list, and
// these reads win the port. A slot is complete once its crossing has ended on the bus and every cluster
// of it has arrived.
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
  input  logic [2:0]            write_index,
  input  logic [18:0]           write_position,

  output logic                  read_enable,
  output logic [7:0]            read_address,
  input  logic [18:0]           read_position,
  output logic                  port_busy,
  output logic                  snoop_pulse,
  output logic                  read_pulse,

  input  logic [5:0]            oldest_crossing,
  input  logic [1:0]            head_slot,
  input  logic                  release_head,

  output logic [2:0]            slot_complete,
  output logic [2:0][3:0]       slot_count,
  output logic [2:0][7:0][18:0] slot_position
);

  localparam int SLOTS = 3;

  function automatic logic [1:0] ring_slot(logic [1:0] head, logic [1:0] offset);
    logic [2:0] sum;
    sum = {1'b0, head} + {1'b0, offset};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // progress of the write bus
  logic [5:0]  bus_crossing;
  logic [3:0]  bus_count;
  logic [3:0]  bus_final_count;
  logic [5:0]  bus_crossing_next;
  logic [3:0]  bus_count_next;
  logic [LIST_SLOTS-1:0][3:0] list_count;

  assign bus_final_count = bus_count + {3'd0, write_store};
  assign bus_crossing_next = bus_crossing + {5'd0, write_valid && write_end};
  assign bus_count_next = (write_valid && write_end) ? 4'd0 : bus_count + {3'd0, write_valid && write_store};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_crossing <= '0;
      bus_count <= '0;
    end else begin
      bus_crossing <= bus_crossing_next;
      bus_count <= bus_count_next;
    end
  end

  // cluster count of every list slot, kept in flops
  always_ff @(posedge clk) begin
    if (write_valid && write_end) begin
      list_count[write_crossing[4:0]] <= bus_final_count;
    end
  end

  // slot state
  logic [SLOTS-1:0]      slot_ended;
  logic [SLOTS-1:0][3:0] slot_filled;
  logic [SLOTS-1:0][3:0] slot_final;
  logic [SLOTS-1:0][3:0] slot_read_next;
  logic [SLOTS-1:0][3:0] slot_read_end;

  // snoop of the write bus
  logic [5:0] write_offset;
  logic       write_in_window;
  logic [1:0] write_slot;

  assign write_offset = write_crossing - oldest_crossing;
  assign write_in_window = write_offset < 6'd3;
  assign write_slot = ring_slot(head_slot, write_offset[1:0]);

  // entry of the crossing three ahead of the head, taken when the head is released
  logic [5:0] entry_crossing;
  logic [5:0] entry_progress;
  logic       entry_finished;
  logic       entry_running;
  logic [3:0] entry_count;

  assign entry_crossing = oldest_crossing + 6'd3;
  assign entry_progress = bus_crossing_next - oldest_crossing;
  assign entry_finished = entry_progress > 6'd3;
  assign entry_running = entry_progress == 6'd3;

  always_comb begin
    entry_count = '0;
    if (entry_finished) begin
      if (write_valid && write_end && write_crossing == entry_crossing) begin
        entry_count = bus_final_count;
      end else begin
        entry_count = list_count[entry_crossing[4:0]];
      end
    end else if (entry_running) begin
      entry_count = bus_count_next;
    end
  end

  // read of clusters missed on the bus, oldest crossing first
  logic [SLOTS-2:0] read_pending;
  logic [1:0]       read_offset;
  logic [1:0]       read_slot;
  logic [4:0]       read_crossing;
  logic             read_tag_valid;
  logic [1:0]       read_tag_slot;
  logic [2:0]       read_tag_index;
  logic             return_valid;
  logic [1:0]       return_slot;
  logic [2:0]       return_index;

  always_comb begin
    for (int r = 0; r < SLOTS - 1; r++) begin
      logic [1:0] slot;
      slot = ring_slot(head_slot, 2'(r));
      read_pending[r] = slot_read_next[slot] != slot_read_end[slot];
    end
    read_offset = 2'd0;
    if (!read_pending[0]) begin
      read_offset = read_pending[1] ? 2'd1 : 2'd2;
    end
  end

  // Any slot with clusters left to read will do, so the port request skips the ring order of head_slot.
  always_comb begin
    read_enable = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      if (slot_read_next[j] != slot_read_end[j]) begin
        read_enable = 1'b1;
      end
    end
  end

  assign read_slot = ring_slot(head_slot, read_offset);
  assign read_crossing = oldest_crossing[4:0] + {3'd0, read_offset};
  assign read_address = {read_crossing, slot_read_next[read_slot][2:0]};
  assign port_busy = read_enable || return_valid;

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
    read_tag_slot <= read_slot;
    read_tag_index <= slot_read_next[read_slot][2:0];
    return_slot <= read_tag_slot;
    return_index <= read_tag_index;
  end

  // staging write port
  logic        stage_write;
  logic [1:0]  stage_slot;
  logic [2:0]  stage_index;
  logic [18:0] stage_position;
  logic        snoop_store;

  assign snoop_store = write_valid && write_store && write_in_window;
  assign stage_write = snoop_store || return_valid;
  assign stage_slot = return_valid ? return_slot : write_slot;
  assign stage_index = return_valid ? return_index : write_index;
  assign stage_position = return_valid ? read_position : write_position;

  // counter pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_pulse <= 1'b0;
      read_pulse <= 1'b0;
    end else begin
      snoop_pulse <= snoop_store;
      read_pulse <= read_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ended <= '0;
      slot_filled <= '0;
      slot_final <= '0;
      slot_read_next <= '0;
      slot_read_end <= '0;
    end else begin
      if (read_enable) begin
        slot_read_next[read_slot] <= slot_read_next[read_slot] + 4'd1;
      end
      if (stage_write) begin
        slot_filled[stage_slot] <= slot_filled[stage_slot] + 4'd1;
      end
      if (write_valid && write_end && write_in_window) begin
        slot_ended[write_slot] <= 1'b1;
        slot_final[write_slot] <= bus_final_count;
      end
      if (release_head) begin
        slot_ended[head_slot] <= entry_finished;
        slot_filled[head_slot] <= '0;
        slot_final[head_slot] <= entry_count;
        slot_read_next[head_slot] <= '0;
        slot_read_end[head_slot] <= entry_count;
      end
    end
  end

  // cluster positions, one clock gate per entry
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    for (genvar i = 0; i < CLUSTERS_PER_CROSSING; i++) begin : g_entry
      logic entry_write;
      logic entry_clock;

      assign entry_write = stage_write && stage_slot == 2'(j) && stage_index == 3'(i);

      tsb_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (entry_write),
        .test_enable(clock_gate_test),
        .gated_clk  (entry_clock)
      );

      logic [18:0] position;

      always_ff @(posedge entry_clock) begin
        position <= stage_position;
      end

      assign slot_position[j][i] = position;
    end
  end

  // status to the scheduler
  for (genvar j = 0; j < SLOTS; j++) begin : g_status
    assign slot_complete[j] = slot_ended[j] && slot_filled[j] == slot_final[j];
    assign slot_count[j] = slot_final[j];
  end

endmodule
