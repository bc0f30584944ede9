=========================================================
Run 6735b1d: rxbf_group signed off (SIGNOFF PASS)
=========================================================

1. Run and cause
================

The first whole run of the partition at ``NUM_BEAMS`` = 7, described in the
Specification as of ae871ac, passed each check of the design and the layout.
It failed only the record check, because ``runs/signoff.csv`` still had no
row for ``rxbf_group``. Its timing and size were those of the passing run
below.


2. Fix
======

The partition was run again with ``--record`` (``signoff run
signoff/rxbf_group.toml --record``, workload ``+test=virus``, instance
``u_group0`` of the testbench of the top). The run wrote the rows of the
partition in ``runs/signoff.csv`` and ended SIGNOFF PASS, committed in
6735b1d. The worst setup path is ``afe_strobe`` into its pin register (+9.2
ps at SS), and the worst hold path is ``tbl_data[31]`` into its pin register
(+6.0 ps at FF).

The RTL of the partition changed twice afterwards, in its assertions only,
and the netlist stayed the same. Commit 81dba92 held them off until the
synchronous reset of each unit, and edf6de4 also while the reset pin is low.
The levels check of the top reads the run of the partition on the GDS that
the top uses, and the whole run was therefore repeated on each RTL, in
a2db4fd and in 71b6997. Both ended SIGNOFF PASS with the same figures, and
``runs/rxbf_group_signoff.txt`` is now the excerpt of the run on the final
RTL.

The second workload, ``+test=virus_swing``, was run through the power and
ir checks alone (``-D workload=virus_swing``). Its figures were first
committed in 3746757.


3. Report lines
===============

The lines below are from ``runs/rxbf_group_signoff.txt`` and
``runs/ir/rxbf_group_virus_VDD.txt``.

::

  verdict: PASS
    worst setup slack, ns                                   0.009249
    worst hold slack, ns                                    0.006009
    power, mW                                               48.76987732914946
    static IR drop, % of the supply                         0.1875714285714298
    placed cells (no fill, decap or tap)                    22576
    router violations                                       0
  worst 1.313 mV (0.188% of the supply) at u_hmem.g_sram\[2\].u_sram (121.11, 23.33) um; limit 0.50%


4. Before and after
===================

The table gives the runs of the partition at ``NUM_BEAMS`` = 7 in commit
order. The figures of ae871ac are those written in the Specification at that
commit.

===================  ==============  ==============  ==============  ==============
figure               ae871ac         6735b1d         71b6997         3746757, swing
===================  ==============  ==============  ==============  ==============
checks run           all             all             all             power, ir
verdict              FAIL, record    PASS            PASS            both passed
setup, SS            +9.2 ps         +9.2 ps         +9.2 ps         not run
hold, FF             +6.0 ps         +6.0 ps         +6.0 ps         not run
power                48.8 mW         48.77 mW        48.77 mW        46.60 mW
static drop, worst   0.188%          0.188%          0.188%          0.188%
static drop, VSS     not recorded    0.187%          0.187%          0.187%
placed cells         22,576          22,576          22,576          not run
router violations    0               0               0               not run
===================  ==============  ==============  ==============  ==============

The run of a2db4fd, on the RTL of 81dba92, gave the figures of 6735b1d. Under
``+test=virus_swing`` the worst drop stays at history SRAM 2, whose power is a
fixed figure of the IR setup, while the logic draws less
(``runs/ir/rxbf_group_virus_swing_VDD.txt`` and ``_VSS.txt``).


5. Failed or not checked
========================

``+test=virus_swing`` went through the power and ir checks only, and its
report was not committed beyond the drop maps in ``runs/ir/``. The SRAMs
have no layout in the kit, and the GDS holds them as empty cells, which drc
and lvs take as their LEF pins. Two mutants survive (29 of 30 and 19 of 20),
read as equivalent and not proved. The antenna, frozen and rebuilt checks
report no items. The early IR estimate of the partition (``make ir_early``,
0.385% ``VDD`` and 0.235% ``VSS`` on the ``NUM_BEAMS`` = 8 first placement)
was not kept in a record. The overflow of the global route was not recorded.
The power and the drop rest on the SRAM power figures of the
requirements and are estimates. Slack at SS and FF of paths through an SRAM
rests on the typical SRAM timing of the kit and is an estimate too.
