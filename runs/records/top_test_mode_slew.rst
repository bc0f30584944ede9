=========================================================
Run 584db30: slew of the nets behind test_mode
=========================================================

1. Run and cause
================

Sign-off's ``electrical`` check found five pins over the 0.32 ns slew limit
at SS in every mode, while the flow counted no slew violation at all. On the
layout of ad4d30b the five pins read up to 0.411 ns. The flow's ECO had
lowered its own slew limit to 200 ps, on the belief that sign-off's
extraction reads about 1.5 times the flow's slew on long nets.

Both sessions were then compared on the same routed layout. The net behind
``_22751_/A1`` has nearly the same parasitics in the flow's SPEF and in
sign-off's (2,733 and 2,756 ohm, 24.9 and 24.2 fF). Over all 633 input pins
that both timers read above 150 ps, sign-off's slew is 0.86 to 1.09 times the
flow's (median 0.97). The five pins are the only ones apart. Each lies on a
net that ``test_mode`` drives through an ``INVx1`` over about 80 um, and
``test_mode`` is held constant by case analysis in every mode (0 in ``func``
and in the flow's own mode, 1 in ``shift`` and ``capture``). The flow's
timer reports no slew on a constant net, so its repair never saw them.
Sign-off's timer still checks them.


2. Fix
======

The flow's mode (``impl``) now leaves ``test_mode`` free, as it already left
``scan_en``, so that placement, the clock tree stage and global routing
repair those nets. During the routed ECO the ``func`` mode lets
``test_mode`` go free as well. The ECO's 200 ps session limit is kept as a
margin for the nets that it reroutes, and its comment now gives the measured
ratio.


3. Report lines
===============

The lines are from sign-off's ``electrical`` check before the fix and from
the flow's ECO stage after it.

::

  slew/func/SS (fail): 5 pins over; worst _22751_/A1 0.4113 ns (at most 0.32), _37505_/A2 0.4107 ns (at most 0.32)
  9_eco: test_mode free in func: 286 slew, capacitance or fanout violations
  9_eco: test_mode free in func, after the ECO: 0 slew, capacitance or fanout violations


4. Before and after
===================

The table gives sign-off's ``slack`` and ``electrical`` checks on the routed
top.

========================  ================  ==============  =============================
layout                    setup at SS       hold at FF      slew over 0.32 ns at SS
========================  ================  ==============  =============================
ad4d30b                   +29.4 ps          +9.9 ps         5 pins, worst 0.411 ns
584db30                   +24.6 ps          +8.5 ps         none
========================  ================  ==============  =============================


5. Not covered
==============

The partition holds ``test_mode`` constant in its flow mode too. Its
sign-off passes the ``electrical`` check, so its flow was left as it is.
The 286 violations counted at the ECO's start are against its own 200 ps
limit, not sign-off's 320 ps.
