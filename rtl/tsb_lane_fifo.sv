// Lane FIFO of the vote crossbar: a head register with its queue request decoded, behind it a ring of
// clock-gated entries. Every pushed item is written into the ring, and the head takes the oldest item that it
// has not held yet, straight from the input when the ring has none, so the writes never wait for the pop.
// The head's request and its two flags already leave out a head that the crossbar holds at crossing N + 2,
// which keeps the hold out of the arbiters, and the crossbar can resume or hold again a head that it keeps.
// The ring and the head hold exactly the lane's credits.
module tsb_lane_fifo (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 clock_gate_test,
  input  logic                                 push,
  input  tsb_pkg::lane_item_t                  push_item,
  input  logic                                 pop,
  input  logic                                 hold,
  input  logic                                 resume,
  input  logic                                 rehold,
  output logic                                 head_valid,
  output tsb_pkg::lane_head_t                  head,
  output logic [tsb_pkg::NUM_BANKS-1:0][1:0]   head_request,
  output logic                                 head_vote,
  output logic                                 head_skip,
  output logic                                 credit
);

  import tsb_pkg::*;

  localparam int ENTRIES = LANE_CREDITS - 1;
  localparam int LAST_ENTRY = ENTRIES - 1;
  localparam int PTR_BITS = $clog2(ENTRIES);
  localparam int FILL_BITS = $clog2(ENTRIES + 1);

  logic [PTR_BITS-1:0]  write_ptr;
  logic [PTR_BITS-1:0]  read_ptr;
  logic [FILL_BITS-1:0] unread;
  lane_head_t storage [ENTRIES];
  lane_head_t push_head;

  assign push_head = {push_item.last, push_item.vote, push_item.bank, push_item.addr, push_item.mask,
                       push_item.tag[1:0]};

  // head load
  logic head_free;
  logic waiting;

  assign head_free = !head_valid || pop;
  assign waiting = (unread != '0);

  // Read side. Each register is formed for a popped and for a kept head beforehand, and the pop, which
  // comes late from the arbiters, only picks one.
  logic [FILL_BITS-1:0] unread_if_held;
  logic [FILL_BITS-1:0] unread_if_free;
  logic [FILL_BITS-1:0] unread_if_kept;
  logic [PTR_BITS-1:0]  read_if_free;
  logic [PTR_BITS-1:0]  read_if_kept;

  assign unread_if_held = unread + FILL_BITS'(push);
  assign unread_if_free = unread + FILL_BITS'(push && waiting) - FILL_BITS'(waiting);
  assign unread_if_kept = head_valid ? unread_if_held : unread_if_free;
  assign read_if_free = (waiting || push) ? step(read_ptr) : read_ptr;
  assign read_if_kept = head_valid ? read_ptr : read_if_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      unread <= '0;
    end else begin
      if (push) begin
        write_ptr <= step(write_ptr);
      end
      read_ptr <= pop ? read_if_free : read_if_kept;
      unread <= pop ? unread_if_free : unread_if_kept;
    end
  end

  // A popped item returns its credit, which the crossbar registers.
  assign credit = pop;

  // ring entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    lane_head_t entry_item;
    logic       entry_clk;

    tsb_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (push && (write_ptr == PTR_BITS'(entry))),
      .test_enable(clock_gate_test),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_item <= push_head;
    end

    assign storage[entry] = entry_item;
  end

  // Head register. What it loads depends only on the ring and the input, and the pop from the arbiters
  // only opens its clock gate. A held head that the crossbar resumes keeps its item and gets its request
  // back, and one that it holds again keeps its item and loses the request. The crossbar asks for either
  // only for a head that is not popped in that cycle.
  lane_head_t next_head;
  logic       next_valid;
  logic       resume_head;
  logic       keep_head;
  logic       item_clk;
  logic       state_clk;

  assign next_head = waiting ? storage[read_ptr] : push_head;
  assign next_valid = waiting || push;
  assign resume_head = resume && head_valid;
  assign keep_head = (resume || rehold) && head_valid;

  tsb_clock_gate u_item_gate (
    .clk        (clk),
    .enable     (head_free),
    .test_enable(clock_gate_test),
    .gated_clk  (item_clk)
  );

  tsb_clock_gate u_state_gate (
    .clk        (clk),
    .enable     (head_free || keep_head),
    .test_enable(clock_gate_test),
    .gated_clk  (state_clk)
  );

  always_ff @(posedge item_clk) begin
    head <= next_head;
  end

  // The request names the bank and the parity queue, so the arbiters need no decode of the head. It is
  // decoded from the kept and from the next head beforehand, and the late hold, resume and rehold only
  // choose between the two in the last gate.
  logic                      take_kept;
  logic                      take_next;
  logic [NUM_BANKS-1:0][1:0] kept_request;
  logic [NUM_BANKS-1:0][1:0] next_request;
  logic [NUM_BANKS-1:0][1:0] load_request;
  logic                      next_vote;
  logic                      next_skip;

  assign take_kept = resume_head;
  assign take_next = !keep_head && !hold;
  assign next_vote = next_valid && next_head.vote;
  assign next_skip = next_valid && next_head.last && !next_head.vote;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_request
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      assign kept_request[bank][parity] = head.vote && (head.bank == 4'(bank)) && (head.tag[0] == parity[0]);
      assign next_request[bank][parity] = next_vote && (next_head.bank == 4'(bank))
                                        && (next_head.tag[0] == parity[0]);
    end
  end

  assign load_request = ({2 * NUM_BANKS{take_kept}} & kept_request)
                      | ({2 * NUM_BANKS{take_next}} & next_request);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop ? next_valid : (head_valid || next_valid);
    end
  end

  // The request and the flags have no reset. An empty head is free, so their clock gate stays open in a
  // reset and they load the empty request of an empty lane.
  always_ff @(posedge state_clk) begin
    head_request <= load_request;
    head_vote <= (take_kept && head.vote) || (take_next && next_vote);
    head_skip <= (take_kept && head.last && !head.vote) || (take_next && next_skip);
  end

  // pointer step with wrap, so the ring need not be a power of two
  function automatic logic [PTR_BITS-1:0] step(input logic [PTR_BITS-1:0] pointer);
    return (pointer == PTR_BITS'(LAST_ENTRY)) ? '0 : pointer + 1'b1;
  endfunction

  // credit check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(push && !head_free && (unread == FILL_BITS'(ENTRIES))));
      assert (!(pop && !head_valid));
      assert (!(pop && (resume || rehold)));
      assert (!(resume && rehold));
    end
  end

endmodule
