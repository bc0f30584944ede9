==================================
Harmotome-RXBF integration notes
==================================

These notes are for chip integration of ``rxbf_top``. The ports and their
behaviour are specified in ``doc/interface.rst``; the architecture,
floorplan, clocking and power grid in ``doc/specification.rst``. Figures not
measured yet are written *to be measured*.

.. contents::
   :local:
   :depth: 1


1. Hand-off views
=================

The hand-off asked for in *Harmotome-RXBF requirements*, section Hand-off,
is the partition abstract and GDS, the top GDS, netlists, per-rail virus IR
maps and timing reports. The Makefile also builds the Liberty, SPEF and SDC
views. All are built from the repository's own checkout with the installed
tools, from the same final routed databases as sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - view
     - level
     - notes
   * - GDS
     - ``rxbf_top``, ``rxbf_group``
     - The top's GDS contains the four partitions. The kit's SRAM macros
       have no layout: they appear as cells of their names with no shapes, to
       be replaced by the memories' layouts at chip assembly.
   * - LEF abstract
     - ``rxbf_group``, ``rxbf_top``
     - Outline, pins, obstructions and supply pins (M6 for the partition,
       M9 for the top).
   * - Liberty, per corner
     - ``rxbf_group``, ``rxbf_top``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C); each corner
       written in a session of its own, from an SDC without
       ``set_driving_cell``. The SRAMs inside use the kit's single timing view
       at every corner.
   * - netlist
     - ``rxbf_group``, ``rxbf_top``
     - Final routed netlists, scan stitched; the top's netlist instantiates
       the partitions ``u_group0`` to ``u_group3``.
   * - SPEF
     - ``rxbf_group``, ``rxbf_top``
     - The kit has one RC set, so one SPEF per level serves every corner.
       For flat timing the partition's SPEF is read once per instance.
   * - SDC, per mode
     - ``rxbf_top``, ``rxbf_group``
     - ``func``, ``shift``, ``capture``. Port budgets count from the mean clock
       arrival at the registers.
   * - timing reports
     - both levels and flat
     - Setup and hold per mode and corner; flat timing of the whole design,
       with the ``afe_*`` and ``beam_ready`` paths.
   * - IR maps
     - both levels
     - Static drop per rail (VDD, VSS) at the power of ``+test=virus`` and of
       ``+test=virus_swing``.

To be completed when the Makefile's hand-off target is written: the target
name and the path of each file under ``build/``.

Measured results (cells, area, slack, skew, power, drop): to be measured;
the README's table of targets against measured results gives them.


2. Outline and pins
===================

A 3:1 rectangle, estimate 600 um x 200 um (to be measured). Signals are
routed on M1 to M7; M8 and M9 carry only the block's power grid.

=========  ==================================================================
edge       ports
=========  ==================================================================
south      ``afe_data[127:0]``, channels ``32g`` to ``32g+31`` under partition
           ``u_group<g>`` (``u_group0`` west); ``afe_strobe``, ``clk_core`` and
           ``rst_core_n`` in the centre channel between ``u_group1`` and
           ``u_group2``
west       ``cmd_data[31:0]``, ``cmd_valid``, ``cmd_ready``, ``clk_seq``,
           ``rst_seq_n``
north      ``beam_data[15:0]``, ``beam_index[3:0]``, ``beam_last``,
           ``beam_valid``, ``beam_ready``, at the centre
east       ``scan_in[39:0]``, ``scan_out[39:0]``, ``scan_en``, ``test_mode``
=========  ==================================================================

The AFE deserializer sits by the south edge; the image processor is across
the die from the north edge.

To be completed from the pin-placement script: pin layers and coordinates.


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
* Clock insertion delay from the ``clk_core`` and ``clk_seq`` pins to the
  registers: to be measured. Port timing counts from the mean arrival at the
  registers, whose spread on port paths is held within 30 ps.
* No clock leaves the block; the block divides no clock.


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
* Either reset may be applied alone; what each one clears and what goes on is
  in ``doc/interface.rst`` section 7. Both together are a full reset.
* After ``rst_core_n`` rises, the first strobe 8 or more ``clk_core`` cycles
  later is sample 0.
* ``cmd_ready`` is low while either reset is in effect and until the command
  queue has restarted; ``beam_valid`` is low from the assertion of
  ``rst_core_n``.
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
  ``LINE`` at its transmit event; a ``LINE`` sent while the previous line is
  still running starts later than its origin, and its lags plus that
  difference must stay within the history (``doc/specification.rst``
  section 10).
* Focus tables and coefficient banks are unknown after power-up and are
  kept across both resets: write them before the first ``LINE`` that uses
  them.


7. Beam output
==============

valid/ready on ``clk_core``; one sample every 8 cycles with ``beam_ready``
high (a beam every 64 cycles, 16.6 MS/s per beam at ``NB`` = 8). While
``beam_valid`` is high and ``beam_ready`` low nothing at the port changes. The
AFE cannot be stalled: when ``beam_ready`` stays low until the 32-entry queue
is full, samples and then whole lines are dropped by the rule of
``doc/interface.rst`` section 6.3. The receiver should hold ``beam_ready``
high in normal use.


8. Scan
=======

* Ports on the east edge: ``scan_in[39:0]``, ``scan_out[39:0]``, ``scan_en``,
  ``test_mode``.
* 40 mux-D chains of at most 800 flops: chains 0 to 31 in the partitions
  (``8g`` to ``8g+7`` in ``u_group<g>``), chain 32 on ``clk_seq``, chains 33
  to 39 on ``clk_core``. No chain mixes clocks.
* The scan flops (``SDFH``) shift through their inverting output, so each
  chain inverts at every flop; the parity of each chain follows from its
  length.
* ``shift``: ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns.
  ``capture``: ``scan_en`` = 0, ``test_mode`` = 1, functional periods.
* Reset and crossing synchronizers are not on the chains.
* Chain lengths and order: to be measured; to be completed with the file
  that the stitching step writes. Test patterns are not produced by this
  block's flow.


9. Power
========

* Supply nets ``VDD`` and ``VSS``; one power domain, no power switches.
* Bump array at 50 um pitch in both directions, ``VDD`` and ``VSS`` in
  alternate columns. The block's M9 straps run vertically under the bump
  columns, each under same-net bumps; M8 straps run horizontally. The chip's
  bump map must place each bump over an M9 strap of its own net. Estimate at
  600 um x 200 um: 12 columns of 4 bumps. To be completed from the power-grid
  script: the x position of the first column and the strap widths.
* Below M8 the top's grid is M7 straps over the whole die, joined to the
  partitions' M6 supply pins.
* Power at the virus workload, TT: estimate 255 mW (55 mW a partition, 35 mW
  top, about 364 mA at 0.70 V); measured: to be measured, for
  ``+test=virus`` and ``+test=virus_swing``.
* IR: the block holds 1.9% at the top plus 0.5% in each partition, 2.4% of
  the supply at the virus power per rail, which is 3% at 1.25 times it. The
  drop in the package and bumps is outside this figure. SRAM power is taken
  as 2.5 mW per ``fakeram_256x64``, 4 mW per ``fakeram7_64x256`` and 3 mW per
  ``fakeregfile_128x64``. Measured drop: to be measured.
