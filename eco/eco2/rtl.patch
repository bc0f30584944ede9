--- a/rtl/top/cmd_cdc.v
+++ b/rtl/top/cmd_cdc.v
@@ -128,12 +128,18 @@
     );
 
     // Fill and framing
+    // The seq reset clears u_sync_core_ack and u_sync_rptr at once, but the
+    // state and staging registers only at the next clk_seq edge, so fill and
+    // fifo_full are wrong while it is asserted. stay_open therefore takes the
+    // synchronized seq reset too: at every clk_seq edge that samples it low,
+    // no word moves from the staging register into the queue, none is taken
+    // in, and the write pointer holds.
     assign rptr_bin_s = gray2bin(rptr_gray_s);
     assign fill       = wptr_bin - rptr_bin_s;
     assign fifo_full  = fill[4];
     assign xfer       = cmd_valid & cmd_ready_q;
     assign at_header  = (frm_left == 8'd0);
-    assign stay_open  = (seq_state == SEQ_OPEN) & core_up_s & core_ack_s;
+    assign stay_open  = rst_seq_n & (seq_state == SEQ_OPEN) & core_up_s & core_ack_s;
     assign move       = stay_open & stg_valid & ~fifo_full;
     assign keep       = stay_open & xfer & (at_header | ~skip);
     assign stg_valid_next = keep | (stay_open & stg_valid & ~move);
