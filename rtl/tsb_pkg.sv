// Oviedo-TSB shared sizes and word formats
package tsb_pkg;

  // block sizes
  localparam int NUM_PLANES = 4;
  localparam int NUM_PAIRS = 6;
  localparam int NUM_LANES = 8;
  localparam int NUM_BANKS = 12;
  localparam int BANK_WORDS = 256;
  localparam int LIST_SLOTS = 32;
  localparam int CLUSTERS_PER_CROSSING = 8;
  localparam int OPEN_GROUPS = 10;
  localparam int TAG_BITS = 9;
  localparam int CROSSING_BITS = 13;
  localparam int LANE_CREDITS = 13;

  // hit word
  typedef struct packed {
    logic       last;
    logic       empty;
    logic [3:0] charge;
    logic [8:0] column;
    logic [7:0] row;
    logic       spare;
  } hit_word_t;

  // cluster word, stored in bits 30:0 of a list word
  typedef struct packed {
    logic [9:0] x;
    logic [8:0] y;
    logic [3:0] size;
    logic [7:0] charge;
  } cluster_t;

  // item from a doublet lane to the vote crossbar
  typedef struct packed {
    logic                last;
    logic                vote;
    logic [3:0]          bank;
    logic [7:0]          addr;
    logic [3:0]          mask;
    logic [TAG_BITS-1:0] tag;
  } lane_item_t;

  // lane item as a lane FIFO keeps it, with the two tag bits that the crossbar needs
  typedef struct packed {
    logic       last;
    logic       vote;
    logic [3:0] bank;
    logic [7:0] addr;
    logic [3:0] mask;
    logic [1:0] tag;
  } lane_head_t;

  // votes of the lane heads for one bin, as the crossbar sends them to a bank
  typedef struct packed {
    logic       parity;
    logic [7:0] addr;
    logic [3:0] first_mask;
    logic [3:0] union_mask;
    logic [2:0] votes;
    logic       opposite;
  } vote_group_t;

  // entry of a bank vote queue
  typedef struct packed {
    logic       marker;
    logic [7:0] addr;
    logic [3:0] first_mask;
    logic [3:0] union_mask;
    logic [2:0] votes;
    logic       opposite;
  } queue_entry_t;

  // bank memory word
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [3:0]          mask;
    logic [2:0]          count;
  } bank_word_t;

  // stub word on the east port
  typedef struct packed {
    logic [CROSSING_BITS-1:0] crossing;
    logic [11:0]              bin;
    logic [3:0]               mask;
    logic [2:0]               count;
  } stub_word_t;

  // per-pair constants from the register file
  typedef struct packed {
    logic [11:0] slope_k;
    logic [23:0] slope_offset;
    logic [11:0] icpt_k;
    logic [23:0] icpt_offset;
    logic [9:0]  ywin_lo;
    logic [9:0]  ywin_hi;
  } pair_config_t;

endpackage
