// Vote back end: crossbar, twelve vote banks and the stub collector
module tsb_voter (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          clock_gate_test,
  input  logic [tsb_pkg::NUM_LANES-1:0]                 lane_valid,
  input  tsb_pkg::lane_item_t [tsb_pkg::NUM_LANES-1:0]  lane_item,
  output logic [tsb_pkg::NUM_LANES-1:0]                 lane_credit,
  output logic                                          stub_valid,
  output logic [31:0]                                   stub_data,
  input  logic                                          stub_ready,
  output logic                                          clear_done,
  output logic                                          crossing_done
);

  import tsb_pkg::*;

  localparam int BANKS = NUM_BANKS;
  localparam int QUEUE_DEPTH = 8;

  // crossbar
  vote_group_t [NUM_LANES-1:0] lane_group;
  logic [BANKS-1:0][1:0]       slot_valid;
  logic [BANKS-1:0][1:0][2:0]  slot_lane;
  logic [BANKS-1:0]            slot_repeat;
  logic [BANKS-1:0][1:0]       slot_cancel;
  logic                        marker_valid;
  logic                        marker_parity;
  logic [BANKS-1:0][1:0][1:0]  queue_credit;

  tsb_vote_crossbar #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_crossbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .clock_gate_test(clock_gate_test),
    .lane_valid     (lane_valid),
    .lane_item      (lane_item),
    .lane_credit    (lane_credit),
    .lane_group     (lane_group),
    .slot_valid     (slot_valid),
    .slot_lane      (slot_lane),
    .slot_repeat    (slot_repeat),
    .slot_cancel    (slot_cancel),
    .marker_valid   (marker_valid),
    .marker_parity  (marker_parity),
    .queue_credit   (queue_credit)
  );

  // banks
  logic [BANKS-1:0]      bank_stub_valid;
  logic [BANKS-1:0]      bank_stub_marker;
  logic [BANKS-1:0][11:0] bank_stub_bin;
  logic [BANKS-1:0][3:0] bank_stub_mask;
  logic [BANKS-1:0][2:0] bank_stub_count;
  logic [BANKS-1:0]      bank_stub_pop;
  logic [BANKS-1:0]      bank_clear_done;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    tsb_vote_bank #(
      .QUEUE_DEPTH(QUEUE_DEPTH),
      .BANK       (bank)
    ) u_vote_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .clock_gate_test(clock_gate_test),
      .lane_group     (lane_group),
      .slot_valid     (slot_valid[bank]),
      .slot_lane      (slot_lane[bank]),
      .slot_repeat    (slot_repeat[bank]),
      .slot_cancel    (slot_cancel[bank]),
      .marker_valid   (marker_valid),
      .marker_parity  (marker_parity),
      .queue_credit   (queue_credit[bank]),
      .stub_valid     (bank_stub_valid[bank]),
      .stub_marker    (bank_stub_marker[bank]),
      .stub_bin       (bank_stub_bin[bank]),
      .stub_mask      (bank_stub_mask[bank]),
      .stub_count     (bank_stub_count[bank]),
      .stub_pop       (bank_stub_pop[bank]),
      .clear_done     (bank_clear_done[bank])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= &bank_clear_done;
    end
  end

  // collector
  stub_word_t collector_stub;

  tsb_stub_collector u_collector (
    .clk          (clk),
    .rst_n        (rst_n),
    .bank_valid   (bank_stub_valid),
    .bank_marker  (bank_stub_marker),
    .bank_bin     (bank_stub_bin),
    .bank_mask    (bank_stub_mask),
    .bank_count   (bank_stub_count),
    .bank_pop     (bank_stub_pop),
    .stub_valid   (stub_valid),
    .stub_data    (collector_stub),
    .stub_ready   (stub_ready),
    .crossing_done(crossing_done)
  );

  assign stub_data = collector_stub;

endmodule
