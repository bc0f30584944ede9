--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -265,13 +265,16 @@
         self.t_done = max(self.t_done, frame_start_ns(release + 1))
         return r
 
-    def seq_reset(self, release, packet=None, after=None, frame=None, flushed=()):
+    def seq_reset(self, release, packet=None, after=None, frame=None, flushed=(),
+                  seq_edges=None, delta_ps=None):
         """Command-domain reset, triggered as core_reset; the sender drops the
         rest of `packet` and goes on with the next header (interface 7).
         flushed: packets transferred before the reset whose headers wait in
-        the decoder or behind it, which are not carried out."""
+        the decoder or behind it, which are not carried out. With seq_edges,
+        the reset comes seq_edges clk_seq edges after the word's transfer and
+        then delta_ps before the next edge."""
         r = {"kind": "seq", "release": release, "packet": packet, "after": after,
-             "frame": frame, "cycle": 8}
+             "frame": frame, "cycle": 8, "seq_edges": seq_edges, "delta_ps": delta_ps}
         self.resets.append(r)
         if packet is not None:
             packet.cut = ("seq", after)
@@ -331,6 +334,8 @@
             p, after = r["packet"], r["after"]
             r["word"] = p.first + after - 1
             r["at_frame"] = frame_of_ns(p.t_xfer[after - 1])
+            if r.get("seq_edges") is not None:
+                r["at_frame"] = frame_of_ns(p.t_xfer[after - 1] + (r["seq_edges"] + 1) * SEQ_NS)
         else:
             r["word"] = None
             r["at_frame"] = r["frame"]
@@ -627,11 +632,15 @@
     ev = []
     for r in case.resets_sorted:
         kind = 1 if r["kind"] == "core" else 2
-        if r["word"] is not None:
+        cycle = r["cycle"]
+        if r["word"] is not None and r.get("seq_edges") is not None:
+            trig, value = 2, r["word"]
+            cycle = (r["seq_edges"] << 16) | r["delta_ps"]
+        elif r["word"] is not None:
             trig, value = 1, r["word"]
         else:
             trig, value = 0, r["frame"]
-        ev.append(fields([kind, trig, value, r["release"], r["cycle"], r["j0"]]))
+        ev.append(fields([kind, trig, value, r["release"], cycle, r["j0"]]))
     for e in case.ready_events:
         ev.append(fields([3, e["trig"], e["value"], e["pattern"], e["seed"], 0]))
     for a, b in case.checks:
@@ -1161,6 +1170,55 @@
     return case
 
 
+def run_reset_seq_full():
+    """Command-domain reset against a full command queue: a LINE header waits
+    at the head behind a pending line, the queue holds 16 words and a
+    BANK_SWAP is staged behind them. rst_seq_n falls four clk_seq cycles
+    later, at several phases before a clk_seq edge, in both laps of the
+    queue's pointers. Neither the waiting LINE nor the swap is carried out,
+    and the next LINE shows the active bank (interface 7)."""
+    case = Case("reset_seq_full", 600)
+    rng = case.rng
+    case.set_frames(2200)
+    case.x[:] = rng.integers(0, 2, size=case.x.shape, dtype=np.uint8)
+    zones = range(2)
+    words = short_line_tables(rng, zones)
+    case.ready_at(0, "high")
+    f = case.tables(4, words)
+    b0 = {z: random_taps(rng, 0x3FFF) for z in zones}
+    b1 = {z: random_taps(rng, 0x3FFF) for z in zones}
+    f = both_banks(case, f, b0, b1)
+    bz = [24, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF]
+    staged = 0                                         # swaps staged and dropped so far
+    for lap, delta_ps in ((0, 150), (0, 500), (0, 1000), (0, 1300), (0, 1500), (0, 1900),
+                          (1, 500), (1, 1500)):
+        # Pad so that the queue fills where bit 4 of the write pointer is lap.
+        # Every word transferred enters the queue except each dropped swap.
+        moved = len(sum((p.words for p in case.packets), [])) - staged
+        target = 20 if lap == 0 else 4                 # words before the waiting LINE, mod 32
+        pad = (target - moved - 2 * 5) % 32
+        if pad:
+            case.raw(f, [M.header(0xEF, pad - 1)] + [0] * (pad - 1))
+        a = case.line(f + 12, 160, bz)                 # running
+        b = case.line(f + 15, 8, bz)                    # pending until a's last run frame
+        before = len(sum((p.words for p in case.packets), [])) - staged
+        if ((before + 16) >> 4) & 1 != lap:
+            raise ValueError("reset_seq_full: the queue fills in the wrong lap")
+        c = case.send(f + 17, M.line_packet(17, [12, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF]),
+                      "skip")                          # waits at the head
+        e = case.raw(f + 17, [M.header(0xEE, 10)] + [int(v) for v in rng.integers(0, 1 << 32, size=10)])
+        sw = case.swap(f + 17)                          # staged, queue full
+        at = frame_of_ns(sw.t_xfer[0])
+        case.seq_reset(at + 4, packet=sw, after=1, flushed=[c, e, sw], seq_edges=4, delta_ps=delta_ps)
+        staged += 1
+        length = int(rng.integers(2, 6)) * 4
+        case.line(at + 12, length, bz)                 # waits behind b; bank 0
+        b_start = f + 14 + 10 + a.frames
+        f = b_start + 10 + b.frames + 10 + length + PIPE_MAX + 4
+    finish(case)
+    return case
+
+
 def run_delays():
     """Delay law (interface 5.1). Phase A: eight short lines whose impulse
     channels (one per quad and partition) carry single pulses, read through
@@ -1367,6 +1425,7 @@
     "commands": run_commands,
     "reset_core": run_reset_core,
     "reset_seq": run_reset_seq,
+    "reset_seq_full": run_reset_seq_full,
     "delays": run_delays,
     "overflow": run_overflow,
     "first_line": run_first_line,
