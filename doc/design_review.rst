==============================
Harmotome-RXBF design review
==============================

The plan of Harmotome-RXBF, now the Specification, was reviewed before
design work, from the *Harmotome-RXBF requirements* and the plan alone and
independently of its writing. Concrete cases were worked through the plan and
its budgets were recomputed, and only faults that could be shown with a
failing case were kept. The plan was then fixed. A second review of the fixed
plan gave findings DR-13 to DR-18. A reading of the landed design gave findings
DR-19 to DR-21, and DR-22 and DR-23 concern the evidence cited in the tables
and the records of runs. A review of the plan of the compact derivative
(release 2.0) gave findings DR-24 to DR-26, one of the plan of the 1.15 GHz
speed grade (release 3.0) findings DR-27 to DR-30, and one of the plan of
the spare-cell islands (release 3.1) findings DR-31 to DR-35.

The severities are defined below.

==========  ====================================================================
severity    meaning
==========  ====================================================================
high        Wrong output or lost data in normal use, or a target that cannot
            be met.
medium      Wrong behaviour at a limit, an error or a mode change, or a budget
            without margin.
low         Evidence or records that cannot be checked from the repository,
            with the design unaffected.
==========  ====================================================================

Covering runs are the testbench runs of ``tb/rxbf_tb.sv`` (``+test=NAME``),
the unit tests in ``tests/unit_group/`` (``tb_group.sv``, cases ``random``,
``impulse``, ``extremes``, ``rate0``, ``reset`` and the assertion cases) and
``tests/unit_top/`` (``tb_cic_dec``, ``tb_comp_fir``, ``tb_out_stage``,
``tb_cmd_decode``, ``tb_cmd_cdc``), the measurement targets of the project
(``make flat_timing`` with ``scripts/flat_timing.tcl``, ``make top_skew`` with
``flow/skew.tcl``, ``make ir_early`` with ``flow/ir.tcl``) and the checks of
sign-off. Each run cited is listed in the table of runs (Runs, section 1) by
the commit that recorded its figures, and the runs that decided something
have a record in ``runs/records/``. The final whole runs come from ``make
signoff`` on a clean checkout. That of the partition (a45c2f5, verdict PASS)
is excerpted in ``runs/rxbf_group_signoff.txt``, and that of the top
(4f53d96, verdict PASS) in ``runs/rxbf_top_signoff.txt``.

Figures from the layouts built at ``NB`` = 8, before the size rule set ``NB``
= 7, are marked *NB = 8 layout*. The others come from the ``NB`` = 7 layouts
and runs. Power and IR figures rest on the SRAM power figures of the
requirements, and slack at SS and FF of paths through an SRAM on its typical
timing, and these figures are estimates. The chip testbench ran at ``NB`` = 7
in both whole runs (bench 14 of 14 and 15 of 15 items). The runs of the unit
tests at ``NB`` = 7 were not kept as records. A covering test is meant to fail
when its fix is taken out, which has not been shown row by row. The mutants
check of sign-off, which asks the testbenches to catch most of a set of RTL
mutants, passed at both levels in the same whole runs.


1. First review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - ``beam_ready`` entered a flop while each output left a flop, and the
       block saw ready a cycle late. With ready 0, 1, 1 a sample was taken
       twice, and with ready 1, 0 a sample was lost with the queue not full.
     - ``beam_ready`` drives the load enable of the output register through
       one gate level, and a staging register lets the queue pop on a
       registered ready. The path has a separate 299 ps budget and is placed at
       the pins.
     - ``+test=backpressure``, whose port checker checks that each sample is
       taken once and held while ready is low, under ready
       alternating, 0, 1, 1, single-cycle pulses and random. ``tb_out_stage``
       (5 ready patterns, 5 stall cases). ``make flat_timing`` on the final
       layouts (4f53d96) gives ``beam_ready`` setup +18.4 ps and hold
       +57.8 ps at SS, and setup +141.1 ps and hold +30.1 ps at FF
       (``runs/flat/flat_timing_slow_summary.txt`` and
       ``flat_timing_fast_summary.txt``). The whole sign-off of the top at
       4f53d96 passed clocks (24 of 24 items) and slack (72 of 72), and its
       worst setup path is ``beam_ready`` into the output register,
       +19.617 ps at SS (``runs/rxbf_top_signoff.txt``).
   * - DR-2
     - high
     - A ``LINE`` waited for the last output of the previous line to enter
       the queue. A 2 us ``beam_ready`` stall started the next line 133
       frames late and moved each focus law by about 1.5 mm, with no
       recovery.
     - The origin of a line is the frame in which the decoder takes its
       header, and read points count from it. A ``LINE`` waits only for the
       partitions, and back-pressure only drops samples.
     - ``+test=backpressure``, with a long stall around the end of a line
       and the next header arriving during it. Each kept sample of the later
       line matches the model for its origin.
   * - DR-3
     - high
     - Both ``LINE`` and ``BANK_SWAP`` chose the active coefficient bank. A
       ``COEF_WR`` during a line could rewrite the bank it read (16 new taps
       with 48 old), and after drops ``BANK_SWAP`` waited for outputs that
       did not come.
     - One mechanism. ``BANK_SWAP`` applies to lines taken after it, and a
       line keeps its bank to its last output. ``COEF_WR`` writes the other
       bank and waits while a line still in the pipeline uses it. ``LINE``
       has no bank field.
     - ``+test=commands``, with ``COEF_WR`` before and after ``BANK_SWAP``
       during a running line and the filter output compared bit for bit, and
       ``BANK_SWAP`` after a line with drops, after which the next ``LINE``
       runs. ``tb_cmd_decode`` (6 directed cases).
   * - DR-4
     - high
     - A core reset alone in mid-packet left the sender in mid-packet. Its
       next payload word (for example ``0x7FFF8000``) was parsed as a header,
       which gave false table writes, a false line, or up to 255 words
       skipped.
     - Packet framing is also counted on the ``clk_seq`` side. After a core
       reset the rest of the interrupted packet is accepted and dropped, and
       queued packets are lost (Interface Specification, section 7).
     - ``+test=reset_core``, with a core reset at each payload position of
       each opcode and the sender going on, then a ``LINE``, and a second
       reset during the restart. Only the later line runs. In
       ``tb_cmd_cdc``, after each core reset the words that complete the
       packet in progress are dropped and the next header is received.
   * - DR-5
     - high
     - A line-start preload of six 8-sample blocks cannot give a read point
       off a block boundary. Lag 413 from write point 1,000 read 3 samples
       early on each beam (7 of the 8 alignments wrong).
     - The preload reads up to 7 blocks and drops the ``r mod 8`` samples
       before the read point.
     - ``+test=delays``, with impulses through lags covering each value of
       ``(O - lag) mod 8`` and outputs compared with the model. The unit
       test of the partition, case ``impulse``, with eight lines, each value
       of ``r mod 8`` on an odd and an even channel, and group sums compared
       bit for bit.
   * - DR-6
     - high
     - IR split 0.8% partition, 1.6% top. At 2.97 W/mm2 over the partitions
       a known ASAP7 grid scales to 0.37% and 2.4%, and the top failed its
       share while that of the partition was unused.
     - Locked split 0.5% partition and 1.9% top (2.4% at the virus power,
       3% at 1.25 times it). Bumps in alternate ``VDD`` and ``VSS`` columns,
       so that each M9 strap runs under same-net bumps 50 um apart. Wide M8
       and M9 straps, dense M7, and source points across each pad.
     - ``make ir_early`` on the first placement, with bump source points and
       each partition at 55 mW, read 0.385% (``VDD``) and 0.235% (``VSS``)
       in the partition against 0.5% (*NB = 8 layout*, no record kept). At
       the top against 1.9% it read 2.269% (``VSS``) on a die of 11 bump
       columns, 1.238% and 1.173% once widened to 12, and 1.201% and 1.087%
       with M5 every 2.16 um (``runs/records/top_bump_columns.rst``). The
       power and ir checks of the final sign-off at the partition (a45c2f5)
       read 48.77 mW and 0.1876% (``VDD``) and 0.1873% (``VSS``) under
       ``+test=virus``, passed (``runs/rxbf_group_signoff.txt``,
       ``runs/ir/rxbf_group_virus_VDD.txt`` and ``_VSS.txt``). Under
       ``+test=virus_swing`` they read 46.60 mW and the same drops, passed
       (``runs/ir/rxbf_group_virus_swing_VDD.txt`` and ``_VSS.txt``). At the
       compression filter
       corner of the north region of the top, against 1.9%, sign-off read
       2.66% (``VDD``) with M5 and M6 every 4.32 um
       (``runs/records/top_first_signoff.rst``) and 2.30% with M5 every 2.16
       um. With both every 2.16 um, on the layout of 71b6997, it read 1.922%
       (``VDD``) and 1.775% (``VSS``) with ``+test=virus``, and 1.979%
       (``VDD``) and 1.815% (``VSS``) with ``+test=virus_swing``
       (``runs/records/top_signoff.rst`` and
       ``runs/records/top_grid_ir.rst``), failing on ``VDD``. With M8 straps
       of
       1.8 um every 6 um, a trial layout read 1.430% (``VDD``) and 1.368%
       (``VSS``) under ``+test=virus`` (``runs/records/top_m8_ir.rst``). The
       whole sign-off of the final layout (4f53d96) read 1.4254% (``VDD``)
       and 1.3724% (``VSS``) under ``+test=virus``, passed, at the
       beam-history SRAMs (``runs/rxbf_top_signoff.txt``,
       ``runs/ir/rxbf_top_virus_VDD.txt`` and ``_VSS.txt``). Under
       ``+test=virus_swing`` its run read 1.461% and 1.414% and passed the
       ir check, and was stopped later in its drc check
       (``runs/rxbf_top_swing_signoff.txt``). The early estimate does not
       foresee the drop at the filter corner.
   * - DR-7
     - medium
     - A 16-bit rate with 16 fraction bits cannot hold 1.0. ``0xFFFF`` from
       phase 0 gives no carry in the first frame, and channels at rate 1.0,
       the virus included, repeat a sample.
     - 17-bit rate. Table 0 then uses 208 of its 256 bits.
     - ``+test=delays``, with channels at rate 1.0 for a line of 2,100
       frames (2,048 and more shifts) and rate codes ``0xFFFF``,
       ``0x10001`` and ``0x1FFFF``, outputs compared with the model, which
       takes ``0x10000`` as 1.0. The unit test of the partition, case
       ``extremes`` (rates 0, ``0xFFFF``, 1.0 and codes above it).
       ``+test=virus`` cannot show a missing shift, because its alternating
       bits give level 0 at each window position.
   * - DR-8
     - medium
     - The sizing said 6 to 12 beams, but the beam-history memories give 8
       samples a cycle, and the filter stops at 8 (9 beams need 576 of 512
       multiply cycles). Placed cells also exceed synthesized ones. About 5
       hold buffers on each of the 3,848 SRAM inputs, and scan hold, put
       113,000 synthesized cells at about 138,000 placed.
     - ``NB`` 6 to 8 only. SRAM input hold is repaired with the delay cells
       of the kit (about 1.5 cells an input). Cells are counted at the first
       synthesis and after the first hold repair, and ``NB`` is set to come
       nearest 113,000 placed, or the planned size is corrected with
       figures.
     - Counts in ``runs/records/num_beams_sizing.rst``. At ``NB`` = 8 the
       first synthesis gave 104,840 cells (4 x 20,975 + 20,940), a partition
       held 22,984 standard cells after its first hold repair (724 HB delay
       cells), and 117,667 were placed (4 x 23,210 + 24,827), 4.1% over
       113,000. Trial synthesis at ``NB`` = 7 and 6 with the ratios measured
       at 8 gives about 114,070 and 111,116 placed (estimates), and ``NB`` =
       7 was chosen. The final ``NB`` = 7 layouts place 115,982 cells (4 x
       22,576 + 25,678), 2.6% over 113,000, the counts of sign-off at both
       levels (a45c2f5 and 4f53d96, ``runs/rxbf_group_signoff.txt``,
       ``runs/rxbf_top_signoff.txt``). The throughput figure ``FIGURE
       beam_msps`` of the testbench is 16.6047 at ``NB`` = 7, against a goal
       of at least 16.6 (``bench_beam_msps`` in ``runs/signoff.csv``).
   * - DR-9
     - medium
     - ``afe_strobe`` as the load enable of 128 capture flops over about
       290 um of top wire needed about 497 ps against the 441 ps left by the
       470 ps input delay.
     - Each partition registers ``afe_data`` and ``afe_strobe`` in each
       cycle in 33 pin flops and loads the sample from the registered strobe
       a cycle later.
     - ``make flat_timing`` on the final layouts (4f53d96) gives, at SS,
       ``afe_strobe`` setup into the pin flops of ``u_group0`` and
       ``u_group3`` of +135.9 and +142.4 ps, and ``afe_data`` +140.9 and
       +127.7 ps (``runs/flat/flat_timing_slow_summary.txt``). The sign-off
       of the partition with its ``afe_*`` budgets (760 ps strobe, 590 ps
       data) gives a worst setup of +9.249 ps (SS) on ``afe_strobe`` into its
       pin register (a45c2f5, ``runs/rxbf_group_signoff.txt``).
   * - DR-10
     - medium
     - History, CIC and beam history were not cleared. A ``LINE`` right
       after a reset read history not yet written (X in four-state simulation,
       kept by the CIC integrators), and the first 63 filter outputs of each
       later line mixed in the previous line.
     - A written-depth counter makes history not yet written read as
       zeros. The CIC state is cleared at each line start, and filter taps
       older than the first sample of the line read as zero.
     - ``+test=first_line``, with a ``LINE`` transferred in the first cycle
       in which ``cmd_ready`` is high after a reset, and a second line,
       outputs compared with the model. The X checks of the testbench on the
       beam port (in four-state simulation only). The unit test of the
       partition, case ``reset``. ``tb_comp_fir`` (4 lines, taps older than
       the first sample of a line read as zero).
   * - DR-11
     - medium
     - Table extremes. Lag 0 read data 2,048 samples old, lag 2,047 read
       overwritten slots, rate 0 over a long zone wrapped the 11-bit read
       pointer, and offset codes 41 to 63 addressed bits beyond the 48-bit
       register.
     - Lag codes clamped to a legal range (23 to 2,000 in the first fix,
       80 to 2,000 after DR-13). A delay above 2,000 forces a shift, and
       offset codes above 40 are taken as 40.
     - ``+test=delays``, with lags 0, 22, 23, 79, 80, 2,000, 2,001 and 2,047,
       offsets 40, 41 and 63, and rate 0 for 2,100 frames. The unit test of
       the partition, cases ``extremes`` and ``rate0``. The assertions of the
       partition (read-ahead, history bound), and the assertion cases of the
       unit test (``make -C tests/unit_group asserts``), which check that
       the history-bound and early-run assertions stop an illegal schedule.
       The assertions are held off until the reset of the partition has
       acted, by a register set by the first synchronous reset and by the
       reset pin of the partition, which closes the cycles in which an
       all-ones start looks like a finished reset. Before the pin was added,
       the gate-level simulation of sign-off at the top failed from that
       start at the prefetch assertion of ``hist_fetch``, 0 of 22 items
       (``runs/records/top_reset_pin.rst``). With the pin it passed 22 of 22
       items in the whole runs of the top at 71b6997 and at 4f53d96
       (``runs/records/top_signoff.rst``, ``runs/rxbf_top_signoff.txt``).
   * - DR-12
     - medium
     - The virus of the requirements (alternating bits on each channel)
       gives four ones in each 8-sample window, and each boxcar level is 0.
       The multipliers, CIC and filter stay quiet, and the virus under-loads
       the multiply array beside the output port.
     - The virus stays the sign-off workload as the requirements define it.
       A second workload, ``+test=virus_swing`` (levels swinging -8 to +8 at
       rate 1.0), is analysed the same way, and its drop is reported against
       the same limit.
     - The power and ir checks of sign-off at the partition read 48.77 mW
       under ``+test=virus`` and 46.60 mW under ``+test=virus_swing``, with a
       drop of 0.188% under both, passed (DR-6). At the top on the layout of
       71b6997, ``+test=virus`` read 231.3 mW and a drop of 1.922% (``VDD``)
       against 1.9%, failed, and 1.775% (``VSS``)
       (``runs/records/top_signoff.rst``). ``+test=virus_swing`` (``signoff
       run signoff/rxbf_top.toml -D workload=virus_swing``, power and ir)
       read 233.31 mW and a drop of 1.979% (``VDD``) against 1.9%, failed,
       and 1.815% (``VSS``) (``runs/records/top_grid_ir.rst``). On the
       final layout (4f53d96) ``+test=virus`` read 231.49 mW and a drop of
       1.4254% (``VDD``) and 1.3724% (``VSS``), passed
       (``runs/rxbf_top_signoff.txt``). ``+test=virus_swing`` on that layout
       read about 234 mW and 1.461% (``VDD``) and 1.414% (``VSS``), passed
       (``runs/rxbf_top_swing_signoff.txt``,
       ``runs/ir/rxbf_top_virus_swing_VDD.txt`` and ``_VSS.txt``, DR-6).

Checked and found to hold were the 16-cycle frame at 66.4 MS/s, history
capacity and bandwidth, the use of the focus-table word and its read timing,
the lane count, the arithmetic widths of 17, 19 and 25 bits and the CIC
output shift of 9, the filter rate at 8 beams, the 27 SRAMs, the partition
side of about 136 um at 54%, the room in the north region for the 46.8 um
coefficient SRAM, pin counts per edge, the SRAM clock to output of 218 ps
plus 50 ps setup, the 2.8 ns command budget, 100 ps skew reachable by
balancing, and 32% SLVT as plausible at 941 ps.


2. Second review
================

The findings of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - DR-13
     - high
     - The legal lag range 23 to 2,000 let a channel need samples not yet
       written. Its register holds ``r`` to ``r+47`` and the prefetch the
       next 16, and at lag 23 the newest sample needed is ``O + f + 41``.
     - Lag codes clamped to 80 to 2,000 (Interface Specification, section
       3), with the history bound of its section 5.2. At lag 80 and rate 1.0
       the delay is 79 and the newest sample needed is ``O + f - 16``, a
       whole block older than the staging word.
     - ``+test=delays`` with lag codes 0, 22, 23, 79 and 80. The unit test
       of the partition, case ``extremes`` (lags 0, 79, 80, 2,000, 2,047).
       The read-ahead assertion of the partition.
   * - DR-14
     - high
     - The output queue kept a fixed ``NB`` entries for ``beam_last``
       samples, enough for one line end. Under a stall that spans two line
       ends the ``beam_last`` samples of the second line found no entry and
       were lost.
     - Reservation per line. At the first sample of a line ``NB`` free
       entries are reserved for its ``beam_last`` samples, or the whole line
       is dropped (Interface Specification, section 6.3).
     - ``+test=backpressure``, with full stalls across two line ends, at the
       boundary of ``NB`` free entries and one above it, and drops
       reproduced by the drop rule of the model. ``tb_out_stage`` (5 stall
       cases).
   * - DR-15
     - high
     - A core reset that lowered ``cmd_ready`` asynchronously could do so in
       the setup window of the sender, and sender and block could disagree
       on a word and lose packet framing.
     - ``cmd_ready`` falls from a ``clk_seq`` flop after the core-reset
       request is synchronized, at the third rising ``clk_seq`` edge after
       the assertion, or the fourth when the first synchronizer flop misses
       the first edge (DR-19). Framing counts port handshakes and is not
       cleared by the core reset (Interface Specification, section 7).
     - ``+test=reset_core``, in which the testbench checks ``cmd_ready`` low
       from the fourth ``clk_seq`` edge after the assertion. ``tb_cmd_cdc``,
       with core resets at random phases and widths, one shorter than a
       ``clk_seq`` cycle, and 20 ps before a ``clk_seq`` edge while the
       sender streams. ``cmd_ready`` changes only at ``clk_seq`` edges.
   * - DR-16
     - medium
     - The 299 ps beam output budget was read as leaving out the clock
       insertion delay. Counted inside it, the budget could not be met.
     - No change to the budget. Port budgets count from the mean clock
       arrival at the registers (the convention of the locked limits,
       ``at_mean_arrival`` in the SDC), and insertion delay is not in them.
       The output registers are clocked within 30 ps of the mean arrival,
       which the clocks check of sign-off enforces. The ``clk_core`` pin
       stays where the floorplan puts it.
     - On the final layouts (4f53d96) ``make flat_timing`` gives
       ``beam_ready`` setup +18.4 ps (SS), and ``make top_skew`` puts the
       registers of the top on port paths within 6.6 ps (SS) and 3.9 ps (FF)
       of the mean, against a limit of 30 ps (``runs/flat/``). The clocks
       check of the final sign-off of the top passed, 24 of 24 items, with
       port registers within 7.0 ps of the mean at SS in ``func``
       (``runs/rxbf_top_signoff.txt``).
   * - DR-17
     - high
     - A ``clk_seq`` reset could make the core pop a stale command word. The
       bits of the write pointer and the reset hold-off crossed through
       separate synchronizers, and the core could see the pointer jump.
     - The core does not see a jump of the write pointer, and it pops
       nothing until the queue is restarted on both sides (scheme in
       ``rtl/top/cmd_cdc.v``, Specification, section 12).
     - ``tb_cmd_cdc``, with seq resets at random phases and 20 ps after a
       ``clk_seq`` edge that wrote the FIFO, and both resets overlapping. A
       monitor checks that, while the core side is open, the synchronized
       write pointer moves by at most one Gray step a cycle. The expected
       stream lets the receiver take queued words only at the first three
       ``clk_core`` edges after a seq reset, then none until the restart.
       ``+test=reset_seq``.
   * - DR-18
     - medium
     - The scaling and overflow of the compression filter were not defined,
       and the outputs at full-scale coefficients were not specified.
     - Q1.15 coefficients, a 38-bit sum, rounded half up by 15 bits and
       saturated to 16 bits (Interface Specification, section 6.1).
     - ``+test=overflow`` (saturation at both signs, CIC full scale).
       ``tb_comp_fir``.


3. Findings on the landed design
================================

The findings from a reading of the RTL, the testbench and the mutant results
of the landed design are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - DR-19
     - medium
     - The Interface Specification bounded the fall of ``cmd_ready`` after
       ``rst_core_n`` to three ``clk_seq`` cycles, while the Specification
       allowed a fourth edge. A core reset whose assertion meets the first
       flop of ``u_sync_core_up`` inside its setup window makes
       ``cmd_ready`` fall at the fourth edge.
     - The bound is taken from the RTL and stated once, in the Interface
       Specification, section 7: the third rising ``clk_seq`` edge, or the
       fourth after a setup miss, with the words up to that edge dropped.
       No RTL change.
     - ``+test=reset_core``, with a transfer at the edge where ``cmd_ready``
       falls (14 of 24 resets) and at the first edge where it is high again
       (11 resets), and the first header after the interrupted packet
       carried out. ``tb_cmd_cdc``, with 4 setup misses emulated and the
       fall required at edge 4. Both bench checks failed on two broken
       copies of ``cmd_cdc.v``.
   * - DR-20
     - medium
     - The assertion hold-off of the partition relied on a start value
       declared on ``chk_q``, which synthesis drops.
     - The start value is set by an ``initial`` block in a simulation-only
       region beside the assertions of ``chan_delay`` and ``focus_tbl``. The
       partition's netlist is byte-identical before and after. The same
       change to ``hist_fetch`` and ``hist_mem`` also left the netlist
       byte-identical but was taken back, because the partition's sign-off
       run of release 1.0 judged the RTL without it. The RTL of release 1.0
       is now frozen, and ECO 1 does not touch the partition, so those two
       modules still rely on the declared start value, which only the
       assertions read (open).
     - ``make -C tests/unit_group asserts``: every assertion of the
       partition must fire on an illegal case, ``illegal_table_write``
       included, and the target fails with the hold-off never lifted.
   * - DR-21
     - medium
     - Two partition mutants survived the mutants check of sign-off and
       were read as equivalent without proof (``focus_tbl`` rate hold path,
       ``group_ctl`` start-frame load).
     - The start-load mutant is not equivalent. The top holds
       ``ctl_origin`` from one start to the next, so the chip testbench
       cannot reach it, and the partition's unit test now drives a random
       ``ctl_origin`` outside start frames and kills it (4 of 5 cases). The
       rate-hold mutant differs only under strobes closer than the 16
       cycles of the interface. With ``afe_strobe`` held low the
       equivalence checker gave no answer. On a harness that gives the rates
       out only in the cycles where ``chan_delay`` reads them, with the
       strobe held low, it is proved equal by property-directed
       reachability with open tools, and a control mutant differs. From a
       reset asserted at the start, with the strobe once every 16 cycles at
       any phase against the release (Interface Specification, section 2),
       the mutant is also proved equal by property-directed reachability,
       and a bounded check of the whole miter finds no difference in 64
       cycles. With repeated resets the proof holds when the line controls
       follow the timing of sections 7 and 9, and fails when they are free.
       The control mutant differs in every setting, with strobes after the
       reset in its counterexample. The proofs start the registers and
       table words at zero. Both survivors still count against the mutants
       score of sign-off (29 of 30, 19 of 20 in control), which passes its
       limits.
     - ``tests/unit_group`` (``tb_group``), ``tests/unit_group/rate_hold_proof.sh``
       (``STROBE=interface`` with ``RESET=once`` or ``any`` and
       ``CTL=free`` or ``interface``, ``rate_hold_env.v``), and the
       equivalence jobs and their log excerpts under ``tools/``.


4. Evidence and records
=======================

The findings on the evidence cited in the tables above and on the records
kept in ``runs/`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - DR-22
     - low
     - The covered-by column cited seven build logs and reports outside the
       checkout, one log in five rows, and none of them could be opened from
       the repository. Some rows had also fallen behind the committed
       excerpts. DR-8 and DR-11 gave the sign-off cell count of the top and
       its gate-level simulation with the reset pin as to be measured, and
       DR-1 the flat timing at FF, while ``runs/rxbf_top_signoff.txt`` and
       ``runs/flat/flat_timing_fast_summary.txt`` held them.
     - Each citation names a committed excerpt in ``runs/``, a record in
       ``runs/records/`` or a committed test. Runs whose report was not kept
       got a record with figures taken from committed files, and where no
       record was kept the row says so (the early IR estimate of the
       partition at ``NB`` = 8, the runs of the unit tests).
     - The covered-by column of DR-1 to DR-18, each citation a file under
       ``runs/`` or ``tests/`` or a run of ``tb/rxbf_tb.sv``, and the table
       of runs (Runs, section 1). No check in CI holds the table to this.
   * - DR-23
     - low
     - ``runs/`` held the sign-off excerpts, the flat timing summaries and
       the IR maps, but no table of runs and no record of a run. The move
       from ``NB`` = 8 to 7, the grid trials of the top and its first whole
       run could be traced only through commit messages and the text of the
       Specification. The 1.85% drop committed in fc087b4, from a run without
       the power of the partitions, was set right only in prose.
     - The table of runs (Runs, section 1) lists the runs in commit order
       (stage reached, WNS, TNS, hold, overflow, DRC count, area and
       record), and each later run is added at its end. Each run that
       decided something, failed ones included, has a record in
       ``runs/records/`` with cause and fix, report lines, a before-and-after
       table and what failed or went unchecked. Figures come only from
       committed files, and figures not recorded elsewhere read not
       recorded.
     - The table of runs and the records in ``runs/records/``. The overflow
       of the global route was not recorded before ad4d30b, and that column
       reads not recorded or not run in the rows before it.


5. Compact derivative (release 2.0)
===================================

Release 2.0 lays out the function of release 1.1 in outlines about a fifth
smaller (Specification, section 21). The plan of the derivative was reviewed
in the same way, from the requirements and the whole plan, hunting across
floorplan arithmetic, bumps and IR, timing, goals, modes and build time. Its
findings are listed below. The review found the width and height
arithmetic of the 3:1 top, the 10-column width limit of 516 um, the macro
sizes and pin edges, the pin counts per edge, the partition's drop, the
shorter top wires with unchanged port budgets, scan, skew and cell counts to
be sound.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - DR-24
     - high
     - Ten bump columns span 450 um of the 505.872 um die, and the
       columns alternate, so the west edge of ``u_group0`` lies 73.6 um from
       the nearest ``VSS`` column and the east edge of ``u_group3`` 73.6 um
       from the nearest ``VDD`` column (53.0 um at release 1.0). The lateral
       drop grows with the square of that length and with the higher power
       density over the partitions, so an end instance can pass 1.9% while
       a whole-die estimate reads under it.
     - The array is centred and keeps 4 rows (rows at y = 10.32 + 50k um).
       An eleventh column needs a 516 um die, over the area goal, and an
       offset brings one end closer only by moving the other away. M8, the
       only horizontal strap layer over the partitions, is drawn at the
       kit's width limit (2.0 um every 6 um). The first floorplan's grid was
       analysed with the partitions at their power before placement was
       tuned, and its worst points of both rails lay at the row ends.
     - Early estimate on the first floorplan (1.789% and 1.741%, then 1.671%
       and 1.623% with the wider M8), ``runs/records/compact_row_ends.rst``.
       Sign-off's ``ir`` on the compact top, whole run under ``+test=virus``
       (1.360% and 1.423%) and power and ir under ``+test=virus_swing``
       (1.394% and 1.465%), worst at the beam-history SRAMs in the north
       region and about 0.8% at the row ends, with the per-rail maps
       ``runs/ir/rxbf_top_compact_virus_VDD.png`` and ``_VSS.png`` and
       their tables.
   * - DR-25
     - medium
     - In the compact core the history columns (84.0 um) and the focus
       tables (46.8 um) overlap in height by about 29 um (1.2 um at release
       1.0), and each table's pin edge faces the upper history SRAM's across
       7.26 um (west) or 6.06 um (east). The tables' 208 shared write nets
       and their read nets meet the SRAM's pins there.
     - Judged at the first global route. The plan's arrangement left one
       track of overflow at the top end of table 0's write pins. Keeping M5
       pairs out of the gaps cleared it but starved the rows there (1.9% in
       the early estimate), and dropping only the dense pairs did not clear
       it. The tables were moved up by one row pair (north band 4.32 um), so
       that their write nets turn above the history SRAMs.
     - First global route of the compact partition with no overflow and its
       congestion map ``runs/rxbf_group_compact_congestion.png``, the trials
       in ``runs/records/compact_table_band.rst``, and sign-off's ``drc``
       and ``routing`` in the whole run of the partition
       (``runs/rxbf_group_compact_signoff.txt``).
   * - DR-26
     - medium
     - The requirements' 54% starting utilization cannot hold at 13,400 um2
       (the core alone would be 16,466 um2), so a floorplan check held to
       54% fails, and one quietly given 70% relaxes a target.
     - 70% is release 2.0's own requirement, stated with its reason in the
       Specification, section 21.1. The floorplan check holds each release
       to its own target from ``flow/variant.tcl`` (54%, with snapping, for
       releases 1.0 and 1.1, 70% within 1% for release 2.0).
     - ``make floorplan_check-rxbf_group_compact`` (69.8%), and
       ``make floorplan_check_test_compact``, which fails a spoiled copy at
       54.0% with its other spoiled items, in CI.

Release 3.0 is the function of release 1.1 laid out afresh for ``clk_core``
at 0.869 ns in release 1.0's outline (Specification, section 22). The plan of
the grade was reviewed from the requirements and the whole plan, with the
kit's Liberty files for cell figures, hunting across normal operation,
limits, mode changes and the budgets. Its findings are listed below. The
review found the 369 ps and 227 ps left inside the top, the projections of
the worst paths, the OCV on the capture clock, the 55% wire share, the
strobe's wire, the flavours' speeds, the SRAM timing and power scaling, the
leakage, the IR split, the die areas and the thread budget to be sound.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - DR-27
     - high
     - The 22 output flops capture ``beam_ready`` and launch ``beam_*``,
       each side with 227 ps less 21 ps of OCV. With the register clocked x
       after the mean, the ready slack is 206 + 0.95x - R and the output
       slack 206 - 1.05x - O, so a later clock only moves the failure: both
       pass only if R + O <= 412 ps. At release 1.0 R is about 266 ps and O
       155 to 188 ps.
     - The register is budgeted as one pair. The 22 flops go to SLVT at the
       top's tree stage, and the repairs take SLVT on the ready path. The
       input's hold at FF puts delay cells on the same path, so a register
       clocked before the mean was tried as well; the routed repairs moved
       it past the 30 ps from the mean that the port registers are held to, and the
       register stays on the tree (``runs/records/grade_closure.rst``,
       section 4). No RTL change was needed.
     - Sign-off's SS setup and ``output_setup`` items of the whole top run
       (``runs/rxbf_top_1150_signoff.txt``), both sides in the flat timing
       of the whole design (``make grade_flat_timing``, rows ``beam_ready``
       and ``output register to beam_*``) and in the hand-off's timing
       reports.
   * - DR-28
     - medium
     - An SLVT flop that feeds an SRAM input has 31 to 35 ps of clock to
       output at FF against 46 to 51 ps in RVT, with the SRAM's 50 ps hold
       unchanged, so each such input needs about 15 ps more hold delay,
       which costs about 27 ps of setup at SS through HB cells and 1,100 to
       2,700 more HB cells over the SRAM inputs.
     - RVT stays the first flavour, so synthesis and the scan swap give the
       flops RVT unless a path needs more, and no stage moves them to SLVT
       for hold. Cells are counted again after the first hold repair.
     - Hold at FF and setup at SS on the SRAM input paths in the partition's
       sign-off; ``make grade_sram_flops`` (flavours of the flops behind the
       SRAM inputs against release 1.0's); HB cell and placed cell counts
       after the first hold repair and at the final layout (Specification,
       section 22.6).
   * - DR-29
     - medium
     - Clock trees of different flavours at the two levels drift apart
       between corners (BUFx4 slows by 1.90 from FF to SS in RVT, 1.80 in
       LVT, 1.72 in SLVT). Balanced at SS with an RVT top tree over the LVT
       partition tree, the partition's flops arrive 8 to 14 ps off at FF,
       against about 10 ps of top hold at FF on the ``grp_*`` paths.
     - The top's tree takes LVT buffers, as the partition's
       (``top_clock_vt`` in ``flow/variant.tcl``), so both levels keep one
       flavour.
     - Flat timing with hold at FF on paths into and out of each partition
       (``make grade_flat_timing``) and the skew across the hierarchy at SS
       and FF (``make grade_skew``).
   * - DR-30
     - low
     - A throughput goal of 17.96 MS/s would lie 0.11% under release 1.1's
       16.6 scaled to 0.869 ns (17.975), against 0.03% at release 1.1, and
       relax the target.
     - The locked goal is 17.97 MS/s.
     - Bench ``+test=virus`` at ``+period_ns=0.869`` in the grade's
       sign-off, ``bench_beam_msps`` in the ``goals`` check of the top.

The review of the spare-cell plan (release 3.1) worked a metal-only fix
through each kind of spare: a flop or a two-flop synchronizer on
``clk_seq``, a flop behind a clock gate, a gate inserted between two
registers at the reach, and a fix into an SRAM control input. It found the
island contents, the insertion stage and the dont_touch rule to be sound.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - DR-31
     - high
     - With every spare flop on ``clk_core``, a fix in the command
       interface's ``clk_seq`` logic (packet framing, skid register,
       ``cmd_ready``) needing a flop or a two-flop synchronizer would move a
       spare's clock pin to a ``clk_seq`` leaf in metal. The flop would then
       sit on a ``clk_core`` chain, both trees would change load, and a reach
       check of distance and type alone would still pass.
     - Islands beside the ``clk_seq`` registers carry their flops on the
       ``clk_seq`` tree and a ``clk_seq`` chain (4 of the top's 33 islands),
       and the reach rule asks for an island whose flops are in the
       register's own clock domain.
     - ``make spare_reach`` on both final DEFs, by domain, and its spoiled
       copies, one of them an island near the ``clk_seq`` registers with its
       flops on ``clk_core`` (``make spare_spoil``); ``make
       spare_scan_flush``; the floorplan check's one-clock-a-chain item
       (``make floorplan_check-rxbf_top_spare``).
   * - DR-32
     - high
     - The nearest leaf can be a clock gate's output. A spare flop there
       clocks only when an unrelated enable is on, so a fix that needs a
       free-running flop fails equivalence with the resynthesized RTL, and
       moving its clock pin changes two leaves' loads.
     - Spare flops join their domain's root net ahead of the tree, so the
       tree builder puts them only on ungated leaves.
     - ``make spare_clocks`` (each spare flop's leaf driver, gated or not,
       and the spare flops per tree), with spoiled copies on a clock gate's
       output and on the other domain (``make spare_spoil``).
   * - DR-33
     - medium
     - The reach budget counted a 30 um leg as a few ps. An inserted gate
       adds a leg out and a leg back, each about 1.5 kohm and 5 fF. The
       outbound leg loads the tapped driver, possibly an LVT or SLVT cell on
       a path closed by flavour swaps, and an RVT spare of drive 1 at SS
       drives the return leg: tens of ps.
     - A metal-only fix's reach is stated as setup slack at SS over both
       legs, with their load on the actual drivers, and long legs are driven
       from the island's BUFx4.
     - ``make spare_detour_budget`` on the routed top of release 3.1,
       recorded in the Specification, section 23.4.
   * - DR-34
     - medium
     - A fix that qualifies an SRAM control input from a spare flop gives
       46 to 51 ps of RVT clock to output and a few ps of gate against 50 ps
       of SRAM hold and 10 ps of uncertainty at FF, and an island without a
       delay cell leaves a metal-only fix no way to add one.
     - Every island carries two HB1xp67 cells, the hold cell that repair
       puts on SRAM inputs, and a metal-only fix's budget includes hold at
       FF.
     - Island contents on the final netlists (``make spare_reach``, which
       fails an incomplete island); the SRAM case of ``make
       spare_detour_budget``; hold at FF in the fix's sign-off.
   * - DR-35
     - medium
     - At a 30 um grid the top's north region (about 557 x 53 um less three
       SRAMs) needs about 30 islands, not 16, and the plan counted the spares
       apart from the cells while quoting the sum against the estimate.
     - The top takes islands beside its control units as the reach rule
       needs and a 40 um grid where none stands within 30 um, 33 in all.
       Function cells, spares and placed cells are counted apart and summed.
     - ``make spare_cell_count`` and ``make spare_reach`` (Specification,
       section 23.6).
