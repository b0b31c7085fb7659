// Stub collector: drains the twelve bank stub FIFOs onto the stub port, one crossing at a time.
// A stub at a FIFO head always belongs to the current crossing, because a bank's marker leaves only when
// every bank shows the same marker at its head. Picked stubs pass a pick register and a skid-buffered
// output register, so stub_ready reaches only the output stage.
module tsb_stub_collector (
  input  logic                                       clk,
  input  logic                                       rst_n,
  // bank stub FIFO heads
  input  logic [tsb_pkg::NUM_BANKS-1:0]              bank_valid,
  input  logic [tsb_pkg::NUM_BANKS-1:0]              bank_marker,
  input  logic [tsb_pkg::NUM_BANKS-1:0][7:0]         bank_addr,
  input  logic [tsb_pkg::NUM_BANKS-1:0][3:0]         bank_mask,
  input  logic [tsb_pkg::NUM_BANKS-1:0][2:0]         bank_count,
  output logic [tsb_pkg::NUM_BANKS-1:0]              bank_pop,
  // stub port
  output logic                                       stub_valid,
  output tsb_pkg::stub_word_t                        stub_data,
  input  logic                                       stub_ready,
  output logic                                       crossing_done
);

  import tsb_pkg::*;

  localparam int BANKS = NUM_BANKS;

  logic [CROSSING_BITS-1:0] crossing;

  // pick register
  logic                     pick_valid;
  logic [CROSSING_BITS-1:0] pick_crossing;
  logic [7:0]               pick_addr;
  logic [3:0]               pick_bank;
  logic [3:0]               pick_mask;
  logic [2:0]               pick_count;

  // output and skid registers
  logic                     skid_valid;
  stub_word_t               skid_data;

  // choice among the heads
  logic [BANKS-1:0] stub_heads;
  logic [BANKS-1:0] pick_onehot;
  logic             pick_free;
  logic             crossing_end;

  assign stub_heads = bank_valid & ~bank_marker;
  assign pick_free = !pick_valid || !skid_valid;
  assign pick_onehot = pick_free ? (stub_heads & (~stub_heads + 1'b1)) : '0;
  assign crossing_end = &(bank_valid & bank_marker);
  assign bank_pop = pick_onehot | {BANKS{crossing_end}};

  // selected head
  logic [3:0] next_bank;
  logic [7:0] next_addr;
  logic [3:0] next_mask;
  logic [2:0] next_count;

  always_comb begin
    next_bank = 4'd0;
    next_addr = 8'd0;
    next_mask = 4'd0;
    next_count = 3'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (pick_onehot[bank]) begin
        next_bank |= 4'(bank);
        next_addr |= bank_addr[bank];
        next_mask |= bank_mask[bank];
        next_count |= bank_count[bank];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing <= '0;
      crossing_done <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      crossing <= crossing + CROSSING_BITS'(crossing_end);
      crossing_done <= crossing_end;
      if (pick_free) begin
        pick_valid <= (pick_onehot != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_free) begin
      pick_crossing <= crossing;
      pick_bank <= next_bank;
      pick_addr <= next_addr;
      pick_mask <= next_mask;
      pick_count <= next_count;
    end
  end

  // stub word, bin = address * 12 + bank
  stub_word_t picked_stub;

  assign picked_stub.crossing = pick_crossing;
  assign picked_stub.bin = 12'(pick_addr) * 12'd12 + 12'(pick_bank);
  assign picked_stub.mask = pick_mask;
  assign picked_stub.count = pick_count;

  // output stage
  logic accept;
  logic output_free;

  assign accept = pick_valid && !skid_valid;
  assign output_free = !stub_valid || stub_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      stub_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      stub_data <= skid_valid ? skid_data : picked_stub;
    end
    if (!output_free && accept) begin
      skid_data <= picked_stub;
    end
  end

endmodule
