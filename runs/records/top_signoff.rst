=========================================================
Run 71b6997: whole sign-off of rxbf_top
=========================================================

1. Run and cause
================

The whole sign-off of the top ran on the final RTL and the layout of the
time (``signoff run signoff/rxbf_top.toml -j 7 --record``, workload
``+test=virus``) and was committed in 71b6997 with its excerpt in
``runs/rxbf_top_signoff.txt``. The verdict is FAIL. It passed 25 checks,
gate-level simulation (22 of 22), drc and lvs among them, and left the two
checks below open on rows of ``signoff/pending``.

* Slack passed 70 of 72 items, with ``scan_in[0]`` into ``u_group0`` 8.2 ps
  short at SS in ``func`` and ``capture`` (one of 11,072 endpoints).
* Electrical passed 16 of 19 items, with 5 pins over the 0.32 ns slew limit
  at SS, the worst at 0.3407 ns.

The levels and ir checks failed for another reason. The whole run of the
partition was being redone on the final RTL at the same time, and its report
was absent when this run started. The levels check found no run of the
partition on the GDS, and the ir check counted the partitions at their
Liberty power, which is none. It read 1.85% on ``VDD``, and the pending ir
row had nothing under it. The ``power_mw`` row of the top in
``runs/signoff.csv`` (36.2 mW) comes from this run and leaves the partitions
out.


2. Fix
======

Once the run of the partition had ended (``group_signoff_pass.rst``), the
power and ir checks were run again with each partition at the power of its
run. They read 1.922% on ``VDD`` and 1.775% on ``VSS`` (``runs/ir/``,
71b6997). A run of the levels, power and ir checks was then appended to the
excerpt in 82807ce. Levels passes, power passes with the whole design at
231.3 mW, and ir stays open on ``VDD`` at 1.9217% on its pending row.

No fix was made in this run. The open items were closed later on trial
layouts, each with a record. The ``scan_in[0]`` path met setup once the scan
ports stood above the partitions (``top_scan_ports.rst``). The slew of the 5
pins was repaired once the flow left ``test_mode`` free
(``top_test_mode_slew.rst``), which also showed that sign-off reads about
the slew of the flow on these nets and not 1.5 times it. The drop fell to
1.430% with denser M8 straps (``top_m8_ir.rst``).


3. Report lines
===============

The lines below are from ``runs/rxbf_top_signoff.txt``.

::

  verdict: FAIL
    slack: 2 items; setup/func/SS (fail): -0.008196 ns (at least 0), scan_in[0] to u_group0/scan_in[0]; 1 of 11072 endpoints miss, by 0.008196 ns in all
    electrical: 3 items; slew/func/SS (fail): 5 pins over; worst _22751_/A1 0.3407 ns (at most 0.32), _37505_/A2 0.3397 ns (at most 0.32)
    levels: 1 items; rxbf_group (fail): no run of its own has judged this GDS; see 'signoff help levels'
    worst hold slack, ns                                    0.005763
    placed cells (no fill, decap or tap)                    24210
    router violations                                       0
  PASS  levels       1 of 1 items passed, 0 s


4. Before and after
===================

The table gives the whole run and the two runs of the power and ir checks
that followed it on the same layout.

====================  ======================  ==================  ==================
figure                71b6997, whole run      71b6997, power      82807ce, levels,
                                              and ir              power and ir
====================  ======================  ==================  ==================
verdict               FAIL                    not recorded        PARTIAL
setup, SS             -8.2 ps, TNS -8.2 ps    not run             not run
hold, FF              +5.8 ps                 not run             not run
slew                  5 pins, 0.3407 ns       not run             not run
levels                FAIL, partition's run   not run             PASS
                      absent
power                 36.2 mW, partitions     not recorded        231.3 mW
                      left out
ir, ``VDD``           1.85%, pending row      1.922%              1.9217%, open
                      unused
ir, ``VSS``           not recorded            1.775%              not recorded
placed cells          24,210                  not run             not run
cell area             3,817.1 um2             not run             not run
router violations     0                       not run             not run
====================  ======================  ==================  ==================


5. Failed or not checked
========================

The top is not signed off. The next whole run has to record again, because
the recorded ``power_mw`` leaves the partitions out. ``+test=virus_swing``
went through the power and ir checks only (``top_grid_ir.rst``). The SRAMs
have no layout in the kit, and the GDS holds them as empty cells, which drc
and lvs take as their LEF pins. The crossings beyond the two reset
synchronizers are listed with a reason in ``signoff/rxbf_top.toml`` and not
checked by sign-off. The antenna check reports no items. The overflow of the
global route was not recorded. The power and the drops rest on the SRAM
power figures of the requirements and are estimates, and slack at SS and FF
of paths through an SRAM rests on the typical SRAM timing of the kit.
