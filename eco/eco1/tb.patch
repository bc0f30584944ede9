--- a/tb/rxbf_tb.sv
+++ b/tb/rxbf_tb.sv
@@ -14,7 +14,7 @@
   localparam int MAX_EXP = 65536;
   localparam int MAX_EV = 256;
   localparam int MAX_ERRORS_SHOWN = 25;
-  localparam int FORMAT = 1;
+  localparam int FORMAT = 2;
 
   // --------------------------------------------------------------------------
   // Ports
@@ -105,6 +105,13 @@
   int    chk_to    [0:MAX_EV-1];
   int    chk_seen  [0:MAX_EV-1];
   int    n_chk = 0;
+  int    gap_scen  [0:MAX_EV-1];   // scenario letter
+  int    gap_line  [0:MAX_EV-1];
+  int    gap_index [0:MAX_EV-1];   // kept sample of the line
+  int    gap_flag  [0:MAX_EV-1];
+  int    gap_seen  [0:MAX_EV-1];
+  int    n_gap = 0;
+  int    gaps_expected = 0;        // flagged samples in the case files
 
   // --------------------------------------------------------------------------
   // Bench state
@@ -153,6 +160,10 @@
   longint window_start_edge = 0;
   longint window_end_edge = 0;
 
+  // Gap flag
+  int     gaps_taken = 0;
+  int     line_gaps = 0;
+
   // Port checker
   int     hold_prev = 0;
   logic [20:0] held_word = '0;
@@ -220,7 +231,9 @@
     if (test == "traffic") begin
       run_name = $sformatf("traffic_%0d", seed);
     end
-    case_dir = {"tests/cases/", run_name, "/"};
+    // The bench runs from the repository root and reads the cases that the
+    // patched copy's model made.
+    case_dir = {"build/eco1/src/tests/cases/", run_name, "/"};
 
     // Clear the memories
     for (int i = 0; i < 16; i++) begin
@@ -265,6 +278,7 @@
     seq_release0 = int'(meta[10]);
     j0 = int'(meta[11]);
     test_mode = meta[13][0];
+    gaps_expected = int'(meta[14]);
     if (int'(meta[12]) != FORMAT || int'(meta[0]) != NB) begin
       $display("ERROR: %smeta.hex is missing, of another format, or for NB = %0d (the RTL has %0d)",
                case_dir, int'(meta[0]), NB);
@@ -315,6 +329,14 @@
           chk_seen[n_chk] = 0;
           n_chk++;
         end
+        5: begin
+          gap_scen[n_gap] = ev_field(ev_mem[i], 1);
+          gap_line[n_gap] = ev_field(ev_mem[i], 2);
+          gap_index[n_gap] = ev_field(ev_mem[i], 3);
+          gap_flag[n_gap] = ev_field(ev_mem[i], 4);
+          gap_seen[n_gap] = 0;
+          n_gap++;
+        end
         default: begin
           $display("ERROR: event %0d of %sevents.hex has an unknown kind", i, case_dir);
           $display("BENCH FAIL");
@@ -692,6 +714,9 @@
     o = origin_of(L, cmask);
     $display("line %0d: %0d samples checked, origin %0d (candidates %b), first sample at edge %0d, last at %0d",
              L, fld(line_mem[L], 7), o, cmask[7:0], line_first_edge, e);
+    if (line_gaps != fld(line_mem[L], 14)) begin
+      fail($sformatf("line %0d: %0d samples with beam_index[3] high, %0d expected", L, line_gaps, fld(line_mem[L], 14)));
+    end
 
     if (fld(line_mem[L], 9) / 2 % 2 == 1) begin
       k = fld(line_mem[L], 11);
@@ -739,7 +764,7 @@
     skip_empty_lines();
     L = cl;
     if (L >= n_lines || fld(line_mem[L], 8) != epoch) begin
-      fail($sformatf("sample %06h (data %0d, beam %0d, last %0d) beyond the expected ones", s, $signed(s[15:0]), s[19:16], s[20]));
+      fail($sformatf("sample %06h (data %0d, beam %0d, gap %0d, last %0d) beyond the expected ones", s, $signed(s[15:0]), s[18:16], s[19], s[20]));
       return;
     end
     off = fld(line_mem[L], 6);
@@ -750,6 +775,7 @@
     if (ci == 0) begin
       cmask = allowed(L);
       line_first_edge = e;
+      line_gaps = 0;
       if (cmask == '0) begin
         fail($sformatf("line %0d: its header was transferred in frame %0d, and no generated candidate origin (%0d to %0d) is allowed",
                        L, xfer_frame[fld(line_mem[L], 0)], fld(line_mem[L], 4), fld(line_mem[L], 4) + nc - 1));
@@ -757,7 +783,7 @@
       end
     end
 
-    // Match against each candidate
+    // Match against each candidate, beam_index[3] included
     m = '0;
     exp_text = "";
     for (int c = 0; c < nc; c++) begin
@@ -769,23 +795,43 @@
       end
     end
     if (m == '0) begin
-      fail($sformatf("line %0d sample %0d: got %06h (data %0d, beam %0d, last %0d); expected%s",
-                     L, ci, s, $signed(s[15:0]), s[19:16], s[20], exp_text));
+      fail($sformatf("line %0d sample %0d: got %06h (data %0d, beam %0d, gap %0d, last %0d); expected%s",
+                     L, ci, s, $signed(s[15:0]), s[18:16], s[19], s[20], exp_text));
     end else begin
       cmask = m;
     end
 
+    // Gap flag
+    if (s[19] == 1'b1) begin
+      gaps_taken++;
+      line_gaps++;
+      if (gaps_expected == 0) begin
+        fail($sformatf("line %0d sample %0d: beam_index[3] high in a run that drops no sample", L, ci));
+      end
+    end
+    for (int i = 0; i < n_gap; i++) begin
+      if (gap_line[i] == L && gap_index[i] == ci) begin
+        gap_seen[i] = 1;
+        if (int'(s[19]) != gap_flag[i]) begin
+          fail($sformatf("gap check %c: line %0d sample %0d has beam_index[3] %0d, expected %0d",
+                         8'(gap_scen[i]), L, ci, s[19], gap_flag[i]));
+        end else begin
+          $display("gap check %c: line %0d sample %0d has beam_index[3] %0d, as expected", 8'(gap_scen[i]), L, ci, s[19]);
+        end
+      end
+    end
+
     // Spacing with beam_ready high
     if (fld(line_mem[L], 9) / 2 % 2 == 1) begin
       if (ci > 0 && e - prev_take_edge != ((ci % NB == 0) ? (64 - 8 * (NB - 1)) : 8)) begin
         fail($sformatf("line %0d sample %0d: %0d cycles after the previous one, not %0d", L, ci, e - prev_take_edge,
                        (ci % NB == 0) ? (64 - 8 * (NB - 1)) : 8));
       end
-      if (s[19:16] < NB) begin
+      if (s[18:16] < NB) begin
         if (ci < NB) begin
-          first_edge[s[19:16]] = e;
+          first_edge[s[18:16]] = e;
         end
-        last_edge[s[19:16]] = e;
+        last_edge[s[18:16]] = e;
       end
     end
 
@@ -936,6 +982,12 @@
         fail("reset_core has no transfer in the last cycle before cmd_ready falls, or none in the first after it rises");
       end
     end
+
+    // In first_line the LINE after the reset must be transferred in the first
+    // cycle that cmd_ready is high.
+    if (run_name == "first_line" && (rw_n == 0 || rw_first[0] < 0)) begin
+      fail("first_line: no header transferred in the first clk_seq cycle with cmd_ready high after the core reset");
+    end
   endtask
 
   task automatic finish_run();
@@ -963,6 +1015,17 @@
 
     check_core_resets();
 
+    // Gap flag
+    for (int i = 0; i < n_gap; i++) begin
+      if (gap_seen[i] == 0) begin
+        fail($sformatf("gap check %c: line %0d sample %0d was never taken", 8'(gap_scen[i]), gap_line[i], gap_index[i]));
+      end
+    end
+    if (gaps_taken > gaps_expected) begin
+      fail($sformatf("%0d samples with beam_index[3] high, more than the %0d of the case files", gaps_taken, gaps_expected));
+    end
+    $display("gap flag: %0d samples taken with beam_index[3] high, %0d in the case files, %0d checks", gaps_taken, gaps_expected, n_gap);
+
     // Figures and verdict
     $display("run %s: %0d samples taken, %0d lines, %0d errors", run_name, taken, cl, errors);
     if (figures != 0 && errors == 0) begin
