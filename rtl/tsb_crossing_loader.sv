// Crossing loader
//
// Each plane has a staging buffer of eight crossing slots. Lanes 0 to 3 fetch from the low issue copy and lanes
// 4 to 7 from the high one, and each copy takes the head slot and overflow row of every plane at the edge that
// launches its lanes' first item of a crossing, so the previous crossing's last items are fetched before it
// changes. A crossing that starts on lane 4 reaches the low copy one edge later, from the high copy, because the
// head has moved on by then.
module tsb_crossing_loader
  import tsb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             clock_gate_test,

  input  logic [NUM_PLANES-1:0]            write_valid,
  input  logic [NUM_PLANES-1:0]            write_store,
  input  logic [NUM_PLANES-1:0]            write_end,
  input  logic [NUM_PLANES-1:0][5:0]       write_crossing,
  input  logic [NUM_PLANES-1:0][5:0]       write_offset,
  input  logic [NUM_PLANES-1:0][2:0]       write_index,
  input  logic [NUM_PLANES-1:0][18:0]      write_position,

  output logic [NUM_PLANES-1:0]            read_enable,
  output logic [NUM_PLANES-1:0][7:0]       read_address,
  input  logic [NUM_PLANES-1:0][18:0]      read_position,
  output logic [NUM_PLANES-1:0]            port_busy,
  output logic [NUM_PLANES-1:0]            loader_snoop,
  output logic [NUM_PLANES-1:0]            loader_read,

  input  logic [5:0]                       oldest_crossing,
  input  logic [2:0]                       head_slot,
  input  logic                             release_head,
  input  logic                             straddle_start,
  output logic [1:0]                       crossing_complete,
  output logic [NUM_PLANES-1:0][1:0][3:0]  candidate_count,
  output logic [NUM_PLANES-1:0][2:0][3:0]  ahead_count,

  output logic [1:0][NUM_PLANES-1:0][7:0][18:0] fetch_position
);

  logic [NUM_PLANES-1:0][1:0]       plane_complete;
  logic [NUM_PLANES-1:0][7:0][18:0] head_position;

  // low copy follows the high copy one edge after a start on lane 4
  logic low_follow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_follow <= 1'b0;
    end else begin
      low_follow <= straddle_start;
    end
  end

  for (genvar p = 0; p < NUM_PLANES; p++) begin : g_plane
    tsb_staging_buffer u_staging (
      .clk                (clk),
      .rst_n              (rst_n),
      .clock_gate_test    (clock_gate_test),
      .write_valid        (write_valid[p]),
      .write_store        (write_store[p]),
      .write_end          (write_end[p]),
      .write_crossing     (write_crossing[p]),
      .write_offset       (write_offset[p]),
      .write_index        (write_index[p]),
      .write_position     (write_position[p]),
      .read_enable        (read_enable[p]),
      .read_address       (read_address[p]),
      .read_position      (read_position[p]),
      .port_busy          (port_busy[p]),
      .snoop_pulse        (loader_snoop[p]),
      .read_pulse         (loader_read[p]),
      .oldest_crossing    (oldest_crossing),
      .head_slot          (head_slot),
      .release_head       (release_head),
      .candidate_complete (plane_complete[p]),
      .candidate_count    (candidate_count[p]),
      .ahead_count        (ahead_count[p]),
      .head_position      (head_position[p])
    );

    // issue copies
    logic             high_clock;
    logic             low_clock;
    logic [7:0][18:0] high_position;
    logic [7:0][18:0] low_position;

    tsb_clock_gate u_high_gate (
      .clk        (clk),
      .enable     (release_head),
      .test_enable(clock_gate_test),
      .gated_clk  (high_clock)
    );

    tsb_clock_gate u_low_gate (
      .clk        (clk),
      .enable     (low_follow || (release_head && !straddle_start)),
      .test_enable(clock_gate_test),
      .gated_clk  (low_clock)
    );

    always_ff @(posedge high_clock) begin
      high_position <= head_position[p];
    end

    // After a start on lane 4 the low copy takes the crossing from the high copy, since the next crossing may
    // start on lane 4 of the very next beat and then needs the staging output for the high copy.
    always_ff @(posedge low_clock) begin
      low_position <= low_follow ? high_position : head_position[p];
    end

    assign fetch_position[0][p] = low_position;
    assign fetch_position[1][p] = high_position;
  end


  for (genvar j = 0; j < 2; j++) begin : g_complete
    assign crossing_complete[j] = plane_complete[0][j] && plane_complete[1][j] && plane_complete[2][j] && plane_complete[3][j];
  end

endmodule
