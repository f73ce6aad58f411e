H1 alone at two lanes: H2 and H3 mend the four-lane pixel path and sof window, which release 1.0's two-lane input already meets as its interface states.
Applied by make to a copy of rtl/ for the ECO of release 1.0 (release 1.2).

--- a/rtl/lds_sequencer.sv
+++ b/rtl/lds_sequencer.sv
@@ -91,7 +91,7 @@
   logic [1:0] field_index;
   logic [1:0] last_complete_index;
   logic [1:0] last_solved_index;
-  cfg_t       field_cfg;       // set of the field in the banks, four lanes only
+  cfg_t       field_cfg;       // set of the field in the banks
 
   // TAP GRANT
   logic tap_take;
@@ -157,6 +157,7 @@
   logic pass_grant_again;    // compensated with the field still in the banks
   logic skip_build_pending;
   logic build_hold;
+  logic start_build;
 
   // A tap frame still in collection counts as in flight, because its last
   // statistics writes trail its last beat. If it ends incomplete its slot is
@@ -177,8 +178,9 @@
   // At four lanes a tap sof counts as in flight from the cycle in which the
   // collector requests its slot, once that slot is free, and a frame whose
   // pass has run, cut short or complete, is compensated again while its field
-  // is in the banks. A field build then waits until that pass ends. The
-  // released part decides as release 1.0 did, since its netlist must not move.
+  // is in the banks. A field build then waits until that pass ends. At two
+  // lanes only the repeat is taken over, and a sof's window stays as in
+  // release 1.0, whose pixel input meets it.
   if (LANES == 4) begin : gen_decide_grade
     logic tap_in_flight;
     logic field_again;
@@ -198,14 +200,50 @@
       end
     end
   end else begin : gen_decide_released
-    assign pass_grant_unity = pass_decide & ~pass_any_match;
-    assign pass_grant_again = 1'b0;
-    assign build_hold = 1'b0;
+    logic tap_window;
+    logic field_superseded;
+    logic field_again;
+    logic pass_again;
+    logic pass_ending;
+
+    // A tap sof that has asked for a free slot keeps its index's older field
+    // from being used again, as does a tap frame of that index once taken, so
+    // that such pixel frames pass at unity as in release 1.0.
+    assign tap_window = tap_sof_request & ~slot_busy[next_slot] & (tap_sof_frame == pass_sof_frame);
+    assign field_again = field_valid & ~field_superseded & (field_index == pass_sof_frame) & ~tap_window;
+    assign pass_grant_unity = pass_decide & ~pass_any_match & ~field_again;
+    assign pass_grant_again = pass_decide & ~pass_any_match & field_again;
+
+    // The pixel input asks for a sof a cycle after the pass ends, so a waiting
+    // build is held for that cycle, and for a skip, whose dropped build must
+    // not start beside it.
+    assign build_hold = pass_grant_again | (pass_active & pass_again) | pass_ending | pass_skip;
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        pass_again <= 1'b0;
+      end else if (pass_grant_field || pass_grant_unity || pass_grant_again) begin
+        pass_again <= pass_grant_again;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        pass_ending <= 1'b0;
+        field_superseded <= 1'b0;
+      end else begin
+        pass_ending <= pass_done & pass_active;
+        if (start_build || (build_done && build_running)) begin
+          field_superseded <= 1'b0;
+        end else if (tap_take && field_valid && tap_sof_frame == field_index) begin
+          field_superseded <= 1'b1;
+        end
+      end
+    end
   end
 
   // STARTS
   logic start_solve;
-  logic start_build;
   logic start_link;
 
   assign start_build = build_ready & ~build_hold;
@@ -244,11 +282,16 @@
 
       if (start_build) begin
         build_running <= 1'b1;
-        compute_slot <= build_slot;
       end else if (build_done) begin
         build_running <= 1'b0;
       end
 
+      // A held build takes its slot and set as release 1.0 did, because
+      // nothing reads them before a solve or build runs.
+      if (build_ready) begin
+        compute_slot <= build_slot;
+      end
+
       if (start_link) begin
         link_running <= 1'b1;
         link_slot <= next_link_slot;
@@ -272,7 +315,7 @@
   always_ff @(posedge clk) begin
     if (start_solve) begin
       compute_cfg <= cfg_copy[solve_slot];
-    end else if (start_build) begin
+    end else if (build_ready) begin
       compute_cfg <= cfg_copy[build_slot];
     end
   end
@@ -374,29 +417,27 @@
   end
 
   // The slot of the field in the banks may already hold a newer tap frame's
-  // set, so at four lanes the field keeps the size and normalization that it
-  // was built with. The pass reads no other part of the set.
-  if (LANES == 4) begin : gen_field_cfg
-    logic [11:0] field_width;
-    logic [11:0] field_height;
-    logic [15:0] field_norm;
+  // set, so the field keeps the size and normalization that it was built
+  // with. The pass reads no other part of the set. They are taken from the
+  // building slot's own copy, which stays as loaded while its build runs, so
+  // that compute_cfg keeps only the bits that the compute reads.
+  logic [11:0] field_width;
+  logic [11:0] field_height;
+  logic [15:0] field_norm;
 
-    always_ff @(posedge clk) begin
-      if (build_done && build_running) begin
-        field_width <= compute_cfg.width;
-        field_height <= compute_cfg.height;
-        field_norm <= compute_cfg.field_norm;
-      end
+  always_ff @(posedge clk) begin
+    if (build_done && build_running) begin
+      field_width <= cfg_copy[compute_slot].width;
+      field_height <= cfg_copy[compute_slot].height;
+      field_norm <= cfg_copy[compute_slot].field_norm;
     end
+  end
 
-    always_comb begin
-      field_cfg = '0;
-      field_cfg.width = field_width;
-      field_cfg.height = field_height;
-      field_cfg.field_norm = field_norm;
-    end
-  end else begin : gen_field_cfg_none
-    assign field_cfg = '0;
+  always_comb begin
+    field_cfg = '0;
+    field_cfg.width = field_width;
+    field_cfg.height = field_height;
+    field_cfg.field_norm = field_norm;
   end
 
   // STATUS INDICES
