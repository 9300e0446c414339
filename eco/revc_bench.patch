# ------------------------------------------------------------------------------
# revc_bench.patch       Revision C bench: revision code and identification
# ------------------------------------------------------------------------------
--- a/tb/tcal_top_tb.sv
+++ b/tb/tcal_top_tb.sv
@@ -15,6 +15,11 @@
   localparam bit REVISION_B = 1'b1;
 `endif
 
+  // Revision code in bits 7:0 of every PASS_DONE record: 8'h01 in revision
+  // C, 8'h00 in revisions A and B. Revision C counts and converges as
+  // revision B.
+  localparam logic [7:0] REVISION_CODE = 8'h01;
+
   // ----------------------------------------------------------------------------
   // Design ports
   // ----------------------------------------------------------------------------
@@ -139,6 +144,8 @@
     res_words              = 0;
     readies_seen           = 0;
     last_ready_word        = '0;
+    pass_dones_seen        = 0;
+    last_pass_done_word    = '0;
     rd_expect.delete();
     rd_edge                = 0;
     rd_port_high           = 1'b1;
@@ -207,6 +214,7 @@
       "failed":      test_failed();
       "reset_cal":   test_reset_cal();
       "reset_both":  test_reset_both();
+      "reset_identify":    test_reset_identify();
       "reset_sweep": test_reset_sweep();
       "hot_codes":   test_hot_codes();
       "hot_return":  test_hot_return();
@@ -227,6 +235,7 @@
     $display("INFO %0d beats, %0d hit words, %0d wb_ words, %0d res_ words, %0d passes, %0d flashes",
              ev_beats, ev_hit_words, wb_words, res_words, model.passes_done, model.flashes_done);
     $display("INFO %0d READY records", readies_seen);
+    $display("INFO %0d PASS_DONE records, each checked for revision code %02h", pass_dones_seen, REVISION_CODE);
     $display("INFO %0d clk_cal resets, %0d clk_rd resets, %0d through-bus words, latency %0d to %0d",
              cal_resets_done, rd_resets_done, rd_words_out, rd_latency_min, rd_latency_max);
     if (rd_words_out == 0)
--- a/tb/top_link.svh
+++ b/tb/top_link.svh
@@ -183,6 +183,8 @@
   longint       res_words;
   int unsigned  readies_seen;
   logic [63:0]  last_ready_word;
+  int unsigned  pass_dones_seen;
+  logic [63:0]  last_pass_done_word;
 
   function automatic logic [383:0] probe_beat();
     logic [383:0] beat;
@@ -239,6 +241,15 @@
     res_entry_t front;
     int         index;
     res_words++;
+    // Every PASS_DONE record carries the revision code, checked on its own
+    // before the whole record is compared with the model's
+    if (word[63:60] === RES_PASS_DONE) begin
+      pass_dones_seen++;
+      last_pass_done_word = word;
+      if (word[7:0] !== REVISION_CODE)
+        fail($sformatf("PASS_DONE record (res_ word %0d, %016h) carries revision code %02h, revision C's is %02h",
+                       res_words, word, word[7:0], REVISION_CODE));
+    end
     if (model.res_expect.size() == 0) begin
       fail($sformatf("res_ word %016h with none expected", word));
       return;
--- a/tb/top_model.svh
+++ b/tb/top_model.svh
@@ -468,6 +468,7 @@
       word        = '0;
       word[63:60] = RES_PASS_DONE;
       word[59:52] = model_group;
+      word[7:0]   = REVISION_CODE;
       for (int s = 0; s < SLICES; s++)
         word[40 + s] = model_frozen[s];
       res_set++;
--- a/tb/top_scene.svh
+++ b/tb/top_scene.svh
@@ -97,6 +97,10 @@
     bit          merged_pairs;
     int          empty_pct;
 
+    // The front end's merge mode: without it no word is marked. It is on
+    // unless a test's controller turns it off.
+    bit          merge_mode;
+
     logic [23:0]  slice_hits [SLICES][$];
     logic [383:0] beats [$];
 
@@ -106,6 +110,7 @@
       return_shape = '{26, 28, 29, 30, 31, 31, 32, 32, 32, 32, 33, 33, 34, 35, 36, 38};
       if (!$value$plusargs("marked=%d", base_marked_pct))
         base_marked_pct = 5;
+      merge_mode = 1'b1;
       clear();
     endfunction
 
@@ -121,7 +126,7 @@
             density[s][p][c] = 0;
         end
       end
-      marked_pct     = base_marked_pct;
+      marked_pct     = merge_mode ? base_marked_pct : 0;
       marked_returns = 1'b1;
       merged_pairs   = REVISION_B;
       empty_pct      = 0;
--- a/tb/top_tests.svh
+++ b/tb/top_tests.svh
@@ -713,6 +713,101 @@
     mini_pass(1, 1);
   endtask
 
+  // ----------------------------------------------------------------------------
+  // Identification of the revision after a reset
+  // ----------------------------------------------------------------------------
+
+  // After every reset the controller runs an empty pass, ITER_LIMIT 1 and no
+  // hits, and reads the revision code from the PASS_DONE record that ends
+  // it (Integration Notes, section 3.1): 8'h00 is revision A or revision B
+  // as released in 1.0, 8'h01 revision C. Merge mode stays off until then.
+  // The controller takes the pass's records and tables as they come (stall
+  // profile 0), which keeps the pass short.
+  task automatic start_identification();
+    scene.merge_mode = 1'b0;
+    write_register(REG_ITER_LIMIT, 16'd1);
+    send_packet(OP_PASS_START, 8'd0, 8'd0);
+    send_packet(OP_FLASH_START, 8'd0, 8'd0);
+    send_packet(OP_END_OF_FLASH, 8'd0, 8'd0);
+  endtask
+
+  task automatic identify(output logic [7:0] code);
+    int unsigned seen_before;
+    int unsigned profile;
+    longint      start;
+    seen_before   = pass_dones_seen;
+    profile       = stall_profile;
+    stall_profile = 0;
+    start         = cal_edge;
+    start_identification();
+    wait_flash_result();
+    wait_outputs_drained();
+    stall_profile = profile;
+    if (model.model_state != MODEL_IDLE || model.model_iteration != 1 || pass_dones_seen != seen_before + 1) begin
+      fail($sformatf("identification: the empty pass ended after %0d flashes with %0d PASS_DONE records",
+                     model.model_iteration, pass_dones_seen - seen_before));
+      code = 8'hFF;
+      return;
+    end
+    code = last_pass_done_word[7:0];
+    case (code)
+      8'h00:   $display("INFO identification: %0d cycles, code 00, revision A or revision B as released in 1.0",
+                        cal_edge - start);
+      8'h01:   $display("INFO identification: %0d cycles, code 01, revision C", cal_edge - start);
+      default: fail($sformatf("identification: unknown revision code %02h", code));
+    endcase
+    if (code != REVISION_CODE)
+      fail($sformatf("identification: code %02h read, this bench is revision C's (%02h)", code, REVISION_CODE));
+  endtask
+
+  // Merge mode and ITER_LIMIT for real calibration from the code read.
+  // Revision C counts and converges as revision B: merge mode on and
+  // ITER_LIMIT one above revision A's (Design Specification, section 9.3,
+  // rules 3a to 3c). For code 00 the system must name revision A or B; the
+  // bench's controller then keeps merge mode off, since revision A counts a
+  // merged word once, and takes the same ITER_LIMIT, which both accept.
+  function automatic int calibration_limit(logic [7:0] code, int limit_a);
+    scene.merge_mode = (code == 8'h01);
+    return limit_a + 1;
+  endfunction
+
+  // The reset_both sequence with the identification after every clk_cal
+  // reset: the start-up reset from a random state, both resets in COUNT and
+  // right after a packet, and a reset while the identification's own PIXEL
+  // records go out, after which the controller identifies again. The short
+  // pass at the end calibrates with merge mode and ITER_LIMIT as the code
+  // gives them.
+  task automatic test_reset_identify();
+    logic [7:0] code;
+    int         limit;
+    stall_profile = 1;
+    ev_gap_pct    = 0;
+    rd_valid_pct  = 100;
+    identify(code);
+    limit = calibration_limit(code, 1);
+    start_busy_pass(1);
+    wait_cycles(200);
+    reset_both_now(4);
+    identify(code);
+    limit = calibration_limit(code, 1);
+    start_busy_pass(0);
+    reset_on_trigger(1, 1, 3, 4, 1'b1);
+    identify(code);
+    limit = calibration_limit(code, 1);
+    start_identification();
+    reset_on_trigger(3, 40, 1, 4, 1'b0);
+    if (pass_dones_seen != 3)
+      fail($sformatf("identification: %0d PASS_DONE records before the reset inside the empty pass, 3 expected",
+                     pass_dones_seen));
+    identify(code);
+    limit = calibration_limit(code, 1);
+    if (!scene.merge_mode)
+      fail("identification: merge mode stayed off after code 01");
+    mini_pass(1, limit);
+    if (pass_dones_seen != 5)
+      fail($sformatf("identification: %0d PASS_DONE records in all, 5 expected", pass_dones_seen));
+  endtask
+
   // Resets at every cycle of a packet's expansion and around wb_ transfers
   task automatic test_reset_sweep();
     logic [14:0] offsets [PIXELS];
--- a/tests/bench/top/runs.txt
+++ b/tests/bench/top/runs.txt
@@ -6,7 +6,7 @@
 +test=link +seed=3
 +test=failed +seed=4
 +test=reset_cal +seed=6
-+test=reset_both +seed=8 +verilator+rand+reset+2 +verilator+seed+8
++test=reset_identify +seed=8 +marked=50 +verilator+rand+reset+2 +verilator+seed+8
 +test=reset_sweep +seed=9
 +test=hot_codes_return +seed=10
 +test=calibration +seed=27 +marked=50
