// Steps shared by the runs: registers, crossings, draining and resets

int crossings_sent;
int crossings_at_clear;
int overflow_hits [4];
int overflow_clusters [4];
longint kept_since_clear;
bit overflow_known;
bit cluster_sum_known;
longint votes_sent;
longint doublets_sent;
longint fired_sent;
int core_resets;

function automatic void clear_expectations();
  crossings_sent = 0;
  crossings_at_clear = 0;
  for (int plane = 0; plane < 4; plane++) begin
    overflow_hits[plane] = 0;
    overflow_clusters[plane] = 0;
  end
  kept_since_clear = 0;
  overflow_known = 1;
  cluster_sum_known = 1;
  stubs_moved = 0;
endfunction

function automatic int saturate16(int value);
  return value > 16'hFFFF ? 16'hFFFF : value;
endfunction

// Registers and counters after a write that the slave took
function automatic void apply_write(logic [11:0] address, logic [31:0] value);
  if (tsb_config::rw_mask(address) != 0) registers.write_register(address, value);
  if (address >= ADDR_OVERFLOW && address < ADDR_STUB_COUNT) begin
    overflow_hits[(address - ADDR_OVERFLOW) / 4] = 0;
    overflow_clusters[(address - ADDR_OVERFLOW) / 4] = 0;
  end
  if (address == ADDR_STUB_COUNT) stubs_moved = 0;
  if (address == ADDR_CROSSING_COUNT) crossings_at_clear = crossings_sent;
  if (address == ADDR_SNOOP_COUNT || address == ADDR_READ_COUNT) begin
    kept_since_clear = 0;
    cluster_sum_known = 0;
  end
endfunction

task automatic write_register(logic [11:0] address, logic [31:0] value);
  ahb_status_t status;
  ahb_write(address, value, status);
  if (status != AHB_OKAY) fail($sformatf("write %08h to %03h answered %s", value, address, status_text(status)));
  else apply_write(address, value);
endtask

task automatic read_register(input logic [11:0] address, output logic [31:0] value);
  ahb_status_t status;
  ahb_read(address, value, status);
  if (status != AHB_OKAY) fail($sformatf("read of %03h answered %s", address, status_text(status)));
endtask

task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
  logic [31:0] value;
  read_register(address, value);
  if (value !== expected) fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value, expected));
endtask

// Both counters of the loader are cleared together so that their sum stays known
task automatic clear_cluster_counters();
  write_register(ADDR_SNOOP_COUNT, 32'h0);
  write_register(ADDR_READ_COUNT, 32'h0);
  kept_since_clear = 0;
  cluster_sum_known = 1;
endtask

task automatic program_registers(tsb_config settings);
  logic [11:0] addresses[$];
  addresses = constant_addresses();
  foreach (addresses[index]) write_register(addresses[index], settings.read_register(addresses[index]));
endtask

// Polls ID until the slave answers OKAY, which it does once the core is out of reset
task automatic wait_core_out_of_reset();
  logic [31:0] value;
  ahb_status_t status;
  for (int attempt = 0; attempt < 100; attempt++) begin
    ahb_read(ADDR_ID, value, status);
    if (status == AHB_OKAY) begin
      if (value !== ID_VALUE) fail($sformatf("ID reads %08h", value));
      return;
    end
  end
  fail("the slave still answers ERROR 100 accesses after the core reset");
endtask

task automatic wait_clear_done();
  logic [31:0] value;
  for (int attempt = 0; attempt < 200; attempt++) begin
    read_register(ADDR_STATUS, value);
    if (value[0]) begin
      if (value !== 32'h1) fail($sformatf("STATUS reads %08h", value));
      return;
    end
  end
  fail("STATUS.CLEAR_DONE never rises");
endtask

task automatic bring_up(tsb_config settings);
  wait_core_out_of_reset();
  program_registers(settings);
  wait_clear_done();
endtask

function automatic crossing_result send_crossing(crossing_stimulus stimulus);
  crossing_result result;
  hit_item_t item;
  result = tsb_reference::evaluate_crossing(registers, crossings_sent, stimulus.words[0], stimulus.words[1], stimulus.words[2],
                             stimulus.words[3]);
  result.undefined = stimulus.undefined;
  board.add(result);
  for (int plane = 0; plane < 4; plane++) begin
    foreach (stimulus.words[plane][index]) begin
      item.crossing = crossings_sent;
      item.word = stimulus.words[plane][index];
      hit_queue[plane].push_back(item);
    end
    overflow_hits[plane] += result.hit_drops[plane];
    overflow_clusters[plane] += result.cluster_drops[plane];
  end
  kept_since_clear += result.kept_total();
  votes_sent += result.votes;
  doublets_sent += result.doublets;
  fired_sent += result.fired();
  if (stimulus.undefined) begin
    overflow_known = 0;
    cluster_sum_known = 0;
  end
  crossings_sent++;
  return result;
endfunction

// Waits until every word has moved and every expected stub has left
task automatic wait_drained(int timeout_cycles = 30000);
  longint start;
  start = core_cycle;
  while (!(hits_idle() && board.complete())) begin
    @(posedge clk_core);
    if (core_cycle - start > timeout_cycles) begin
      fail($sformatf("not drained after %0d cycles: %0d of %0d crossings in on every plane, missing stubs:%s",
                     timeout_cycles, crossings_arrived, crossings_sent, board.missing_report()));
      return;
    end
  end
  repeat (64) @(posedge clk_core);
endtask

// Thresholds and pair constants
function automatic void add_constant_addresses(ref logic [11:0] addresses[$]);
  for (int plane = 0; plane < 4; plane++) addresses.push_back(ADDR_THRESHOLD + 12'(4 * plane));
  for (int pair = 0; pair < PAIRS; pair++) begin
    for (int offset = 0; offset <= OFFSET_YWINDOW; offset += 4) addresses.push_back(ADDR_PAIR + 12'(32 * pair + offset));
  end
endfunction

typedef logic [11:0] address_list_t[$];

function automatic address_list_t constant_addresses();
  logic [11:0] addresses[$];
  add_constant_addresses(addresses);
  return addresses;
endfunction

function automatic string register_name(logic [11:0] address);
  string names[6];
  names = '{"SLOPE_K", "SLOPE_OFFSET", "ICPT_K", "ICPT_OFFSET", "YWINDOW", "?"};
  if (address == ADDR_ID) return "ID";
  if (address == ADDR_CONTROL) return "CONTROL";
  if (address == ADDR_STATUS) return "STATUS";
  if (address >= ADDR_THRESHOLD && address < ADDR_OVERFLOW) return $sformatf("THRESHOLD%0d", (address - ADDR_THRESHOLD) / 4);
  if (address >= ADDR_OVERFLOW && address < ADDR_STUB_COUNT) return $sformatf("OVERFLOW%0d", (address - ADDR_OVERFLOW) / 4);
  if (address == ADDR_STUB_COUNT) return "STUB_COUNT";
  if (address == ADDR_CROSSING_COUNT) return "CROSSING_COUNT";
  if (address == ADDR_SNOOP_COUNT) return "SNOOP_COUNT";
  if (address == ADDR_READ_COUNT) return "READ_COUNT";
  return $sformatf("%s%0d", names[(address - ADDR_PAIR) % 32 / 4], (address - ADDR_PAIR) / 32);
endfunction

// Counters, exact once the design has drained
task automatic check_counters();
  logic [31:0] value;
  logic [31:0] snoop;
  logic [31:0] expected;
  longint expected_crossings;

  expected_crossings = crossings_sent - crossings_at_clear;
  for (int attempt = 0; attempt < 50; attempt++) begin
    read_register(ADDR_CROSSING_COUNT, value);
    if (value == 32'(expected_crossings)) break;
  end
  if (value != 32'(expected_crossings))
    fail($sformatf("CROSSING_COUNT reads %0d, expected %0d", value, expected_crossings));

  for (int address = ADDR_OVERFLOW; address <= ADDR_READ_COUNT; address += 4) begin
    if (address == ADDR_CROSSING_COUNT) continue;
    if (address < ADDR_STUB_COUNT && !overflow_known) continue;
    if (address >= ADDR_SNOOP_COUNT && !cluster_sum_known) continue;
    read_register(12'(address), value);
    if (address < ADDR_STUB_COUNT) begin
      expected = {16'(saturate16(overflow_hits[(address - ADDR_OVERFLOW) / 4])),
                  16'(saturate16(overflow_clusters[(address - ADDR_OVERFLOW) / 4]))};
      if (value !== expected) fail($sformatf("%s reads %08h, expected %08h", register_name(12'(address)), value, expected));
    end
    if (address == ADDR_STUB_COUNT && value !== 32'(stubs_moved))
      fail($sformatf("STUB_COUNT reads %0d, expected %0d", value, stubs_moved));
    if (address == ADDR_SNOOP_COUNT) snoop = value;
    if (address == ADDR_READ_COUNT && longint'(snoop) + longint'(value) != kept_since_clear)
      fail($sformatf("SNOOP_COUNT %0d plus READ_COUNT %0d is not the %0d kept clusters", snoop, value, kept_since_clear));
  end
endtask

// Every register against its expected value; counters only when the design has drained
task automatic check_registers(bit counters);
  logic [11:0] addresses[$];
  logic [31:0] value;
  logic [31:0] expected;
  addresses.push_back(ADDR_ID);
  addresses.push_back(ADDR_CONTROL);
  addresses.push_back(ADDR_STATUS);
  add_constant_addresses(addresses);
  foreach (addresses[index]) begin
    read_register(addresses[index], value);
    expected = registers.read_register(addresses[index]);
    if (addresses[index] == ADDR_STATUS) expected = {31'h0, value[0]};
    if (value !== expected)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", register_name(addresses[index]), addresses[index], value, expected));
  end
  if (counters) check_counters();
endtask

// Reset values of every register, right after a core reset and before any traffic
task automatic check_reset_values();
  logic [31:0] value;
  check_registers(0);
  for (int address = ADDR_OVERFLOW; address <= ADDR_READ_COUNT; address += 4) begin
    read_register(12'(address), value);
    if (value !== 32'h0) fail($sformatf("%s reads %08h after the core reset", register_name(12'(address)), value));
  end
endtask

// Core reset alone: the receiver drops its words and the crossing count restarts
task automatic assert_core_reset();
  rst_core_n = 1'b0;
  receiver_flush();
  board.clear();
  clear_expectations();
  registers.reset();
  core_resets++;
  #0.5;
  if (checks_on && (hit_ready != 0 || stub_valid))
    fail($sformatf("hit ready %b, stub_valid %b just after rst_core_n fell", hit_ready, stub_valid));
endtask

// The resets start high and fall just after time 0. A level that is low from the start gives no edge, so a
// random start state would stay in the synchronizers until the first clock edge.
task automatic power_on_reset();
  #0.1;
  rst_core_n = 1'b0;
  hresetn = 1'b0;
  clear_expectations();
  #(RESET_NS);
  rst_core_n = 1'b1;
  hresetn = 1'b1;
  checks_on = 1;
  bus_checks_on = 1;
endtask

task automatic wait_core_cycles(int cycles);
  repeat (cycles) @(posedge clk_core);
endtask

function automatic void print_totals();
  $display("%0d crossings sent, %0d doublets, %0d votes, %0d fired bins, %0d stubs checked", crossings_sent,
           doublets_sent, votes_sent, fired_sent, stubs_total);
  $display("hit words moved %0d %0d %0d %0d, cycles with a word refused %0d %0d %0d %0d", hit_words_moved[0],
           hit_words_moved[1], hit_words_moved[2], hit_words_moved[3], hit_words_refused[0], hit_words_refused[1],
           hit_words_refused[2], hit_words_refused[3]);
  if (okay_transfers > 0)
    $display("AHB: %0d OKAY transfers with %0d to %0d wait states", okay_transfers, wait_states_min, wait_states_max);
endfunction
