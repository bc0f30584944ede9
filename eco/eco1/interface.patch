--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -75,7 +75,8 @@
    * - ``beam_index[3:0]``
      - out
      - clk_core
-     - Beam number, 0 to ``NB-1``.
+     - Beam number, 0 to ``NB-1``, on bits 2 to 0, and the gap flag on bit 3
+       (section 6.3).
    * - ``beam_last``
      - out
      - clk_core
@@ -412,6 +413,28 @@
 therefore holds the output register, the staging register and 32 queued
 samples.
 
+Drops are shown at the port by the gap flag on ``beam_index[3]``, added by
+ECO 1. The fields of ``beam_index`` are listed below.
+
+======  =====  ==============================================================
+bits    field  meaning
+======  =====  ==============================================================
+2:0     beam   Beam number, 0 to ``NB-1``.
+3       gap    High when at least one computed sample was dropped after the
+               previous sample that entered the queue or, if none has entered
+               since the last core reset ended, since that reset. Low
+               otherwise.
+======  =====  ==============================================================
+
+A line dropped whole counts as dropped samples. The flag is set by a drop
+and cleared by the next sample that enters the queue, which takes its value
+along. After a run of drops only that sample carries the flag, which is held
+at the port with it while ``beam_ready`` is low. A core reset clears the
+flag, so the first sample after the reset carries 0 unless a sample was
+dropped after the reset.
+
+In release 1.0 ``beam_index[3]`` is always low, because ``NB`` is at most 8.
+
 
 7. Resets
 =========
