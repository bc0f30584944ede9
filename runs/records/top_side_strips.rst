=========================================================
Run b4fe768: no cells in the side strips of the top
=========================================================

1. Run and cause
================

The whole sign-off of the top at a45c2f5 (``make signoff`` on a clean
checkout, with the denser M8 straps of e09b009) found five pins over the
0.32 ns slew limit in every mode. The worst, ``_36326_/A``, read 0.417 ns at
SS and still 0.381 ns at FF. The flow's own timer read the same pins at
322.8 ps, just over the limit, and its routed ECO, which works to 200 ps,
had left 20 pins unrepaired.

Three of the pins lie on ``net8033``, a buffer of ``u_cmd_cdc`` at
(1.3, 138.5) um driving logic at (2.1, 115.0) to (2.1, 119.9) um. That logic
sat in the 3 um strip of rows between the west die edge and ``u_group0``,
20 um below the command region that holds its registers. The router reached
it round the partition's corner: down M7 to the south strip at y = 3.9 um
and back up M5, about 250 um of wire (59 fF, 4.5 kohm) for a 20 um hop. The
parasitics of the net agree between the flow and sign-off (4,462 and 4,478
ohm, 58.6 and 59.4 fF). On such a resistive net the far pins' slew read
1.29 times the flow's value at sign-off, against 0.86 to 1.09 on the pins
of ``top_test_mode_slew.rst``.


2. Fix
======

The floorplan puts soft placement blockages over the strips beside the
outer partitions, from the south strip up to the north region, on both
sides. They are soft so that the fixed end caps and taps in those rows stay
legal. The placer then kept the logic of ``u_cmd_cdc`` by its registers.
Three small cells still stand in the west strip near its top (at y = 118.3
and 136.9 um), without long nets.


3. Report lines
===============

The lines are from sign-off's ``electrical`` check at a45c2f5 and from the
flow's ECO and sign-off's ``slack`` and ``electrical`` checks after the fix.

::

  slew/func/SS (fail): 5 pins over; worst _36326_/A 0.417 ns (at most 0.32), _28070_/B 0.4167 ns (at most 0.32)
  10_final_func_limits.txt: _36326_/A  320.00  322.80  -2.80 (VIOLATED)
  9_eco (b4fe768): test_mode free in func, after the ECO: 0 slew, capacitance or fanout violations
  PASS  electrical   19 of 19 items passed
  PASS  slack        72 of 72 items passed
  figures: period_ns=0.941 setup_slack_ns=0.019617 hold_slack_ns=0.010307


4. Before and after
===================

The table gives sign-off's checks on the routed top, with the M8 straps of
e09b009 in both layouts.

==================  ===============  =============  ===================================
layout              setup at SS      hold at FF     slew over 0.32 ns
==================  ===============  =============  ===================================
a45c2f5             met (72 of 72)   met            5 pins at SS, worst 0.417 ns
b4fe768 (trial)     +19.6 ps         +10.3 ps       none
==================  ===============  =============  ===================================


5. Not covered
==============

The run at a45c2f5 was stopped once the slew fault was known, before its
``drc`` check and its ``virus_swing`` run. Its ``ir`` check passed with the
denser M8 straps. The trial after the fix ran sign-off's ``slack`` and
``electrical`` checks only. The flow's timer can still read a long
resistive net about 1.3 times optimistic, and the ECO's 200 ps limit is the
only margin against that.
