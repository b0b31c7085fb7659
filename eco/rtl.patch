diff -ru a/rtl/oviedo_tsb.sv b/rtl/oviedo_tsb.sv
--- a/rtl/oviedo_tsb.sv
+++ b/rtl/oviedo_tsb.sv
@@ -61,6 +61,7 @@
   logic [3:0]       hit_ready;
   logic             hold_hits;
   logic             control_hold_hits;
+  logic             control_four_planes;
   logic [3:0]       cluster_drop;
   logic [3:0]       hit_drop;
   logic [3:0]       loader_snoop;
@@ -135,6 +136,7 @@
     .clk            (clk_core),
     .rst_n          (core_rst_n),
     .clock_gate_test(clock_gate_test),
+    .four_planes    (control_four_planes),
     .lane_valid     (lane_valid),
     .lane_item      (lane_item),
     .lane_credit    (lane_credit),
@@ -187,6 +189,7 @@
     .crossing_done     (crossing_done),
     .clear_done        (clear_done),
     .control_hold_hits (control_hold_hits),
+    .control_four_planes(control_four_planes),
     .threshold         (threshold),
     .pair_config       (pair_config)
   );
diff -ru a/rtl/tsb_fire_rule.sv b/rtl/tsb_fire_rule.sv
--- a/rtl/tsb_fire_rule.sv
+++ b/rtl/tsb_fire_rule.sv
@@ -1,25 +1,50 @@
 // Stub fire decision of one bank for a group of votes to one bin
 module tsb_fire_rule (
+  input  logic       four_planes,
   input  logic [3:0] old_mask,
   input  logic [3:0] first_mask,
   input  logic [3:0] second_mask,
   input  logic [3:0] final_mask,
+  input  logic       opposite,
   output logic       fire,
   output logic [1:0] stub_votes
 );
 
   logic old_full;
-  logic first_full;
   logic final_full;
+  logic first_three;
+  logic first_four;
 
-  assign old_full = enough_planes(old_mask);
-  assign first_full = enough_planes(first_mask);
-  assign final_full = enough_planes(final_mask);
+  assign first_three = enough_planes(first_mask);
+  assign first_four = &first_mask;
+
+  // The mask only grows, so a group fires exactly when one of its votes does.
+  always_comb begin
+    if (four_planes) begin
+      old_full = &old_mask;
+      final_full = &final_mask;
+    end else begin
+      old_full = enough_planes(old_mask);
+      final_full = enough_planes(final_mask);
+    end
+  end
 
-  // The mask only grows, so a group fires exactly when one of its votes does. Under this rule a group that
-  // does not fire on its first vote fires on its second, the first other mask.
   assign fire = final_full && !old_full;
-  assign stub_votes = first_full ? 2'd1 : 2'd2;
+
+  // Under the base rule a group that does not fire on its first vote fires on its second, the first other
+  // mask. Under the four-plane rule the second vote completes the planes when the first mask holds three
+  // or the group holds the opposite pair, and otherwise a later member does, which counts as the third.
+  always_comb begin
+    if (!four_planes) begin
+      stub_votes = first_three ? 2'd1 : 2'd2;
+    end else if (first_four) begin
+      stub_votes = 2'd1;
+    end else if (first_three || opposite) begin
+      stub_votes = 2'd2;
+    end else begin
+      stub_votes = 2'd3;
+    end
+  end
 
   // base rule, a jump from two planes to four fires too
   function automatic logic enough_planes(input logic [3:0] mask);
diff -ru a/rtl/tsb_register_file.sv b/rtl/tsb_register_file.sv
--- a/rtl/tsb_register_file.sv
+++ b/rtl/tsb_register_file.sv
@@ -29,6 +29,7 @@
 
   // configuration
   output logic                        control_hold_hits,
+  output logic                        control_four_planes,
   output logic [3:0][7:0]             threshold,
   output tsb_pkg::pair_config_t [5:0] pair_config
 );
@@ -96,8 +97,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       control_hold_hits <= 1'b0;
+      control_four_planes <= 1'b0;
     end else if (write && (request_index == 7'h01)) begin
       control_hold_hits <= request_wdata[1];
+      control_four_planes <= request_wdata[0];
     end
   end
 
@@ -242,8 +245,7 @@
     end else begin
       case (request_index[3:0])
         4'h0: read_value = 32'h5453_4201;
-        // bit 0 is reserved and reads 0
-        4'h1: read_value = {30'd0, control_hold_hits, 1'b0};
+        4'h1: read_value = {30'd0, control_hold_hits, control_four_planes};
         4'h2: read_value = {31'd0, clear_done};
         4'h4: read_value = {24'd0, threshold[0]};
         4'h5: read_value = {24'd0, threshold[1]};
diff -ru a/rtl/tsb_vote_bank.sv b/rtl/tsb_vote_bank.sv
--- a/rtl/tsb_vote_bank.sv
+++ b/rtl/tsb_vote_bank.sv
@@ -11,6 +11,7 @@
   input  logic                 clk,
   input  logic                 rst_n,
   input  logic                 clock_gate_test,
+  input  logic                 four_planes,
   // votes and markers from the crossbar
   input  tsb_pkg::vote_group_t [tsb_pkg::NUM_LANES-1:0] lane_group,
   input  logic [1:0]           slot_valid,
@@ -262,10 +263,12 @@
   end
 
   tsb_fire_rule u_fire_rule (
+    .four_planes(four_planes),
     .old_mask   (old_mask),
     .first_mask (first_mask),
     .second_mask(second_mask),
     .final_mask (new_word.mask),
+    .opposite   (update_opposite),
     .fire       (fire),
     .stub_votes (stub_votes)
   );
@@ -329,12 +332,17 @@
   assign stub_sum = {1'b0, old_count} + {2'd0, stub_votes};
   assign fired_count = stub_sum[3] ? 3'd7 : stub_sum[2:0];
 
+  // Under the four-plane rule every stub holds all four planes.
   always_comb begin
-    case (stub_votes)
-      2'd1: fired_mask = first_mask;
-      2'd2: fired_mask = second_mask;
-      default: fired_mask = new_word.mask;
-    endcase
+    if (four_planes) begin
+      fired_mask = 4'b1111;
+    end else begin
+      case (stub_votes)
+        2'd1: fired_mask = first_mask;
+        2'd2: fired_mask = second_mask;
+        default: fired_mask = new_word.mask;
+      endcase
+    end
   end
 
   assign stub_push_data = {update_marker, update_addr, fired_mask, fired_count};
diff -ru a/rtl/tsb_voter.sv b/rtl/tsb_voter.sv
--- a/rtl/tsb_voter.sv
+++ b/rtl/tsb_voter.sv
@@ -3,6 +3,7 @@
   input  logic                                          clk,
   input  logic                                          rst_n,
   input  logic                                          clock_gate_test,
+  input  logic                                          four_planes,
   input  logic [tsb_pkg::NUM_LANES-1:0]                 lane_valid,
   input  tsb_pkg::lane_item_t [tsb_pkg::NUM_LANES-1:0]  lane_item,
   output logic [tsb_pkg::NUM_LANES-1:0]                 lane_credit,
@@ -64,6 +65,7 @@
       .clk            (clk),
       .rst_n          (rst_n),
       .clock_gate_test(clock_gate_test),
+      .four_planes    (four_planes),
       .lane_group     (lane_group),
       .slot_valid     (slot_valid[bank]),
       .slot_lane      (slot_lane[bank]),
