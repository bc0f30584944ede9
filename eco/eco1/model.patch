--- a/model/rxbf_model.py
+++ b/model/rxbf_model.py
@@ -350,7 +350,7 @@
 # Output drops
 # ----------------------------------------------------------------------------
 
-def apply_drops(lines, stalls=(), nb=NUM_BEAMS, depth=OUT_DEPTH):
+def apply_drops(lines, stalls=(), nb=NUM_BEAMS, depth=OUT_DEPTH, resets=()):
     """Kept samples of each line under the drop rule (section 6.3).
 
     lines holds the sample lists in the order the design computes them.
@@ -360,8 +360,15 @@
     rises before the next line's first sample, so that everything drains.
     Outside stalls every sample leaves before the next is computed. A stall
     holds 2 + depth samples.
+
+    Each kept sample is returned as (data, index, last), index being the
+    value of beam_index[3:0]. Bit 3 is the gap flag of ECO 1, high when a
+    computed sample was dropped after the previous kept sample, or since the
+    last core reset if none was kept since. resets holds the indices of the
+    lines that are the first to be computed after a core reset.
     """
     stalls = sorted(stalls)
+    resets = set(resets)
     kept_lines = []
     kept_total = 0
     reserved = 0       # entries held for beam_last samples
@@ -369,7 +376,12 @@
     registers = 0      # staging and output registers in use
     stall = None       # stall in force
     nxt = 0            # next stall
+    gap = 0            # a sample dropped since the last kept one
     for index, samples in enumerate(lines):
+        if index in resets:
+            if stall is not None:
+                raise ValueError("a core reset comes before line %d, inside stall %d" % (index, stall))
+            gap = 0
         kept = []
         line_kept = None
         for data, beam, last in samples:
@@ -386,6 +398,7 @@
                 if line_kept:
                     reserved += nb
             if not line_kept:
+                gap = 1
                 continue
             if last:
                 reserved -= 1
@@ -393,8 +406,10 @@
             else:
                 enters = depth - queued - reserved >= 1
             if not enters:
+                gap = 1
                 continue
-            kept.append((data, beam, last))
+            kept.append((data, beam | (gap << 3), last))
+            gap = 0
             kept_total += 1
             if stall is not None:
                 if registers < 2 and queued == 0:
