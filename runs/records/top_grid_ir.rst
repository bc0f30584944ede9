=========================================================
Run fc087b4: top grid for IR, M5 and M6 at 2.16 um
=========================================================

1. Run and cause
================

The first whole sign-off of the top read a static drop of 2.66% (``VDD``)
at the compression filter corner of the north region, against the 1.9% of
the top, with M5 and M6 straps every 4.32 um (``top_first_signoff.rst``). The
power of the north region is that of the multiply array of the filter and its
three SRAMs, and the thin M1 and M2 rails there reach a via stack only every
4.32 um.

Denser grids were then tried on the routed layout. Both layers every 2.16 um
first cost the ``scan_in[0]`` path its setup (-1.7 ps after an ECO without
margin), and 81dba92 kept M6 at 4.32 um and set M5 alone every 2.16 um.
The power and ir checks of sign-off then read 2.30% (``VDD``) and 2.20%
(``VSS``). A separate mesh over each SRAM, M5 and M6 at 1.08 um, read 2.50%
at the beam-history register files, worse than M5 alone, and was dropped.


2. Fix
======

Commit fc087b4 set both M5 and M6 every 2.16 um over the north region and
the channels. The denser straps halve the run of the rails between via
stacks and double the crossings over the M4 supply bars of the SRAMs.

The cost fell on the path from ``scan_in[0]`` on the east edge to
``u_group0``, about 550 um west, whose horizontal tracks the M6 straps take.
The ECO of the flow, which aims for 10 ps of setup margin, left it 1.4 ps
short in ``func`` and 2.1 ps in ``capture`` at SS. The extraction of
sign-off read it 8.2 ps short, and flat timing of the whole design 8.1 ps.
The misses in ``func`` and ``capture`` stood in ``signoff/pending`` until the
scan ports moved above the partitions (``top_scan_ports.rst``). The rest of
the layout met timing in the flow, with hold +31.5 ps at SS and +6.7 ps at FF
and no router violation (figures written in 3746757).

The run that read 1.85% (``VDD``) and 1.71% (``VSS``) on this grid, as
committed in fc087b4, counted the partitions without their power (36.18 mW
in all against about 231 mW) and is not a measure of the grid. With each
partition at the 48.77 mW of its run the drop reads 1.922% on ``VDD``, still
over the limit, and 1.775% on ``VSS``.


3. Report lines
===============

The lines below are from ``runs/ir/rxbf_top_virus_VDD.txt``,
``runs/ir/rxbf_top_virus_VSS.txt``, the later run appended to
``runs/rxbf_top_signoff.txt`` and ``runs/flat/flat_timing_slow_summary.txt``.

::

  worst 13.452 mV (1.922% of the supply) at FILLER_637_6165 (334.04, 173.07) um; limit 1.90%
  worst 12.423 mV (1.775% of the supply) at u_comp_fir.u_hist_hi.u_macro (327.75, 169.92) um; limit 1.90%
  ir: 1 items; drop/VDD (fail): 1.9217 % (at most 1.9), 13.5 mV at clkbuf_leaf_97_clk_core (333.936, 173.07)
  into u_group0, setup                                             -8.1


4. Before and after
===================

The table gives the grid of the north region in the order tried, with the
drop under ``+test=virus`` and the setup of the ``scan_in[0]`` path. The drops
rest on the SRAM power figures of the requirements and are estimates.

==========================================  ========  ========  ==========================  ========
north region grid                           ``VDD``   ``VSS``   ``scan_in[0]`` setup        run
==========================================  ========  ========  ==========================  ========
M5 and M6 at 4.32 um                        2.66%     2.47%     not recorded                81dba92
M5 and M6 at 2.16 um, ECO without margin    not run   not run   -1.7 ps (flow)              81dba92
M5 at 2.16 um, M6 at 4.32 um                2.30%     2.20%     +45.9 ps or more (flat,     fc087b4,
                                                                paths into ``u_group0``)    a2db4fd
the same, with a mesh over each SRAM        2.50%     not       not recorded                fc087b4
                                                      recorded
M5 and M6 at 2.16 um, no partition power    1.85%     1.71%     -1.4 ps ``func``, -2.1 ps   fc087b4
                                                                ``capture`` (flow)
M5 and M6 at 2.16 um, whole run             1.922%    1.775%    -8.2 ps (sign-off),         71b6997,
                                                                -8.1 ps (flat)              432c672
the same, ``+test=virus_swing``             1.979%    1.815%    not run                     3746757
==========================================  ========  ========  ==========================  ========

The mesh over each SRAM had M5 and M6 straps every 1.08 um. The ``VSS``
figure of the M5 row and the flat figure of the path on the 2.16 um grid were
written in 3746757 and 432c672. Under ``+test=virus_swing`` the whole design
draws 233.31 mW, of which 220.09 mW in the macros (the four partitions at the
power of their virus runs and the three SRAMs).


5. Failed or not checked
========================

On this grid the ``VDD`` drop stayed over the 1.9% of the top under both
workloads. Wider and denser M8 straps later brought it to 1.430% on a trial
layout (``top_m8_ir.rst``), and the row left ``signoff/pending``. Moving the
multiply array and its SRAMs under a bump column was not tried. Whether the
runs before fc087b4 counted the partitions at the power of their runs was not
recorded. None of the reports of the trial grids was committed, and their
figures stand only in commit messages, the comments of ``flow/pdn_top.tcl``
and the Specification, section 15.1. The ``+test=virus_swing`` run went
through the power and ir checks only.
