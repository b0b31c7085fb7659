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

  // Lowest head first, in groups of the four banks around one channel. A head looks at the lower banks of
  // its group and at the lower groups as a whole, so no chain runs along the twelve banks.
  localparam int GROUP = 4;
  localparam int GROUPS = BANKS / GROUP;

  logic [GROUPS-1:0] group_heads;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_heads[group] = (stub_heads[group * GROUP +: GROUP] != '0);

    for (genvar member = 0; member < GROUP; member++) begin : g_member
      localparam int BANK = group * GROUP + member;

      logic lower_member;
      logic lower_group;

      if (member == 0) begin : g_first_member
        assign lower_member = 1'b0;
      end else begin : g_later_member
        assign lower_member = (stub_heads[group * GROUP +: member] != '0);
      end

      if (group == 0) begin : g_first_group
        assign lower_group = 1'b0;
      end else begin : g_later_group
        assign lower_group = (group_heads[group - 1:0] != '0);
      end

      assign first_head[BANK] = stub_heads[BANK] && !lower_member && !lower_group;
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
