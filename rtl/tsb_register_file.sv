// Register file in the clk_core domain
//
// The AHB slave toggles request_toggle and holds the word index and write data of one access until our
// acknowledge toggle returns. We see the toggle through a three-stage synchronizer, serve the access at one
// edge (a write with all its bits, or a read into read_data, which stays put until the next access) and
// toggle the acknowledge. A slave reset, seen through a two-stage synchronizer that is one stage faster than
// the request path, clears our side of the handshake before a request toggle cleared by it can arrive.
module tsb_register_file (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        bus_rst_n,

  // handshake with the AHB slave
  input  logic                        request_toggle,
  input  logic [6:0]                  request_index,
  input  logic                        request_write,
  input  logic [25:0]                 request_wdata,
  output logic                        acknowledge_toggle,
  output logic [31:0]                 read_data,

  // events to count
  input  logic [3:0]                  cluster_drop,
  input  logic [3:0]                  hit_drop,
  input  logic [3:0]                  cluster_snooped,
  input  logic [3:0]                  cluster_read,
  input  logic                        stub_sent,
  input  logic                        crossing_done,
  input  logic                        clear_done,

  // configuration
  output logic                        control_hold_hits,
  output logic [3:0][7:0]             threshold,
  output tsb_pkg::pair_config_t [5:0] pair_config
);

  logic        bus_alive;
  logic        request_sync;
  logic        serve;
  logic        write;
  logic [31:0] read_value;
  logic [3:0]  snoop_taken;
  logic [3:0]  read_taken;
  logic        stub_counted;
  logic [2:0]  snooped;
  logic [2:0]  read_back;

  logic [3:0][15:0] clusters_dropped;
  logic [3:0][15:0] hits_dropped;
  logic [31:0]      stub_count;
  logic [31:0]      crossing_count;
  logic [31:0]      snoop_count;
  logic [31:0]      read_count;

  logic [5:0][11:0] slope_k;
  logic [5:0][23:0] slope_offset;
  logic [5:0][11:0] icpt_k;
  logic [5:0][23:0] icpt_offset;
  logic [5:0][9:0]  ywin_lo;
  logic [5:0][9:0]  ywin_hi;

  // slave reset seen from clk_core
  tsb_sync #(
    .STAGES(2)
  ) u_bus_alive_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bus_rst_n),
    .q    (bus_alive)
  );

  // request from hclk
  tsb_sync #(
    .STAGES(3)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request_toggle),
    .q    (request_sync)
  );

  assign serve = bus_alive && (request_sync != acknowledge_toggle);
  assign write = serve && request_write;

  // acknowledge toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (!bus_alive) begin
      acknowledge_toggle <= 1'b0;
    end else if (serve) begin
      acknowledge_toggle <= request_sync;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_hold_hits <= 1'b0;
    end else if (write && (request_index == 7'h01)) begin
      control_hold_hits <= request_wdata[1];
    end
  end

  // THRESHOLD0 to THRESHOLD3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      for (int plane = 0; plane < 4; plane++) begin
        if (write && (request_index == 7'(4 + plane))) begin
          threshold[plane] <= request_wdata[7:0];
        end
      end
    end
  end

  // OVERFLOW0 to OVERFLOW3, saturating, cleared by a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clusters_dropped <= '0;
      hits_dropped <= '0;
    end else begin
      for (int plane = 0; plane < 4; plane++) begin
        if (write && (request_index == 7'(8 + plane))) begin
          clusters_dropped[plane] <= '0;
          hits_dropped[plane] <= '0;
        end else begin
          if (cluster_drop[plane] && (clusters_dropped[plane] != 16'hFFFF)) begin
            clusters_dropped[plane] <= clusters_dropped[plane] + 16'd1;
          end
          if (hit_drop[plane] && (hits_dropped[plane] != 16'hFFFF)) begin
            hits_dropped[plane] <= hits_dropped[plane] + 16'd1;
          end
        end
      end
    end
  end

  // The loader's pulses come from four staging buffers across the west half, so they are registered
  // here before the sum, which keeps the wire out of the counters' carry chain. A sent stub is counted
  // a cycle later too, because stub_ready arrives 3.6 ns into the cycle and synthesis may feed the
  // count enable into the carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_taken <= '0;
      read_taken <= '0;
      stub_counted <= 1'b0;
    end else begin
      snoop_taken <= cluster_snooped;
      read_taken <= cluster_read;
      stub_counted <= stub_sent;
    end
  end

  // clusters per cycle over the four planes
  assign snooped = 3'(snoop_taken[0]) + 3'(snoop_taken[1]) + 3'(snoop_taken[2]) + 3'(snoop_taken[3]);
  assign read_back = 3'(read_taken[0]) + 3'(read_taken[1]) + 3'(read_taken[2]) + 3'(read_taken[3]);

  // STUB_COUNT, CROSSING_COUNT, SNOOP_COUNT, READ_COUNT, wrapping, cleared by a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_count <= '0;
      crossing_count <= '0;
      snoop_count <= '0;
      read_count <= '0;
    end else begin
      if (write && (request_index == 7'h0C)) begin
        stub_count <= '0;
      end else if (stub_counted) begin
        stub_count <= stub_count + 32'd1;
      end

      if (write && (request_index == 7'h0D)) begin
        crossing_count <= '0;
      end else if (crossing_done) begin
        crossing_count <= crossing_count + 32'd1;
      end

      if (write && (request_index == 7'h0E)) begin
        snoop_count <= '0;
      end else if (snoop_taken != 4'd0) begin
        snoop_count <= snoop_count + 32'(snooped);
      end

      if (write && (request_index == 7'h0F)) begin
        read_count <= '0;
      end else if (read_taken != 4'd0) begin
        read_count <= read_count + 32'(read_back);
      end
    end
  end

  // pair constants, pair k at word 0x40 + 8k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_k <= '0;
      slope_offset <= '0;
      icpt_k <= '0;
      icpt_offset <= '0;
      ywin_lo <= {6{10'h200}};
      ywin_hi <= {6{10'h1FF}};
    end else begin
      for (int pair = 0; pair < 6; pair++) begin
        if (write && (request_index[6:3] == 4'(8 + pair))) begin
          case (request_index[2:0])
            3'd0: slope_k[pair] <= request_wdata[11:0];
            3'd1: slope_offset[pair] <= request_wdata[23:0];
            3'd2: icpt_k[pair] <= request_wdata[11:0];
            3'd3: icpt_offset[pair] <= request_wdata[23:0];
            3'd4: begin
              ywin_lo[pair] <= request_wdata[9:0];
              ywin_hi[pair] <= request_wdata[25:16];
            end
            default: ;
          endcase
        end
      end
    end
  end

  for (genvar pair = 0; pair < 6; pair++) begin : pair_fields
    assign pair_config[pair] = {slope_k[pair], slope_offset[pair], icpt_k[pair], icpt_offset[pair], ywin_lo[pair], ywin_hi[pair]};
  end

  // read mux
  // The slave has already refused unlisted words, so they fall into the default.
  always_comb begin
    read_value = 32'd0;
    if (request_index[6]) begin
      for (int pair = 0; pair < 6; pair++) begin
        if (request_index[5:3] == 3'(pair)) begin
          case (request_index[2:0])
            3'd0: read_value = {20'd0, slope_k[pair]};
            3'd1: read_value = {8'd0, slope_offset[pair]};
            3'd2: read_value = {20'd0, icpt_k[pair]};
            3'd3: read_value = {8'd0, icpt_offset[pair]};
            3'd4: read_value = {6'd0, ywin_hi[pair], 6'd0, ywin_lo[pair]};
            default: read_value = 32'd0;
          endcase
        end
      end
    end else begin
      case (request_index[3:0])
        4'h0: read_value = 32'h5453_4201;
        // bit 0 is reserved and reads 0
        4'h1: read_value = {30'd0, control_hold_hits, 1'b0};
        4'h2: read_value = {31'd0, clear_done};
        4'h4: read_value = {24'd0, threshold[0]};
        4'h5: read_value = {24'd0, threshold[1]};
        4'h6: read_value = {24'd0, threshold[2]};
        4'h7: read_value = {24'd0, threshold[3]};
        4'h8: read_value = {hits_dropped[0], clusters_dropped[0]};
        4'h9: read_value = {hits_dropped[1], clusters_dropped[1]};
        4'hA: read_value = {hits_dropped[2], clusters_dropped[2]};
        4'hB: read_value = {hits_dropped[3], clusters_dropped[3]};
        4'hC: read_value = stub_count;
        4'hD: read_value = crossing_count;
        4'hE: read_value = snoop_count;
        4'hF: read_value = read_count;
        default: read_value = 32'd0;
      endcase
    end
  end

  // read data, held until the next access
  always_ff @(posedge clk) begin
    if (serve && !request_write) begin
      read_data <= read_value;
    end
  end

endmodule
