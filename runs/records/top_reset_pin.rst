=========================================================
Run edf6de4: top sign-off stopped, reset pin hold-off
=========================================================

1. Run and cause
================

A later whole run of the top ran on the layout with M5 and M6 every 2.16 um
in the north region, with the RTL of 81dba92, and was stopped before its drc
and levels checks. It passed 22 checks, bench (15 of 15), crossings (10 of
10), clocks (24 of 24) and sdc (30 of 30) among them. The four checks listed
below did not pass.

* Gate-level simulation passed 0 of 22 items, from the all-ones start state,
  at the prefetch assertion of ``hist_fetch``.
* Slack passed 70 of 72 items, with ``scan_in[0]`` into ``u_group0`` 8.2 ps
  short at SS in ``func`` and ``capture``.
* Electrical found 5 pins of long nets in the north region at a slew up to
  0.341 ns against 0.32 ns at SS.
* Ir read 1.92% on ``VDD`` against 1.9% and 1.77% on ``VSS``, the whole
  block drawing about 231 mW.

The hold-off of 81dba92 judges the assertions of a partition only once a
register set by its first synchronous reset reads 1. From a start of all
ones that register is already 1, and in the cycle where the reset pipeline,
still holding ones, looks released, ``hist_fetch`` judged its prefetch on
meaningless values.


2. Fix
======

Commit edf6de4 also holds the assertions off while the reset pin of the
partition (``rst_core_n``, ahead of its two pin registers) is low, which
closes that cycle. The assertions are otherwise unchanged, and the netlist of
the partition is the same. The electrical and ir misses had no fix then and
entered ``signoff/pending`` as open items in edf6de4. The slack row, there
since fc087b4 with the 1.4 ps of the flow, took the 8.2 ps of sign-off in
3746757. All three rows left ``signoff/pending`` after later trial layouts
(``top_scan_ports.rst``, ``top_test_mode_slew.rst`` and ``top_m8_ir.rst``).


3. Report lines
===============

No line of the report of this run was committed. Its misses entered
``signoff/pending`` in edf6de4 as below, and its other figures were written
into the Specification, section 17, in 3746757. The belief in the first row,
that the extraction of sign-off reads the slew at about 1.5 times that of the
flow, was later found wrong (``top_test_mode_slew.rst``).

::

  rxbf_top:electrical:slew/func/SS     5 pins up to 0.341 ns against 0.32 at SS, on long nets in the north region whose slew sign-off's extraction reads about 1.5 times the flow's; the ECO's 200 ps session limit did not reach them; open, not a tool fault
  rxbf_top:ir:drop/VDD    1.92% against the top's 1.9% at the virus power, at the compression filter's corner of the north region (13.5 mV at 333.9, 173.1 um); M5 and M6 there already stand every 2.16 um; open, not a tool fault


4. Before and after
===================

The table sets this run against the whole run of the top on the final RTL
(``top_signoff.rst``).

=======================  ======================  ======================
check                    edf6de4                 71b6997
=======================  ======================  ======================
gate-level simulation    0 of 22                 22 of 22, PASS
drc                      not run                 3 of 3, PASS
levels                   not run                 FAIL, see 82807ce
slack                    70 of 72, -8.2 ps       70 of 72, -8.2 ps
electrical               5 pins, 0.341 ns        16 of 19, 0.3407 ns
ir, ``VDD``              1.92%                   1.92% (82807ce)
checks passed            22                      25
=======================  ======================  ======================


5. Failed or not checked
========================

The report of the run was not kept, and its hold slack, router violations
and cell area are not recorded. Its ``VSS`` drop was written as 1.77% without
more digits, and the later power and ir run kept in ``runs/ir/`` reads
1.775%. The drops rest on the SRAM power figures of the requirements and are
estimates.
