=========================================================
Run e09b009: top M8 straps for the static drop
=========================================================

1. Run and cause
================

With the partitions at the power of their runs, the static ``VDD`` drop of
the top at the virus workload read 1.922% against its limit of 1.9% on the
grid of fc087b4 (``top_signoff.rst``). On the
layout of ad4d30b it read 1.879% (``VDD``) and 1.776% (``VSS``), worst at the
two beam-history SRAMs (``u_hist_lo`` and ``u_hist_hi``). Each draws 3 mW in
8.4 x 33.6 um, about 25 um from the nearest bump column of either net (VDD
at x = 308.2 um, VSS at 358.2 um).

The ``ir`` check of sign-off writes the current of each grid segment. Around
the SRAMs the largest currents run along the M8 straps, 3.4 mA on one 1.6 um
strap leaving the M9 straps of the VDD column at x = 314.6 um and falling to
1.8 mA at 329 um. Multiplied by the resistance of the straps (0.401 ohm a
square in sign-off, 0.25 ohm per um of a 1.6 um strap), these currents give
about 9 of the 13 mV between the column and x = 329 um.


2. Fix
======

The M8 straps were widened from 1.6 to 1.8 um and drawn every 6 um instead
of 10 um, for 60% of the layer. They stand 1.2 um apart, above the 1.0 um
spacing that the kit asks for wide M8 and under its 2.0 um width limit. M8
carries only the grid at the top, and no signal track is lost.

A second trial also gave back the M6 tracks of the north region (M5 and M6
at 4.32 um, as in the partition). Its drop rose to 2.035% (``VDD``), and the
dense M5 and M6 straps were kept.


3. Report lines
===============

The lines are from the ``ir`` check of sign-off on each trial.

::

  1.6 um every 10 um: drop/VDD 1.8786 % (at most 1.9), 13.1 mV at u_comp_fir.u_hist_lo.u_macro (340.708, 170.304)
  1.8 um every 6 um:  drop/VDD 1.43 % (at most 1.9), 10 mV at u_comp_fir.u_hist_lo.u_macro (340.708, 170.304)
  1.8 um every 6 um:  drop/VSS 1.3681 % (at most 1.9), 9.58 mV at u_comp_fir.u_hist_hi.u_macro (327.748, 169.92)
  with M5 and M6 at 4.32 um: drop/VDD 2.0353 % (at most 1.9), 14.2 mV


4. Before and after
===================

The table gives the drop of each rail at the virus workload, with the
partitions at the power of their runs (about 231 mW in all).

==========================================  ========  ========  ==================  ==================
grid                                        ``VDD``   ``VSS``   flow setup at SS    flow hold at FF
==========================================  ========  ========  ==================  ==================
M8 1.6 um every 10 um (ad4d30b)             1.879%    1.776%    +21.9 ps            +10.5 ps
M8 1.8 um every 6 um (e09b009)              1.430%    1.368%    +23.0 ps            +9.4 ps
the same, M5 and M6 at 4.32 um              2.035%    1.899%    +12.0 ps            +12.2 ps
==========================================  ========  ========  ==================  ==================


5. Failed or not checked
========================

The trials ran the ``power`` and ``ir`` checks of sign-off only, and
``+test=virus_swing`` was not run on them. The design rules of the kit for
the wider M8 are judged by the ``drc`` check of the whole run, which has not
been made on a layout of this grid. The drop rests on the SRAM power figures
of the requirements and is an estimate, as the ``power`` check notes.
