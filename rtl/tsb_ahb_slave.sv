// AHB-Lite slave of the register file
//
// The slave takes every address phase into flops, decodes it here and answers an unlisted
// address, a size other than word, a misaligned address or a core in reset with the two-cycle ERROR
// response. Every other transfer toggles request_toggle towards clk_core, holds its word index and write data
// until the acknowledge toggle comes back through a synchronizer, and then completes with OKAY and the read
// data that the register file holds. The first data-phase cycle of every transfer is a wait state.
module tsb_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  // htrans[0] and the write data above bit 25 are never needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // handshake with the register file
  output logic        request_toggle,
  output logic [6:0]  request_index,
  output logic        request_write,
  output logic [25:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE        = 2'b10,
    WAIT        = 2'b00,
    ERROR_FIRST = 2'b01,
    ERROR_LAST  = 2'b11
  } state_t;

  state_t state;
  logic   accept;
  logic   listed;
  logic   phase_valid;
  logic   phase_held;
  logic   out_of_reset;
  logic   phase_error;
  logic   take;
  logic   start;
  logic   complete;
  logic   core_alive;
  logic   acknowledge_sync;

  // address decode
  always_comb begin
    listed = 1'b0;
    if (haddr[11:9] == 3'd0) begin
      if (haddr[8]) begin
        listed = (haddr[7:5] < 3'd6) && (haddr[4:2] < 3'd5);
      end else begin
        listed = (haddr[7:6] == 2'd0) && (haddr[5:2] != 4'd3);
      end
    end
  end

  assign accept = hsel && hready && htrans[1];

  // address phase capture
  // These flops are cleared by the hresetn port itself rather than by the synchronized reset, so that
  // hreadyout is high from the assertion of hresetn, and a transfer on the first two edges after its
  // release is still seen while the reset synchronizer holds the rest of the slave. phase_held keeps a
  // transfer taken on the first edge until the state machine can serve it. Both take 0 at every edge
  // while hresetn is low, so its release needs no synchronizer here.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_valid <= 1'b0;
      phase_held <= 1'b0;
    end else begin
      phase_valid <= accept;
      phase_held <= phase_valid && !out_of_reset;
    end
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      phase_error <= !listed || (hsize != 3'b010) || (haddr[1:0] != 2'b00);
      request_index <= haddr[8:2];
      request_write <= hwrite;
    end
  end

  // write data, held while the request is open
  always_ff @(posedge hclk) begin
    if (start && request_write) begin
      request_wdata <= hwdata[25:0];
    end
  end

  // core reset seen from hclk
  // This synchronizer has no reset, so that it tells the core's state on the first edge after the slave
  // leaves reset.
  tsb_sync #(
    .STAGES(2)
  ) u_core_alive_sync (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (core_rst_n),
    .q    (core_alive)
  );

  // acknowledge from clk_core
  // One stage more than the core reset path, so that a core reset clears the request before the
  // acknowledge that it cleared can arrive.
  tsb_sync #(
    .STAGES(3)
  ) u_acknowledge_sync (
    .clk  (hclk),
    .rst_n(rst_n),
    .d    (acknowledge_toggle),
    .q    (acknowledge_sync)
  );

  assign take = (state == IDLE) && (phase_valid || phase_held);
  assign start = take && !phase_error && core_alive;
  assign complete = (state == WAIT) && (acknowledge_sync == request_toggle) && core_alive;

  // transfer state and request toggle
  // A core reset seen here ends a waiting transfer with ERROR and clears the request toggle, because the
  // core has cleared its side of the handshake.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
          end else if (take) begin
            state <= ERROR_FIRST;
          end
        end
        WAIT: begin
          if (!core_alive) begin
            state <= ERROR_FIRST;
          end else if (complete) begin
            state <= IDLE;
          end
        end
        ERROR_FIRST: state <= ERROR_LAST;
        default:     state <= IDLE;
      endcase

      if (!core_alive) begin
        request_toggle <= 1'b0;
      end else if (start) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  // read data
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= 32'd0;
    end else if (complete && !request_write) begin
      hrdata <= read_data;
    end
  end

  // bus outputs
  assign hreadyout = ((state == IDLE) || (state == ERROR_LAST)) && !phase_valid && !phase_held;
  assign hresp = (state == ERROR_FIRST) || (state == ERROR_LAST);

endmodule
