# ------------------------------------------------------------------------------
# eco1_slice_increment.patch  Revision B: a marked hit word counts twice
# ------------------------------------------------------------------------------
--- a/rtl/slice_bank.sv
+++ b/rtl/slice_bank.sv
@@ -266,7 +266,7 @@
   // Count update
   // ----------------------------------------------------------------------------
 
-  // Revision A adds the hit count only, so a marked word counts once.
+  // Revision B adds the marked words once more, so a marked word counts twice.
   logic [63:0] old_word;
   logic [3:0]  increment [LANES];
   logic [16:0] lane_sum  [LANES];
@@ -276,7 +276,7 @@
 
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      increment[lane] = {1'b0, stage2_hits[3*lane +: 3]};
+      increment[lane] = {1'b0, stage2_hits[3*lane +: 3]} + {1'b0, stage2_marks[3*lane +: 3]};
     end
   end
 
