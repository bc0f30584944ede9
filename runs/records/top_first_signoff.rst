=========================================================
Run 81dba92: first whole sign-off of rxbf_top
=========================================================

1. Run and cause
================

The first whole sign-off of the top (``signoff run signoff/rxbf_top.toml``,
workload ``+test=virus``) ran on the ``NUM_BEAMS`` = 7 layout whose north
region had M5 and M6 straps every 4.32 um, the base pitch of the partitions.
It passed 26 checks and failed the three listed below.

* Ir read a static drop of 2.66% on ``VDD`` and 2.47% on ``VSS`` at the SRAMs
  of the compression filter, against the 1.9% of the top.
* Gate-level simulation failed because the RTL assertions of the partition
  fired from random and all-ones start states before reset had acted.
* Levels failed because the RTL of the partition had changed since its
  recorded sign-off.

The north region holds the multiply array of the filter and its three SRAMs,
about two thirds of the power of the top itself in some 80 x 45 um, under
straps no denser than the base grid of the partitions.


2. Fix
======

Commit 81dba92 set the M5 straps of the north region and the channels every
2.16 um, twice the density of the partitions, and kept M6 at 4.32 um
(``top_grid_ir.rst`` follows the grid further). Each unit of the partition
now holds its assertions off until it has seen its synchronous reset,
through a register that feeds only assertions and is removed by synthesis,
and the netlist is the same. The partition was then run again on that RTL
(a2db4fd, ``group_signoff_pass.rst``), so that the levels check of the top
finds a run of the GDS it reads.

The same commit gave the ECO of the top a setup margin of 10 ps. A trial with
both M5 and M6 every 2.16 um had come out of an ECO without margin 1.7 ps
short on ``scan_in[0]`` into ``u_group0``.


3. Report lines
===============

No line of the report of this run was committed. Its figures stand in the
message of 81dba92 and in the Specification as of 3746757, sections 15.1 and
17.


4. Before and after
===================

The table follows the three failed checks through the later runs of the
top, up to its last whole run.

=======================  ===============  ===================  ===================
check                    81dba92          later runs           last whole run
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
whether its ir check counted the partitions at the power of their runs. The
hold-off of 81dba92 did not cover a start of all ones, which a later whole
run found (``top_reset_pin.rst``). The router violations and the overflow of
the global route were not recorded. On a trial layout with denser M8 straps
the ``VDD`` drop later read 1.430% (``top_m8_ir.rst``), and no whole run of
that layout has been made. The drops rest on the SRAM power figures of the
requirements and are estimates.
