=========================================================
Compact top: the row ends of the bump array
=========================================================

1. Run and cause
================

The compact top (505.872 x 170.640 um) holds 10 bump columns at 50 um pitch,
centred on the die, and 4 rows at y = 10.32 + 50k um. VDD and VSS alternate,
so the west end has no VSS column and the east end no VDD column nearer than
the second. The west edge of ``u_group0`` lies 73.6 um from the nearest VSS
column (x = 77.936 um) and the east edge of ``u_group3`` 73.6 um from the
nearest VDD column (x = 427.936 um), against 53.0 um at release 1.0. Over the
partitions the top's only horizontal straps are on M8.

The first floorplan's grid was analysed before placement was tuned, with
each partition drawing the plan's 55 mW through its supply pins and the top's
logic 35 mW (the early estimate, ``flow/ir.tcl`` on ``6_placed``). Its worst
points were at the row ends, ``VDD`` at the east end and ``VSS`` at the west
end:

::

  VDD: 720 source points, worst static drop 12.52 mV (1.789% of 0.70 V), mean 2.54 mV over 31538 pins
  VSS: 720 source points, worst static drop 12.19 mV (1.741% of 0.70 V), mean 2.70 mV over 31538 pins
  worst VDD: u_group3 (443.4, 60.9) um, then the row ends at x = 502.7 to 504.7 um, y = 42.9 um
  worst VSS: u_group0 (62.4, 60.5) um, then the row ends at x = 1.1 to 3.2 um, y = 49.7 um


2. Fix
======

An eleventh column needs a 516 um die, over the area goal of 87,000 um2, and
an offset of the array brings one end closer to its missing rail only by
moving the other end away. The ends were designed with the lateral path
instead. M8 straps are drawn at the kit's width limit, 2.0 um every 6 um with
1.0 um spacing (``top_m8_width`` in ``flow/variant.tcl``), a third of the
layer for each rail against 30% at release 1.0. The early estimate on the
same placement fell by about 7%.


3. Sign-off
===========

The whole run of the compact top (``runs/rxbf_top_compact_signoff.txt``)
read a worst drop of 1.360% on ``VDD`` and 1.423% on ``VSS`` under
``+test=virus``, at the beam-history SRAMs of the compression filter in the
north region, as at release 1.0. The row ends read about 0.8% on the rail
that has no column there. The table lists the worst point of each region of
the run's voltage files (``runs/ir/rxbf_top_compact_virus_VDD.txt`` and
``_VSS.txt`` hold the maps).

=====================================  ==============  ==============
region                                 ``VDD``         ``VSS``
=====================================  ==============  ==============
west end (x < 60 um)                   0.489%          0.800%
east end (x > 445 um)                  0.796%          0.297%
partitions, worst instance point       0.831%          0.824%
                                       (``u_group3``)  (``u_group0``)
north region, worst                    1.360%          1.423%
=====================================  ==============  ==============

Under ``+test=virus_swing`` (power and ir only, 233.43 mW) the worst drop
was 1.394% on ``VDD`` and 1.465% on ``VSS``, at the same SRAMs, and the row
ends read 0.798% (``VDD``, east) and 0.800% (``VSS``, west).


4. Before and after
===================

=============================  ==============  ==============  ==============
figure                         early, M8 1.8   early, M8 2.0   sign-off, M8 2.0
=============================  ==============  ==============  ==============
``VDD``, worst                 1.789%          1.671%          1.360%
``VSS``, worst                 1.741%          1.623%          1.423%
worst point                    row ends        row ends        north region
=============================  ==============  ==============  ==============


5. Failed or not checked
========================

The early estimate rests on the plan's powers and models each partition as a
load on its supply pins. It read the ends about twice as high as sign-off,
which takes each partition at the power of its own run (48.6 mW). The M8
width was not tried at sign-off at 1.8 um, so the share of the gain at
sign-off is not measured. The early-estimate trials ran on the working tree
ahead of 6e11f64 and were not committed.
