// Stub monitor and stub_ready patterns

localparam int STUB_ALWAYS_READY = 0;
localparam int STUB_RANDOM_READY = 1;
localparam int STUB_LONG_STALLS = 2;

int stall_mode;
int stall_left;
bit stall_low;
random_source stall_random;
bit stub_hold_pending;
logic [31:0] stub_held;
int stubs_moved;
int stubs_total;

function automatic void initialise_stubs();
  stub_ready = 1'b1;
  stall_mode = STUB_ALWAYS_READY;
  stall_left = 0;
  stall_low = 0;
  stall_random = new(777);
  stub_hold_pending = 0;
  stub_held = 0;
  stubs_moved = 0;
  stubs_total = 0;
endfunction

function automatic void watch_stubs();
  string message;

  if (checks_on && rst_core_n) begin
    if (stub_hold_pending && !(stub_valid && stub_data == stub_held))
      fail($sformatf("stub %08h dropped or changed while stub_ready was low (now valid %b data %08h)", stub_held,
                     stub_valid, stub_data));
    if (stub_valid && stub_ready) begin
      message = board.check(stub_data, core_cycle);
      if (message != "") fail(message);
      stubs_moved++;
      stubs_total++;
    end
    stub_hold_pending = stub_valid && !stub_ready;
    stub_held = stub_data;
    if (scan_out != 0) fail($sformatf("scan_out %02h while scan_en is low", scan_out));
  end else begin
    stub_hold_pending = 0;
    if (checks_on && stub_valid) fail("stub_valid high during core reset");
  end

  // next stub_ready
  case (stall_mode)
    STUB_RANDOM_READY: stub_ready <= stall_random.range(0, 99) < 70;
    STUB_LONG_STALLS: begin
      if (stall_left <= 0) begin
        stall_low = !stall_low;
        stall_left = stall_low ? stall_random.range(20, 300) : stall_random.range(1, 40);
      end
      stall_left--;
      stub_ready <= !stall_low;
    end
    default: stub_ready <= 1'b1;
  endcase
endfunction

always @(posedge clk_core) begin
  core_cycle++;
  drive_hits();
  watch_stubs();
end
