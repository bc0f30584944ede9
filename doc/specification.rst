================================
Harmotome-RXBF specification
================================

This is the plan of Harmotome-RXBF: the receive beamformer of an ultrasound
scanner chip, in the ASAP7 kit at 1.0625 GHz. It states the architecture, the
floorplan, the clocking, the power grid, the timing budgets and the sign-off
of the block. What is seen at the ports and registers is specified in
``doc/interface.rst``, which is normative; where this document repeats a rule
of it, the interface specification wins. The findings of the design reviews
and the runs that cover them are in ``doc/design_review.rst``; the notes for
chip integration are in ``doc/integration.rst``.

Documents cited:

* *Harmotome-RXBF requirements* (the customer requirements), sections
  Function, Clocks and interfaces, Floorplan and power, Targets, Known risks
  and Hand-off.
* J. H. Cheong, Y. Y. H. Lam, K. T. Tiew, L. M. Koh, *Sigma-delta receive
  beamformer based on cascaded reconstruction for ultrasound imaging
  application*, IEEE Transactions on Ultrasonics, Ferroelectrics, and
  Frequency Control 55(9), 2008, pp. 1935-1946.
* Y. Deng, J. H. Cheong, Y. Y. H. Lam, L. S. Ng, *VHDL Implementation of
  Sigma-delta Beamformers for Ultrasound Application*.

``NB`` stands for ``NUM_BEAMS``. Figures marked *estimate* come from the plan
and are replaced by measured ones; figures marked *to be measured* have no
value yet. A paragraph marked *To be completed* is filled in from the file it
names.

.. contents::
   :local:
   :depth: 1


1. Purpose
==========

The block forms ``NB`` parallel receive beams from 128 one-bit sigma-delta
channels sampled at 66.4 MS/s, one sample every 16 cycles of ``clk_core``
(*Harmotome-RXBF requirements*, Function). It is a post-delay reconstruction
beamformer with a boxcar pre-filter: each channel's read point advances at a
zone-indexed rate and repeats samples for dynamic focus; for each beam an
offset picks eight consecutive bits, an eight-tap boxcar reduces them to a
level, the level is weighted (apodization) and the channels are summed. The
cascaded-reconstruction paper (section II.B, Fig. 5) shows that an 8-tap
boxcar before the delay lowers the noise that sample repetition adds by about
20 dB, and (section III, Figs. 8 and 9) that the one-bit samples can be
selected before the boxcar is applied, so the history stores single bits. The
reconstruction after the sum is a third-order CIC decimator followed by an
FIR filter, as in the repeat-sample beamformer of the VHDL implementation
paper (section 2.3); here the FIR is a 64-tap compression filter for the
coded excitation, whose coefficients follow the depth zone.

The design has two levels:

=================  ============================================================
level              contents
=================  ============================================================
``rxbf_group``     partition of 32 channels; four instances ``u_group0``
                   (west) to ``u_group3`` (east); channels ``32g`` to
                   ``32g+31`` belong to ``u_group<g>``
``rxbf_top``       the four partitions, the command interface, the line
                   sequencer, the beam adder, the CIC decimator, the
                   compression filter and the output stage
=================  ============================================================


2. Sizing
=========

The only sizing parameter is ``NUM_BEAMS``, defined once as
``RXBF_NUM_BEAMS`` in ``rtl/rxbf_defs.vh`` and read by every module. It is 8
in this design. The partitions are instantiated with no parameter override.

* Lanes per partition: ``2 * NB`` (16 at ``NB`` = 8), two channels a slot for
  every beam.
* Beams whose offsets are in focus table 0: ``H = NB/2``; the others are in
  table 1.
* Beam index: 4 bits.

The design supports ``NB`` from 6 to 8. The requirements accept 6 to 12, but
the beam-history memories of the compression filter give 8 samples of 16 bits
a cycle, which is exactly 8 beams of 64-tap outputs every 64 cycles; 9 beams
would need 576 multiply cycles of the 512 available, so above 8 the memory
set would have to change. ``NB`` is set within 6 to 8 from the cell counts of
section 19.


3. Levels, clocks, modes and corners
====================================

===============  ===============================================================
item             value
===============  ===============================================================
clocks           ``clk_core`` 1.0625 GHz (SDC period 941 ps); ``clk_seq``
                 200 MHz (5.0 ns), asynchronous to ``clk_core``; in scan shift
                 both clock ports carry 100 MHz (10 ns)
uncertainty      setup 30 ps, hold 10 ps, every clock, every mode
resets           ``rst_core_n``, ``rst_seq_n``: active low, asserted
                 asynchronously, released through a two-flop synchronizer in
                 their own domain
modes            ``func``; ``shift`` (``scan_en`` = 1, ``test_mode`` = 1, both
                 clocks 10 ns); ``capture`` (``scan_en`` = 0, ``test_mode`` = 1,
                 functional periods: at-speed launch and capture)
corners          ASAP7 SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C);
                 setup and hold at every corner; 5% OCV derates, early and late,
                 on cells and nets
routing layers   partition M1 to M6 (supply pins on M6); top signals M1 to M7,
                 power on M8 and M9
===============  ===============================================================


4. Data flow
============

Per frame of 16 ``clk_core`` cycles each partition writes one new bit per
channel into its history and produces ``NB`` group sums. The top adds the
four group sums of each beam, decimates by four and filters; one output
sample leaves every 8 cycles (one per beam every 64 cycles).

::

   afe_data[32g+31:32g], afe_strobe                    (south pins)
        |
   rxbf_group u_group<g>, g = 0..3
     afe_capture -> hist_write -> hist_mem (4 x 256x64)
                                     |
                    hist_fetch (prefetch, preload)
                                     |
     focus_tbl (2 x 64x256) -> chan_delay (phase, 48-bit register)
                       |               |
                       +--------> window_sel (2*NB lanes)
                                       |
                                 boxcar_apod -> group_sum -> grp_*
        |
   rxbf_top
     cmd_* (west) -> cmd_cdc -> cmd_decode -> line_seq -> ctl_*, tbl_*
     grp_* x 4 -> beam_adder -> cic_dec -> comp_fir (64x256 coefficients,
                                            2 x 128x64 beam history)
                                        -> out_stage -> beam_* (north pins)


5. Frame schedule and pipeline
==============================

5.1 Frame
---------

``afe_strobe`` is high for one cycle in every 16. Both levels count frame
cycles 0 to 15 from the strobe, cycle 0 being the cycle in which their
pin-registered strobe is high, the cycle after the strobe at the port
(``doc/interface.rst`` sections 2 and 9). A frame is those 16 cycles.

5.2 Partition schedule
----------------------

* Capture. The pin flops take the strobe and the 32 data bits at the end of
  the cycle in which the port strobe is high; the sample register loads from
  the pin flops at the end of frame cycle 0.
* History write. Each history SRAM receives one 64-bit word every 8 frames,
  from its staging word, in one fixed cycle of the frame after the word is
  complete. A write and a read never share a cycle on one SRAM; the write
  wins and the read waits.
* Refill reads. In the other cycles each history SRAM serves refill reads of
  its 8 channels in round-robin order, at most one a cycle. At rate 1.0 a
  channel consumes one 8-sample block every 8 frames, so the average demand
  is one read a frame per SRAM against at least 15 free cycles.
* Control. The partition samples ``ctl_*`` in its frame cycle 8 (the top
  changes them only at the end of its frame cycle 0). A frame in which
  ``ctl_run`` is sampled high (frame ``m``) is computed in frame ``m+1`` and
  its group sums leave in frame ``m+2``.
* Slots. In the compute frame, slot ``t`` (0 to 15) serves channels ``2t`` and
  ``2t+1`` for all beams, one slot a cycle.
* Table reads. A focus-table word holds one zone for a quad of four channels,
  which is two slots. The word of quad ``q`` is read from both tables two
  cycles before slot ``2q``, so each table is read every second cycle, and
  the word is registered beside its lane half. The address ``{zone, quad}``
  is known from the sampled ``ctl_zone`` a frame ahead.
* Group sums. After slot 15 the ``NB`` sums leave on ``grp_*``, one beam a
  cycle, in the same cycles in all four partitions.

To be completed: the frame cycle of slot 0, of the history write and of the
``grp_valid`` cycles, from ``rtl/group/``.

5.3 Line schedule
-----------------

A line with start frame ``S`` (``doc/interface.rst`` section 5.3) has

* frame ``S``: start; each channel's read point ``r = O - lag`` is set and
  the history preload begins;
* frames ``S+1`` to ``S+8``: idle, the preload completes;
* frames ``S+9`` to ``S+8+4K``: run frames; line frame ``f`` is computed in
  frame ``S+10+f`` and its group sums leave in frame ``S+11+f``;
* the next line starts in frame ``S+10+4K`` at the earliest.

A new line in the partitions and the CIC and filter tail of the previous line
overlap by design.

5.4 Pipeline stages
-------------------

Every stage is planned for about 600 ps of cell delay at SS, so that a stage
meets 941 ps with the flop, wire and uncertainty terms.

Partition, per slot:

1. Phase add and shift (``chan_delay``): the 17-bit rate is added to the
   16-bit phase; the carry, or the delay bound of section 10, shifts the
   48-bit channel register by one sample in the same cycle. This update is
   one cycle by architecture (*Harmotome-RXBF requirements*, Known risks): the
   carry decides that cycle's shift.
2. Select by 8 (``window_sel``): a 15-bit slice at ``8 * (offset >> 3)``.
3. Select by 1: 8 bits at ``offset mod 8``. A register between stages 2 and 3
   is added only if placed timing needs it.
4. Popcount, boxcar level and weight product (``boxcar_apod``).
5. Accumulation of the two lane products of each beam (``group_sum``).

Top: the beam adder, the CIC integrators and combs (pipelined over the
beams, which arrive one a cycle), the compression filter
(coefficient and beam-history reads, a two-stage multiplier, adder tree,
accumulator, rounding and saturation) and the output stage.

To be completed: the register stages of each unit and the latency from a
line's first run frame to its first output sample, from the RTL.


6. Partition units (rxbf_group)
===============================

6.1 afe_capture
---------------

Registers ``afe_data[31:0]`` and ``afe_strobe`` every cycle in flops at the
pins (33 flops, no enable), and loads the 32-bit sample register from them
one cycle later when the registered strobe is set. The strobe thus reaches
one flop per partition within the 441 ps left by the input delay
(section 16). The registered strobe starts the partition's frame-cycle
counter. The sample count starts at 0 with the first strobe after the core
reset.

6.2 hist_write
--------------

Per history SRAM ``k`` (channels ``8k`` to ``8k+7``) a staging word of
8 channels x 8 samples (64 flops). Each frame the new sample's 8 bits enter
the word at position ``n mod 8``; when the eighth sample is in, the word is
written at address ``(n >> 3) mod 256``. The bit order within the word is the
RTL's.

6.3 hist_mem
------------

Four ``fakeram_256x64`` behind one wrapper. SRAM ``k`` holds channels ``8k``
to ``8k+7``. Address = sample block (sample index / 8, modulo 256); word =
8 channels x 8 samples; 2,048 samples per channel. A read's data are used
only in the cycle after an enabled read (the macro's output is unknown
otherwise).

6.4 hist_fetch
--------------

Per channel an 11-bit read pointer (the next block to fetch) and a 16-bit
prefetch buffer of two 8-sample blocks, refilled by reads scheduled
round-robin over the 8 channels of each SRAM.

* Preload. At a line's start each channel register is loaded from read point
  ``r = O - lag``: ``ceil((r mod 8 + 48) / 8)`` blocks, up to 7, dropping the
  ``r mod 8`` samples before ``r``; then the prefetch buffer is filled. The
  preload ends within the eight idle frames.
* Written depth. A counter of samples written since the core reset,
  saturating at 2,048, makes reads of never-written slots return zeros, so
  the first line after a reset is defined (samples ``n < 0`` read as 0,
  ``doc/interface.rst`` section 2).
* Read-ahead assertion. An assertion fails if a preload or refill read
  addresses a block that is not yet written. With lags clamped to 80 or more
  it cannot fail (section 10); it guards the clamp.

6.5 chan_delay
--------------

Per channel a 16-bit phase accumulator and a 48-bit channel register holding
samples ``r`` to ``r+47``, ``r`` the oldest. In the channel's slot the 17-bit
zone rate is added to the phase (16 fraction bits and a units bit, so 1.0 =
``0x10000`` is exact; codes above 1.0 are taken as 1.0). A carry, or a delay
``O + f - r`` above 2,000, shifts the register by one sample in the same
cycle, the new sample coming from the prefetch buffer; otherwise the sample
is repeated. At the start the phase is 0 (``doc/interface.rst``
section 5.1).

6.6 focus_tbl
-------------

Two ``fakeram7_64x256`` behind one wrapper. A word holds one zone for four
channels (two slots); 8 zones x 8 quads = 64 words in each table.

* Table 0 (west): offsets of beams 0 to ``H-1`` (6 bits each) and, per
  channel, its rate (17 bits) and initial lag (11 bits, used in zone 0); at
  ``NB`` = 8 it uses 4 x 4 x 6 + 4 x 28 = 208 bits.
* Table 1 (east): offsets of beams ``H`` to ``NB-1`` and the 8-bit signed
  weights; 128 bits at ``NB`` = 8.

The field positions are those of ``doc/interface.rst`` section 3. Codes are
taken there too: rate above ``0x10000`` as ``0x10000``, lag below 80 as 80
and above 2,000 as 2,000, offset above 40 as 40. Writes arrive on ``tbl_*`` as
eight 32-bit beats; the partition assembles the 256-bit word and writes it
after beat 7. The top sends writes only while no line is pending or running
in the partitions, so a write and a table read never meet.

6.7 window_sel
--------------

``2 * NB`` lanes. In slot ``t`` each lane takes 8 bits of its channel's
register (channel ``2t`` or ``2t+1``) at the lane's 6-bit offset, 0 to 40. The
west half of the lanes serves beams 0 to ``H-1``, the east half the others.
Two stages: select by 8, then by 1 (section 5.4).

6.8 boxcar_apod
---------------

Per lane, the popcount ``p`` (0 to 8) of the 8 bits gives the boxcar level
``2p - 8`` (-8 to +8), which is multiplied by the channel's 8-bit signed
weight: a 12-bit signed product (-1,024 to +1,024).

6.9 group_sum
-------------

Per beam a 17-bit accumulator adds its two lane products each slot. After
slot 15 the ``NB`` group sums (-32,768 to +32,768) leave on ``grp_*``, one beam
a cycle, from flops at the pins.


7. Top units (rxbf_top)
=======================

7.1 Reset synchronizers
-----------------------

One two-flop reset synchronizer per domain, behind a wrapper: ``rst_core_n``
in ``clk_core``, ``rst_seq_n`` in ``clk_seq``. Each asserts asynchronously and
releases on the second clock edge; ``test_mode`` selects the raw reset pin
instead (a bypass mux in the wrapper). The synchronized core reset drives the
top's core registers and, through equal register stages, the four partitions'
``rst_core_n`` pins. The cross-domain reset hold-offs of section 11 are
separate two-flop synchronizers.

7.2 cmd_cdc
-----------

A ``clk_seq`` skid (staging) register at the ``cmd_*`` port and a 16-word
asynchronous FIFO into ``clk_core``: Gray-coded write and read pointers, each crossing
through a two-flop synchronizer wrapper; the FIFO words are read in
``clk_core`` under the synchronized write pointer. ``cmd_ready`` comes from a
``clk_seq`` flop. The ``clk_seq`` side also tracks packet framing from the
port handshakes (section 12). Queue capacity: 16 words plus the staging
register (``doc/interface.rst`` section 4.1).

7.3 cmd_decode
--------------

The packet parser in ``clk_core`` (``doc/interface.rst`` section 4). It reads
one word a cycle when not waiting. A header gives opcode (bits 31:24) and
``len`` (bits 23:16); a packet whose opcode or ``len`` is not one of
``LINE``/4, ``FOCUS_WR``/8, ``COEF_WR``/8, ``BANK_SWAP``/0 is skipped by its
``len``. A packet that waits holds its header and reads no payload until the
wait ends; meanwhile the words stay in the queue and ``cmd_ready`` falls once
the queue is full.

* ``LINE``: waits while a line is pending; its origin ``O`` is the frame in
  which the header is taken; its coefficient bank is the active bank then.
  The payload (length and seven zone boundaries) goes to ``line_seq``.
* ``FOCUS_WR``: waits until no line is pending or running in the partitions,
  then sends the eight payload words as ``tbl_*`` beats to every partition
  of the group mask.
* ``COEF_WR``: waits while a line taken earlier that uses the shadow bank has
  outputs still to compute; then writes the assembled 256-bit word into the
  shadow bank of the coefficient SRAM, in a cycle that the filter does not
  read.
* ``BANK_SWAP``: swaps the active and shadow banks at once. After a core
  reset the active bank is bank 0.

7.4 line_seq
------------

The line sequencer: the frame counter from the pin-registered strobe, the
sample count, the pending and running line, the start frame
``S = max(O + 1, S' + 10 + 4K')``, the zone of each line frame (the number of
boundaries ``B_i <= f``) and of each decimated sample (the zone of frame
``4k``). It drives ``ctl_start``, ``ctl_run``, ``ctl_zone`` and ``ctl_origin`` to
all four partitions with equal pipeline depth, so that the partitions
compute the same frame in the same cycles. It also tracks each line through
the top's pipeline: its bank, its CIC clear, the filter's line-start tap
mask, its ``beam_last`` samples and the "outputs still to compute" status
that ``COEF_WR`` waits on.

7.5 beam_adder
--------------

Adds the four aligned group sums of each beam: 19 bits, one beam a cycle.

7.6 cic_dec
-----------

Third-order CIC decimator, decimation 4. Per beam six 25-bit state registers
(``i1``, ``i2``, ``i3``, ``d1``, ``d2``, ``d3``), cleared at each line start.
One integrator update per beam per frame; the combs run when
``f mod 4 = 3``. The integrator and comb chains are pipelined over the
beams, which arrive one a cycle. Output
``u = (c3 + 256) >> 9``: 16 bits, full scale +-2^23 maps to +-16,384
(``doc/interface.rst`` section 6.1).

7.7 comp_fir
------------

The 64-tap compression filter: 8 multiply-accumulate units of 16 x 16 bits.
Each output takes 8 cycles; in cycle ``j`` (0 to 7) the units take taps
``j, j+8, ..., j+56`` against samples ``u(k-j), u(k-j-8), ..., u(k-j-56)``.
One output per beam every 64 cycles; the ``NB`` outputs of one ``k`` leave
8 cycles apart.

* Coefficients: one ``fakeram7_64x256``; word address
  ``{bank, zone[2:0], tap_group[1:0]}``; a word holds the 16 taps ``j`` with
  ``j mod 8`` in ``{2t, 2t+1}`` (tap group ``t``), which are two cycles' taps,
  so the SRAM is read every second cycle and ``COEF_WR`` writes in the free
  cycles.
* Beam history: two ``fakeregfile_128x64`` (one read and one write port, bit
  write mask), together a 64-sample circular buffer per beam. Address
  ``{beam, slot mod 8}``; each word holds four 16-bit samples; one read of
  each a cycle gives the 8 samples of a cycle. A new sample is written with a
  16-bit mask.
* Taps older than the line's first sample read as zero, so a line never
  mixes in the previous one.
* Datapath: two-stage multiplier, adder tree, 38-bit accumulator, rounding and
  saturation to 16 bits (section 9).

7.8 out_stage
-------------

A 32-entry output queue of 21-bit entries (``beam_data``, ``beam_index``,
``beam_last``), a staging register and an output register at the north pins;
``beam_data[15:0]``, ``beam_index[3:0]``, ``beam_last`` and ``beam_valid`` leave
from its 22 flops. ``beam_ready`` drives the output register's load enable
(load when not valid or ready) through one gate level; the staging register
lets the queue pop on a registered ready. When a line's first sample is
computed, ``NB`` free entries are reserved for its ``beam_last`` samples, or
the whole line is dropped; other samples enter only beyond the reserved
entries (the drop rule of ``doc/interface.rst`` section 6.3).


8. SRAMs
========

27 SRAMs: 4 x 4 + 4 x 2 + 1 + 2. All are kit macros, instantiated only
inside wrapper modules, with simulation models in ``models/``. Sizes, pins
and timing are from the kit's LEF and Liberty; the Liberty gives one view
per macro (clock to output 218 ps, setup and hold 50 ps).

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 30 14

   * - macro
     - count
     - where
     - organisation
     - size (um)
   * - ``fakeram_256x64``
     - 16
     - history, 4 per partition
     - 256 words x 64 bits: address = sample block, word = 8 channels x
       8 samples
     - 16.72 x 42.00
   * - ``fakeram7_64x256``
     - 8
     - focus tables, 2 per partition
     - 64 words x 256 bits: address ``{zone, quad}``
     - 33.25 x 46.80
   * - ``fakeram7_64x256``
     - 1
     - top: filter coefficients
     - 64 words x 256 bits: address ``{bank, zone, tap group}``
     - 33.25 x 46.80
   * - ``fakeregfile_128x64``
     - 2
     - top: beam history
     - 64 of 128 words x 64 bits: address ``{beam, slot mod 8}``
     - 8.36 x 33.60

All signal pins are on M4, on the macro's west edge in orientation R0; the
supply pins are M4 stripes across the macro. SRAMs are placed R0 or MY only,
so their pins face west or east.


9. Arithmetic widths and rounding
=================================

The formulas are normative in ``doc/interface.rst`` section 6.1; this table
gives the widths that follow from them. Signed values are two's complement.

=========================  =========  ============================================
quantity                   width      range, rounding
=========================  =========  ============================================
rate                       17 bits    16 fraction bits; ``0x10000`` = 1.0
phase                      16 bits    fraction, wraps
lag                        11 bits    clamped to 80 .. 2,000
offset                     6 bits     clamped to 0 .. 40
weight                     8 bits     signed, -128 .. 127
boxcar level               5 bits     ``2p - 8``, -8 .. +8
lane product               12 bits    -1,024 .. +1,024
group sum                  17 bits    -32,768 .. +32,768
beam sum                   19 bits    -131,072 .. +131,072
CIC state                  25 bits    wraps; ``|c3| <= 2^23``
CIC output ``u``           16 bits    ``(c3 + 256) >> 9``: round half up,
                                      -16,384 .. +16,384
coefficient ``h``          16 bits    Q1.15, -32,768 .. 32,767
filter sum ``v``           38 bits    ``|v| <= 64 x 2^15 x 2^14 = 2^35``, no
                                      overflow
output ``y``               16 bits    ``sat16((v + 2^14) >> 15)``: round half
                                      up, then saturate to -32,768 .. 32,767
=========================  =========  ============================================


10. Lines and legal delays
==========================

Line rules (``doc/interface.rst`` sections 4.3 and 5):

* A ``LINE`` gives a length in frames and seven zone boundaries. The line
  gives ``K = max(1, length >> 2)`` samples per beam and runs ``4K`` frames.
* Origin ``O``: the frame in which the decoder takes the header. Start frame
  ``S = max(O + 1, S' + 10 + 4K')``. A line never waits for the output queue;
  back-pressure drops samples and never moves a line.
* Read points count from the origin, so a line that starts later gives the
  same output, within the bound below.
* If the header's transfer at the port happens in frame ``n`` while the
  decoder is idle and no line is pending, the origin is ``n`` or ``n+1``.

Delay law. Per channel, read point ``r = O - lag`` at the start; each line
frame the rate is added to the phase, and a carry or a delay ``O + f - r``
above 2,000 advances ``r`` by one. The delay after a frame's shift never
exceeds 2,000.

Legal lags. Lag codes below 80 are taken as 80 and above 2,000 as 2,000.

* Lower bound, 80. The channel register holds ``r`` to ``r+47`` and the
  prefetch buffer the next two blocks, so the newest sample a channel must
  hold is ``r + 63``. At rate 1.0 the first frame shifts, so the delay is
  ``lag - 1`` = 79 at the smallest lag, and ``r + 63 = (O + f) - 16``. That
  sample lies two blocks before the block of sample ``O + f`` (the block that
  may still be in the staging word); its block is complete by sample
  ``O + f - 9`` and written by frame ``O + f - 8``, so it is in the history
  when it is read. The partition computes line frame ``f`` only in frame
  ``S + 10 + f``, at least 11 frames later still, which adds to the margin.
  The lag range 23 to 2,000 of the first plan counted the prefetch blocks and
  the staging word but not the 48-sample register: at lag 23 the channel would
  need sample ``O + f + 41``, not yet written (``doc/design_review.rst``,
  DR-13).
* Upper bound. The history keeps 2,048 samples per channel. A line's samples
  are in it when ``(S - O) + (O + f - r) <= 2024`` for every channel and frame
  (``doc/interface.rst`` section 5.2). The 24 samples below 2,048 cover the
  block still in the staging word, the block alignment of the preload (up to
  7 samples older than ``r``) and the preload frames after the start. With
  lags clamped to 2,000 the bound holds whenever ``S - O <= 24``. Beyond it
  the bits read are unspecified (older or newer samples of the same channel);
  nothing else is affected.
* Consequence for queued lines. A ``LINE`` taken while the previous line is
  pending is taken in that line's start frame ``S'`` and starts at
  ``S' + 10 + 4K'``, so ``S - O`` can reach ``10 + 4K'``. Such a line keeps its
  samples only while ``(S - O) + delay <= 2024``. A line whose header is taken
  no earlier than 22 frames before the previous line's last run frame has
  ``S - O <= 24`` and the whole lag range. In normal use a ``LINE`` is sent at
  its transmit event, and transmits are spaced by at least a line's duration,
  so ``S - O`` is 1.

Rates. Codes above 1.0 are taken as 1.0; at rate 0 the delay bound forces a
shift once the delay passes 2,000, so the read pointer never wraps.

Offsets. Codes above 40 are taken as 40; the window ``r + off`` to
``r + off + 7`` stays inside the 48-bit register.


11. Clocks and crossings
========================

Clock structure:

* ``clk_core``: one tree at the top, from the ``clk_core`` pin on the south
  edge in the centre channel, feeds the top's registers, the top's SRAMs (on
  the register tree, not a separate macro tree) and the four partitions'
  clock pins. Each partition builds its own tree. The top's tree reaches
  each partition's clock pin earlier than the top's own registers by that
  partition's insertion delay, so that ``clk_core`` skew across the
  hierarchy stays within 100 ps (measured by the project's flat timing,
  section 17).
* ``clk_seq``: its own tree at the west end, for ``cmd_cdc`` and the
  ``clk_seq`` reset synchronizer.
* Port registers: the registers on port paths (the AFE pin flops in all four
  partitions, the 22 output flops, the ``cmd_*`` flops) are clocked within
  30 ps of their clock's mean arrival (section 16).
* Clock gates, where the RTL uses them, are ICG cells behind a wrapper with
  ``scan_en`` on the test pin (``SE``).
* No divided clocks, no generated clocks, no clock muxes.

Crossings. The only signals between ``clk_seq`` and ``clk_core`` are:

* the command FIFO's Gray write pointer (into ``clk_core``) and Gray read
  pointer (into ``clk_seq``);
* the cross-domain reset hold-offs: the core-reset request into ``clk_seq``
  and the seq-reset request into ``clk_core``;
* the status that lets ``cmd_ready`` rise (the core side out of reset and the
  queue restarted), into ``clk_seq``;
* the FIFO words, read in ``clk_core`` under the synchronized write pointer.

Each control signal crosses through a two-flop synchronizer wrapper whose
first stage takes one foreign signal and feeds only the second. The FIFO
words are qualified data. There are no multicycle paths. In the SDC each
crossing path has a ``set_max_delay -ignore_clock_latency`` bound of one
``clk_core`` period, with ``set_false_path -hold``, so the bits of a Gray
pointer arrive within one ``clk_core`` period of each other, less than either
destination period. The sign-off
configuration lists each crossing with its scheme.


12. Resets
==========

What each reset does is specified in ``doc/interface.rst`` section 7:

* ``rst_core_n`` alone clears the core domain, the partitions included: any
  running or pending line, the output queue, the CIC and filter state, the
  decoder's partial packet and every queued command word. ``beam_valid`` is
  low from the assertion. The written-sample count restarts. The first
  strobe 8 or more cycles after the release is sample 0.
* ``rst_seq_n`` alone clears the ``clk_seq`` domain, the command queue and any
  partial packet in the decoder; no table or coefficient word of it is
  written. A running or pending line, the output queue and the beam port go
  on.
* No port accepts a transfer while the logic behind it is in reset.
* Table and coefficient SRAM contents are kept across both resets.

Flops: data-path flops have a synchronous reset or none; only the reset
synchronizers and the crossing synchronizers have asynchronous resets.

Two hazards of a reset of one domain alone set the structure of ``cmd_cdc``:

Core reset and ``cmd_ready``. If a core reset lowered ``cmd_ready``
asynchronously, the fall could come inside the sender's setup window, and
the sender and the block could disagree on whether a word was transferred;
packet framing would then be lost. So ``cmd_ready`` falls only from a
``clk_seq`` flop, after the core-reset request has crossed a two-flop
synchronizer: within three ``clk_seq`` cycles of the assertion. Words
transferred in those cycles are dropped. Framing is counted on the
``clk_seq`` side from the port handshakes (a header's ``len`` sets the count
of payload words to follow) and is not cleared by the core reset. When
``cmd_ready`` rises again, the words that complete the interrupted packet are
accepted and dropped on the ``clk_seq`` side, and the next word enters the
queue as a header.

Seq reset and the write pointer. A ``clk_seq`` reset returns the FIFO's write
pointer to zero. The bits of a Gray pointer crossing through separate
synchronizer flops are coherent only when the pointer moves one step at a
time; a jump seen bit by bit can show the core a pointer ahead of its read
pointer, and the core would pop a stale word. Fixed facts: the core never
sees a write-pointer jump; it pops no word from the assertion of
``rst_seq_n`` until the queue has been restarted on both sides; the queued
words and any partial packet in the decoder are discarded; ``cmd_ready``
rises only when both domains are out of reset and the restart is complete.

To be completed from ``rtl/top/cmd_cdc.v``: the order of the seq-reset
hold-off, the pointer reset on each side and the restart status, with the
number of cycles of each clock from the release of ``rst_seq_n`` to the rise
of ``cmd_ready``.

Tests: each reset alone, in mid-traffic, and with an access in the first
cycle after it ends (``+test=reset_core``, ``+test=reset_seq``,
``+test=first_line``, and the ``cmd_cdc`` unit test in ``tests/unit_top/``).


13. Scan and test
=================

* Mux-D scan flops (ASAP7 ``SDFH``, output ``QN``, so the chains invert at
  each flop). Flops are swapped to ``SDFH`` by an odb script after the
  floorplan and stitched by location after the first global placement.
* 40 chains of at most 800 flops: chains 0 to 31 are the partitions'
  (``8g`` to ``8g+7`` in ``u_group<g>``), chain 32 is the top's ``clk_seq``
  chain, chains 33 to 39 the top's ``clk_core`` chains
  (``doc/interface.rst`` section 8).
* A chain never mixes clocks and never ends on a synchronizer's first stage.
  Reset and crossing synchronizers keep their asynchronous resets and stay
  off the chains; every other functional flop is scannable.
* ``scan_en`` drives the scan-enable of every scan flop and the test pin of
  every clock gate, through a buffer tree. ``test_mode`` bypasses the reset
  synchronizers, so the resets are controlled from the pins in test.
* In the RTL the scan outputs are tied low; the chains exist only after
  stitching.
* Flop counts per chain: to be measured.


14. Floorplan
=============

The floorplan follows the data flow; the scripts place macros and pins by
query from these rules. Dimensions marked *estimate* are set by the first
floorplan.

14.1 Partition (rxbf_group)
---------------------------

* Near-square, side ``s`` from 54% starting utilization ((standard cells +
  macros) / core area, at the floorplan). Estimate ``s`` = 136 um: core
  18,496 um2, macros 5,921 um2 (32%), about 4,070 um2 left for standard cells
  at 54%.
* History SRAMs in two columns of two (2 x 42.0 = 84.0 um tall) along the
  west and east core edges from the south edge up, pins facing inward: the
  west column (SRAMs 0 and 1, channels 0 to 15) in MY, the east column
  (SRAMs 2 and 3, channels 16 to 31) in R0. Between them, about 102.6 um wide:
  staging words, prefetch buffers, channel registers and accumulators.
* The two focus tables back to back at the north centre (2 x 33.25 = 66.5 um
  wide, 46.8 um tall), pins facing the two lane halves: table 0 in R0 (pins
  west, beams 0 to ``H-1``), table 1 in MY (pins east, beams ``H`` to
  ``NB-1``). The lane halves, the window selects and the weight products sit
  under them; the adder tree between the halves.
* Pins: ``afe_*`` on the south edge, ``afe_data`` in channel order from west
  to east (channels 0 to 15 near the west history column, 16 to 31 near the
  east one) with ``afe_strobe`` at the centre; ``grp_*``, ``ctl_*``,
  ``tbl_*``, ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``,
  ``scan_in[7:0]`` and ``scan_out[7:0]`` on the north edge (101 pins), with a
  band of rows above the focus tables for the pin registers.
* Routing M1 to M6.

14.2 Top (rxbf_top)
-------------------

* A 3:1 rectangle: width ``W = 4s + 3c`` plus west and east margins, height
  ``W / 3``, with channels ``c`` of at most 12 um. Estimate at ``s`` = 136 um,
  ``c`` = 12 um and 10 um margins: 600 um x 200 um.
* The four partitions, in one orientation, in a row along the south edge,
  about 5 um above it: the strip holds the top's AFE escape wires and the
  ``afe_strobe`` buffers. The channels between partitions are plain channels.
* North region (estimate 200 - 5 - 136 = 59 um tall), from west to east:
  ``cmd_cdc`` and ``cmd_decode`` at the west end by the command pins;
  ``line_seq`` and ``beam_adder`` at the centre; ``out_stage`` on the north edge
  at the centre; east of centre ``cic_dec`` in the south part of the region,
  beside ``beam_adder``, the ``comp_fir`` multiply array on the north side next
  to ``out_stage``, and east of the array the coefficient SRAM (33.25 x
  46.8 um, which with halos sets the least height of the region) and the two
  beam-history SRAMs, in R0 with their pins facing west toward the multiply
  array and away from ``out_stage``.
* Pins: ``afe_data`` on the south edge under their partition's ``afe_data``
  pins; ``afe_strobe``, ``clk_core`` and ``rst_core_n`` on the south edge in the
  centre channel (between ``u_group1`` and ``u_group2``); ``beam_*`` on the
  north edge at the centre; ``cmd_*``, ``clk_seq`` and ``rst_seq_n`` on the
  west edge; ``scan_*`` and ``test_mode`` on the east edge.
* Routing M1 to M7; M8 and M9 carry only power.


15. Power grid and IR
=====================

15.1 Grid
---------

Partition: M1 and M2 rails along the rows; M5 (vertical) and M6
(horizontal) straps; supply pins on M6. Straps are densest over the
focus-table pin edges and the lane logic, where the virus power peaks. The
SRAMs' M4 supply pins are reached by M5 straps over them. Top supply layer
M6.

Top: the same grid in the north region and the channels; M7 straps over the
whole die join the partitions' M6 pins; M8 (horizontal) and M9 (vertical)
straps are aligned to a bump array at 50 um pitch in both directions, VDD
and VSS in alternate columns, so that each M9 strap runs under a column of
same-net bumps 50 um apart. Each bump is a set of source points on the M9
straps under its pad. Estimate at 600 um x 200 um: 12 columns of 4 bumps,
24 VDD and 24 VSS.

15.2 IR budget
--------------

The limit is 3% static drop per rail, VDD and VSS, at 1.25 times the virus
workload's power (*Harmotome-RXBF requirements*, Targets). Static drop
scales with current, so this is 2.4% at the virus power. The drops of the two
levels add, so the limit is split:

============  ===============  ==========================
level         limit            at TT, 0.70 V
============  ===============  ==========================
partition     0.5%             3.5 mV
top           1.9%             13.3 mV
sum           2.4%             16.8 mV (21.0 mV = 3% at
                               1.25 x power)
============  ===============  ==========================

A known ASAP7 grid (1.3% at the top and 0.2% in a block at 1.6 W/mm2 with
50 um bumps) scales at the plan's 2.97 W/mm2 over the partitions to 2.4% and
0.37%, so the top grid must be about a quarter better than it: wide M8 and M9
straps, dense M7, and source points across each pad. The first floorplan's
grid is analysed, with bump source points and each partition at its
estimated power, before placement is tuned.

SRAM power for IR (*Harmotome-RXBF requirements*, Floorplan and power):
2.5 mW per ``fakeram_256x64``, 4 mW per ``fakeram7_64x256``, 3 mW per
``fakeregfile_128x64``.

Power estimate at the virus workload, TT: about 55 mW a partition, 35 mW
top, 255 mW in all (about 364 mA at 0.70 V). Measured: to be measured.

15.3 Workloads
--------------

* ``+test=virus``, the sign-off workload as the requirements define it: every
  channel toggles every sample (rate 1.0, so every window shifts), full-scale
  weights and coefficients of alternating sign, all ``NB`` beams, a zone
  change on each line, ``beam_ready`` high. Its alternating bits give exactly
  four ones in every 8-sample window, so every boxcar level is 0 and the
  arithmetic after the boxcar is quiet.
* ``+test=virus_swing``: rate 1.0, channels in runs of 8 ones and 8 zeros,
  inverted where the weight is negative, so levels swing -8 to +8 and the
  multipliers, CIC and filter toggle. Analysed the same way; its drop is
  reported against the same limit.

Hot spots are cleared with straps, vias and clock-buffer placement, never by
lowering activity, frequency or the Vt mix.


16. Timing budgets
==================

============================  =================================================
path                          budget
============================  =================================================
``clk_core`` stage            941 ps, setup uncertainty 30 ps, hold 10 ps,
                              5% OCV, SS; about 600 ps of cell delay per stage
``afe_*`` in                  input delay 470 ps; 941 - 470 - 30 = 441 ps for
                              the top's wire (the strobe up to about 290 um
                              from the centre pin, on M7 with strong buffers)
                              and the partition's pin flop
``cmd_*`` in and out          2.2 ns each on ``clk_seq`` (5 ns), leaving 2.77 ns
``beam_*`` out,               output delay and ``beam_ready`` input delay
``beam_ready`` in             612 ps; 941 - 612 - 30 = 299 ps inside the
                              block: flop to pin, and ``beam_ready`` through one
                              gate to the 22 output flops' load enable
partition boundary            outputs leave flops and inputs enter flops;
                              the partition's port budgets give the top at
                              least half a period (470 ps) for each wire;
                              ``afe_*`` have the AFE budget above
SRAM access                   clock to output 218 ps, setup 50 ps, hold 50 ps
crossings                     ``set_max_delay`` one ``clk_core`` period, no hold
============================  =================================================

Port budgets count from the mean clock arrival at the registers (signoff's
convention; ``at_mean_arrival`` in the SDC). The clock insertion delay is
therefore not part of the 299 ps or the 441 ps, but the registers on port
paths must be clocked within 30 ps of the mean arrival, which sign-off's
clocks check enforces at the top and the project's flat timing checks across
the partitions. The ``clk_core`` pin stays where the floorplan puts it.

Hold into the SRAM inputs (50 ps at every corner) is repaired with the kit's
HB delay cells, about 1.5 cells an input.

SLVT is at most 32% of the cells of each level; RVT is the default, LVT the
next choice.

Constraints are written per mode (``func``, ``shift``, ``capture``) and level;
the shift mode times every port at 40% of the 10 ns period.


17. Sign-off
============

Sign-off is the ``signoff`` command, with one configuration per level, each
including its locked limits file:

* ``signoff/rxbf_group.toml`` with ``signoff/rxbf_group.limits.toml``
  (partition: 0.5% IR, routing to M6, SRAM powers);
* ``signoff/rxbf_top.toml`` with ``signoff/rxbf_top.limits.toml`` (top: 1.9% IR,
  routing to M7, supply to M9, port budgets, throughput goal
  ``bench_beam_msps`` of at least 16.6).

The partition is run whole first, then the top. The partition is tested
where it stands, by the top's bench (``tb/rxbf_tb.sv``), and its power is
that of the ``+test=virus`` run; ``+test=virus_swing`` is analysed the same
way. The locked limits and sign-off's own checks are not repeated by project
scripts.

The project's own scripts measure, from the same final routed databases as
sign-off:

=============================  =================================================
figure                         limit
=============================  =================================================
utilization                    54% at the partition's floorplan; placed figure
                               recorded
``clk_core`` skew across the   100 ps (flat timing of the whole design)
hierarchy
insertion delay                per partition and at the top; recorded, and
                               used to balance the top's partition clock pins
SLVT share                     32% of cells per level
flat timing                    setup and hold at SS, hold at FF, of the whole
                               design with each partition's SPEF; the
                               ``afe_*`` paths into the pin flops of every
                               partition and the ``beam_ready`` paths
=============================  =================================================

Each of these scripts fails when it cannot run or cannot read its report.
Measured values: to be measured.


18. Verification
================

The bench ``tb/rxbf_tb.sv`` checks the ports against ``model/rxbf_model.py``,
which implements ``doc/interface.rst`` sections 3 to 6 bit for bit. Its runs
are named ``+test=NAME``: ``virus``, ``virus_swing``, ``traffic`` (with
``+seed=1`` and ``+seed=2``), ``backpressure``, ``commands``, ``reset_core``,
``reset_seq``, ``delays``, ``overflow``, ``first_line``. Unit tests are in
``tests/unit_group/`` and ``tests/unit_top/``. ``doc/design_review.rst`` names
the run that covers each review finding.


19. Size and NUM_BEAMS
======================

Cells are counted at the first synthesis and again after the first hold
repair; ``NB`` is then set within 6 to 8 to come nearest 113,000 placed cells.
If the design is still off, the planned size is corrected with figures,
never padded or cut.

Estimates from the plan:

=====================  ============  ================  =====================
level                  estimate      first synthesis   after first hold
                                                       repair
=====================  ============  ================  =====================
``rxbf_group`` (each)  24,000        to be measured    to be measured
``rxbf_top`` (own)     17,000        to be measured    to be measured
whole design, placed   113,000       to be measured    to be measured
=====================  ============  ================  =====================

The locked limits give ``cells`` = 48,000 for ``rxbf_group`` and 34,000 for
``rxbf_top``; sign-off's size check allows 1.5 times that in the synthesized
netlist.

SRAM inputs needing hold repair. The non-clock input pins, counted from the
kit's LEF views:

.. list-table::
   :header-rows: 1
   :widths: 22 48 10 10 10

   * - macro
     - input pins (clock pins not counted)
     - each
     - count
     - total
   * - ``fakeram_256x64``
     - ``addr_in`` 8, ``wd_in`` 64, ``we_in``, ``ce_in``
     - 74
     - 16
     - 1,184
   * - ``fakeram7_64x256``
     - ``addr_in`` 6, ``wd_in`` 256, ``we_in``, ``ce_in``
     - 264
     - 9
     - 2,376
   * - ``fakeregfile_128x64``
     - ``raddr_in`` 7, ``ren_in``, ``waddr_in`` 7, ``wdata_in`` 64,
       ``wmask_in`` 64, ``wen_in``
     - 144
     - 2
     - 288
   * - total
     -
     -
     - 27
     - 3,848

That is 824 inputs in each partition (4 x 74 + 2 x 264) and 552 at the top
(264 + 2 x 144). The plan's figure of 3,848 holds. At about 1.5 delay cells an
input, hold repair adds about 5,800 cells (estimate).

Chosen ``NB``: 8, until the counts above are measured.
