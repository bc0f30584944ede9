==============================
Harmotome-RXBF design review
==============================

The plan (``doc/specification.rst``) was reviewed before design work,
independently of its writing, from the *Harmotome-RXBF requirements* and the
plan alone. Concrete cases were worked through the plan and its budgets were
recomputed; only faults that could be shown with a failing case were kept.
The plan was then fixed. A second review of the fixed plan gave findings
DR-13 to DR-18. Findings DR-22 and DR-23 concern the evidence of this table
and the records of runs.

Severity: *high*, wrong output or lost data in normal use, or a target that
cannot be met; *medium*, wrong behaviour at a limit, an error or a mode
change, or a budget without margin; *low*, evidence or records that cannot
be checked from the repository, with the design unaffected.

Covering runs are bench runs of ``tb/rxbf_tb.sv`` (``+test=NAME``), unit tests
in ``tests/unit_group/`` (``tb_group.sv``, cases ``random``, ``impulse``,
``extremes``, ``rate0``, ``reset`` and the assertion cases) and
``tests/unit_top/`` (``tb_cic_dec``, ``tb_comp_fir``, ``tb_out_stage``,
``tb_cmd_decode``, ``tb_cmd_cdc``), the project's measurement targets
(``make flat_timing``: ``scripts/flat_timing.tcl``; ``make top_skew``:
``flow/skew.tcl``; ``make ir_early``: ``flow/ir.tcl``) and sign-off's checks.
Every run cited is listed in ``runs/README.rst`` and named by the commit that
recorded its figures, and the runs that decided something have a record in
``runs/records/``. The partition's whole sign-off (verdict PASS) is excerpted
in ``runs/rxbf_group_signoff.txt`` and the top's (verdict FAIL, with slack
and electrical open) in ``runs/rxbf_top_signoff.txt``. Figures from the
layouts built at ``NB`` = 8, before the size rule set ``NB`` = 7, are marked
*NB = 8 layout*, and the others come from the final ``NB`` = 7 layouts and
runs. The chip bench has run at ``NB`` = 7 in both whole runs (bench 14 of
14 and 15 of 15 items). The unit tests' runs at ``NB`` = 7 were not kept as
records. A covering test is meant to fail when its fix is taken out, which
has not been shown row by row. Sign-off's mutants check, which asks the
benches to catch most of a set of RTL mutants, passed at both levels in the
same whole runs.


First review
============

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
     - ``beam_ready`` only entered a flop while every output left a flop, so
       the block saw ready a cycle late: with ready 0, 1, 1 a sample was
       taken twice; with ready 1, 0 a sample was lost with the queue not
       full.
     - ``beam_ready`` drives the output register's load enable through one
       gate level; a staging register lets the queue pop on a registered
       ready; the path has its own 299 ps budget, placed at the pins.
     - ``+test=backpressure``: the port checker (each sample taken exactly
       once, held while ready is low) under ready alternating, 0, 1, 1,
       single-cycle pulses and random; ``tb_out_stage`` (5 ready patterns, 5
       stall cases); ``make flat_timing``: ``beam_ready`` setup +37.3 ps
       and hold +26.9 ps at SS (``runs/flat/flat_timing_slow_summary.txt``),
       setup +150.9 ps and hold +13.1 ps at FF
       (``runs/flat/flat_timing_fast_summary.txt``); the top's whole
       sign-off: clocks passed (24 of 24 items), and slack found no
       ``beam_ready`` path short, its one failing endpoint being
       ``scan_in[0]`` (``runs/rxbf_top_signoff.txt``).
   * - DR-2
     - high
     - A ``LINE`` waited for the previous line's last output to enter the
       queue: a 2 us ``beam_ready`` stall started the next line 133 frames
       late and moved every focus law by about 1.5 mm, with no recovery.
     - A line's origin is the frame in which the decoder takes its header;
       read points count from it; a ``LINE`` waits only for the partitions;
       back-pressure only drops samples.
     - ``+test=backpressure``: a long stall around a line's end with the
       next header arriving during it; every kept sample of the later line
       matches the model for its origin.
   * - DR-3
     - high
     - Both ``LINE`` and ``BANK_SWAP`` chose the active coefficient bank: a
       ``COEF_WR`` during a line could rewrite the bank it read (16 new taps
       with 48 old); after drops, ``BANK_SWAP`` waited for outputs that never
       came.
     - One mechanism: ``BANK_SWAP`` applies to lines taken after it; a line
       keeps its bank to its last output; ``COEF_WR`` writes the other bank
       and waits while a line still in the pipeline uses it. ``LINE`` has no
       bank field.
     - ``+test=commands``: ``COEF_WR`` before and after ``BANK_SWAP`` during
       a running line, filter output compared bit for bit; ``BANK_SWAP``
       after a line with drops, and the next ``LINE`` runs;
       ``tb_cmd_decode`` (6 directed cases).
   * - DR-4
     - high
     - A core reset alone in mid-packet left the sender in mid-packet; its
       next payload word (for example ``0x7FFF8000``) was parsed as a header:
       false table writes, a false line, or up to 255 words skipped.
     - Packet framing is also counted on the ``clk_seq`` side; after a core
       reset the rest of the interrupted packet is accepted and dropped;
       queued packets are lost (``doc/interface.rst`` section 7).
     - ``+test=reset_core``: core reset at every payload position of each
       opcode with the sender going on, then a ``LINE``, and a second reset
       during the restart; only the later line runs. ``tb_cmd_cdc``: after
       each core reset the words that complete the packet in progress are
       dropped and the next header is received.
   * - DR-5
     - high
     - A line-start preload of six 8-sample blocks cannot give a read point
       off a block boundary: lag 413 from write point 1,000 read 3 samples
       early on every beam (7 of the 8 alignments wrong).
     - The preload reads up to 7 blocks and drops the ``r mod 8`` samples
       before the read point.
     - ``+test=delays``: impulses through lags covering every value of
       ``(O - lag) mod 8``, outputs against the model; the partition's unit
       test, case ``impulse``: eight lines, every value of ``r mod 8`` on an
       odd and an even channel, group sums bit for bit.
   * - DR-6
     - high
     - IR split 0.8% partition, 1.6% top: at 2.97 W/mm2 over the partitions
       a known ASAP7 grid scales to 0.37% and 2.4%, so the top failed its
       share while the partition's was unused.
     - Locked split 0.5% partition, 1.9% top (2.4% at the virus power = 3% at
       1.25 times it). Bumps in alternate VDD and VSS columns so that each M9
       strap runs under same-net bumps 50 um apart; wide M8 and M9 straps,
       dense M7, source points across each pad.
     - ``make ir_early`` on the first placement, with bump source points and
       each partition at 55 mW: partition 0.385% (VDD) and 0.235% (VSS)
       against 0.5% (*NB = 8 layout*, no record of it was kept); top
       against 1.9%, 2.269% (VSS) on a die of 11 bump columns, 1.238% and
       1.173% once widened to 12, and 1.201% and 1.087% with M5 every
       2.16 um (``runs/records/top_bump_columns.rst``). Sign-off's power and
       ir of the partition: ``+test=virus`` 48.77 mW, 0.188% (VDD) and
       0.187% (VSS), passed (``runs/rxbf_group_signoff.txt``,
       ``runs/ir/rxbf_group_virus_VDD.txt`` and ``_VSS.txt``);
       ``+test=virus_swing`` 46.60 mW, 0.188% and 0.187%, passed
       (``runs/ir/rxbf_group_virus_swing_VDD.txt`` and ``_VSS.txt``, the
       power in ``runs/records/group_signoff_pass.rst``). Sign-off's drop at
       the top, at the compression filter's corner of the north region
       against 1.9%: with M5 and M6 every 4.32 um 2.66% (VDD)
       (``runs/records/top_first_signoff.rst``); with M5 every 2.16 um
       2.30%; with both every 2.16 um, the final grid, 1.922% (VDD) and
       1.775% (VSS) with ``+test=virus`` and 1.979% (VDD) and 1.815% (VSS)
       with ``+test=virus_swing`` (``runs/records/top_grid_ir.rst``,
       ``runs/ir/rxbf_top_virus_VDD.txt``, ``_VSS.txt``,
       ``_swing_VDD.txt`` and ``_swing_VSS.txt``,
       ``runs/rxbf_top_signoff.txt``): failed on VDD, open. The early
       estimate does not foresee that drop.
   * - DR-7
     - medium
     - A 16-bit rate with 16 fraction bits cannot hold 1.0: ``0xFFFF`` from
       phase 0 gives no carry in the first frame, so rate-1.0 channels,
       the virus included, repeat a sample.
     - 17-bit rate; table 0 then uses 208 of its 256 bits.
     - ``+test=delays``: channels at rate 1.0 for a line of 2,100 frames
       (2,048 and more shifts) and rate codes ``0xFFFF``, ``0x10001`` and
       ``0x1FFFF``, outputs against the model, which takes ``0x10000`` as
       1.0; the partition's unit test, case ``extremes`` (rates 0, ``0xFFFF``,
       1.0 and codes above it). ``+test=virus`` cannot show a missing shift:
       its alternating bits give level 0 at every window position.
   * - DR-8
     - medium
     - The sizing said 6 to 12 beams, but the beam-history memories give
       8 samples a cycle, so the filter stops at 8 (9 beams need 576 of 512
       multiply cycles). Placed cells also exceed synthesized ones: about 5
       hold buffers on each of the 3,848 SRAM inputs, and scan hold, put
       113,000 synthesized cells at about 138,000 placed.
     - ``NB`` 6 to 8 only; SRAM input hold repaired with the kit's delay
       cells (about 1.5 cells an input); cells counted at the first synthesis
       and after the first hold repair, ``NB`` set to come nearest 113,000
       placed, or the planned size corrected with figures.
     - Counts in ``runs/records/num_beams_sizing.rst``. At ``NB`` = 8: first
       synthesis 104,840 cells (4 x 20,975 + 20,940); 22,984 standard cells
       in a partition after its first hold repair (724 HB delay cells);
       117,667 placed (4 x 23,210 + 24,827), 4.1% over 113,000. Trial
       synthesis at ``NB`` = 7 and 6 with the ratios measured at 8 gives
       about 114,070 and 111,116 placed (estimates), so ``NB`` = 7. The
       ``NB`` = 7 layouts place 114,514 cells (4 x 22,576 + 24,210), 1.3%
       over 113,000, the counts of sign-off at both levels
       (``runs/rxbf_group_signoff.txt``, ``runs/rxbf_top_signoff.txt``).
       Throughput: the bench's ``FIGURE beam_msps`` 16.6047 at ``NB`` = 7
       (goal at least 16.6; ``bench_beam_msps`` in ``runs/signoff.csv``).
   * - DR-9
     - medium
     - ``afe_strobe`` as the load enable of 128 capture flops over about
       290 um of top wire needed about 497 ps against the 441 ps left by the
       470 ps input delay.
     - Each partition registers ``afe_data`` and ``afe_strobe`` every cycle in
       33 pin flops and loads the sample from the registered strobe a cycle
       later.
     - ``make flat_timing`` on the routed layouts, at SS: ``afe_strobe``
       setup into the pin flops of ``u_group0`` and ``u_group3`` +134.4 and
       +146.7 ps, ``afe_data`` +138.4 and +150.9 ps
       (``runs/flat/flat_timing_slow_summary.txt``); the partition's
       sign-off with its ``afe_*`` budgets (760 ps strobe, 590 ps data):
       worst setup +9.2 ps (SS) (``runs/rxbf_group_signoff.txt``), on
       ``afe_strobe`` into its pin register
       (``runs/records/group_signoff_pass.rst``).
   * - DR-10
     - medium
     - History, CIC and beam history were not cleared: a ``LINE`` right after
       a reset read never-written history (X in four-state simulation, kept
       for ever by the CIC integrators), and each later line's first 63
       filter outputs mixed in the previous line.
     - A written-depth counter makes never-written history read as zeros;
       the CIC state is cleared at each line start; filter taps older than
       the line's first sample read as zero.
     - ``+test=first_line``: a ``LINE`` transferred in the first cycle
       ``cmd_ready`` is high after a reset, and a second line, outputs
       against the model; the bench's X checks on the beam port (in
       four-state simulation only); the partition's unit test, case
       ``reset``;
       ``tb_comp_fir`` (4 lines, taps older than a line's first sample read
       as zero).
   * - DR-11
     - medium
     - Table extremes: lag 0 read 2,048-sample-old data, lag 2,047 read
       overwritten slots, rate 0 over a long zone wrapped the 11-bit read
       pointer, offset codes 41 to 63 addressed bits beyond the 48-bit
       register.
     - Lag codes clamped to a legal range (23 to 2,000 in the first fix,
       80 to 2,000 after DR-13); a delay above 2,000 forces a shift; offset
       codes above 40 taken as 40.
     - ``+test=delays``: lags 0, 22, 23, 79, 80, 2,000, 2,001, 2,047; offsets
       40, 41, 63; rate 0 for 2,100 frames; the partition's unit test, cases
       ``extremes`` and ``rate0``; the partition's assertions (read-ahead,
       history bound); the unit test's assertion cases (``make -C
       tests/unit_group asserts``) check that the history-bound and
       early-run assertions stop an illegal schedule. The assertions are
       held off until the partition's reset has acted: by a register set
       by the first synchronous reset and by the partition's reset pin,
       which closes the cycles in which an all-ones start looks like a
       finished reset. Before the pin was added, sign-off's gate-level
       simulation of the top failed from that start at ``hist_fetch``'s
       prefetch assertion, 0 of 22 items
       (``runs/records/top_reset_pin.rst``); with the pin it passed 22 of
       22 items in the top's whole run (``runs/rxbf_top_signoff.txt``).
   * - DR-12
     - medium
     - The requirements' virus (alternating bits on every channel) gives
       four ones in every 8-sample window, so every boxcar level is 0: the
       multipliers, CIC and filter stay quiet, and the virus under-loads the
       multiply array beside the output port.
     - The virus stays the sign-off workload as the requirements define it;
       a second workload, ``+test=virus_swing`` (levels swinging -8 to +8 at
       rate 1.0), is analysed the same way and its drop reported against the
       same limit.
     - ``signoff`` power and ir at the partition: ``+test=virus`` 48.77 mW,
       ``+test=virus_swing`` 46.60 mW, drop 0.188% under both, passed
       (DR-6). At the top, ``+test=virus``: 231.3 mW, drop 1.922% (VDD)
       against 1.9%, failed, and 1.775% (VSS)
       (``runs/records/top_signoff.rst``, ``runs/ir/rxbf_top_virus_VDD.txt``
       and ``_VSS.txt``);
       ``+test=virus_swing`` (``signoff run signoff/rxbf_top.toml -D
       workload=virus_swing``, power and ir): 233.31 mW, drop 1.979% (VDD)
       against 1.9%, failed, and 1.815% (VSS)
       (``runs/records/top_grid_ir.rst``,
       ``runs/ir/rxbf_top_virus_swing_VDD.txt`` and ``_VSS.txt``).

Checked and found to hold: the 16-cycle frame at 66.4 MS/s; history
capacity and bandwidth; focus-table word use and read timing; the lane
count; the arithmetic widths of 17, 19 and 25 bits and the CIC output shift
of 9; the filter rate at 8 beams; the 27 SRAMs; the partition side of about
136 um at 54%; the north region's room for the 46.8 um coefficient SRAM; pin
counts per edge; SRAM clock to output of 218 ps plus 50 ps setup; the 2.8 ns
command budget; 100 ps skew reachable by balancing; 32% SLVT plausible at
941 ps.


Second review
=============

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
       written: its register holds ``r`` to ``r+47`` and the prefetch the next
       16, so at lag 23 the newest sample needed is ``O + f + 41``.
     - Lag codes clamped to 80 to 2,000 (``doc/interface.rst`` section 3),
       with the history bound of section 5.2. At lag 80 and rate 1.0 the
       delay is 79 and the newest sample needed is ``O + f - 16``, a whole
       block older than the staging word.
     - ``+test=delays`` with lag codes 0, 22, 23, 79 and 80; the partition's
       unit test, case ``extremes`` (lags 0, 79, 80, 2,000, 2,047); the
       partition's read-ahead assertion.
   * - DR-14
     - high
     - The output queue kept a fixed ``NB`` entries for ``beam_last``
       samples, enough for one line end: under a stall that spans two line
       ends the second line's ``beam_last`` samples found no entry and were
       lost.
     - Reservation per line: at a line's first sample ``NB`` free entries
       are reserved for its ``beam_last`` samples, or the whole line is
       dropped (``doc/interface.rst`` section 6.3).
     - ``+test=backpressure``: full stalls across two line ends, at the
       boundary of ``NB`` free entries and one above it, drops reproduced by
       the model's drop rule; ``tb_out_stage`` (5 stall cases).
   * - DR-15
     - high
     - A core reset that lowered ``cmd_ready`` asynchronously could do so in
       the sender's setup window, so sender and block could disagree on a
       word and lose packet framing.
     - ``cmd_ready`` falls from a ``clk_seq`` flop after the core-reset request
       is synchronized (within three ``clk_seq`` cycles); framing counts port
       handshakes and is not cleared by the core reset
       (``doc/interface.rst`` section 7).
     - ``+test=reset_core`` (the bench checks ``cmd_ready`` low from the
       fourth ``clk_seq`` edge after the assertion); ``tb_cmd_cdc``: core
       resets at random phases and widths, one shorter than a ``clk_seq``
       cycle, and 20 ps before a ``clk_seq`` edge while the sender streams;
       ``cmd_ready`` changes only at ``clk_seq`` edges.
   * - DR-16
     - medium
     - The 299 ps beam output budget was read as leaving out the clock
       insertion delay; counted inside it, the budget could not be met.
     - No change to the budget. Port budgets count from the mean clock
       arrival at the registers (the locked limits' convention,
       ``at_mean_arrival`` in the SDC), so insertion delay is not in it; the
       output registers are clocked within 30 ps of the mean arrival, which
       sign-off's clocks check enforces. The ``clk_core`` pin stays where the
       floorplan puts it.
     - ``make flat_timing``: ``beam_ready`` setup +37.3 ps (SS);
       ``make top_skew``: the top's registers on port paths within 9.7 ps
       (SS) and 8.4 ps (FF) of the mean, limit 30 ps (``runs/flat/``);
       sign-off's clocks check at the top: passed, 24 of 24 items, port
       registers 8.4 ps off the mean (``runs/rxbf_top_signoff.txt``).
   * - DR-17
     - high
     - A ``clk_seq`` reset could make the core pop a stale command word: the
       write pointer's bits and the reset hold-off crossed through separate
       synchronizers, so the core could see the pointer jump.
     - The core never sees a write-pointer jump; it pops nothing until the
       queue is restarted on both sides (scheme in ``rtl/top/cmd_cdc.v``,
       ``doc/specification.rst`` section 12).
     - ``tb_cmd_cdc``: seq resets at random phases and 20 ps after a
       ``clk_seq`` edge that wrote the FIFO, both resets overlapping; a
       monitor checks that, while the core side is open, the synchronized
       write pointer moves by at most one Gray step a cycle; the expected
       stream lets the receiver take queued words only at the first three
       ``clk_core`` edges after a seq reset, then none until the restart;
       ``+test=reset_seq``.
   * - DR-18
     - medium
     - The compression filter's scaling and overflow were not defined, so
       the outputs at full-scale coefficients were not specified.
     - Q1.15 coefficients, 38-bit sum, rounded half up by 15 bits, saturated
       to 16 bits (``doc/interface.rst`` section 6.1).
     - ``+test=overflow``: saturation at both signs, CIC full scale;
       ``tb_comp_fir``.


Evidence and records
====================

Findings DR-22 and DR-23 concern the evidence cited in the tables above and
the records kept in ``runs/``.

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
       excerpts. DR-8 and DR-11 gave the top's sign-off cell count and its
       gate-level simulation with the reset pin as to be measured, and DR-1
       the flat timing at FF, while ``runs/rxbf_top_signoff.txt`` and
       ``runs/flat/flat_timing_fast_summary.txt`` held them.
     - Every citation names a committed excerpt in ``runs/``, a record in
       ``runs/records/`` or a committed test. Runs whose report was not
       kept got a record with figures taken from committed files, and where
       no record was kept the row says so (the partition's early IR
       estimate at ``NB`` = 8, the unit tests' runs).
     - The covered-by column of DR-1 to DR-18, each citation a file under
       ``runs/`` or ``tests/`` or a bench run of ``tb/rxbf_tb.sv``;
       ``runs/README.rst``. No check in CI holds the table to this.
   * - DR-23
     - low
     - ``runs/`` held the sign-off excerpts, the flat timing summaries and
       the IR maps, but no table of runs and no record of a run. The move
       from ``NB`` = 8 to 7, the top's grid trials and the top's first whole
       run could be traced only through commit messages and the
       specification's text, and the 1.85% drop committed in fc087b4, from
       a run without the partitions' power, was set right only in prose.
     - ``runs/README.rst`` holds one table of the runs in commit order (stage
       reached, WNS, TNS, hold, overflow, DRC count, area and record), and
       every later run is added at its end. Each run that decided
       something, failed ones included, has a record in ``runs/records/``
       with cause and fix, report lines, a before-and-after table and what
       failed or went unchecked. Figures come only from committed files and
       read not recorded elsewhere.
     - ``runs/README.rst`` and the eight records in ``runs/records/``. The
       global route's overflow was never recorded, so that column reads not
       recorded or not run in every row.
