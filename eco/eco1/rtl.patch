--- a/rtl/top/out_stage.v
+++ b/rtl/top/out_stage.v
@@ -23,7 +23,7 @@
 
     localparam NB    = `RXBF_NUM_BEAMS;
     localparam DEPTH = `RXBF_OUT_DEPTH;
-    localparam EW    = 21;    // {last, beam, data}
+    localparam EW    = 21;    // {last, gap, beam, data}
 
     reg  [EW-1:0] mem [0:DEPTH-1];
     reg  [4:0]    wptr;
@@ -36,6 +36,7 @@
     reg           ready_q;
     reg           valid_q;
     reg           stg_q;
+    reg           gap_pend;    // ECO 1: a sample dropped since the last one queued
 
     wire [5:0]    used;
     wire          keep_now;
@@ -65,10 +66,22 @@
         end
     end
 
+    // Gap flag (ECO 1)
+    // Set by each computed sample that is dropped, cleared by each one that
+    // enters the queue, which carries its value as beam_index[3].
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            gap_pend <= 1'b0;
+        end else if (in_valid) begin
+            gap_pend <= ~enq;
+        end
+    end
+
     // Queue write
+    // The beam number takes three bits, NB being at most 8.
     always @(posedge clk) begin
         if (enq) begin
-            mem[wptr] <= {in_last, in_beam, in_data};
+            mem[wptr] <= {in_last, gap_pend, in_beam[2:0], in_data};
         end
     end
 
