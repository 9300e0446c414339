# ------------------------------------------------------------------------------
# eco1_slice_increment.patch  Revision B: a marked hit word counts twice
# ------------------------------------------------------------------------------
--- a/rtl/slice_bank.sv
+++ b/rtl/slice_bank.sv
@@ -74,6 +74,7 @@
   logic [7:0]  stage2_address;
   logic [11:0] stage2_hits;
   logic [11:0] stage2_marks;
+  logic [3:0]  stage2_carry;
 
   logic        access_enable;
   logic        access_write;
@@ -249,6 +250,17 @@
     end
   end
 
+  // The lane increments are added from stage 1's registers and registered,
+  // because in series with the lane adder they missed the clock. stage2_hits
+  // holds bits 2:0 of each increment and stage2_carry bit 3.
+  logic [3:0] stage1_increment [LANES];
+
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      stage1_increment[lane] = {1'b0, stage1_hits[3*lane +: 3]} + {1'b0, stage1_marks[3*lane +: 3]};
+    end
+  end
+
   // An entry issued right behind one for the same word reads the word before
   // that write lands, so it is marked to take the access register instead.
   always_ff @(posedge stage_clk) begin
@@ -258,15 +270,18 @@
     stage1_marks   <= head_marks;
     stage2_forward <= stage1_forward;
     stage2_address <= stage1_address;
-    stage2_hits    <= stage1_hits;
     stage2_marks   <= stage1_marks;
+    for (int lane = 0; lane < LANES; lane++) begin
+      stage2_hits[3*lane +: 3] <= stage1_increment[lane][2:0];
+      stage2_carry[lane]       <= stage1_increment[lane][3];
+    end
   end
 
   // ----------------------------------------------------------------------------
   // Count update
   // ----------------------------------------------------------------------------
 
-  // Revision A adds the hit count only, so a marked word counts once.
+  // Revision B adds the marked words once more, so a marked word counts twice.
   logic [63:0] old_word;
   logic [3:0]  increment [LANES];
   logic [16:0] lane_sum  [LANES];
@@ -276,7 +291,7 @@
 
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      increment[lane] = {1'b0, stage2_hits[3*lane +: 3]};
+      increment[lane] = {stage2_carry[lane], stage2_hits[3*lane +: 3]};
     end
   end
 
