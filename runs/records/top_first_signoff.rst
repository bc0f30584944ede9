=========================================================
Run 81dba92: first whole sign-off of rxbf_top
=========================================================

1. Run and cause
================

The top's first whole sign-off (``signoff run signoff/rxbf_top.toml``,
workload ``+test=virus``) ran on the ``NUM_BEAMS`` = 7 layout whose north
region had M5 and M6 straps every 4.32 um, the partitions' base pitch. It
passed 26 checks and failed three:

* ir, with a static drop of 2.66% on ``VDD`` and 2.47% on ``VSS`` at the
  compression filter's SRAMs, against the top's 1.9%;
* gate-level simulation, because the partition's RTL assertions fired from
  random and all-ones start states before reset had acted;
* levels, because the partition's RTL had changed since its recorded
  sign-off.

The north region holds the filter's multiply array and its three SRAMs,
about two thirds of the top's own power in some 80 x 45 um, under straps no
denser than the partitions' base grid.


2. Fix
======

Commit 81dba92 set the M5 straps of the north region and the channels every
2.16 um, twice the partitions' density, and kept M6 at 4.32 um
(``top_grid_ir.rst`` follows the grid further). Each unit of the partition
now holds its assertions off until it has seen its synchronous reset,
through a register that feeds only assertions and is removed by synthesis,
so the netlist is the same. The partition was then run again on that RTL
(a2db4fd, ``group_signoff_pass.rst``) so that the top's levels check finds a
run of the GDS it reads.

The same commit gave the top's ECO a setup margin of 10 ps. A trial with
both M5 and M6 every 2.16 um had come out of an ECO without margin 1.7 ps
short on ``scan_in[0]`` into ``u_group0``.


3. Report lines
===============

No line of this run's report was committed. Its figures stand in the
message of 81dba92 and in ``doc/specification.rst`` sections 15.1 and 17 as
of 3746757.


4. Before and after
===================

The table follows the three failed checks through the later runs of the
top.

=======================  ===============  ===================  ===================
check                    81dba92          later runs           final state
=======================  ===============  ===================  ===================
ir, ``VDD``              2.66%, FAIL      2.30% with M5 at     1.922%, open
                                          2.16 um (fc087b4)    (71b6997)
ir, ``VSS``              2.47%            2.20% (3746757)      1.775% (71b6997)
gate-level simulation    FAIL, random     FAIL, 0 of 22 from   PASS, 22 of 22
                         and all-ones     all-ones (edf6de4)   (71b6997)
                         starts
levels                   FAIL             not run (edf6de4)    PASS (82807ce)
checks passed            26               22 (edf6de4)         25 (71b6997)
=======================  ===============  ===================  ===================


5. Failed or not checked
========================

The slack, electrical and power figures of this run were not recorded, nor
whether its ir check counted the partitions at their own power. The
hold-off of 81dba92 did not cover a start of all ones, which a later whole
run found (``top_reset_pin.rst``). The router's violations and the global
route's overflow were not recorded.
