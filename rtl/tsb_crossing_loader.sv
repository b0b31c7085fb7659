// Crossing loader
//
// Each plane has a staging buffer of three crossing slots. When the scheduler issues the first beat of a
// crossing, the head slot of every plane is copied into the issue copy that the lanes fetch from, and the
// slot goes back to the staging ring at once. The copy is written at the edge that launches the first
// beat, so the previous crossing's final beat is fetched before it changes.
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
  input  logic [NUM_PLANES-1:0][2:0]       write_index,
  input  logic [NUM_PLANES-1:0][18:0]      write_position,

  output logic [NUM_PLANES-1:0]            read_enable,
  output logic [NUM_PLANES-1:0][7:0]       read_address,
  input  logic [NUM_PLANES-1:0][18:0]      read_position,
  output logic [NUM_PLANES-1:0]            port_busy,
  output logic [NUM_PLANES-1:0]            loader_snoop,
  output logic [NUM_PLANES-1:0]            loader_read,

  input  logic [5:0]                       oldest_crossing,
  input  logic [1:0]                       head_slot,
  input  logic                             release_head,
  output logic [2:0]                       crossing_complete,
  output logic [NUM_PLANES-1:0][2:0][3:0]  slot_count,

  output logic [NUM_PLANES-1:0][7:0][18:0] fetch_position
);

  logic [NUM_PLANES-1:0][2:0]            plane_complete;
  logic [NUM_PLANES-1:0][2:0][7:0][18:0] plane_position;

  for (genvar p = 0; p < NUM_PLANES; p++) begin : g_plane
    tsb_staging_buffer u_staging (
      .clk            (clk),
      .rst_n          (rst_n),
      .clock_gate_test(clock_gate_test),
      .write_valid    (write_valid[p]),
      .write_store    (write_store[p]),
      .write_end      (write_end[p]),
      .write_crossing (write_crossing[p]),
      .write_index    (write_index[p]),
      .write_position (write_position[p]),
      .read_enable    (read_enable[p]),
      .read_address   (read_address[p]),
      .read_position  (read_position[p]),
      .port_busy      (port_busy[p]),
      .snoop_pulse    (loader_snoop[p]),
      .read_pulse     (loader_read[p]),
      .oldest_crossing(oldest_crossing),
      .head_slot      (head_slot),
      .release_head   (release_head),
      .slot_complete  (plane_complete[p]),
      .slot_count     (slot_count[p]),
      .slot_position  (plane_position[p])
    );

    // issue copy
    logic             copy_clock;
    logic [7:0][18:0] copy_position;

    tsb_clock_gate u_copy_gate (
      .clk        (clk),
      .enable     (release_head),
      .test_enable(clock_gate_test),
      .gated_clk  (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      copy_position <= plane_position[p][head_slot];
    end

    assign fetch_position[p] = copy_position;
  end

  for (genvar j = 0; j < 3; j++) begin : g_complete
    assign crossing_complete[j] = plane_complete[0][j] && plane_complete[1][j] && plane_complete[2][j] && plane_complete[3][j];
  end

endmodule
