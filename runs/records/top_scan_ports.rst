=========================================================
Run ad4d30b: top scan ports above the partitions
=========================================================

1. Run and cause
================

The whole sign-off of the top in 71b6997 missed setup by 8.2 ps on the path
from ``scan_in[0]`` into ``u_group0`` in the ``func`` and ``capture`` modes at
SS. The scan ports of the partition chains (0 to 31) stood on the east edge,
while the scan pins of each partition lie on its north side. The wire from
``scan_in[0]`` to ``u_group0`` ran about 550 um west through the north
region, where the dense M6 straps of the grid take its horizontal tracks.

The rebuilt layout of 1067e30, with the ports still on the east edge, shows
the same path at each stage. After the clock tree its repair was left at
-188.6 ps, and the eight worst endpoints were all scan inputs of
``u_group0`` and ``u_group1``.


2. Fix
======

The floorplan places the chain ports of each partition (8g to 8g + 7 for
``u_group<g>``) on the north edge straight above the scan pins of that
partition, and each scan wire crosses only the 54 um of the north region.
Ports that would stand over an SRAM or among the beam ports move to the
nearest free stretch of the edge. Scan enable, test mode and the chains of
the top (32 to 39) stay on the east edge. The pin map is in the Interface
Specification, section 8, and in the Integration Notes, section 2.1.


3. Report lines
===============

The lines are from the stage reports of the flow on the two layouts and
from the ``slack`` and ``electrical`` checks of sign-off on the new one.

::

  7_cts (east-edge ports):  after repair and legalization: setup WNS -188.6 ps (TNS -2604.4) at SS
  7_cts (north-edge ports): after repair and legalization: setup WNS 6.9 ps (TNS 0.0) at SS
  10_final (north-edge ports): final, extracted: slow setup 21.9 hold 30.7; fast setup 154.9 hold 10.5
  sign-off: setup_slack_ns=0.029392 hold_slack_ns=0.009948


4. Before and after
===================

The table gives setup at SS and hold at FF of the routed top, by the
extraction of the flow and by sign-off.

========================  ================  ================  =================  ================
layout                    flow setup, ps    flow hold, ps     sign-off setup     sign-off hold
========================  ================  ================  =================  ================
ports on the east edge    -1.4              +6.7              -8.2 ps (71b6997)  +5.8 ps
ports above partitions    +21.9             +10.5             +29.4 ps           +9.9 ps
========================  ================  ================  =================  ================


5. Failed or not checked
========================

This run left the slew of five pins on the ``test_mode`` nets over the limit
(``top_test_mode_slew.rst``). Its grid was that of fc087b4, and its drop was
read in a separate run (``top_m8_ir.rst``). It was judged by the ``slack``
and ``electrical`` checks of sign-off only. The slack at SS and FF of paths
through an SRAM rests on the typical SRAM timing of the kit and is an
estimate.
