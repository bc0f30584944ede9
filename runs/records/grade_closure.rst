===========================================================
Release 3.0: closure of the 1.15 GHz grade
===========================================================

1. First placement at 0.869 ns
==============================

Both levels of the grade were synthesized from the patched copy with the
grade's constraints (``constraints/rxbf_*_1150_impl.sdc``) and the SS
libraries of RVT, LVT and SLVT, and placed in release 1.0's outline with the
stages of release 1.0 (``make grade_group grade_top``). Synthesis took SLVT
for 2.9% of the partition's cells and 10.8% of the top's. The first placement
met the period at both levels on estimated wires, with ideal clocks:

======================================  =============  =============
figure                                  release 1.0    release 3.0
======================================  =============  =============
partition, setup after placement         +55.7 ps       +22.3 ps
partition, hold before hold repair       -12.7 ps       -12.9 ps
partition, starting utilization          56.5%          53.7%
top, setup after placement               +51.0 ps       +36.6 ps
top, hold before hold repair             +1.4 ps        +1.8 ps
======================================  =============  =============

The release 1.0 column is the build of 9c251ff, which the current flow
rebuilds byte-identically. The partition's core is release 1.0's 128.736 x
129.600 um, and the grade's netlist fills it to 53.7% at the floorplan,
within the 54% target and its 1% tolerance.

The partition then went through the tree, both routes and its ECO stage with
no further change (``make grade_group_routed``): setup +24.3 ps at SS and hold
+5.4 ps at FF on extracted wires, no router violation. Its first whole
sign-off run (``signoff/rxbf_group_1150.toml``, own ``--out``) passed every
check but ``record``, which needs the first recorded run: setup +25.9 ps,
hold +4.7 ps, 52.7 mW.


2. Partition budgets
====================

At 0.869 ns release 1.0's split of the ``afe_strobe`` budget (470 ps at the
top's port and 290 ps of top wire) would leave the partition 79 ps for its pin
flop. The final top of release 1.0 was timed at SS with its SPEF
(``u_group*/afe_strobe`` from the port), and drives the strobe in 132 ps to
``u_group3`` and in 70 to 78 ps to the other three:

::

  afe_strobe (in)           922.4   (470 ps after the mean arrival)
  rebuffer5/Y  BUFx6f_L     952.6
  rebuffer3490/Y BUFx3_L    993.1
  rebuffer4229/Y BUFx3_L   1046.3
  u_group3/afe_strobe      1054.2   slack 155.0 ps at 0.941 ns

The grade allows 180 ps of top wire (``rxbf_grade_strobe_wire`` in
``constraints/rxbf_1150.sdc``), so the partition keeps 189 ps inside, and
the top's own slack on the strobe stays at about 155 - 72 = 83 ps. The other
budgets keep release 1.0's rules at the grade's period (Specification,
section 22.1).


3. Bench at the grade's period
==============================

The first whole run of the partition failed its bench: 9 of the 11 runs
reported BENCH FAIL at ``+period_ns=0.869``, with lines whose header was
transferred in a frame that no generated candidate allows. The expected
samples had been made for 0.941 ns. The command stream runs on ``clk_seq``,
so the frame in which a header crosses into ``clk_core`` depends on the
period, and ``tests/gen_cases.py`` reads it from the copy's ``design.json``.

The grade has its own copy of the sources (``make grade_src``) with the
grade's period in its ``design.json``, and its cases are made again. At
0.869 ns the commands of ``reset_seq`` ran past its 1,800 AFE words (the run
would end in frame 1,817), so the case generator now lengthens every case in
proportion below 0.941 ns. The cases of release 1.0 came out as committed
(``git diff`` of ``tests/cases`` empty). The patched bench names its case
folder, so the grade's copy reads its own folder, and the recipe fails if
any other line of the bench differs. The bench then passed its 14 items,
with ``bench_beam_msps`` 17.98.


4. Output register
==================

The top's first routed layout met the flow's timing (+5.4 ps at SS after
the ECO stage), but flat timing of the whole design read -0.1 ps on
``beam_ready`` into ``u_out_stage.beam_index[3]``, with the output side at
+38.6 ps. Two delay cells of the hold repair stood in front of the flop's D
pin (``hold6877`` HB1xp67, 34.7 ps, and ``hold7394`` BUFx2, 31.2 ps, both
RVT):

::

  beam_ready (in)              980.4   (612 ps after the mean)
  port_buf5597/Y  BUFx3_SL    1006.1
  _21128_/Y       OR2x6_SL    1035.1
  _21130_/Y       INVx6_SL    1051.9
  _34185_/Y       OAI22x1_SL  1066.3
  hold6877/Y      HB1xp67_R   1101.0
  hold7394/Y      BUFx2_R     1132.2
  u_out_stage.beam_index[3]/D 1132.3   slack -0.1 ps

At FF the same path is the register's hold check against the input's min
delay of 0, and without delay cells it misses by about 5 ps. The cells that
the hold repair puts at the D pin serve both that check and the
``stg_entry`` paths, and cost three times their FF delay at SS.

Five trials were run from the placed top (``7_cts`` to ``9_eco``). They
were judged by the flow's slack after the ECO stage (whole level, and the
ready and output sides read on the stage's database with extracted wires),
its hold at FF and the port registers' farthest offset from the mean
arrival at SS:

=========================================  ========  ========  ========  =======  =========
trial                                      level     ready     output    hold FF  port regs
=========================================  ========  ========  ========  =======  =========
A: as built (output flops as synthesized)  +5.4 ps   +5.6 ps   +33.8 ps  +3.5 ps  -5.6 ps
B: own leaf BUFx16f, 22 flops SLVT         +9.5 ps   not run   not run   +7.5 ps  -30.8 ps
C: own leaf BUFx8, 22 flops SLVT           +18.3 ps  +18.1 ps  +51.3 ps  +5.4 ps  -34.4 ps
D: own leaf BUFx6f, 22 flops SLVT          +6.5 ps   +6.1 ps   +56.6 ps  +3.2 ps  -31.5 ps
E: 22 flops SLVT, on the tree as built     +13.0 ps  +14.2 ps  +40.1 ps  +6.8 ps  -6.1 ps
=========================================  ========  ========  ========  =======  =========

In trials B to D the register hung on a leaf buffer of its own, fed like
its tree leaf, so that it would be clocked a little before the mean and
need no delay cells. Whatever the buffer, the repairs on the routes moved it
to 31 to 34 ps before the mean, past the 30 ps within which the
Specification (section 16) holds the port registers and which ``make
grade_skew`` checks. Sign-off's own ``clocks`` bound for ASAP7 is 5% of the
period, 43.45 ps at 0.869 ns. Trial E, the plan's first lever, keeps the
register on the tree and sets its 22 flops to SLVT at the tree stage
(``output_slvt`` in ``flow/variant.tcl``). It is the grade's flow.


5. Whole runs of the trial layouts
==================================

The partition's layout of section 1 passed a whole run with ``--record``
(SIGNOFF PASS, 28 checks: setup +25.9 ps, hold +4.7 ps at FF, 0.232% drop,
52.66 mW). The top of trial E then went through a whole run with its own
``--out``. It passed 28 checks, among them ``slack`` (setup +17.3 ps on
``beam_ready`` into ``u_out_stage.beam_data[7]``, output side +80.7 ps, hold
+7.5 ps at FF), ``clocks``, ``drc``, ``lvs`` and ``ir``, and failed two:

::

  FAIL  levels       fail rxbf_group: no run of its own has judged this GDS
  ERROR record       runs/signoff.csv has no row for rxbf_top_1150

The partition's GDS had been streamed again between its run and the top's,
when a change of ``flow/variant.tcl`` (the output register's setting)
renewed the stamps of every stage of the grade. The layout was the same
(final DEF and the GDS with its dates cleared unchanged), but the file was
not the one its run had judged. Without an accepted run of the partition the
top counted the partitions at their Liberty power only, so its power (39.07
mW) and drop (1.496% and 1.453%) left out the four partitions' 211 mW
(``scripts/bump_currents.py`` on that run gave 57.0 mA through the ``VDD``
bumps). The clean-checkout ``make signoff`` builds and judges each file once,
in order (``grade_signoff.rst``).


6. What would limit 1.2 GHz
===========================

At 1.2 GHz (833 ps) every path loses another 36 ps, and the scan ports,
whose budget is 40% of the period, lose 21.6 ps. The worst path of each
class on the final layouts was read at SS with extracted wires and the
flow's timer (``make grade_path_classes``: the partition's ``11_eco.odb``,
the top's ``10_final.odb`` with its SPEF and the partition's Liberty view),
and is listed below with its projection. No run was made at 833 ps.

================================================  ==================  ===============================
class                                             slack at 869 ps     at 833 ps
================================================  ==================  ===============================
partition ``afe_strobe`` to its pin flop          +24.2 ps            about -12 ps
partition scan ports (40% of the period outside)  +32.1 ps            about +10 ps
partition ``afe_data`` to its pin flops           +40.8 ps            about +5 ps
partition register to register (boxcar products)  +45.9 ps            about +10 ps
top ``beam_ready`` and ``beam_*`` (one register)  +14.9 and +52.2 ps  R + O over 382 ps by about 5 ps
top coefficient SRAM write data                   +40.5 ps            about +4 ps
top ``afe_*`` into the partitions                 +97.3 ps            about +61 ps
SRAM outputs to registers (partition, top)        +425.5, +143.7 ps   positive
================================================  ==================  ===============================

The output register limits first. Its ready side (R about 212 ps with setup)
and its output side (O about 175 ps with the pin driver) add up to about
387 ps against the 382 ps that two budgets of 833 - 612 - 30 = 191 ps leave,
so no clock offset passes both. The delay cells that the input's hold at FF
puts on the ready path are part of R, so the load enable's restructuring
(Specification, section 22.1) or a faster pin driver would come first. The
partition's ``afe_strobe`` budget follows, and its split with the top's wire
is the project's own. The partition's datapath (the boxcar products and group
sums), its ``afe_data`` pin flops and the top's coefficient write data would
stand within about 10 ps of the limit.

