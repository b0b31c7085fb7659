// Front end: cluster builders and lists per plane, crossing loader, pair scheduler and doublet lanes
module tsb_front
  import tsb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clock_gate_test,

  input  logic [3:0]                   hit_valid,
  input  logic [3:0][23:0]             hit_data,
  output logic [3:0]                   hit_ready,
  input  logic                         hold_hits,

  input  logic [3:0][7:0]              threshold,
  input  pair_config_t [5:0]           pair_config,

  output logic [3:0]                   cluster_drop,
  output logic [3:0]                   hit_drop,
  output logic [3:0]                   loader_snoop,
  output logic [3:0]                   loader_read,

  output logic [7:0]                   lane_valid,
  output lane_item_t [7:0]             lane_item,
  input  logic [7:0]                   lane_credit
);

  // window of staged crossings
  logic [5:0] oldest_crossing;
  logic [2:0] head_slot;
  logic       release_head;
  logic       scheduler_busy;

  // list write bus and read port of each plane
  logic [NUM_PLANES-1:0]      write_valid;
  logic [NUM_PLANES-1:0]      write_store;
  logic [NUM_PLANES-1:0]      write_end;
  logic [NUM_PLANES-1:0][5:0] write_crossing;
  logic [NUM_PLANES-1:0][5:0] write_offset;
  logic [NUM_PLANES-1:0][2:0] write_index;
  cluster_t [NUM_PLANES-1:0]  write_cluster;
  logic [NUM_PLANES-1:0]      read_enable;
  logic [NUM_PLANES-1:0][7:0] read_address;
  logic [NUM_PLANES-1:0][18:0] read_position;
  logic [NUM_PLANES-1:0][18:0] write_position;
  logic [NUM_PLANES-1:0]      port_busy;

  for (genvar p = 0; p < NUM_PLANES; p++) begin : g_plane
    tsb_cluster_builder u_builder (
      .clk            (clk),
      .rst_n          (rst_n),
      .clock_gate_test(clock_gate_test),
      .hit_valid      (hit_valid[p]),
      .hit_data       (hit_data[p]),
      .hit_ready      (hit_ready[p]),
      .hold_hits      (hold_hits),
      .threshold      (threshold[p]),
      .oldest_crossing(oldest_crossing),
      .scheduler_busy (scheduler_busy),
      .port_busy      (port_busy[p]),
      .write_valid    (write_valid[p]),
      .write_store    (write_store[p]),
      .write_end      (write_end[p]),
      .write_crossing (write_crossing[p]),
      .write_offset   (write_offset[p]),
      .write_index    (write_index[p]),
      .write_cluster  (write_cluster[p]),
      .cluster_drop   (cluster_drop[p]),
      .hit_drop       (hit_drop[p])
    );

    assign write_position[p] = {write_cluster[p].x, write_cluster[p].y};

    tsb_cluster_list u_list (
      .clk          (clk),
      .rst_n        (rst_n),
      .read_enable  (read_enable[p]),
      .read_address (read_address[p]),
      .write_enable (write_valid[p] && write_store[p]),
      .write_address({write_crossing[p][4:0], write_index[p]}),
      .write_data   (write_cluster[p]),
      .read_position(read_position[p])
    );
  end

  // loader
  logic [1:0]                       crossing_complete;
  logic [NUM_PLANES-1:0][1:0][3:0]  candidate_count;
  logic [NUM_PLANES-1:0][2:0][3:0]  ahead_count;
  logic [1:0][NUM_PLANES-1:0][7:0][18:0] fetch_position;
  logic                             straddle_start;

  tsb_crossing_loader u_loader (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_gate_test  (clock_gate_test),
    .write_valid      (write_valid),
    .write_store      (write_store),
    .write_end        (write_end),
    .write_crossing   (write_crossing),
    .write_offset     (write_offset),
    .write_index      (write_index),
    .write_position   (write_position),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_position    (read_position),
    .port_busy        (port_busy),
    .loader_snoop     (loader_snoop),
    .loader_read      (loader_read),
    .oldest_crossing  (oldest_crossing),
    .head_slot        (head_slot),
    .release_head     (release_head),
    .straddle_start   (straddle_start),
    .crossing_complete(crossing_complete),
    .candidate_count  (candidate_count),
    .ahead_count      (ahead_count),
    .fetch_position   (fetch_position)
  );

  // scheduler
  logic [NUM_LANES-1:0]      credit_return;
  logic [NUM_LANES-1:0]      command_valid;
  logic [NUM_LANES-1:0]      command_vote;
  logic [NUM_LANES-1:0]      command_last;
  logic [NUM_LANES-1:0][2:0] command_pair;
  logic [NUM_LANES-1:0][2:0] command_lower;
  logic [NUM_LANES-1:0][2:0] command_upper;
  logic [NUM_LANES-1:0][2:0] command_lower_y;
  logic [NUM_LANES-1:0][2:0] command_upper_y;
  logic [NUM_LANES-1:0][2:0] command_lower_plane;
  logic [NUM_LANES-1:0][2:0] command_upper_plane;

  tsb_pair_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .clock_gate_test  (clock_gate_test),
    .crossing_complete(crossing_complete),
    .candidate_count  (candidate_count),
    .ahead_count      (ahead_count),
    .oldest_crossing  (oldest_crossing),
    .head_slot        (head_slot),
    .release_head     (release_head),
    .straddle_start   (straddle_start),
    .scheduler_busy   (scheduler_busy),
    .lane_credit      (lane_credit),
    .credit_return    (credit_return),
    .command_valid    (command_valid),
    .command_vote     (command_vote),
    .command_last     (command_last),
    .command_pair     (command_pair),
    .command_lower    (command_lower),
    .command_upper    (command_upper),
    .command_lower_y  (command_lower_y),
    .command_upper_y  (command_upper_y),
    .command_lower_plane(command_lower_plane),
    .command_upper_plane(command_upper_plane)
  );

  // lanes
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    tsb_doublet_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .command_valid (command_valid[l]),
      .command_vote  (command_vote[l]),
      .command_last  (command_last[l]),
      .command_pair  (command_pair[l]),
      .command_lower (command_lower[l]),
      .command_upper (command_upper[l]),
      .command_lower_y(command_lower_y[l]),
      .command_upper_y(command_upper_y[l]),
      .command_lower_plane(command_lower_plane[l]),
      .command_upper_plane(command_upper_plane[l]),
      .fetch_position(fetch_position[l / 4]),
      .pair_config   (pair_config),
      .item_valid    (lane_valid[l]),
      .item          (lane_item[l]),
      .credit_return (credit_return[l])
    );
  end

endmodule
