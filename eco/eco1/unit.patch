--- a/tests/unit_top/gen_vectors.py
+++ b/tests/unit_top/gen_vectors.py
@@ -231,9 +231,10 @@
         stall.append((d & 0xFFFF) | (b << 16) | (last << 20))
 
 
-def drain_rule(case, drains, depth=m.OUT_DEPTH):
+def drain_rule(case, drains, gap=0, depth=m.OUT_DEPTH):
     """Samples offered under a stall in which the port takes drains[i]
-    samples after line i.
+    samples after line i, with the gap flag on beam_index[3]. gap is the
+    flag's value before the first line.
 
     The drop rule is that of the Interface Specification, section 6.3, with
     two registers ahead of the queue.
@@ -241,7 +242,6 @@
     held = []
     reserved = 0
     taken = 0
-    offered = []
     for index, samples in enumerate(case):
         keep = None
         for data, beam, last in samples:
@@ -250,13 +250,13 @@
                 keep = depth - queued - reserved >= NB
                 if keep:
                     reserved += NB
-            if not keep:
-                continue
-            if last:
+            if keep and last:
                 reserved -= 1
-                held.append((data, beam, last))
-            elif depth - queued - reserved >= 1:
-                held.append((data, beam, last))
+            if keep and (last or depth - queued - reserved >= 1):
+                held.append((data, beam | (gap << 3), last))
+                gap = 0
+            else:
+                gap = 1
         taken += drains.get(index, 0)
     return held
 
@@ -281,19 +281,31 @@
         [out_line(rng, 3, 0x51), out_line(rng, 3, 0x52)],          # second line kept in part
         [out_line(rng, 1, 0x41), out_line(rng, 2, 0x42), out_line(rng, 1, 0x43)],
     ]
+    # The cases run one after the other without a reset, so the gap flag
+    # (ECO 1) left by one case carries into the next. The model is therefore
+    # given every case so far, each as a stall of its own.
     stall = []
+    lines = []
+    stalls = []
+    offered_before = 0
     for case in cases:
-        kept = m.apply_drops(case, [(0, len(case) - 1)], NB, m.OUT_DEPTH)
-        offered = [s for line in kept for s in line]
+        stalls.append((offered_before, len(lines) + len(case) - 1))
+        lines += case
+        kept = m.apply_drops(lines, stalls, NB, m.OUT_DEPTH)
+        offered = [s for line in kept[len(lines) - len(case):] for s in line]
+        offered_before += len(offered)
         write_stall_case(stall, case, {}, offered)
 
+    # Flag left by the last case, set if its last computed sample was dropped
+    gap = 0 if offered and offered[-1][0] == lines[-1][-1][0] else 1
+
     # A stall with a partial drain. The port takes 6 samples after the first
     # line, so the first sample of the second line finds exactly NB entries
     # free and the line is kept, while its other non-last samples are dropped.
     # apply_drops models full stalls only, and drain_rule follows the rule step
     # by step instead.
     case = [out_line(rng, 4, 0x61), out_line(rng, 2, 0x62)]
-    write_stall_case(stall, case, {0: 6}, drain_rule(case, {0: 6}))
+    write_stall_case(stall, case, {0: 6}, drain_rule(case, {0: 6}, gap))
     write_hex(os.path.join(folder, "out_stall.hex"), stall, 24)
     with open(os.path.join(folder, "out_count.vh"), "w") as out:
         out.write("localparam OUT_IN_N = %d;\nlocalparam OUT_STALL_N = %d;\n" % (len(stim), len(stall)))
--- a/tests/unit_top/run.sh
+++ b/tests/unit_top/run.sh
@@ -14,6 +14,7 @@
 shift 2>/dev/null || true
 BENCHES=${*:-"tb_cic_dec tb_comp_fir tb_out_stage tb_cmd_decode tb_cmd_cdc"}
 PY=${PYTHON:-python3}
+SIM_FOUR_STATE=${SIM_FOUR_STATE:-tools/sim.sh}
 
 # Vectors
 mkdir -p "$VEC"
@@ -53,7 +54,7 @@
                     && "$dir/obj/V$tb" +vec="$VEC" > "$log" 2>&1
                 ;;
             four_state)
-                THREADS=4 tools/sim.sh "$tb" 1 +incdir+rtl +incdir+"$VEC" \
+                THREADS=4 $SIM_FOUR_STATE "$tb" 1 +incdir+rtl +incdir+"$VEC" \
                     $files "tests/unit_top/$tb.sv" +vec="$VEC" > "$log" 2>&1
                 ;;
         esac
--- a/tests/unit_top/tb_out_stage.sv
+++ b/tests/unit_top/tb_out_stage.sv
@@ -54,6 +54,18 @@
     reg  [21:0] port_q;
     string      vec;
 
+    // Tag scoreboard of the gap flag
+    reg         tag_check;
+    reg  [3:0]  sent_word [0:65535];
+    integer     want_flag [0:65535];
+    integer     tag_sent;
+    integer     tag_taken;
+    integer     gaps_taken;
+    integer     drops_seen;
+    integer     toggle_drops;
+    integer     wants_set;
+    integer     wants_met;
+
     out_stage dut (
         .clk        (clk),
         .rst_n      (rst_n),
@@ -95,7 +107,9 @@
             end
 
             // Transfer, in order and spaced
-            if (beam_valid && beam_ready) begin
+            if (beam_valid && beam_ready && tag_check) begin
+                check_tag();
+            end else if (beam_valid && beam_ready) begin
                 if (taken >= exp_n) begin
                     $display("ERROR out: sample %h taken beyond the %0d expected", {beam_last, beam_index, beam_data}, exp_n);
                     errors = errors + 1;
@@ -150,6 +164,102 @@
         end
     endtask
 
+    // Tagged samples. Each carries its number since the last core reset as
+    // its data, so the samples dropped ahead of a taken one are those whose
+    // numbers it skips, and the flag must be high exactly then.
+    task automatic check_tag;
+        integer tag;
+        reg     gap;
+        begin
+            tag = beam_data;
+            gap = (tag != tag_taken + 1);
+            if (tag <= tag_taken || tag >= tag_sent) begin
+                $display("ERROR gap: sample %0d taken after %0d, with %0d sent (cycle %0d)", tag, tag_taken, tag_sent, cycle);
+                errors = errors + 1;
+            end else if ({beam_last, beam_index[2:0]} !== sent_word[tag]) begin
+                $display("ERROR gap: sample %0d taken with last %b beam %0d, sent with %b %0d",
+                         tag, beam_last, beam_index[2:0], sent_word[tag][3], sent_word[tag][2:0]);
+                errors = errors + 1;
+            end
+            if (beam_index[3] !== gap) begin
+                $display("ERROR gap: sample %0d taken after %0d with beam_index[3] %b (cycle %0d)", tag, tag_taken, beam_index[3], cycle);
+                errors = errors + 1;
+            end
+            if (tag >= 0 && tag < 65536 && want_flag[tag] >= 0) begin
+                if (beam_index[3] !== want_flag[tag][0]) begin
+                    $display("ERROR gap: sample %0d has beam_index[3] %b, the case needs %0d", tag, beam_index[3], want_flag[tag]);
+                    errors = errors + 1;
+                end else begin
+                    wants_met = wants_met + 1;
+                end
+                want_flag[tag] = -1;
+            end
+            if (gap && tag > tag_taken) begin
+                gaps_taken = gaps_taken + 1;
+                drops_seen = drops_seen + tag - tag_taken - 1;
+                if (pattern == P_ALT) begin
+                    toggle_drops = toggle_drops + tag - tag_taken - 1;
+                end
+            end
+            tag_taken = tag;
+        end
+    endtask
+
+    // One tagged sample, then idle cycles
+    task automatic send_tagged(input integer beam, input reg last, input reg first, input integer idle);
+        begin
+            in_valid = 1'b1;
+            in_data  = tag_sent;
+            in_beam  = beam;
+            in_last  = last;
+            in_first = first;
+            sent_word[tag_sent] = {last, beam[2:0]};
+            tag_sent = tag_sent + 1;
+            @(negedge clk);
+            in_valid = 1'b0;
+            in_data  = 16'hDEAD;
+            in_first = 1'b0;
+            in_last  = 1'b0;
+            repeat (idle) @(negedge clk);
+        end
+    endtask
+
+    // A tagged line of k_count rows
+    task automatic send_line(input integer k_count, input integer idle);
+        begin
+            for (k = 0; k < k_count; k = k + 1) begin
+                for (j = 0; j < NB; j = j + 1) begin
+                    send_tagged(j, k == k_count - 1, k == 0 && j == 0, idle);
+                end
+            end
+        end
+    endtask
+
+    // Core reset as the top's synchronizers give it: arst_n is released two
+    // cycles before rst_n. beam_ready then follows `after` from the first
+    // cycle out of reset.
+    task automatic core_reset(input integer after);
+        begin
+            rst_n  = 1'b0;
+            arst_n = 1'b0;
+            wait_cycles(4);
+            arst_n = 1'b1;
+            wait_cycles(2);
+            rst_n     = 1'b1;
+            pattern   = after;
+            hold_q    = 1'b0;
+            tag_sent  = 0;
+            tag_taken = -1;
+        end
+    endtask
+
+    task automatic want(input integer tag, input integer flag);
+        begin
+            want_flag[tag] = flag;
+            wants_set = wants_set + 1;
+        end
+    endtask
+
     task automatic check_all_taken(input string what);
         begin
             if (taken != exp_n) begin
@@ -180,6 +290,7 @@
         take_target     = 0;
         hold_q          = 1'b0;
         spacing         = 1'b1;
+        tag_check       = 1'b0;
         pattern         = P_LOW;
         in_valid        = 1'b0;
         in_first        = 1'b0;
@@ -262,11 +373,102 @@
             n_cases = n_cases + 1;
         end
 
+        // --------------------------------------------------------------------
+        // Gap flag (beam_index[3])
+        // --------------------------------------------------------------------
+        tag_check    = 1'b1;
+        gaps_taken   = 0;
+        drops_seen   = 0;
+        toggle_drops = 0;
+        wants_set    = 0;
+        wants_met    = 0;
+        for (i = 0; i < 65536; i = i + 1) begin
+            want_flag[i] = -1;
+        end
+        core_reset(P_LOW);
+
+        // Sustained stall. Of a 6-row line, 27 samples fill the registers and
+        // the free entries, the rest of the first five rows is dropped, and
+        // the first beam_last sample carries the flag while the next does not.
+        want(5 * NB, 1);
+        want(5 * NB + 1, 0);
+        send_line(6, 7);
+
+        // A 2-row line finds the queue full and is dropped whole, so the
+        // first sample of the line after the drain carries the flag.
+        send_line(2, 7);
+        pattern = P_HIGH;
+        wait_cycles(120);
+        want(tag_sent, 1);
+        want(tag_sent + 1, 0);
+        send_line(2, 7);
+        wait_cycles(60);
+
+        // Flag set when the core reset comes. The queue is full and the last
+        // line dropped whole, then the reset clears the flag. The next line
+        // starts in the first cycle out of reset, with beam_ready high.
+        pattern = P_LOW;
+        send_line(6, 7);
+        send_line(2, 7);
+        core_reset(P_HIGH);
+        want(0, 0);
+        send_line(3, 7);
+        wait_cycles(60);
+
+        // A reset with the flag low, after which the first samples belong to
+        // a line whose start they missed. They are dropped, so the next
+        // line's first sample carries the flag.
+        pattern = P_LOW;
+        send_line(6, 7);
+        core_reset(P_HIGH);
+        for (j = 0; j < NB; j = j + 1) begin
+            send_tagged(j, 1'b1, 1'b0, 7);
+        end
+        want(tag_sent, 1);
+        want(tag_sent + 1, 0);
+        send_line(2, 7);
+        wait_cycles(60);
+
+        // beam_ready toggling every cycle while samples come every cycle.
+        // The queue fills, so samples are dropped while the flag is carried
+        // through the toggling port.
+        pattern = P_ALT;
+        send_line(12, 0);
+        wait_cycles(40);
+        send_line(8, 1);
+        wait_cycles(120);
+        if (toggle_drops == 0) begin
+            $display("ERROR gap: no sample dropped with beam_ready toggling");
+            errors = errors + 1;
+        end
+
+        // Random lines, spacing, ready patterns and core resets
+        for (i = 0; i < 80; i = i + 1) begin
+            pattern = $urandom_range(P_LOW, P_HIGH);
+            if ($urandom_range(7, 0) == 0) begin
+                core_reset(pattern);
+            end
+            send_line($urandom_range(5, 1), $urandom_range(1, 0) ? $urandom_range(8, 0) : $urandom_range(2, 0));
+        end
+        pattern = P_HIGH;
+        wait_cycles(120);
+
+        // Every planned check reached, drops seen
+        if (wants_met != wants_set) begin
+            $display("ERROR gap: %0d of %0d planned flag checks met", wants_met, wants_set);
+            errors = errors + 1;
+        end
+        if (drops_seen == 0 || gaps_taken == 0) begin
+            $display("ERROR gap: %0d drops and %0d flagged samples seen", drops_seen, gaps_taken);
+            errors = errors + 1;
+        end
+
         // Verdict
         if (errors != 0) begin
             $fatal(1, "tb_out_stage FAIL: %0d errors", errors);
         end
-        $display("tb_out_stage PASS: 5 ready patterns and %0d stall cases checked", n_cases);
+        $display("tb_out_stage PASS: 5 ready patterns and %0d stall cases checked; gap flag on %0d taken samples after %0d drops (%0d with beam_ready toggling), %0d planned checks",
+                 n_cases, gaps_taken, drops_seen, toggle_drops, wants_met);
         $finish;
     end
 
