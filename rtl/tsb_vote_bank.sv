// Vote bank: one 256-word memory slice of the bins, its two parity queues and its stub FIFO.
// A queue entry reads its bin on port A, the data is registered beside the macro, and in the third cycle the
// word is forwarded from the two writes before, updated, checked by the fire rule and written on port B.
// An entry holds a group of votes for one bin, applied as its first vote, then a second one, then the rest.
// The scrubber reads one address in every cycle without a vote (markers included) and empties words 64 or
// more crossings old. After reset every word is written empty once before the first vote is taken.
module tsb_vote_bank #(
  parameter int QUEUE_DEPTH = 4,
  parameter int BANK = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clock_gate_test,
  // votes and markers from the crossbar
  input  tsb_pkg::vote_group_t [tsb_pkg::NUM_LANES-1:0] lane_group,
  input  logic [1:0]           slot_valid,
  input  logic [1:0][2:0]      slot_lane,
  input  logic                 slot_repeat,
  input  logic [1:0]           slot_cancel,
  input  logic                 marker_valid,
  input  logic                 marker_parity,
  output logic [1:0][1:0]      queue_credit,
  // stub FIFO head to the collector
  output logic                 stub_valid,
  output logic                 stub_marker,
  output logic [11:0]          stub_bin,
  output logic [3:0]           stub_mask,
  output logic [2:0]           stub_count,
  input  logic                 stub_pop,
  output logic                 clear_done
);

  import tsb_pkg::*;

  localparam int STUB_DEPTH = 7;
  localparam int LAST_ADDR = BANK_WORDS - 1;
  localparam logic [TAG_BITS-1:0] SCRUB_AGE = TAG_BITS'(64);

  // groups of our two crossbar slots
  vote_group_t [1:0] slot_group;

  assign slot_group[0] = lane_group[slot_lane[0]];
  assign slot_group[1] = lane_group[slot_lane[1]];

  // A second slot in the first slot's group is that group again, and a cancelled slot came from a head that
  // the crossbar released a cycle too early, so both are dropped and credited back.
  logic [1:0] slot_taken;
  logic [1:0] slot_dropped;

  assign slot_dropped = {slot_valid[1] && (slot_repeat || slot_cancel[1]), slot_valid[0] && slot_cancel[0]};
  assign slot_taken = slot_valid & ~slot_dropped;

  // parity queues
  logic [1:0]         queue_valid;
  queue_entry_t [1:0] queue_head;
  logic [1:0]         queue_through;
  logic [1:0]         queue_pop;

  for (genvar parity = 0; parity < 2; parity++) begin : g_queue
    tsb_vote_queue #(
      .DEPTH (QUEUE_DEPTH),
      .PARITY(parity[0])
    ) u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .clock_gate_test(clock_gate_test),
      .slot_valid     (slot_taken),
      .slot_group     (slot_group),
      .slot_dropped   (slot_dropped),
      .marker_valid   (marker_valid),
      .marker_parity  (marker_parity),
      .pop            (queue_pop[parity]),
      .head_valid     (queue_valid[parity]),
      .head           (queue_head[parity]),
      .marker_through (queue_through[parity]),
      .credit         (queue_credit[parity])
    );
  end

  // state
  logic                clearing;
  logic [7:0]          scrub_addr;
  logic [TAG_BITS-1:0] crossing;
  logic [3:0]          stub_fill;

  logic       read_vote;
  logic       read_scrub;
  logic       read_marker;
  logic [7:0] read_addr;
  logic [3:0] read_first_mask;
  logic [3:0] read_union_mask;
  logic [2:0] read_votes;
  logic       read_opposite;
  logic [TAG_BITS-1:0] read_tag;

  logic       update_vote;
  logic       update_scrub;
  logic       update_marker;
  logic [7:0] update_addr;
  logic [3:0] update_first_mask;
  logic [3:0] update_union_mask;
  logic [2:0] update_votes;
  logic       update_opposite;
  logic [TAG_BITS-1:0] update_tag;

  // issue (cycle 1)
  logic         head_valid;
  queue_entry_t head;
  logic         marker_through;
  logic [1:0]   pipeline_items;
  logic       stub_room;
  logic       issue_vote;
  logic       issue_marker;
  logic       issue_scrub;
  logic       memory_read;
  logic [7:0] memory_read_addr;

  // Words are tagged with our own crossing count, which equals the tag of every vote we take, so the
  // queues keep no tag.
  assign head_valid = queue_valid[crossing[0]];
  assign head = queue_head[crossing[0]];
  assign marker_through = queue_through[crossing[0]];

  // R7: count every vote and marker still in flight, since each may push one entry
  assign pipeline_items = {1'b0, read_vote || read_marker} + {1'b0, update_vote || update_marker};
  assign stub_room = (4'(STUB_DEPTH) - stub_fill) > {2'd0, pipeline_items};

  assign issue_vote = !clearing && head_valid && !head.marker && stub_room;
  assign issue_marker = !clearing && ((head_valid && head.marker) || marker_through) && stub_room;
  assign issue_scrub = !clearing && !issue_vote;

  assign queue_pop[0] = (issue_vote || issue_marker) && !crossing[0];
  assign queue_pop[1] = (issue_vote || issue_marker) && crossing[0];

  assign memory_read = issue_vote || issue_scrub;
  assign memory_read_addr = issue_vote ? head.addr : scrub_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      scrub_addr <= 8'd0;
      crossing <= '0;
    end else begin
      if (clearing && (scrub_addr == 8'(LAST_ADDR))) begin
        clearing <= 1'b0;
      end
      if (clearing || issue_scrub) begin
        scrub_addr <= scrub_addr + 8'd1;
      end
      if (issue_marker) begin
        crossing <= crossing + 1'b1;
      end
    end
  end

  assign clear_done = !clearing;

  // read stage (cycle 2)
  logic [15:0] memory_read_data;
  bank_word_t  read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_vote <= 1'b0;
      read_scrub <= 1'b0;
      read_marker <= 1'b0;
    end else begin
      read_vote <= issue_vote;
      read_scrub <= issue_scrub;
      read_marker <= issue_marker;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= memory_read_addr;
    read_first_mask <= head.first_mask;
    read_union_mask <= head.union_mask;
    read_votes <= head.votes;
    read_opposite <= head.opposite;
    read_tag <= crossing;
  end

  // read register beside the macro, nothing in front of it
  always_ff @(posedge clk) begin
    read_word <= memory_read_data;
  end

  // update stage (cycle 3)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_vote <= 1'b0;
      update_scrub <= 1'b0;
      update_marker <= 1'b0;
    end else begin
      update_vote <= read_vote;
      update_scrub <= read_scrub;
      update_marker <= read_marker;
    end
  end

  always_ff @(posedge clk) begin
    update_addr <= read_addr;
    update_first_mask <= read_first_mask;
    update_union_mask <= read_union_mask;
    update_votes <= read_votes;
    update_opposite <= read_opposite;
    update_tag <= read_tag;
  end

  // forwarding from the last two writes
  logic       last_write_valid;
  logic [7:0] last_write_addr;
  bank_word_t last_write_word;
  logic       prior_write_valid;
  logic [7:0] prior_write_addr;
  bank_word_t prior_write_word;
  bank_word_t stored_word;

  always_comb begin
    if (last_write_valid && (last_write_addr == update_addr)) begin
      stored_word = last_write_word;
    end else if (prior_write_valid && (prior_write_addr == update_addr)) begin
      stored_word = prior_write_word;
    end else begin
      stored_word = read_word;
    end
  end

  // Group update, the first vote, then a second, then the rest. The second vote is the opposite pair when
  // the group holds it, since that one reaches four planes. Otherwise it is a member that adds the lowest
  // plane the first mask lacks, and such a member exists because every other pair shares a plane with the
  // first mask and so adds exactly one.
  logic [3:0] old_mask;
  logic [2:0] old_count;
  logic [3:0] first_mask;
  logic [3:0] missing;
  logic [3:0] second_mask;
  logic [3:0] group_count;
  bank_word_t new_word;
  logic       fire;
  logic [1:0] stub_votes;

  always_comb begin
    if (stored_word.tag == update_tag) begin
      old_mask = stored_word.mask;
      old_count = stored_word.count;
    end else begin
      old_mask = 4'd0;
      old_count = 3'd0;
    end
    first_mask = old_mask | update_first_mask;
    missing = update_union_mask & ~first_mask;
    if (update_opposite) begin
      second_mask = first_mask | ~update_first_mask;
    end else begin
      second_mask = first_mask | (missing & (~missing + 4'd1));
    end
    group_count = {1'b0, old_count} + {1'b0, update_votes};
    new_word.tag = update_tag;
    new_word.mask = old_mask | update_union_mask;
    new_word.count = group_count[3] ? 3'd7 : group_count[2:0];
  end

  tsb_fire_rule u_fire_rule (
    .old_mask   (old_mask),
    .first_mask (first_mask),
    .second_mask(second_mask),
    .final_mask (new_word.mask),
    .fire       (fire),
    .stub_votes (stub_votes)
  );

  // scrub check
  logic [TAG_BITS-1:0] word_age;
  logic                stale;

  assign word_age = update_tag - stored_word.tag;
  assign stale = (word_age >= SCRUB_AGE) && (stored_word.mask != 4'd0);

  // write port
  logic        memory_write;
  logic [7:0]  memory_write_addr;
  bank_word_t  memory_write_word;

  assign memory_write = clearing || update_vote || (update_scrub && stale);
  assign memory_write_addr = clearing ? scrub_addr : update_addr;
  assign memory_write_word = update_vote ? new_word : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
      prior_write_valid <= 1'b0;
    end else begin
      last_write_valid <= memory_write;
      prior_write_valid <= last_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_write_addr <= memory_write_addr;
    last_write_word <= memory_write_word;
    prior_write_addr <= last_write_addr;
    prior_write_word <= last_write_word;
  end

  tsb_bank_memory u_memory (
    .clk         (clk),
    .read_enable (memory_read),
    .read_addr   (memory_read_addr),
    .read_data   (memory_read_data),
    .write_enable(memory_write),
    .write_addr  (memory_write_addr),
    .write_data  (memory_write_word)
  );

  // Stub FIFO, stubs and markers in crossing order. The stub shows the word after the vote of the group
  // that fired it. The entries keep the address, and the head register that the collector reads takes the
  // bin number as it loads, so the collector starts from flops.
  logic [3:0]  stub_sum;
  logic [3:0]  fired_mask;
  logic [2:0]  fired_count;
  logic [15:0] stub_push_data;
  logic        stub_entry_valid;
  logic [15:0] stub_entry;
  logic [2:0]  stub_stored;
  logic        stub_head_free;
  logic        stub_head_load;

  assign stub_sum = {1'b0, old_count} + {2'd0, stub_votes};
  assign fired_count = stub_sum[3] ? 3'd7 : stub_sum[2:0];

  always_comb begin
    case (stub_votes)
      2'd1: fired_mask = first_mask;
      2'd2: fired_mask = second_mask;
      default: fired_mask = new_word.mask;
    endcase
  end

  assign stub_push_data = {update_marker, update_addr, fired_mask, fired_count};

  tsb_fifo #(
    .WIDTH(16),
    .DEPTH(STUB_DEPTH - 1)
  ) u_stub_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .clock_gate_test(clock_gate_test),
    .push           ((update_vote && fire) || update_marker),
    .push_data      (stub_push_data),
    .pop            (stub_head_load),
    .head_valid     (stub_entry_valid),
    .head_data      (stub_entry),
    .count          (stub_stored)
  );

  assign stub_head_free = !stub_valid || stub_pop;
  assign stub_head_load = stub_head_free && stub_entry_valid;
  assign stub_fill = {1'b0, stub_stored} + {3'd0, stub_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_valid <= 1'b0;
    end else if (stub_head_free) begin
      stub_valid <= stub_entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stub_head_load) begin
      stub_marker <= stub_entry[15];
      stub_bin <= 12'(stub_entry[14:7]) * 12'd12 + 12'(BANK);
      stub_mask <= stub_entry[6:3];
      stub_count <= stub_entry[2:0];
    end
  end

  // checks
  logic [8:0] sweep_markers;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_markers <= 9'd0;
    end else if (issue_scrub && (scrub_addr == 8'(LAST_ADDR))) begin
      sweep_markers <= 9'd0;
    end else if (issue_marker) begin
      sweep_markers <= sweep_markers + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      // a scrub sweep spans at most 256 crossings at any load
      assert (sweep_markers < 9'd256);

    end
  end

endmodule
