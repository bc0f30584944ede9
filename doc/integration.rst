==================================
Harmotome-RXBF integration notes
==================================

These notes are for chip integration of ``rxbf_top``. The ports and their
behaviour are specified in ``doc/interface.rst``; the architecture,
floorplan, clocking and power grid in ``doc/specification.rst``. The design
has ``NUM_BEAMS`` = 7 (``doc/specification.rst`` section 19). Figures not
measured yet are written *to be measured*; measured figures are those of
the final layouts at ``NUM_BEAMS`` = 7 and name the run or file they come
from.

.. contents::
   :local:
   :depth: 1


1. Hand-off views
=================

The hand-off asked for in *Harmotome-RXBF requirements*, section Hand-off,
is the partition abstract and GDS, the top GDS, netlists, per-rail virus IR
maps and timing reports. The Makefile also builds the partition's Liberty,
SPEF and SDC views. All are built from the repository's own checkout with
the installed tools, from the same final routed databases as sign-off.

Targets:

* ``make group_routed group_handoff``: the partition's final layout and its
  views, in ``build/rxbf_group/``;
* ``make top_routed``: the top's final layout and files, in
  ``build/rxbf_top/`` (it reads the partition's views and, once it exists,
  the partition's GDS);
* ``make signoff_group``: sign-off's whole run of the partition, in
  ``build/so_group_full/``; ``signoff run signoff/rxbf_top.toml`` for the
  top;
* ``make top_skew flat_timing``: the project's clock and flat timing
  reports of the whole design.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - view
     - ``rxbf_group``
     - ``rxbf_top``
   * - GDS
     - ``build/rxbf_group/final.gds``, streamed by KLayout from
       ``final.def`` with the kit's cell layouts
     - ``build/rxbf_top/final.gds``, with the partition's GDS merged under
       ``u_group0`` to ``u_group3``
   * - LEF abstract
     - ``build/rxbf_group/rxbf_group.lef``: outline, pins, obstructions,
       supply pins on M6
     - no target yet
   * - Liberty, per corner
     - ``build/rxbf_group/rxbf_group_slow.lib``, ``_typical.lib``,
       ``_fast.lib``: SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V,
       0 C), each written in a session of its own from the final database,
       from an SDC without ``set_driving_cell``; the clock pin carries the
       partition's insertion delay
     - no target yet
   * - netlist
     - ``build/rxbf_group/rxbf_group_final.v``: final, scan stitched, no
       filler or tap cells
     - ``build/rxbf_top/final.v``: final, scan stitched; instantiates the
       partitions ``u_group0`` to ``u_group3`` and the SRAMs as cells. As
       built it also lists the filler, decap and tap cells
   * - SPEF
     - ``build/rxbf_group/rxbf_group_slow.spef``, ``_typical.spef``,
       ``_fast.spef``, one written in each corner's session; the kit has
       one RC set, so their parasitics are the same
     - ``build/rxbf_top/final.spef`` (one RC set, every corner); the
       partitions are instances, so flat timing reads the partition's SPEF
       once per instance
   * - SDC, per mode
     - ``build/rxbf_group/rxbf_group_func.sdc``, ``_shift.sdc``,
       ``_capture.sdc``: the constraints as the timer holds them on the
       final layout
     - the source constraints ``constraints/rxbf_top_func.sdc``,
       ``_shift.sdc``, ``_capture.sdc`` (with ``constraints/rxbf_top.sdc``);
       they read the installed sign-off tool's ``sdc.tcl`` for the mean
       clock arrival. No written view yet
   * - timing reports
     - ``build/rxbf_group/reports/<stage>_setup_paths.txt`` and
       ``_hold_paths.txt`` for every stage from ``6_placed`` to ``11_eco``;
       sign-off's timing in its run folder
     - ``build/rxbf_top/reports/10_final_<mode>_setup_paths.txt``,
       ``_hold_paths.txt`` and ``_limits.txt`` per mode;
       ``build/flat/flat_timing_slow.txt`` and ``_fast.txt`` (the whole
       design, flat); ``build/rxbf_top/reports/skew_slow.txt`` and
       ``_fast.txt``
   * - IR maps
     - sign-off's per-rail maps ``ir/VDD.voltage.csv`` and
       ``ir/VSS.voltage.csv`` in its run folder (``build/signoff/rxbf_group/``
       for ``signoff run signoff/rxbf_group.toml`` and ``make results``;
       ``build/so_group_full/`` for ``make signoff_group``), at the power of
       ``+test=virus``; the early
       estimates ``build/rxbf_group/reports/ir_VDD.csv`` and ``ir_VSS.csv``
       (``make ir_early``)
     - the same from the top's sign-off run (``build/signoff/rxbf_top/``
       for ``signoff run signoff/rxbf_top.toml``); early estimates in
       ``build/rxbf_top/reports/``

The kit's SRAM macros have no layout: in both GDS files they are cells of
their names with no shapes, to be replaced by the memories' layouts at chip
assembly. The top's LEF abstract and Liberty views and a written top SDC are
not built by the Makefile yet.

Measured results: ``doc/specification.rst`` sections 15.2, 17 and 19, and
the README's table of targets against measured results. The partition is
signed off: verdict PASS (``runs/rxbf_group_signoff.txt``), on the RTL
before the last change to its assertions, which leaves the netlist as it
was; its run on the final RTL is to be measured. The top is not signed off:
on its final layout sign-off reads the ``VDD`` drop, five slews and the
``scan_in[0]`` setup path outside their limits, open items listed in
``signoff/pending``; its verdict is to be measured
(``doc/specification.rst`` section 17).


2. Outline and pins
===================

Outlines as built (``NUM_BEAMS`` = 7):

==============  ================================================
level           outline
==============  ================================================
``rxbf_top``    566.352 x 190.080 um (2.98:1)
``rxbf_group``  130.896 x 131.760 um
==============  ================================================

The top's width holds an even number of bump columns (section 9): the four
partitions and three channels with 4.32 um margins would make it
564.624 um, which holds only 11; the west and east margins are widened
alike to 5.184 um.

Signals are routed on M2 to M7 (M1 for the cells' pin access); M8 and M9
carry only the block's power grid. The partitions stand in a row 4.32 um
above the south edge, in orientation R0, ``u_group0`` at the west.

Pins of ``rxbf_top``, placed by ``flow/floorplan_top.tcl``; positions are
the pin placements along the edge in ``build/rxbf_top/final.def``:

=========  =====  ==================================================================
edge       layer  ports
=========  =====  ==================================================================
south      M5     ``afe_data[127:0]`` from x = 27.0 to 539.0 um, channels ``32g``
                  to ``32g+31`` straight under partition ``u_group<g>``'s
                  ``afe_data`` pins; in the centre channel between ``u_group1``
                  and ``u_group2``: ``clk_core`` at x = 281.196 um,
                  ``rst_core_n`` at 283.164 um, ``afe_strobe`` at 285.180 um
west       M4     ``clk_seq`` at y = 141.180 um, ``rst_seq_n`` 142.428 um,
                  ``cmd_valid`` 143.676 um, ``cmd_ready`` 144.924 um,
                  ``cmd_data[31:0]`` from 146.172 to 185.004 um
north      M5     ``beam_data[15:0]``, ``beam_index[3:0]``, ``beam_last``,
                  ``beam_valid``, ``beam_ready`` from x = 277.2 to 289.2 um
east       M4     ``scan_en`` at y = 141.180 um, ``test_mode`` 143.724 um, the
                  top's chains (``scan_in``, ``scan_out`` 32 to 39) from
                  146.3 to 185.0 um; the partitions' chains (0 to 31) from
                  14.3 to 131.1 um
=========  =====  ==================================================================

Partition pins (``flow/floorplan_group.tcl``, all on M5), at
``NUM_BEAMS`` = 7: south edge ``afe_data[31:0]`` from x = 21.8 to 108.7 um
in channel order, ``afe_strobe`` at 65.436 um; north edge ``tbl_*`` from
33.4 to 53.4 um, ``ctl_*`` from 55.5 to 63.5 um, ``scan_en`` 64.956 um,
``clk_core`` 65.436 um, ``test_mode`` 65.964 um, ``rst_core_n`` 66.444 um,
``grp_*`` from 68.5 to 98.4 um, and the eight scan pairs from 8.8 to
122.1 um.

The AFE deserializer sits by the south edge; the image processor is across
the die from the north edge.


3. Clocks
=========

=============  ===============  =============================================
clock          period           notes
=============  ===============  =============================================
``clk_core``   941 ps           1.0625 GHz; 10 ns in scan shift
``clk_seq``    5.0 ns           200 MHz, asynchronous to ``clk_core``; 10 ns in
                                scan shift
=============  ===============  =============================================

* Uncertainty budgeted inside the block: setup 30 ps, hold 10 ps.
* Every port, the clocks included, is timed with a ``BUFx4_ASAP7_75t_R``
  driver and a 5 fF load; the ``beam_*`` ports with 10 fF.
* Clock insertion delay from the pins to the registers, on extracted wires
  (``build/rxbf_top/logs/10_final.log`` and ``make top_skew``,
  ``runs/flat/skew_slow.txt`` and ``skew_fast.txt``): ``clk_core``, mean
  436.7 ps at SS (421.5 to 452.1 ps at the top's registers) and 250.7 ps at
  FF; the partitions' register means -22.5 to +1.1 ps (SS) and +4.6 to
  +16.2 ps (FF) from the top's; skew across the hierarchy 41.6 ps at SS and
  33.1 ps at FF, against 100 ps; ``clk_seq``, mean 147.8 ps at SS and
  81.8 ps at FF. Port timing counts from the mean arrival at the
  registers, whose spread on port paths is held within 30 ps (9.7 ps at
  SS and 8.4 ps at FF).
* No clock leaves the block; the block divides no clock and has no clock
  gate.


4. Port timing required outside
===============================

=====================  =======================================================
ports                  requirement
=====================  =======================================================
``afe_data``,          input delay at most 470 ps and at least 0 ps after the
``afe_strobe``         ``clk_core`` edge; ``afe_strobe`` high for one cycle in
                       every 16, with that spacing exactly
                       (``doc/interface.rst`` section 2)
``cmd_*``              input and output delay 2.2 ns on ``clk_seq``, at least
                       0 ps
``beam_*``             output delay and ``beam_ready`` input delay 612 ps on
                       ``clk_core``, at least 0 ps
``scan_*``,            in scan shift every port at 40% of the 10 ns period;
``test_mode``          ``scan_*`` in ``func`` and ``capture`` also at 40%
=====================  =======================================================


5. Resets
=========

* ``rst_core_n`` and ``rst_seq_n`` are active low and may be asserted and
  released asynchronously; each is synchronized inside, in its own domain.
* Each reset is held low for at least 3 cycles of the slower clock
  (``clk_seq``): 15 ns at 200 MHz, 30 ns in scan shift (10 ns period).
  Both clocks run while either reset is asserted and released, since each
  reset also crosses into the other domain.
* At power-up both resets are asserted together for at least 3 ``clk_seq``
  cycles with ``clk_seq`` running: the command queue's write pointer is
  cleared only while both are asserted (``doc/specification.rst``
  section 12).
* Either reset may be applied alone; what each one clears and what goes on is
  in ``doc/interface.rst`` section 7. Both together are a full reset.
* After ``rst_core_n`` rises, the first strobe 12 or more ``clk_core``
  cycles later is sample 0.
* ``cmd_ready`` is low while either reset is in effect and until the command
  queue has restarted: the unit test of the queue sees it high 9 to 10
  ``clk_seq`` cycles after the release of either reset. ``beam_valid`` is
  low from the assertion of ``rst_core_n``.
* In functional use ``scan_en`` and ``test_mode`` are held low. With
  ``test_mode`` high the reset synchronizers are bypassed and the resets act
  directly from the pins.


6. Command stream
=================

The protocol is specified in ``doc/interface.rst`` sections 4 and 7; in
short:

* valid/ready on ``clk_seq``: a word moves at a rising edge where
  ``cmd_valid`` and ``cmd_ready`` are both high; the sender holds ``cmd_valid``
  and ``cmd_data`` until then; ``cmd_ready`` may be low at any time.
* Packets: a header (opcode, length, fields) and its payload; ``LINE``,
  ``FOCUS_WR``, ``COEF_WR``, ``BANK_SWAP``; an unknown packet is skipped by its
  length. Commands take effect in stream order; the waits and their effect
  on ``cmd_ready`` are in section 4.3.
* After ``rst_core_n`` alone the sender goes on with the packet it was
  sending; the block accepts and drops the rest of it. After ``rst_seq_n``
  (alone or with ``rst_core_n``) the sender starts again with a header.
* Line pacing. A line's origin is the frame in which its header is taken,
  within one frame of the transfer when the block is idle. Send each
  ``LINE`` at its transmit event, and its four payload words right after the
  header: the line's first run frame waits for them. A ``LINE`` sent while
  the previous line is still running starts later than its origin, and its
  lags plus that difference must stay within the history
  (``doc/specification.rst`` section 10).
* Focus tables and coefficient banks are unknown after power-up and are
  kept across both resets: write them before the first ``LINE`` that uses
  them. At ``NUM_BEAMS`` = 7 focus table 0 holds the offsets of beams 0 to 2
  and table 1 those of beams 3 to 6 (``doc/interface.rst`` section 3).


7. Beam output
==============

valid/ready on ``clk_core``; with ``beam_ready`` high the 7 samples of one
``k`` leave 8 cycles apart and each beam gives one sample every 64 cycles
(16.6 MS/s per beam; 7 samples in every 64 cycles, 116.2 MS/s on the port).
A line's first sample leaves in frame cycle 7 of the 16th frame after its
start frame (``doc/specification.rst`` section 5.4). While ``beam_valid`` is
high and ``beam_ready`` low nothing at the port changes. The AFE cannot be
stalled: when ``beam_ready`` stays low until the 32-entry queue is full,
samples and then whole lines are dropped by the rule of
``doc/interface.rst`` section 6.3. The receiver should hold ``beam_ready``
high in normal use.


8. Scan
=======

* Ports on the east edge: ``scan_in[39:0]``, ``scan_out[39:0]``, ``scan_en``,
  ``test_mode``.
* 40 mux-D chains of at most 800 flops: chains 0 to 31 in the partitions
  (``8g`` to ``8g+7`` in ``u_group<g>``), chain 32 on ``clk_seq``, chains 33
  to 39 on ``clk_core``. No chain mixes clocks.
* Chain lengths: in each partition 632 flops in its chains 0 and 4 and 633
  in the other six (chains ``8g`` and ``8g+4`` of ``u_group<g>`` hold 632);
  chain 32, 567; chains 33 to 35, 37 and 38, 639; chains 36 and 39, 640.
  Each level's stitching step
  writes its chains, flops in shift order from ``scan_in`` to ``scan_out``,
  to ``build/rxbf_group/reports/scan_chains.txt`` and
  ``build/rxbf_top/reports/scan_chains.txt``.
* The scan flops (``SDFH``) shift through their inverting output, so each
  chain inverts at every flop: a chain of odd length inverts the pattern, one
  of even length does not.
* ``shift``: ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns.
  ``capture``: ``scan_en`` = 0, ``test_mode`` = 1, functional periods.
* Reset and crossing synchronizers, ``cmd_ready`` and ``beam_valid`` (38
  flops of the top) are not on the chains.
* Chain flush test (``make scan_flush``, ``tests/scan/``): every chain is
  traced through the final netlist (the top's with the partition's netlist
  under each instance) against the stitching step's list, and a
  pseudo-random stream shifted through all 40 chains in Verilator appears
  at each ``scan_out`` after exactly the chain's length, with the polarity
  of the chain's length. It passes on the partition's final netlist and on
  the top's netlist of a layout before the final power grid, whose
  stitching gave the same chains; the flush of the top's final
  netlist is to be repeated (``doc/specification.rst`` section 13). The
  test was seen to fail on a cut chain, two swapped flops and a flop moved
  to the other clock.
* Test patterns for faults are not produced by this block's flow.


9. Power
========

* Supply nets ``VDD`` and ``VSS``; one power domain, no power switches.
* Bump array at 50 um pitch in both directions, centred on the die, ``VDD``
  and ``VSS`` in alternate columns, ``VDD`` at the west (``flow/bumps.tcl``):
  12 columns at x = 8.176 + 50i um (``VDD`` for even i) and 4 rows at
  y = 20.04 + 50j um, 24 ``VDD`` and 24 ``VSS`` bumps, 16 um pads. The chip's
  bump map must place each bump over the M9 straps of its own net.
* The block's M9 straps (supply pins) run vertically under the bump
  columns: four straps 1.6 um wide at a 4 um step under each 16 um pad. M8
  straps, 1.6 um wide, run horizontally, a ``VDD`` and ``VSS`` pair every
  10 um. Below them the top's M7 straps, 0.544 um wide, a pair every 5.4 um
  over the whole die, join the partitions' M6 supply pins. In the north
  region and the channels the top has M5 and M6 straps, a pair of each
  every 2.16 um, over M1 and M2 rails
  (``doc/specification.rst`` section 15.1).
* Power at the virus workload: estimate 255 mW at TT (55 mW a partition,
  35 mW top, about 364 mA at 0.70 V). Measured by sign-off on the partition
  with ``+test=virus``: 48.77 mW, 36.07 mW of it in its six SRAMs; with
  ``+test=virus_swing``: 46.60 mW. The whole block, sign-off's power check
  of the top with each partition counted at its own 48.77 mW:
  about 231 mW with ``+test=virus``; 233.31 mW (333 mA at 0.70 V) with
  ``+test=virus_swing`` (``build/so_top_swing/report.json``).
* IR: the block holds 1.9% at the top plus 0.5% in each partition, 2.4% of
  the supply at the virus power per rail, which is 3% at 1.25 times it. The
  drop in the package and bumps is outside this figure. SRAM power is taken
  as 2.5 mW per ``fakeram_256x64``, 4 mW per ``fakeram7_64x256`` and 3 mW per
  ``fakeregfile_128x64``. Measured drop: partition 0.188% (``VDD``) and
  0.187% (``VSS``) by sign-off under both workloads. Top, by sign-off:
  1.92% (``VDD``) and 1.77% (``VSS``) with ``+test=virus``
  (``build/so_top_record3.log``), 1.979% (``VDD``) and 1.815% (``VSS``)
  with ``+test=virus_swing`` (``build/so_top_swing/report.json``), worst
  by the compression filter's beam-history SRAMs: ``VDD`` is above the
  top's 1.9% under both workloads. The top's grid there is not finished
  (``doc/specification.rst`` section 15).
