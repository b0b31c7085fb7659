// Unit testbench of the AHB slave, the register file and their handshake
`timescale 1ns/1ps
module tsb_bus_tb;

  localparam real CORE_PERIOD = 7.13;
  localparam real BUS_PERIOD = 25.0;
  localparam int  RESET_CYCLES = 16;

  typedef enum int {
    OKAY,
    ERROR,
    ABORTED
  } status_t;

  // clocks and resets
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;
  real  core_phase;

  initial begin
    core_phase = 0.5 + real'($urandom_range(600)) / 100.0;
    #(core_phase);
    forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  end

  initial begin
    forever #(BUS_PERIOD / 2.0) hclk = !hclk;
  end

  // AHB-Lite master signals
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  assign hready = hreadyout;

  // core events
  logic [3:0] cluster_drop = '0;
  logic [3:0] hit_drop = '0;
  logic [3:0] cluster_snooped = '0;
  logic [3:0] cluster_read = '0;
  logic       stub_sent = 1'b0;
  logic       crossing_done = 1'b0;
  logic       clear_done = 1'b0;

  // design under test, wired as in the top level
  logic                        core_rst_n;
  logic                        bus_rst_n;
  logic                        request_toggle;
  logic [6:0]                  request_index;
  logic                        request_write;
  logic [25:0]                 request_wdata;
  logic                        acknowledge_toggle;
  logic [31:0]                 read_data;
  logic                        control_hold_hits;
  logic [3:0][7:0]             threshold;
  tsb_pkg::pair_config_t [5:0] pair_config;

  tsb_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  tsb_reset_sync u_bus_reset_sync (
    .clk      (hclk),
    .rst_in_n (hresetn),
    .test_mode(1'b0),
    .rst_out_n(bus_rst_n)
  );

  tsb_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .rst_n             (bus_rst_n),
    .core_rst_n        (core_rst_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .request_toggle    (request_toggle),
    .request_index     (request_index),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .read_data         (read_data)
  );

  tsb_register_file u_register_file (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .bus_rst_n         (bus_rst_n),
    .request_toggle    (request_toggle),
    .request_index     (request_index),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .read_data         (read_data),
    .cluster_drop      (cluster_drop),
    .hit_drop          (hit_drop),
    .cluster_snooped   (cluster_snooped),
    .cluster_read      (cluster_read),
    .stub_sent         (stub_sent),
    .crossing_done     (crossing_done),
    .clear_done        (clear_done),
    .control_hold_hits (control_hold_hits),
    .threshold         (threshold),
    .pair_config       (pair_config)
  );

  // bookkeeping
  int errors = 0;
  int checks = 0;

  function automatic void fail(string text);
    errors++;
    $display("FAIL %t: %s", $realtime, text);
  endfunction

  function automatic void expect_value(string what, logic [31:0] seen, logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, seen, wanted));
    end
  endfunction

  // register map
  function automatic bit is_listed(logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    if (address[1:0] != 2'b00) return 0;
    if (word < 16) return word != 3;
    if (word >= 64 && word < 64 + 48) return ((word - 64) % 8) < 5;
    return 0;
  endfunction

  function automatic logic [31:0] write_mask(logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    if (word == 1) return 32'h0000_0002;
    if (word >= 4 && word < 8) return 32'h0000_00FF;
    if (word >= 64) begin
      case ((word - 64) % 8)
        0, 2: return 32'h0000_0FFF;
        1, 3: return 32'h00FF_FFFF;
        4: return 32'h03FF_03FF;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic bit is_counter(logic [11:0] address);
    return address >= 12'h020 && address <= 12'h03C;
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    if (address == 12'h000) return 32'h5453_4201;
    if (address >= 12'h100 && address[4:2] == 3'd4) return 32'h01FF_0200;
    return 32'h0;
  endfunction

  // expected contents of every word, kept up to date by the accesses
  logic [31:0] mirror [0:1023];

  task automatic mirror_reset();
    for (int word = 0; word < 1024; word++) begin
      mirror[word] = reset_value(12'(word * 4));
    end
    mirror[2] = {31'd0, clear_done};
  endtask

  function automatic logic [31:0] expected(logic [11:0] address);
    if (address == 12'h008) return {31'd0, clear_done};
    return mirror[address[11:2]];
  endfunction

  // AHB-Lite master
  // Transfers go in a queue and are driven back to back, with the next address phase in the current
  // data phase. A transfer ends with ABORTED when hresetn falls before its response.
  typedef struct {
    logic        select;
    logic [1:0]  trans;
    logic [11:0] address;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
  } transfer_t;

  typedef struct {
    status_t     status;
    logic [31:0] rdata;
    int          waits;
  } result_t;

  int wait_histogram [0:15];

  function automatic transfer_t make_transfer(logic [11:0] address, logic write, logic [31:0] wdata,
                                              logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10);
    transfer_t transfer;
    transfer.select = 1'b1;
    transfer.trans = trans;
    transfer.address = address;
    transfer.write = write;
    transfer.size = size;
    transfer.wdata = wdata;
    return transfer;
  endfunction

  task automatic drive_idle();
    hsel <= 1'b0;
    htrans <= 2'b00;
    haddr <= '0;
    hwrite <= 1'b0;
    hsize <= 3'b010;
  endtask

  task automatic drive_address(transfer_t transfer);
    hsel <= transfer.select;
    htrans <= transfer.trans;
    haddr <= transfer.address;
    hwrite <= transfer.write;
    hsize <= transfer.size;
  endtask

  // Runs the transfers; the first address phase is driven at once, so the caller chooses its edge.
  task automatic run_transfers(input transfer_t transfers[$], output result_t results[$]);
    int      address_index;
    int      data_index;
    bit      error_first;
    result_t result;

    results = {};
    address_index = 0;
    data_index = -1;
    error_first = 0;
    result.waits = 0;
    drive_address(transfers[0]);
    while (1) begin
      @(posedge hclk);

      // a bus reset resets the master too
      if (!hresetn) begin
        result.status = ABORTED;
        result.rdata = 'x;
        for (int index = results.size(); index < transfers.size(); index++) results.push_back(result);
        drive_idle();
        return;
      end

      // response of the transfer in its data phase
      if (data_index >= 0) begin
        if (error_first && !(hresp && hreadyout)) fail("ERROR response without its second cycle");
        if (hresp && hreadyout && !error_first) fail("ERROR response without its first cycle");
        error_first = hresp && !hreadyout;
        if (hreadyout) begin
          result.status = hresp ? ERROR : OKAY;
          result.rdata = hrdata;
          results.push_back(result);
          if (result.waits < 16) wait_histogram[result.waits]++;
          if (!transfers[data_index].select || !transfers[data_index].trans[1]) begin
            if (result.waits != 0 || hresp) fail("IDLE or BUSY transfer was not a zero-wait OKAY");
          end
        end else begin
          result.waits++;
        end
      end

      // the address phase moves into its data phase
      if (hready) begin
        data_index = address_index < transfers.size() ? address_index : -1;
        address_index++;
        result.waits = 0;
        error_first = 0;
        if (data_index < 0) begin
          return;
        end
        #1;
        if (!hresetn) continue;
        hwdata <= transfers[data_index].write ? transfers[data_index].wdata : 32'hDEAD_BEEF;
        if (address_index < transfers.size()) drive_address(transfers[address_index]);
        else drive_idle();
      end
    end
  endtask

  task automatic access(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                        output result_t result, input logic [2:0] size = 3'b010);
    transfer_t transfers[$];
    result_t   results[$];
    transfers.push_back(make_transfer(address, write, wdata, size));
    run_transfers(transfers, results);
    result = results[0];
  endtask

  // checked access against the mirror
  task automatic checked_write(logic [11:0] address, logic [31:0] value);
    result_t result;
    access(address, 1'b1, value, result);
    checks++;
    if (result.status != OKAY) fail($sformatf("write 0x%03h ended with %s", address, result.status.name()));
    if (is_counter(address)) mirror[address[11:2]] = 32'd0;
    else if (write_mask(address) != 0) mirror[address[11:2]] = value & write_mask(address);
  endtask

  task automatic checked_read(logic [11:0] address);
    result_t result;
    access(address, 1'b0, 32'd0, result);
    checks++;
    if (result.status != OKAY) fail($sformatf("read 0x%03h ended with %s", address, result.status.name()));
    else expect_value($sformatf("register 0x%03h", address), result.rdata, expected(address));
  endtask

  task automatic read_all();
    for (int word = 0; word < 1024; word++) begin
      if (is_listed(12'(word * 4))) checked_read(12'(word * 4));
    end
  endtask

  // handshake audit
  // Every access that the core serves must follow a start in the slave that has not been served yet.
  // A reset may drop a started access, and the allowance is cleared once both sides are out of reset.
  bit  judging = 0;
  int  allowance = 0;
  int  serves = 0;
  int  starts = 0;
  int  kept_old = 0;
  int  took_new = 0;

  always @(posedge hclk) begin
    if (judging && bus_rst_n && u_ahb_slave.start) begin
      starts++;
      if (allowance != 0) fail("slave started an access while another was open");
      allowance = 1;
    end
  end

  always @(posedge clk_core) begin
    if (judging && core_rst_n && u_register_file.serve) begin
      serves++;
      if (allowance != 1) fail("core served an access that the slave did not start (replay or invented)");
      allowance = 0;
    end
  end

  // ack edges in clk_core, for the write-against-count tests
  logic acknowledge_seen = 1'b0;
  always @(posedge clk_core) begin
    acknowledge_seen <= acknowledge_toggle;
  end

  // reset helpers
  task automatic wait_bus_cycles(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_ready();
    wait (core_rst_n && bus_rst_n);
    wait_bus_cycles(4);
  endtask

  // The resets fall after time 0, so that the random start state sees an asserting edge.
  task automatic power_up();
    #0.5;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    drive_idle();
    wait_bus_cycles(RESET_CYCLES);
    #3.3;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    mirror_reset();
    wait_ready();
    allowance = 0;
    judging = 1;
  endtask

  // tests
  task automatic test_reset_values();
    $display("test reset values");
    read_all();
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    $display("test read and write");
    for (int word = 0; word < 1024; word++) begin
      if (is_listed(12'(word * 4))) begin
        value = $urandom();
        checked_write(12'(word * 4), value);
      end
    end
    read_all();
    for (int word = 0; word < 1024; word++) begin
      if (is_listed(12'(word * 4))) begin
        checked_write(12'(word * 4), 32'hFFFF_FFFF);
      end
    end
    read_all();
    clear_done = 1'b1;
    checked_read(12'h008);
    clear_done = 1'b0;
    checked_read(12'h008);
  endtask

  task automatic test_errors();
    result_t result;
    $display("test ERROR responses");
    for (int word = 0; word < 1024; word++) begin
      if (!is_listed(12'(word * 4))) begin
        access(12'(word * 4), word[0], 32'hFFFF_FFFF, result);
        checks++;
        if (result.status != ERROR) fail($sformatf("unlisted 0x%03h gave %s", word * 4, result.status.name()));
      end
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        access(12'h010, 1'b1, 32'h55, result, 3'(size));
        checks++;
        if (result.status != ERROR) fail($sformatf("size %0d gave %s", size, result.status.name()));
        access(12'h010, 1'b0, 32'h0, result, 3'(size));
        checks++;
        if (result.status != ERROR) fail($sformatf("size %0d read gave %s", size, result.status.name()));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      access(12'(12'h104 + offset), 1'b1, 32'hFFF, result);
      checks++;
      if (result.status != ERROR) fail($sformatf("offset %0d gave %s", offset, result.status.name()));
    end
    read_all();
  endtask

  task automatic test_idle_busy_and_bursts();
    transfer_t transfers[$];
    result_t   results[$];
    logic [11:0] address;
    transfer_t   unselected;
    $display("test IDLE, BUSY and back-to-back transfers");
    for (int round = 0; round < 200; round++) begin
      transfers = {};
      for (int index = 0; index < 6; index++) begin
        case ($urandom_range(5))
          0: transfers.push_back(make_transfer(12'h010, 1'b0, 0, 3'b010, 2'b00));
          1: transfers.push_back(make_transfer(12'h014, 1'b0, 0, 3'b010, 2'b01));
          2: begin
            address = 12'(($urandom_range(1023)) * 4);
            transfers.push_back(make_transfer(address, $urandom_range(1), $urandom()));
          end
          3: transfers.push_back(make_transfer(12'h104, 1'b1, $urandom(), 3'b010, 2'b11));
          4: begin
            unselected = make_transfer(12'h018, 1'b1, $urandom());
            unselected.select = 1'b0;
            transfers.push_back(unselected);
          end
          default: transfers.push_back(make_transfer(12'h104, 1'b0, 0, 3'b010, 2'b11));
        endcase
      end
      @(posedge hclk);
      #1;
      run_transfers(transfers, results);
      for (int index = 0; index < transfers.size(); index++) begin
        if (!transfers[index].select || !transfers[index].trans[1]) begin
          if (results[index].status != OKAY) fail("IDLE/BUSY/unselected transfer did not end OKAY");
        end else if (!is_listed(transfers[index].address)) begin
          checks++;
          if (results[index].status != ERROR) fail("unlisted address in a burst did not end with ERROR");
        end else if (transfers[index].write) begin
          checks++;
          if (results[index].status != OKAY) fail("write in a burst did not end OKAY");
          if (is_counter(transfers[index].address)) mirror[transfers[index].address[11:2]] = 0;
          else if (write_mask(transfers[index].address) != 0) begin
            mirror[transfers[index].address[11:2]] = transfers[index].wdata & write_mask(transfers[index].address);
          end
        end else begin
          checks++;
          if (results[index].status != OKAY) fail("read in a burst did not end OKAY");
          expect_value("read in a burst", results[index].rdata, expected(transfers[index].address));
        end
      end
    end
    read_all();
  endtask

  // Pulses an event every core cycle while writing the counter, then stops it and checks that the
  // count of the write's own edge was lost and every later pulse was counted.
  task automatic counter_write_race(logic [11:0] address, int which);
    int      counted;
    bit      written;
    bit      running;
    bit      pulse;
    int      plane;
    result_t result;
    plane = int'(address[3:2]);
    counted = 0;
    written = 0;
    running = 1;
    fork
      begin
        while (running) begin
          @(posedge clk_core);
          case (which)
            0: pulse = stub_sent;
            1: pulse = crossing_done;
            2: pulse = cluster_snooped[0];
            3: pulse = cluster_read[3];
            default: pulse = cluster_drop[plane];
          endcase
          // the acknowledge toggled at the previous edge, which took the write
          if (acknowledge_toggle != acknowledge_seen) written = 1;
          if (written && pulse) counted++;
        end
      end
      begin
        @(negedge clk_core);
        case (which)
          0: stub_sent = 1'b1;
          1: crossing_done = 1'b1;
          2: cluster_snooped = 4'b0001;
          3: cluster_read = 4'b1000;
          default: begin
            cluster_drop = 4'(1 << plane);
            hit_drop = 4'(1 << plane);
          end
        endcase
        @(posedge hclk);
        #1;
        access(address, 1'b1, 32'hFFFF_FFFF, result);
        repeat (3) @(posedge clk_core);
        @(negedge clk_core);
        stub_sent = 1'b0;
        crossing_done = 1'b0;
        cluster_snooped = 4'b0000;
        cluster_read = 4'b0000;
        cluster_drop = 4'b0000;
        hit_drop = 4'b0000;
        repeat (2) @(posedge clk_core);
        running = 0;
      end
    join
    checks++;
    if (!written) fail("counter write was not seen");
    @(posedge hclk);
    #1;
    access(address, 1'b0, 0, result);
    if (which == 4) expect_value($sformatf("counter 0x%03h after write", address), result.rdata, {16'(counted), 16'(counted)});
    else expect_value($sformatf("counter 0x%03h after write", address), result.rdata, counted);
    checked_write(address, 32'd0);
  endtask

  task automatic pulse_core(int cycles, logic [3:0] drops, logic [3:0] hits, logic stub, logic crossing,
                            logic [3:0] snooped, logic [3:0] read);
    @(negedge clk_core);
    cluster_drop = drops;
    hit_drop = hits;
    stub_sent = stub;
    crossing_done = crossing;
    cluster_snooped = snooped;
    cluster_read = read;
    repeat (cycles) @(negedge clk_core);
    cluster_drop = '0;
    hit_drop = '0;
    stub_sent = 1'b0;
    crossing_done = 1'b0;
    cluster_snooped = '0;
    cluster_read = '0;
  endtask

  task automatic test_counters();
    int stubs;
    int crossings;
    int snooped;
    int read_back;
    int drops [4];
    int hits [4];
    logic [3:0] drop_pattern;
    logic [3:0] hit_pattern;
    logic [3:0] snoop_pattern;
    logic [3:0] read_pattern;
    logic stub;
    logic crossing;
    $display("test counters");
    stubs = 0;
    crossings = 0;
    snooped = 0;
    read_back = 0;
    for (int plane = 0; plane < 4; plane++) begin
      drops[plane] = 0;
      hits[plane] = 0;
    end
    @(negedge clk_core);
    for (int cycle = 0; cycle < 3000; cycle++) begin
      drop_pattern = 4'($urandom());
      hit_pattern = 4'($urandom());
      snoop_pattern = 4'($urandom());
      read_pattern = 4'($urandom());
      stub = 1'($urandom());
      crossing = 1'($urandom());
      cluster_drop = drop_pattern;
      hit_drop = hit_pattern;
      cluster_snooped = snoop_pattern;
      cluster_read = read_pattern;
      stub_sent = stub;
      crossing_done = crossing;
      for (int plane = 0; plane < 4; plane++) begin
        drops[plane] += int'(drop_pattern[plane]);
        hits[plane] += int'(hit_pattern[plane]);
        snooped += int'(snoop_pattern[plane]);
        read_back += int'(read_pattern[plane]);
      end
      stubs += int'(stub);
      crossings += int'(crossing);
      @(negedge clk_core);
    end
    cluster_drop = '0;
    hit_drop = '0;
    cluster_snooped = '0;
    cluster_read = '0;
    stub_sent = 1'b0;
    crossing_done = 1'b0;
    for (int plane = 0; plane < 4; plane++) begin
      mirror[8 + plane] = {16'(hits[plane]), 16'(drops[plane])};
    end
    mirror[12] = stubs;
    mirror[13] = crossings;
    mirror[14] = snooped;
    mirror[15] = read_back;
    read_all();

    // a read does not clear, a write of any value does
    read_all();
    checked_write(12'h030, 32'h1234_5678);
    checked_write(12'h024, 32'h0);
    read_all();

    // saturation of both fields of OVERFLOW
    pulse_core(65534, 4'b0100, 4'b0000, 0, 0, 4'd0, 4'd0);
    mirror[10] = {mirror[10][31:16], 16'hFFFF};
    checked_read(12'h028);
    pulse_core(70000, 4'b0100, 4'b0100, 0, 0, 4'd0, 4'd0);
    mirror[10] = 32'hFFFF_FFFF;
    checked_read(12'h028);
    checked_write(12'h028, 32'd0);
    pulse_core(1, 4'b0100, 4'b0100, 0, 0, 4'd0, 4'd0);
    mirror[10] = 32'h0001_0001;
    checked_read(12'h028);
    checked_write(12'h028, 32'd0);
    for (int plane = 0; plane < 4; plane++) begin
      checked_write(12'(12'h020 + 4 * plane), 32'd0);
    end
    checked_write(12'h034, 32'd0);
    checked_write(12'h038, 32'd0);
    checked_write(12'h03C, 32'd0);

    // a write and a count in one cycle
    for (int round = 0; round < 8; round++) begin
      counter_write_race(12'h030, 0);
      counter_write_race(12'h034, 1);
      counter_write_race(12'h038, 2);
      counter_write_race(12'h03C, 3);
      counter_write_race(12'(12'h020 + 4 * (round % 4)), 4);
    end
    read_all();
  endtask

  task automatic test_configuration_outputs();
    logic [31:0] value;
    $display("test configuration outputs");
    for (int plane = 0; plane < 4; plane++) begin
      value = $urandom();
      checked_write(12'(12'h010 + 4 * plane), value);
      checks++;
      if (threshold[plane] !== value[7:0]) fail("threshold output differs from its register");
    end
    for (int pair = 0; pair < 6; pair++) begin
      for (int field = 0; field < 5; field++) begin
        checked_write(12'(12'h100 + 32 * pair + 4 * field), $urandom());
      end
      checks++;
      if (pair_config[pair].slope_k !== mirror[64 + 8 * pair][11:0]
          || pair_config[pair].slope_offset !== mirror[65 + 8 * pair][23:0]
          || pair_config[pair].icpt_k !== mirror[66 + 8 * pair][11:0]
          || pair_config[pair].icpt_offset !== mirror[67 + 8 * pair][23:0]
          || pair_config[pair].ywin_lo !== mirror[68 + 8 * pair][9:0]
          || pair_config[pair].ywin_hi !== mirror[68 + 8 * pair][25:16]) begin
        fail($sformatf("pair %0d configuration output differs from its registers", pair));
      end
    end
    checked_write(12'h004, 32'h3);
    checks++;
    if (control_hold_hits !== 1'b1) fail("HOLD_HITS output did not set");
    checked_read(12'h004);
    checked_write(12'h004, 32'h1);
    checks++;
    if (control_hold_hits !== 1'b0) fail("HOLD_HITS output did not clear");
  endtask

  // One access, with a reset asserted offset ns after its address phase is driven. kind: 0 core, 1 bus, 2 both.
  task automatic reset_during_access(int kind, real offset, bit write, logic [11:0] address);
    logic [31:0] previous [0:1023];
    logic [31:0] value;
    logic [31:0] seen;
    result_t     result;
    bit          completed_before;
    bit          reset_done;
    status_t     status;
    bit          first_after;
    realtime     reset_time;
    int          serves_at_start;
    bit          served_at_reset;

    previous = mirror;
    value = $urandom() | 32'h0101_0101;
    if (mirror[address[11:2]] == (value & write_mask(address))) value = ~value;
    reset_done = 0;
    completed_before = 0;
    first_after = 0;
    status = ABORTED;
    @(posedge hclk);
    #1;
    serves_at_start = serves;
    served_at_reset = 0;
    fork
      begin
        access(address, write, value, result);
        status = result.status;
        if (!reset_done) completed_before = 1;
      end
      begin
        #(offset);
        reset_time = $realtime;
        served_at_reset = serves > serves_at_start;
        if (kind != 1) rst_core_n = 1'b0;
        if (kind != 0) begin
          hresetn = 1'b0;
          drive_idle();
        end
        reset_done = 1;
      end
    join

    // an access pending at a core reset ends with ERROR unless the core had served it already
    if (kind == 0) begin
      checks++;
      if (!completed_before && status != ERROR && !(status == OKAY && served_at_reset)) begin
        fail($sformatf("access pending at a core reset ended with %s", status.name()));
      end
      @(posedge hclk);
      #1;
      access(12'h010, 1'b1, 32'hFF, result);
      checks++;
      if (result.status != ERROR) fail("write during a core reset did not end with ERROR");
    end

    // release after the minimum length
    #(reset_time + RESET_CYCLES * BUS_PERIOD - $realtime);
    #(real'($urandom_range(2000)) / 1000.0);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    allowance = 0;

    // The first transfer comes on the first or second edge after a bus reset, or at once after a core
    // reset, where it may end with ERROR while the slave still sees the core in reset.
    if (kind != 0) begin
      if ($urandom_range(1) == 1) @(posedge hclk);
      #1;
      access(12'h000, 1'b0, 0, result);
      checks++;
      if (kind == 1 && (result.status != OKAY || result.rdata != 32'h5453_4201)) begin
        fail($sformatf("first read after hresetn ended %s, 0x%08h", result.status.name(), result.rdata));
      end
    end else begin
      @(posedge hclk);
      #1;
      access(12'h014, 1'b1, 32'h5A, result);
      first_after = (result.status == OKAY);
    end
    wait_ready();
    wait_bus_cycles(8);

    // what the reset leaves
    if (kind == 1) begin
      if (write && write_mask(address) != 0) begin
        @(posedge hclk);
        #1;
        access(address, 1'b0, 0, result);
        seen = result.rdata;
        checks++;
        if (seen != previous[address[11:2]] && seen != (value & write_mask(address))) begin
          fail($sformatf("write cut by hresetn left 0x%08h, neither 0x%08h nor 0x%08h", seen,
                         previous[address[11:2]], value & write_mask(address)));
        end
        if (seen == previous[address[11:2]]) kept_old++;
        else took_new++;
        mirror[address[11:2]] = seen;
      end
    end else begin
      mirror_reset();
      if (kind == 0 && first_after) mirror[5] = 32'h5A;
    end
    read_all();
  endtask

  task automatic test_resets();
    logic [11:0] address;
    int          kind_count [3];
    $display("test resets in every cycle of an access");
    for (int kind = 0; kind < 3; kind++) begin
      kind_count[kind] = 0;
      for (real offset = 0.0; offset < 260.0; offset += 2.9) begin
        case ($urandom_range(3))
          0: address = 12'h004;
          1: address = 12'h010;
          2: address = 12'h110;
          default: address = 12'h1AC;
        endcase
        checked_write(12'h1AC, $urandom());
        reset_during_access(kind, offset, offset > 130.0 ? 1'b0 : 1'b1, offset > 130.0 ? 12'h000 : address);
        kind_count[kind]++;
      end
      $display("  reset kind %0d: %0d offsets", kind, kind_count[kind]);
      if (kind == 1) $display("  writes cut by hresetn: %0d kept the old value, %0d took the new one", kept_old, took_new);
    end
  endtask

  // transfers on the first and on the second edge after hresetn is released, reads and writes
  task automatic test_release_edges();
    result_t result;
    logic [31:0] value;
    $display("test transfers on the first edges after hresetn");
    for (int round = 0; round < 40; round++) begin
      @(posedge hclk);
      #2;
      hresetn = 1'b0;
      wait_bus_cycles(RESET_CYCLES);
      #(3.0 + real'($urandom_range(1800)) / 100.0);
      hresetn = 1'b1;
      allowance = 0;
      if (round % 2 == 1) @(posedge hclk);
      #0.5;
      value = $urandom();
      if (round % 4 < 2) begin
        access(12'h104, 1'b1, value, result);
        checks++;
        if (result.status != OKAY) fail($sformatf("write on edge %0d after hresetn ended %s", 1 + round % 2, result.status.name()));
        mirror[65] = value & 32'h00FF_FFFF;
        checked_read(12'h104);
      end else begin
        access(12'h104, 1'b0, 0, result);
        checks++;
        if (result.status != OKAY) fail($sformatf("read on edge %0d after hresetn ended %s", 1 + round % 2, result.status.name()));
        expect_value("read on the first edges", result.rdata, mirror[65]);
      end
    end
    read_all();
  endtask

  // ERROR while the core is held in reset, and OKAY once it is out
  task automatic test_core_held();
    result_t result;
    $display("test accesses while the core is in reset");
    rst_core_n = 1'b0;
    wait_bus_cycles(4);
    for (int word = 0; word < 64; word++) begin
      access(12'(word * 4), word[0], 32'hFFFF_FFFF, result);
      checks++;
      if (result.status != ERROR) fail($sformatf("access 0x%03h with the core in reset ended %s", word * 4, result.status.name()));
    end
    rst_core_n = 1'b1;
    mirror_reset();
    wait_ready();
    allowance = 0;
    read_all();
  endtask

  // no unknown value on the bus outputs once the slave is out of reset
  always @(posedge hclk) begin
    if (judging && bus_rst_n && $isunknown({hreadyout, hresp, hrdata})) fail("unknown value on hreadyout, hresp or hrdata");
  end

  initial begin
    string test;
    $timeformat(-9, 2, " ns", 12);
    if (!$value$plusargs("test=%s", test)) test = "all";
    for (int index = 0; index < 16; index++) wait_histogram[index] = 0;
    power_up();
    if (test == "all" || test == "registers") begin
      test_reset_values();
      test_read_write();
      test_configuration_outputs();
      test_errors();
      test_idle_busy_and_bursts();
    end
    if (test == "all" || test == "counters") begin
      test_counters();
    end
    if (test == "all" || test == "resets") begin
      test_core_held();
      test_release_edges();
      test_resets();
    end
    $display("starts %0d, serves %0d", starts, serves);
    for (int index = 0; index < 16; index++) begin
      if (wait_histogram[index] != 0) $display("  %0d wait states: %0d transfers", index, wait_histogram[index]);
    end
    $display("%0d checks, %0d failures", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
