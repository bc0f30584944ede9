=========================================================
Run f652d47: first whole sign-off of rxbf_group (NB 8)
=========================================================

1. Run and cause
================

The first whole sign-off of the partition ran on its ``NUM_BEAMS`` = 8 layout
(``signoff run signoff/rxbf_group.toml``, workload ``+test=virus``). Its
excerpt was committed with the back end of the partition in f652d47. Each
check of the layout passed, drc, lvs, ir and slack among them. The verdict
was FAIL on three checks of the configuration and the record, listed below.

* Structure failed because the input ``test_mode`` is read nowhere in the
  partition and the configuration did not list it.
* Sdc failed because ``signoff/rxbf_group.toml`` had no ``[[timing.port]]``
  entries, and the port budgets, drivers and loads of
  ``constraints/rxbf_group.sdc`` were backed by nothing.
* Record failed because ``runs/signoff.csv`` had no row for ``rxbf_group``.

The slack check passed with little room. The worst setup (+4.3 ps at SS) and
hold (+3.8 ps at FF) were both on the ``afe_*`` inputs into the pin
registers, whose common 760 ps budget left a window of about 8 ps inside the
partition.

An earlier whole run on the same layout had also failed gate-level
simulation. Each testbench run from random start 2 stopped at time 0 on the
lockstep assertion of the top, which was judged before reset.


2. Fix
======

Commit cfb019e qualified the lockstep assertion of the top with
``rst_core_n``, and gate-level simulation then passed 22 of 22 items in this
run. Commit 9479a62 added the port budgets of the partition to its
configuration under ``[[timing.port]]`` and listed ``test_mode`` under
``[[allow]]`` with its reason. With those entries the sdc check had passed 29
of 29 items on this layout. The same commit gave the AFE data bits a
separate budget of 590 ps, because their path at the top is a port buffer
and about 10 um of wire, and the strobe kept 760 ps. The record check was
left to the next run with ``--record`` (``group_signoff_pass.rst``).


3. Report lines
===============

The lines below are from the excerpt as committed in f652d47
(``git show f652d47:runs/rxbf_group_signoff.txt``).

::

  verdict: FAIL
    FAIL  structure    5 of 6 items passed
    FAIL  sdc          17 of 29 items passed
    ERROR record       0 of 1 items passed
    structure: 1 items; unread_input (fail): 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    record: 1 items; run (error): runs/signoff.csv has no row for rxbf_group: run once with --record, and commit it
    worst setup slack, ns                                   0.004278
    worst hold slack, ns                                    0.003847


4. Before and after
===================

The table sets this run against the first passing run of the partition,
6735b1d, which is of the ``NUM_BEAMS`` = 7 layout. Only the structure, sdc and
record rows show the fix. The other rows also changed with the layout and the
AFE budgets.

=====================  ====================  ====================
figure                 f652d47, NB 8         6735b1d, NB 7
=====================  ====================  ====================
verdict                FAIL                  PASS
structure              5 of 6                7 of 7
sdc                    17 of 29              29 of 29
record                 ERROR, 0 of 1         N/A, row written
setup, SS              +4.3 ps               +9.2 ps
hold, FF               +3.8 ps               +6.0 ps
power, virus           49.02 mW              48.77 mW
static IR drop         0.206%                0.188%
placed cells           23,210                22,576
cell area              3,656.6 um2           3,557.5 um2
router violations      0                     0
=====================  ====================  ====================


5. Failed or not checked
========================

The ``NUM_BEAMS`` = 8 layout had no whole run with the corrected
configuration, because the size rule changed the design first
(``num_beams_sizing.rst``). The sdc run with the added entries and the
gate-level failure of the earlier run are known from this excerpt only, and
their reports were not kept. The overflow of the global route was not
recorded. The power and the drop rest on the SRAM power figures of the
requirements and are estimates. Slack at SS and FF of paths through an SRAM
rests on the typical SRAM timing of the kit and is an estimate too.
