// Stub collector: drains the twelve bank stub FIFOs onto the stub port, one crossing at a time.
// A stub at a FIFO head always belongs to the current crossing, because a bank's marker leaves only when
// every bank shows the same marker at its head. A picked stub goes straight into the output register, or
// into the skid register while stub_ready is low, so stub_ready reaches only the output stage. The skid
// register loads the first head in every cycle in which it is empty, so its enable is a flop and the pick
// reaches only its data.
module tsb_stub_collector (
  input  logic                                       clk,
  input  logic                                       rst_n,
  // bank stub FIFO heads
  input  logic [tsb_pkg::NUM_BANKS-1:0]              bank_valid,
  input  logic [tsb_pkg::NUM_BANKS-1:0]              bank_marker,
  input  logic [tsb_pkg::NUM_BANKS-1:0][11:0]        bank_bin,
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
  logic                     skid_valid;
  stub_word_t               skid_data;

  // choice among the heads
  logic [BANKS-1:0] stub_heads;
  logic [BANKS-1:0] first_head;
  logic             pick;
  logic             crossing_end;

  assign stub_heads = bank_valid & ~bank_marker;
  assign pick = (stub_heads != '0) && !skid_valid;
  assign crossing_end = &(bank_valid & bank_marker);
  assign bank_pop = (skid_valid ? '0 : first_head) | {BANKS{crossing_end}};

  // Each head looks at all lower banks at once, so no carry chain runs across the banks.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      first_head[bank] = stub_heads[bank] && ((stub_heads & ((BANKS'(1) << bank) - 1'b1)) == '0);
    end
  end

  // selected head
  stub_word_t picked_stub;

  always_comb begin
    picked_stub = '0;
    picked_stub.crossing = crossing;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (first_head[bank]) begin
        picked_stub.bin |= bank_bin[bank];
        picked_stub.mask |= bank_mask[bank];
        picked_stub.count |= bank_count[bank];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing <= '0;
      crossing_done <= 1'b0;
    end else begin
      crossing <= crossing + CROSSING_BITS'(crossing_end);
      crossing_done <= crossing_end;
    end
  end

  // output stage
  logic output_free;

  assign output_free = !stub_valid || stub_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      stub_valid <= skid_valid || pick;
      skid_valid <= 1'b0;
    end else if (pick) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      stub_data <= skid_valid ? skid_data : picked_stub;
    end
    if (!skid_valid) begin
      skid_data <= picked_stub;
    end
  end

endmodule
