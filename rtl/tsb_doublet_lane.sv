// Doublet lane
//
// Four stages turn a (pair, a, b) command into a lane item: fetch of both cluster positions with their
// differences and the pair's multipliers, y-window cut and the two products in halves of each constant, slope
// and intercept sums, and the bin with its bank and address. A doublet that casts no vote leaves the lane only
// when it carries the crossing's last flag; otherwise its credit goes straight back to the scheduler. The lane
// counts the last flags it sends, which gives the crossing tag of its items.
module tsb_doublet_lane
  import tsb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             command_valid,
  input  logic                             command_vote,
  input  logic                             command_last,
  input  logic [2:0]                       command_pair,
  input  logic [2:0]                       command_lower,
  input  logic [2:0]                       command_upper,
  input  logic [2:0]                       command_lower_y,
  input  logic [2:0]                       command_upper_y,
  input  logic [2:0]                       command_lower_plane,
  input  logic [2:0]                       command_upper_plane,
  input  logic [NUM_PLANES-1:0][7:0][18:0] fetch_position,
  input  pair_config_t [NUM_PAIRS-1:0]     pair_config,

  output logic                             item_valid,
  output lane_item_t                       item,
  output logic                             credit_return
);

  // fetch and differences
  // The pair's multipliers are selected and split into radix-4 digits here, beside the fetch, so that the
  // product stage starts from flops.
  logic        difference_valid;
  logic        difference_vote;
  logic        difference_last;
  logic [2:0]  difference_pair;
  logic [5:0]  difference_select;
  logic [5:0]  dx_low_part;
  logic [5:0]  dx_clear_part;
  logic [5:0]  dx_borrow_part;
  logic [9:0]  dy;
  logic [9:0]  difference_x;
  logic [1:0][8:0] slope_digits;
  logic [1:0][8:0] intercept_digits;
  logic [1:0][8:0] difference_slope_digits;
  logic [1:0][8:0] difference_intercept_digits;
  logic [18:0] lower_position;
  logic [18:0] upper_position;
  logic [11:0] slope_k;
  logic [11:0] intercept_k;

  // lower planes 0 to 2 and upper planes 1 to 3, one-hot
  // The x half of each position is selected by the command's position and the y half by its copy.
  always_comb begin
    lower_position = '0;
    upper_position = '0;
    for (int p = 0; p < 3; p++) begin
      lower_position[18:9] |= command_lower_plane[p] ? fetch_position[p][command_lower][18:9] : '0;
      lower_position[8:0] |= command_lower_plane[p] ? fetch_position[p][command_lower_y][8:0] : '0;
      upper_position[18:9] |= command_upper_plane[p] ? fetch_position[p + 1][command_upper][18:9] : '0;
      upper_position[8:0] |= command_upper_plane[p] ? fetch_position[p + 1][command_upper_y][8:0] : '0;
    end
  end

  // Each difference selects its upper half by the lower half's borrow, since a borrow chain over the whole
  // width behind the fetch multiplexers did not fit the cycle. The x difference registers both upper halves
  // with the lower half's borrow and selects behind the register, since the four products pull its register
  // away from the fetch.
  logic [5:0] dx_low;
  logic [5:0] dx_high_clear;
  logic [5:0] dx_high_borrow;
  logic [5:0] dy_low;
  logic [4:0] dy_high_clear;
  logic [4:0] dy_high_borrow;
  logic [4:0] dy_high;

  assign dx_low = {1'b0, upper_position[13:9]} - {1'b0, lower_position[13:9]};
  assign dx_high_clear = {1'b0, upper_position[18:14]} - {1'b0, lower_position[18:14]};
  assign dx_high_borrow = {1'b0, upper_position[18:14]} + {1'b1, ~lower_position[18:14]};

  assign dy_low = {1'b0, upper_position[4:0]} - {1'b0, lower_position[4:0]};
  assign dy_high_clear = {1'b0, upper_position[8:5]} - {1'b0, lower_position[8:5]};
  assign dy_high_borrow = {1'b0, upper_position[8:5]} + {1'b1, ~lower_position[8:5]};
  assign dy_high = dy_low[5] ? dy_high_borrow : dy_high_clear;

  assign slope_k = pair_config[command_pair].slope_k;
  assign intercept_k = pair_config[command_pair].icpt_k;

  // each constant in two halves of three radix-4 digits, the high half counting bit 5 of the low one
  tsb_radix4_digits u_slope_low_digits (
    .multiplier(slope_k[5:0]),
    .below     (1'b0),
    .digits    (slope_digits[0])
  );

  tsb_radix4_digits u_slope_high_digits (
    .multiplier(slope_k[11:6]),
    .below     (slope_k[5]),
    .digits    (slope_digits[1])
  );

  tsb_radix4_digits u_intercept_low_digits (
    .multiplier(intercept_k[5:0]),
    .below     (1'b0),
    .digits    (intercept_digits[0])
  );

  tsb_radix4_digits u_intercept_high_digits (
    .multiplier(intercept_k[11:6]),
    .below     (intercept_k[5]),
    .digits    (intercept_digits[1])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    difference_vote <= command_vote;
    difference_last <= command_last;
    difference_pair <= command_pair;
    dx_low_part <= dx_low;
    dx_clear_part <= dx_high_clear;
    dx_borrow_part <= dx_high_borrow;
    dy <= {dy_high, dy_low[4:0]};
    difference_x <= lower_position[18:9];
    difference_slope_digits <= slope_digits;
    difference_intercept_digits <= intercept_digits;
  end

  // window cut and partial products
  logic [9:0]   window_low;
  logic [9:0]   window_high;
  logic         in_window;
  logic         product_valid;
  logic         product_vote;
  logic         product_last;
  logic [23:0]  product_slope_offset;
  logic [23:0]  product_intercept_offset;
  logic [3:0]   product_mask;
  logic [9:0]   product_x;
  logic [16:0]  slope_low_term;
  logic [16:0]  slope_high_term;
  logic [16:0]  intercept_low_term;
  logic [16:0]  intercept_high_term;
  logic signed [16:0] slope_low;
  logic signed [16:0] slope_high;
  logic signed [16:0] intercept_low;
  logic signed [16:0] intercept_high;

  assign window_low = pair_config[difference_pair].ywin_lo;
  assign window_high = pair_config[difference_pair].ywin_hi;
  assign in_window = $signed(dy) >= $signed(window_low) && $signed(dy) <= $signed(window_high);

  logic [10:0] dx;

  assign dx = {dx_low_part[5] ? dx_borrow_part : dx_clear_part, dx_low_part[4:0]};

  tsb_partial_product u_slope_low (
    .multiplicand(dx),
    .digits      (difference_slope_digits[0]),
    .product     (slope_low_term)
  );

  tsb_partial_product u_slope_high (
    .multiplicand(dx),
    .digits      (difference_slope_digits[1]),
    .product     (slope_high_term)
  );

  tsb_partial_product u_intercept_low (
    .multiplicand(dx),
    .digits      (difference_intercept_digits[0]),
    .product     (intercept_low_term)
  );

  tsb_partial_product u_intercept_high (
    .multiplicand(dx),
    .digits      (difference_intercept_digits[1]),
    .product     (intercept_high_term)
  );

  // planes of each pair
  function automatic logic [3:0] pair_mask(int pair);
    case (pair)
      0: return 4'b0011;
      1: return 4'b0101;
      2: return 4'b1001;
      3: return 4'b0110;
      4: return 4'b1010;
      default: return 4'b1100;
    endcase
  endfunction

  // The pair's offsets are selected here and registered beside the sum stage, since a select register there
  // drove 48 multiplexers across the lane ahead of a 25-bit sum.
  logic [23:0] slope_offset;
  logic [23:0] intercept_offset;
  logic [3:0]  difference_mask;

  always_comb begin
    for (int k = 0; k < NUM_PAIRS; k++) begin
      difference_select[k] = difference_pair == 3'(k);
    end
    slope_offset = '0;
    intercept_offset = '0;
    difference_mask = '0;
    for (int k = 0; k < NUM_PAIRS; k++) begin
      slope_offset |= {24{difference_select[k]}} & pair_config[k].slope_offset;
      intercept_offset |= {24{difference_select[k]}} & pair_config[k].icpt_offset;
      difference_mask |= {4{difference_select[k]}} & pair_mask(k);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_vote <= difference_vote && in_window;
    product_last <= difference_last;
    product_slope_offset <= slope_offset;
    product_intercept_offset <= intercept_offset;
    product_mask <= difference_mask;
    product_x <= difference_x;
    slope_low <= slope_low_term;
    slope_high <= slope_high_term;
    intercept_low <= intercept_low_term;
    intercept_high <= intercept_high_term;
  end

  // slope and intercept
  logic         sum_valid;
  logic         sum_vote;
  logic         sum_last;
  logic [3:0]   sum_mask;
  logic signed [24:0] slope;
  logic signed [24:0] intercept;
  logic [14:0]  slope_bin;
  logic [11:0]  intercept_bin;

  assign slope = 25'(slope_high <<< 6) + 25'(slope_low) + 25'($signed(product_slope_offset));
  assign intercept = 25'(intercept_high <<< 6) + 25'(intercept_low) + {5'd0, product_x, 10'd0} + 25'($signed(product_intercept_offset));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_vote <= product_vote;
    sum_last <= product_last;
    sum_mask <= product_mask;
    slope_bin <= 15'(slope >>> 10);
    intercept_bin <= 12'(intercept >>> 13);
  end

  // bin, bank and address; bin div 12 is 5 * sbin + (sbin + ibin[5:2]) div 3
  logic       bin_ok;
  logic       vote;
  logic [5:0] column_sum;
  logic [4:0] column_third;
  logic [1:0] column_rest;
  logic [7:0] address;
  logic [3:0] bank;

  assign bin_ok = slope_bin[14:6] == 9'd0 && slope_bin[5:0] <= 6'd47 && intercept_bin[11:6] == 6'd0;
  assign vote = sum_vote && bin_ok;
  assign column_sum = slope_bin[5:0] + {2'd0, intercept_bin[5:2]};
  assign column_third = 5'(column_sum / 6'd3);
  assign column_rest = 2'(column_sum % 6'd3);
  assign address = {slope_bin[5:0], 2'd0} + {2'd0, slope_bin[5:0]} + {3'd0, column_third};
  assign bank = {column_rest, intercept_bin[1:0]};

  // item register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      item_valid <= sum_valid && (vote || sum_last);
      credit_return <= sum_valid && !vote && !sum_last;
    end
  end

  logic       item_last;
  logic       item_vote;
  logic [3:0] item_bank;
  logic [7:0] item_address;
  logic [3:0] item_mask;
  logic [TAG_BITS-1:0] item_tag;

  // crossing tag, one up after every last item
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_tag <= '0;
    end else if (item_valid && item_last) begin
      item_tag <= item_tag + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    item_last <= sum_last;
    item_vote <= vote;
    item_bank <= bank;
    item_address <= address;
    item_mask <= sum_mask;
  end

  assign item.last = item_last;
  assign item.vote = item_vote;
  assign item.bank = item_bank;
  assign item.addr = item_address;
  assign item.mask = item_mask;
  assign item.tag = item_tag;

endmodule
