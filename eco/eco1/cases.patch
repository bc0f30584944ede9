--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -30,7 +30,7 @@
 FRAME = 16
 SEQ_NS = 5.0
 SEQ_PHASE_NS = 1.7003
-FORMAT = 1
+FORMAT = 2         # beam_index[3] carries the gap flag (ECO 1)
 PIPE_MAX = 10      # frames after S + 10 + 4K by which a line's last sample is offered
 DRAIN = 4          # frames the output queue and registers need to empty after a stall
 INITIAL_RELEASE = 1  # both resets released in global frame 1
@@ -149,6 +149,8 @@
         self.cut = False
         self.samples = None        # per candidate: list of (data, beam, last)
         self.kept = None           # indices kept after drops
+        self.gaps = None           # gap flag of each kept sample
+        self.gap_after = None      # whether its last computed sample was dropped
         self.free = None           # whether its origin is its own (not a pending line's start)
 
     def last_output_frame(self):
@@ -169,6 +171,8 @@
         self.ready = []            # beam_ready patterns from given frames
         self.stalls = []           # dicts
         self.checks = []           # cmd_ready low windows (from, to)
+        self.gap_plans = []        # gap flag checks by scenario
+        self.gap_checks = []       # (scenario, line, kept sample, flag)
         self.end = None
         self.t_done = seq_edge_at_or_after(frame_start_ns(INITIAL_RELEASE + 1))
         self.all_spacing = False
@@ -283,6 +287,14 @@
     def expect_cmd_ready_low(self, frame_from, frame_to):
         self.checks.append((frame_from, frame_to))
 
+    def expect_gap(self, scenario, line, after):
+        """Checks of the gap flag on beam_index[3], labelled by `scenario`:
+        after="drops", the first flagged sample of `line` and the sample after
+        it; after="line", the first two samples of the next line with kept
+        samples, `line` being dropped whole; after="reset", the first sample of
+        `line`, the first line after a core reset that finds the flag set."""
+        self.gap_plans.append((scenario, line, after))
+
 
 # ---------------------------------------------------------------------------
 # Decoder model
@@ -523,11 +535,50 @@
         events.append((ev["frame"], 2, ev))
     events.sort(key=lambda e: (e[0], e[1]))
     case.ready_events = [e[2] for e in events]
+    resets = [ln.index for ln in case.lines[1:] if ln.epoch != case.lines[ln.index - 1].epoch]
     kept = M.apply_drops([[(i, s[1], s[2]) for i, s in enumerate(ln.samples[0])]
-                          for ln in case.lines], stalls, NB)
+                          for ln in case.lines], stalls, NB, resets=resets)
     for ln, k in zip(case.lines, kept):
         ln.kept = [s[0] for s in k]
+        ln.gaps = [s[1] >> 3 for s in k]
+        ln.gap_after = 1 if not ln.kept or ln.kept[-1] != len(ln.samples[0]) - 1 else 0
     case.stall_list = stalls
+    gap_checks(case)
+
+
+def gap_checks(case):
+    """Resolve the gap flag checks (ECO 1) into kept samples. Each must find
+    the situation that it names, so that no check is vacuous."""
+    for scenario, line, after in case.gap_plans:
+        where = "%s: gap check %s on line %d" % (case.name, scenario, line.index)
+        if after == "drops":
+            if 1 not in line.gaps:
+                raise ValueError(where + ": the line has no flagged sample")
+            i = line.gaps.index(1)
+            if i + 1 >= len(line.gaps):
+                raise ValueError(where + ": no sample follows the flagged one")
+            case.gap_checks += [(scenario, line.index, i, 1), (scenario, line.index, i + 1, 0)]
+        elif after == "line":
+            if line.kept:
+                raise ValueError(where + ": the line is not dropped whole")
+            later = [ln for ln in case.lines[line.index + 1:] if ln.epoch == line.epoch and ln.kept]
+            if not later or len(later[0].kept) < 2:
+                raise ValueError(where + ": no line with two kept samples follows")
+            nxt = later[0]
+            if nxt.gaps[:2] != [1, 0]:
+                raise ValueError(where + ": the model does not flag the next line's first sample alone")
+            case.gap_checks += [(scenario, nxt.index, 0, 1), (scenario, nxt.index, 1, 0)]
+        elif after == "reset":
+            before = case.lines[line.index - 1] if line.index > 0 else None
+            if before is None or before.epoch == line.epoch:
+                raise ValueError(where + ": the line is not the first after a core reset")
+            if not before.gap_after or before.cut:
+                raise ValueError(where + ": the flag is not known to be set when the reset comes")
+            if not line.kept or line.gaps[0] != 0:
+                raise ValueError(where + ": the model flags the first sample after the reset")
+            case.gap_checks.append((scenario, line.index, 0, 0))
+        else:
+            raise ValueError(after)
 
 
 # ---------------------------------------------------------------------------
@@ -577,6 +628,8 @@
         ev.append(fields([3, e["trig"], e["value"], e["pattern"], e["seed"], 0]))
     for a, b in case.checks:
         ev.append(fields([4, 0, a, b, 0, 0]))
+    for scenario, line, index, flag in case.gap_checks:
+        ev.append(fields([5, ord(scenario), line, index, flag, 0]))
     out("events.hex", [hexline(v, 48) for v in ev])
     # Lines and expected samples
     lrows, erows = [], []
@@ -584,9 +637,9 @@
         off = len(erows)
         count = len(ln.kept)
         for c in range(ln.ncand):
-            for i in ln.kept:
+            for i, gap in zip(ln.kept, ln.gaps):
                 d, b, last = ln.samples[c][i]
-                erows.append(hexline((last << 20) | (b << 16) | d, 6))
+                erows.append(hexline((last << 20) | (gap << 19) | (b << 16) | d, 6))
         if ln.free:
             kind, ref, delta = 0, 0, 0
         else:
@@ -599,12 +652,12 @@
                                         and count == len(ln.samples[0]) else 0)
         lrows.append(hexline(fields([ln.packet.first, kind, ref, delta, ln.origin.base,
                                      ln.ncand, off, count, ln.epoch, flags,
-                                     s_off, ln.k, ln.frames, len(ln.samples[0]), 0, 0]), 128))
+                                     s_off, ln.k, ln.frames, len(ln.samples[0]), sum(ln.gaps), 0]), 128))
     out("lines.hex", lrows)
     out("exp.hex", erows)
     meta = [NB, min(case.frames, case.end + 2), len(case.words), len(case.lines), len(erows), len(ev),
             case.end, 1 if case.figures else 0, PIPE_MAX, INITIAL_RELEASE, INITIAL_RELEASE,
-            INITIAL_RELEASE + 1, FORMAT, case.test_mode]
+            INITIAL_RELEASE + 1, FORMAT, case.test_mode, sum(sum(ln.gaps) for ln in case.lines)]
     out("meta.hex", [hexline(v, 8) for v in meta])
     return sum((folder / f).stat().st_size for f in
                ("afe.hex", "cmd.hex", "events.hex", "lines.hex", "exp.hex", "meta.hex"))
@@ -813,7 +866,9 @@
 
 def run_backpressure():
     """Port checker under beam_ready high, alternating, 0,1,1, single-cycle
-    pulses and random; full stalls with the drop rule of interface 6.3."""
+    pulses and random; full stalls with the drop rule of interface 6.3, and
+    the gap flag after drops, after a line dropped whole and with beam_ready
+    toggling around a stall."""
     case = Case("backpressure", 200)
     rng = case.rng
     case.set_frames(3200)
@@ -839,6 +894,8 @@
     first = case.line(f, 128, b4)
     second = case.line(f + 40, 64, b4)
     case.stall(first, 100, second)
+    case.expect_gap("a", first, "drops")
+    case.expect_gap("b", second, "line")
     f = f + 1 + 10 + 128 + 10 + 64 + PIPE_MAX + DRAIN + 4
     # Case 2: exactly NB free entries when the second line's first sample is
     # computed. The line is kept and its first sample dropped.
@@ -862,6 +919,13 @@
         if stalled:
             case.stall(first, 200, first, end=h2 + 10)
         f = h2 + 1 + 10 + 128 + PIPE_MAX + DRAIN + 4
+    # Case 5: case 3 with beam_ready toggling every cycle before and after the
+    # stall, so that the flagged samples are offered and held under toggling.
+    case.ready_at(f, "alternate")
+    first = case.line(f, 128, b4)
+    second = case.line(f + 40, 64, b4)
+    case.stall(first, 25, second, then="alternate")
+    case.expect_gap("d", second, "drops")
     finish(case)
     return case
 
@@ -1243,7 +1307,10 @@
 def run_first_line():
     """Core reset, then a LINE offered from the reset on, so that it is
     transferred in the first cycle cmd_ready is high; a second line on other
-    data. In four-state simulation no X reaches beam_data while beam_valid."""
+    data. In four-state simulation no X reaches beam_data while beam_valid.
+    The reset comes during a full stall that has dropped a whole line, so
+    that the gap flag is set, and the first sample after it must not carry
+    the flag."""
     case = Case("first_line", 800)
     rng = case.rng
     case.set_frames(900)
@@ -1254,14 +1321,26 @@
     f = case.tables(4, words)
     f = both_banks(case, f, {z: random_taps(rng, 0x3FFF) for z in zones},
                    {z: random_taps(rng, 0x3FFF) for z in zones})
-    reset_frame = f + 4
+
+    # A stall that drops the end of one line and the whole of the next. It
+    # lasts into the core reset, which clears the samples still queued, so
+    # the first line is marked as cut.
+    bz = [16, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF]
+    held = case.line(f, 64, bz)
+    dropped = case.line(f + 20, 32, bz)
+    held.cut = True
+    # The reset comes two frames after the second line's last sample may be
+    # computed, so that the whole line is known to be dropped by then.
+    reset_frame = f + 2 + 10 + 64 + 10 + 32 + PIPE_MAX + 2
+    case.stall(held, 100, dropped, end=reset_frame + 1)
     release = reset_frame + 6
     case.core_reset(release, frame=reset_frame, cycle=5)
     # Offered during the reset, the header is transferred in the first cycle
     # cmd_ready is high. Its origin is -1 to 3 of the new reset period, and the
     # bench checks it against the frame of the transfer.
-    case.line(reset_frame + 1, 96, [48, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF],
-              unplanned=(-1, 3), spacing=True)
+    after = case.line(reset_frame + 1, 96, [48, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF],
+                      unplanned=(-1, 3), spacing=True)
+    case.expect_gap("c", after, "reset")
     case.t_done = frame_start_ns(release + 6)
     j0 = release + 1
     f = j0 + 3 + 1 + 10 + 96 + PIPE_MAX + 4
@@ -1296,8 +1375,9 @@
         size = write(case, ROOT / "tests" / "cases" / name)
         total += size
         samples = sum(len(ln.kept) for ln in case.lines)
-        print("%-13s %2d lines, %6d samples checked, %5d frames, %3d command words, %7d bytes"
-              % (name, len(case.lines), samples, case.end, len(case.words), size))
+        gaps = sum(sum(ln.gaps) for ln in case.lines)
+        print("%-13s %2d lines, %6d samples checked, %3d flagged, %2d gap checks, %5d frames, %3d command words, %7d bytes"
+              % (name, len(case.lines), samples, gaps, len(case.gap_checks), case.end, len(case.words), size))
     print("total %d bytes" % total)
 
 
