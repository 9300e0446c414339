# ------------------------------------------------------------------------------
# revc_top_code.patch    Revision C: revision code in PASS_DONE bits 7:0
# ------------------------------------------------------------------------------
--- a/rtl/top_res.sv
+++ b/rtl/top_res.sv
@@ -43,6 +43,9 @@
   // Record formats
   // ----------------------------------------------------------------------------
 
+  // Revision C reads 8'h01 here, revisions A and B 8'h00
+  localparam logic [7:0] REVISION_CODE = 8'h01;
+
   logic [5:0]  iteration_short;
   logic [8:0]  worst_short;
   logic [63:0] record;
@@ -62,7 +65,7 @@
                   rec_outside};
       default:
         record = {RES_PASS_DONE, rec_group, 4'h0, rec_frozen, dropped_beats, dropped_packets,
-                  8'h00};
+                  REVISION_CODE};
     endcase
   end
 
