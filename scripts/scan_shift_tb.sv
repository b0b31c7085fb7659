// Scan shift through every chain of the final netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 512;
  localparam int LONGEST = 20000;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic hit0_ready, hit1_ready, hit2_ready, hit3_ready;
  logic stub_valid;
  logic [31:0] stub_data;
  logic hreadyout, hresp;
  logic [31:0] hrdata;

  oviedo_tsb dut (
    .clk_core  (clk_core),
    .rst_core_n(1'b1),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hit0_valid(1'b0),
    .hit0_data ('0),
    .hit0_ready(hit0_ready),
    .hit1_valid(1'b0),
    .hit1_data ('0),
    .hit1_ready(hit1_ready),
    .hit2_valid(1'b0),
    .hit2_data ('0),
    .hit2_ready(hit2_ready),
    .hit3_valid(1'b0),
    .hit3_data ('0),
    .hit3_ready(hit3_ready),
    .stub_valid(stub_valid),
    .stub_data (stub_data),
    .stub_ready(1'b0),
    .hsel      (1'b0),
    .haddr     ('0),
    .htrans    ('0),
    .hwrite    (1'b0),
    .hsize     ('0),
    .hwdata    ('0),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int length [CHAINS];
  bit sent [CHAINS][LONGEST + EXTRA];
  bit seen [CHAINS][LONGEST + EXTRA];
  int cycles;
  int faults;

  // The delay between scan_in and scan_out that fits every observed bit, or -1.
  function automatic int measured_length(int chain);
    for (int candidate = 0; candidate < cycles - EXTRA / 2; candidate++) begin
      bit fits = 1'b1;
      for (int cycle = candidate; cycle < cycles && fits; cycle++) begin
        fits = seen[chain][cycle] == sent[chain][cycle - candidate];
      end
      if (fits) return candidate;
    end
    return -1;
  endfunction

  initial begin
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no +length%0d", chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] > LONGEST) begin
        $display("SCAN FAIL chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + EXTRA;

    // Both clocks shift together, at 20 MHz. Inputs change at the falling edge and scan_out is
    // sampled just before the rising edge, so bit n entered is seen after length edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      #24;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #1 clk_core = 1'b1;
      hclk = 1'b1;
      #25 clk_core = 1'b0;
      hclk = 1'b0;
    end

    faults = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      mismatches = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] != sent[chain][cycle - length[chain]]) begin
          if (first < 0) first = cycle;
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("chain %0d: %0d registers, %0d bits shifted through", chain, length[chain],
                 cycles - length[chain]);
      end else begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits differ from the input %0d cycles earlier (first at cycle %0d); the data fits a length of %0d",
                 chain, mismatches, cycles - length[chain], length[chain], first, measured_length(chain));
        faults++;
      end
    end
    if (faults) $display("SCAN FAIL %0d of %0d chains", faults, CHAINS);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
