// Small FIFO with clock-gated storage entries
module tsb_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clock_gate_test,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH+1);

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH-1:0]    entry_clk;

  // pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= step(write_ptr);
      end
      if (pop) begin
        read_ptr <= step(read_ptr);
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    tsb_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (push && (write_ptr == PTR_BITS'(entry))),
      .test_enable(clock_gate_test),
      .gated_clk  (entry_clk[entry])
    );

    logic [WIDTH-1:0] entry_data;

    always_ff @(posedge entry_clk[entry]) begin
      entry_data <= push_data;
    end

    assign storage[entry] = entry_data;
  end

  assign head_valid = (count != '0);
  assign head_data = storage[read_ptr];

  // pointer step with wrap, so the depth need not be a power of two
  function automatic logic [PTR_BITS-1:0] step(input logic [PTR_BITS-1:0] pointer);
    return (pointer == PTR_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // usage checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(push && !pop && (count == COUNT_BITS'(DEPTH))));
      assert (!(pop && !head_valid));
    end
  end

endmodule
