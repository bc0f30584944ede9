--- a/tests/unit_top/tb_cmd_cdc.sv
+++ b/tests/unit_top/tb_cmd_cdc.sv
@@ -24,6 +24,7 @@
     wire        rd_valid;
     wire [31:0] rd_data;
     reg         rd_pop;
+    wire        rd_pop_dut;
     wire        rd_abort;
 
     // Reset network of the top
@@ -64,7 +65,7 @@
         .rst_core_n     (rst_core_q_n),
         .rd_valid       (rd_valid),
         .rd_data        (rd_data),
-        .rd_pop         (rd_pop),
+        .rd_pop         (rd_pop_dut),
         .rd_abort       (rd_abort)
     );
 
@@ -123,6 +124,10 @@
     reg         debug;          // +debug prints transfers, receptions and resets
     integer     restart_min;    // clk_seq edges from a reset release to cmd_ready
     integer     restart_max;
+    reg         hold_head;      // the receiver holds the head word, as the decoder holds a waiting header
+    reg  [31:0] held_word;
+    integer     n_full_cases;
+    integer     n_held_edges;
 
     // ------------------------------------------------------------------------
     // Sender (clk_seq)
@@ -280,6 +285,8 @@
         rd_pop = ($urandom_range(99, 0) < pop_pct);
     end
 
+    assign rd_pop_dut = hold_head ? (rd_valid && rd_data !== held_word) : rd_pop;
+
     // Received words
     always @(posedge clk_core) begin
         if (seq_grace_on) begin
@@ -290,7 +297,7 @@
                 seq_grace = seq_grace - 1;
             end
         end
-        if (rst_core_q_n && rd_valid && rd_pop) begin
+        if (rst_core_q_n && rd_valid && rd_pop_dut) begin
             if (debug) begin
                 $display("%0t received %h", $time, rd_data);
             end
@@ -405,6 +412,54 @@
         end
     endtask
 
+    // A full queue behind a held head word, one more word staged, and a seq
+    // reset asserted phase_ps before a clk_seq edge. The queue fills where
+    // bit 4 of the write pointer equals lap. Any word that replaces the head
+    // is taken by the receiver and fails the expected stream.
+    task automatic full_queue_seq_reset(input integer lap, input integer phase_ps);
+        integer t;
+        begin
+            // Write pointer into the other lap, queue empty
+            sender_on = 1'b1;
+            pop_pct = 100;
+            t = 0;
+            @(posedge clk_seq);
+            while (!(dut.wptr_bin[4] != lap[0] && dut.wptr_bin[3:0] < 4'd8) && t < 400) begin
+                @(posedge clk_seq);
+                t = t + 1;
+            end
+            drain("the full queue");
+
+            // Fill, receiver stopped
+            pop_pct = 0;
+            run_ns(20);
+            sender_on = 1'b1;
+            t = 0;
+            while (!(dut.stg_valid && dut.fill[4] && !cmd_ready) && t < 400) begin
+                @(posedge clk_seq);
+                t = t + 1;
+            end
+            if (!(dut.stg_valid && dut.fill[4]) || dut.wptr_bin[4] !== lap[0] || !rd_valid) begin
+                $display("ERROR cdc: full queue in lap %0d not reached (write pointer %b) (%0t)", lap, dut.wptr_bin, $time);
+                errors = errors + 1;
+            end else begin
+                n_full_cases = n_full_cases + 1;
+            end
+            held_word = rd_data;
+            hold_head = 1'b1;
+
+            // Seq reset four clk_seq cycles later
+            repeat (4) @(posedge clk_seq);
+            #(2 * SEQ_HALF - phase_ps);
+            if (debug) begin
+                $display("%0t seq reset %0d ps before clk_seq, lap %0d, head %h, staged %h", $time, phase_ps, lap, held_word, dut.stg_data);
+            end
+            seq_reset(15000);
+            hold_head = 1'b0;
+            drain("the full queue");
+        end
+    endtask
+
     integer r;
 
     initial begin
@@ -444,6 +499,10 @@
         cmd_valid      = 1'b0;
         cmd_data       = 32'd0;
         rd_pop         = 1'b0;
+        hold_head      = 1'b0;
+        held_word      = 32'd0;
+        n_full_cases   = 0;
+        n_held_edges   = 0;
 
 
         // Power-up, resets released apart
@@ -566,19 +625,80 @@
         end
         drain("both resets");
 
+        // Seq reset against a full queue, both laps, phases up to 3 ns
+        full_queue_seq_reset(0, 100);
+        full_queue_seq_reset(0, 150);
+        full_queue_seq_reset(0, 500);
+        full_queue_seq_reset(0, 1000);
+        full_queue_seq_reset(0, 1300);
+        full_queue_seq_reset(0, 1500);
+        full_queue_seq_reset(0, 1700);
+        full_queue_seq_reset(0, 1900);
+        full_queue_seq_reset(0, 2500);
+        full_queue_seq_reset(0, 3000);
+        full_queue_seq_reset(1, 150);
+        full_queue_seq_reset(1, 1000);
+        full_queue_seq_reset(1, 1500);
+        full_queue_seq_reset(1, 1900);
+
         // Verdict
         if (n_recv == 0 || n_dropped == 0) begin
             $display("ERROR cdc: %0d words received, %0d dropped: the cases did not run", n_recv, n_dropped);
             errors = errors + 1;
         end
+        if (n_full_cases != 14 || n_held_edges == 0) begin
+            $display("ERROR cdc: %0d of 14 full-queue seq resets set up, %0d clk_seq edges checked in a seq reset: the cases did not run", n_full_cases, n_held_edges);
+            errors = errors + 1;
+        end
         if (errors != 0) begin
             $fatal(1, "tb_cmd_cdc FAIL: %0d errors", errors);
         end
-        $display("tb_cmd_cdc PASS: %0d transfers, %0d words received, %0d dropped by %0d core (%0d with a setup miss) and %0d seq resets; cmd_ready rose %0d to %0d clk_seq edges after a release",
-                 n_xfer, n_recv, n_dropped, n_core_resets, n_late, n_seq_resets, restart_min, restart_max);
+        $display("tb_cmd_cdc PASS: %0d transfers, %0d words received, %0d dropped by %0d core (%0d with a setup miss) and %0d seq resets (%0d against a full queue); cmd_ready rose %0d to %0d clk_seq edges after a release; queue words, staged word and write pointer held at %0d clk_seq edges in a seq reset",
+                 n_xfer, n_recv, n_dropped, n_core_resets, n_late, n_seq_resets, n_full_cases, restart_min, restart_max, n_held_edges);
         $finish;
     end
 
+    // ------------------------------------------------------------------------
+    // Queue held in a seq reset
+    // ------------------------------------------------------------------------
+    // At a clk_seq edge that samples the synchronized seq reset low, no queue
+    // word, staged word or write pointer may change. The pointer clear of both
+    // resets together is the one exception.
+    reg  [31:0] mem_before [0:15];
+    reg  [31:0] stg_before;
+    reg  [4:0]  wptr_bin_before;
+    reg  [4:0]  wptr_gray_before;
+    reg         zero_before;
+    integer     k;
+
+    always @(posedge clk_seq) begin
+        if (!rst_seq_sync_n) begin
+            for (k = 0; k < 16; k = k + 1) begin
+                mem_before[k] = dut.mem[k];
+            end
+            stg_before       = dut.stg_data;
+            wptr_bin_before  = dut.wptr_bin;
+            wptr_gray_before = dut.wptr_gray;
+            zero_before      = dut.zero_ptr;
+            #1;
+            for (k = 0; k < 16; k = k + 1) begin
+                if (dut.mem[k] !== mem_before[k]) begin
+                    $display("ERROR cdc: queue entry %0d changed from %h to %h at a clk_seq edge in the seq reset (%0t)", k, mem_before[k], dut.mem[k], $time);
+                    errors = errors + 1;
+                end
+            end
+            if (dut.stg_data !== stg_before) begin
+                $display("ERROR cdc: staged word changed from %h to %h at a clk_seq edge in the seq reset (%0t)", stg_before, dut.stg_data, $time);
+                errors = errors + 1;
+            end
+            if (!zero_before && (dut.wptr_bin !== wptr_bin_before || dut.wptr_gray !== wptr_gray_before)) begin
+                $display("ERROR cdc: write pointer moved from %b to %b at a clk_seq edge in the seq reset (%0t)", wptr_bin_before, dut.wptr_bin, $time);
+                errors = errors + 1;
+            end
+            n_held_edges = n_held_edges + 1;
+        end
+    end
+
     // Watchdog
     initial begin
         #(400_000_000);
