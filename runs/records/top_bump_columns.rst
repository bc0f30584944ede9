=========================================================
Run 4135328: top die widened to 12 bump columns
=========================================================

1. Run and cause
================

At ``NUM_BEAMS`` = 7 the narrower partitions made the die of the top
564.624 um wide. The bump array at 50 um pitch then held 11 columns, 6 of ``VDD`` and
5 of ``VSS`` (24 and 20 bumps). The early IR estimate on the first
placement (``make ir_early``, bump source points, each partition drawing
55 mW through its pins and the logic of the top 35 mW) read 2.269% on
``VSS`` against the 1.9% of the top. At ``NUM_BEAMS`` = 8 the wider partitions had given
a die of 566.352 um with 12 columns, and the same estimate had read 1.261%
and 1.279%.

The routed top of the 11-column die met timing in the flow, with setup
+21.1 ps at SS and hold +11.0 ps at FF, and a ``clk_core`` skew across the
hierarchy of 66.6 ps at SS. Those figures were written into the
Specification in ae871ac, which follows 4135328 in the history but describes
the earlier die.


2. Fix
======

``flow/floorplan_top.tcl`` now widens the west and east margins alike until
an even number of bump columns fits, so that ``VDD`` and ``VSS`` get as many
columns and each partition has bumps of both nets within 50 um. The die
became 566.352 um wide with 12 columns (24 ``VDD`` and 24 ``VSS`` bumps),
and the source points of the ir check of sign-off
(``signoff/rxbf_top_sources.toml``, written by ``scripts/bump_sources.py``)
were made again for the new array. The early estimate then read 1.24% on
``VDD`` and 1.17% on ``VSS``.


3. Report lines
===============

No line of the early IR reports or of the logs of the routed top was
committed. The figures stand in the message of 4135328 and in the
Specification as of 3746757, sections 14.2 and 15.


4. Before and after
===================

The table gives the early estimate and the flow figures of the routed top
for each bump array. The last column is the 12-column die after the M5
straps of the north region went to 2.16 um (``top_first_signoff.rst``).

===========================  ============  ============  ============  ============
figure                       NB 8,         NB 7,         NB 7,         NB 7,
                             12 columns    11 columns    12 columns    12, M5 dense
===========================  ============  ============  ============  ============
die width                    566.352 um    564.624 um    566.352 um    566.352 um
bumps, VDD and VSS           24 and 24     24 and 20     24 and 24     24 and 24
early drop, VDD              1.261%        1.051%        1.238%        1.201%
early drop, VSS              1.279%        2.269%        1.173%        1.087%
flow setup, SS               not recorded  +21.1 ps      +27.0 ps      not recorded
flow hold, FF                not recorded  +11.0 ps      +10.6 ps      not recorded
skew across hierarchy, SS    40.1 ps       66.6 ps       57.8 ps       not recorded
skew across hierarchy, FF    38.3 ps       37.9 ps       40.8 ps       not recorded
run                          ae871ac       ae871ac,      4135328,      3746757
                                           3746757       3746757
===========================  ============  ============  ============  ============


5. Failed or not checked
========================

The early estimate rests on estimated powers and is not a sign-off figure.
It did not foresee the drop that sign-off read at the compression filter
corner of the north region (2.66% on ``VDD`` in the first whole run,
``top_first_signoff.rst``), and it was not run on the final grid. Its
reports (``build/make_ir_top.log``, ``build/make_ir_top2.log`` and
``build/rxbf_top/reports/ir.txt``) were not kept in the repository. No
sign-off run of the routed top of 4135328 was recorded.
