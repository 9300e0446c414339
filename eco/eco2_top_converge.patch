# ------------------------------------------------------------------------------
# eco2_top_converge.patch  Revision B: two passing iterations freeze a group
# ------------------------------------------------------------------------------
--- a/rtl/top_converge.sv
+++ b/rtl/top_converge.sv
@@ -420,20 +420,34 @@
   logic [6:0]  tested_min;
   logic        group_pass;
   logic        group_freeze;
+  logic [7:0]  passed_before;
+  logic        passed_staged;
 
   // The trailer's counts are added in one cycle and written in the next
   always_ff @(posedge clk) begin
     if (proc == P_SUM) begin
       marked_sum  <= {1'b0, marked[staged_slice]} + {1'b0, staged_m2[31:8]};
       outside_sum <= {1'b0, outside[staged_slice]} + {17'h0, staged_m2[7:0]};
+      passed_staged <= passed_before[staged_slice];
     end
   end
 
-  // Revision A freezes a group after one passing iteration
+  // Revision B freezes a group after two passing iterations in a row. The
+  // staged group's flag is read in P_SUM, a cycle ahead, to keep the 8-way
+  // select off the path from the staged slice to the state register.
   assign tested_min   = (min_tested == 7'h00) ? 7'h01 : min_tested;
   assign group_pass   = !frozen[staged_slice] & (tested[staged_slice] >= tested_min)
                       & all_pass[staged_slice];
-  assign group_freeze = group_pass;
+  assign group_freeze = group_pass & passed_staged;
+
+  always_ff @(posedge clk) begin
+    if (rst | pass_begin) begin
+      passed_before <= 8'h00;
+    end
+    else if (proc == P_DECIDE) begin
+      passed_before[staged_slice] <= group_pass;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (flash_begin) begin
