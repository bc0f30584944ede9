--- a/tb/rxbf_tb.sv
+++ b/tb/rxbf_tb.sv
@@ -90,7 +90,7 @@
 
   // Events by kind
   int    rst_kind  [0:MAX_EV-1];   // 1 core, 2 seq
-  int    rst_trig  [0:MAX_EV-1];   // 0 frame, 1 after a command word
+  int    rst_trig  [0:MAX_EV-1];   // 0 frame, 1 after a command word, 2 before a clk_seq edge
   int    rst_value [0:MAX_EV-1];
   int    rst_rel   [0:MAX_EV-1];
   int    rst_cycle [0:MAX_EV-1];
@@ -442,6 +442,12 @@
       if (rst_trig[i] == 1) begin
         wait (words_done > rst_value[i]);
         #0.3;
+      end else if (rst_trig[i] == 2) begin
+        // rst_cycle[31:16] clk_seq edges after the word's transfer, then
+        // rst_cycle[15:0] ps before the next edge
+        wait (words_done > rst_value[i]);
+        repeat (rst_cycle[i] >> 16) @(posedge clk_seq);
+        #(5.0 - (rst_cycle[i] % 65536) / 1000.0);
       end else begin
         wait_negedge_after(16 * (rst_value[i] + 1) + rst_cycle[i] - 1);
       end
