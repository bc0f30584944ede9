=========================================================
Run 584db30: slew of the nets behind test_mode
=========================================================

1. Run and cause
================

The ``electrical`` check of sign-off found five pins over the 0.32 ns slew
limit at SS in each mode, while the flow counted no slew violation at all. On
the layout of ad4d30b the five pins read up to 0.411 ns. The ECO of the flow
had lowered its slew limit to 200 ps, on the belief that the extraction of
sign-off reads about 1.5 times the slew of the flow on long nets.

Both sessions were then compared on the same routed layout. The net behind
``_22751_/A1`` has nearly the same parasitics in the SPEF of the flow and in
that of sign-off (2,733 and 2,756 ohm, 24.9 and 24.2 fF). Over all 633 input
pins that both timers read above 150 ps, the slew of sign-off is 0.86 to 1.09
times that of the flow (median 0.97). The five pins are the only ones apart.
Each lies on a net that ``test_mode`` drives through an ``INVx1`` over about
80 um. Before this fix ``test_mode`` was held constant by case analysis in
each mode, at 0 in ``func`` and in the flow mode (``impl``) and at 1 in
``shift`` and ``capture``. The timer of the flow reports no slew on a
constant net, and its repair did not see those nets, while the timer of
sign-off still checks them.


2. Fix
======

The flow mode (``impl``, ``constraints/rxbf_top.sdc``) now leaves
``test_mode`` free, as it already left ``scan_en``, so that placement, the
clock tree stage and global routing repair those nets. During the routed ECO
the ``func`` mode lets ``test_mode`` go free as well. The session slew limit
of 200 ps in the ECO is kept as a margin for the nets that it reroutes, and
its comment now gives the measured ratio.


3. Report lines
===============

The lines are from the ``electrical`` check of sign-off before the fix and
from the ECO stage of the flow after it.

::

  slew/func/SS (fail): 5 pins over; worst _22751_/A1 0.4113 ns (at most 0.32), _37505_/A2 0.4107 ns (at most 0.32)
  9_eco: test_mode free in func: 286 slew, capacitance or fanout violations
  9_eco: test_mode free in func, after the ECO: 0 slew, capacitance or fanout violations


4. Before and after
===================

The table gives the ``slack`` and ``electrical`` checks of sign-off on the
routed top.

========================  ================  ==============  =============================
layout                    setup at SS       hold at FF      slew over 0.32 ns at SS
========================  ================  ==============  =============================
ad4d30b                   +29.4 ps          +9.9 ps         5 pins, worst 0.411 ns
584db30                   +24.6 ps          +8.5 ps         none
========================  ================  ==============  =============================


5. Failed or not checked
========================

The partition holds ``test_mode`` at 0 in its flow mode. Its sign-off passes
the ``electrical`` check, and its flow was left as it is. The 286 violations
counted at the start of the ECO are against its session limit of 200 ps, not
the 320 ps of sign-off. This layout was judged by the ``slack`` and
``electrical`` checks of sign-off only, and its drop was not read. The slack
at SS and FF of paths through an SRAM rests on the typical SRAM timing of the
kit and is an estimate.
