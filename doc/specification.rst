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
or from a calculation on measured figures; figures marked *to be measured*
have no value yet. Each measured figure names the run that gave it. The
layouts were first built at ``NB`` = 8, before the size rule of section 19
set ``NB`` = 7; figures from those runs are marked *NB = 8 layout*. Frame
cycles, register stages and latencies are those of the RTL in ``rtl/``.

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
``RXBF_NUM_BEAMS`` in ``rtl/rxbf_defs.vh`` and read by every module, by the
reference model and by the benches. It is 7 in this design, set by the size
rule of section 19. The partitions are instantiated with no parameter
override.

* Lanes per partition: ``2 * NB`` (14 at ``NB`` = 7), two channels a slot for
  every beam: each partition selects 14 eight-bit windows a cycle, where the
  requirements (Known risks) count 16 at their planned 8 beams.
* Beams whose offsets are in focus table 0: ``H = NB/2``, rounded down (3 at
  ``NB`` = 7: beams 0 to 2); table 1 holds beams ``H`` to ``NB-1`` (3 to 6).
* Beam index: 4 bits.

The design supports ``NB`` from 6 to 8. The requirements accept 6 to 12, but
the beam-history memories of the compression filter give 8 samples of 16 bits
a cycle, which is exactly 8 beams of 64-tap outputs every 64 cycles; 9 beams
would need 576 multiply cycles of the 512 available, so above 8 the memory
set would have to change. ``NB`` is set within 6 to 8 from the cell counts of
section 19.

At ``NB`` = 7 each beam still gives one output sample every 64 cycles
(16.6 MS/s per beam, the throughput goal); the filter's multiply array is
busy 56 of every 64 cycles, and the beam port carries 7 samples in every 64
cycles instead of 8. The requirements (Function) note that the output rate
scales with the beam count: the port's total rate is 116.2 MS/s at
``NB`` = 7 against 132.8 MS/s at 8.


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
                 on cells and nets; the kit's SRAM timing views are typical
                 only and are used at every corner with 10% early and late
                 derates
routing layers   partition: signals M2 to M6, clock nets M4 to M6, M1 for
                 the cells' pin access, supply pins on M6; top: signals M2
                 to M7, clock nets M4 to M7, power only on M8 and M9
===============  ===============================================================


4. Data flow
============

Per frame of 16 ``clk_core`` cycles each partition writes one new bit per
channel into its history and produces ``NB`` group sums. The top adds the
four group sums of each beam, decimates by four and filters; in every 64
cycles ``NB`` output samples leave, 8 cycles apart (one per beam every 64
cycles).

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

Frame cycles below are the partition's: cycle 0 is the cycle in which its
pin register of ``afe_strobe`` (``u_afe.strobe_q``) is high. The top counts
its frame cycles from its own pin register of the strobe, so both levels
are in the same frame cycle in every clock cycle.

* Capture. The 33 pin flops take the strobe and the 32 data bits at the end
  of every cycle. At the end of frame cycle 0 the sample in the pin flops
  enters the staging word of ``hist_write`` at slot ``n mod 8``.
* History write. In frame cycle 1 of every eighth frame (frame ``n`` for
  each sample ``n`` with ``n mod 8 = 7``) all four history SRAMs write their
  staging words at address ``(n >> 3) mod 256``. The fetch unit's read
  counter stands still in that cycle, so a write and a read never share a
  cycle on one SRAM; the read waits.
* Refill reads. In every other cycle a counter steps over the channels 0 to
  7 of all four SRAMs in lock step, and each SRAM reads the next block of
  that channel if its second prefetch block is empty. At rate 1.0 a channel
  consumes one 8-sample block every 8 frames, so the average demand is one
  read a frame per SRAM against at least 15 free cycles; a block is refilled
  within nine cycles of being emptied.
* Control. The partition's ``ctl_*`` pin registers load in frame cycle 8
  (the top changes ``ctl_*`` only at the end of its frame cycle 0). A frame
  in which ``ctl_run`` is sampled high (frame ``m``) is computed in frame
  ``m+1`` and its group sums leave in frame ``m+2``.
* Compute frame ``m+1``, for a run or a start sampled in frame ``m``:

  - frame cycle 0: the table-read enable and the zone register load (zone 0
    for a start);
  - frame cycles 1, 3, 5, ..., 15: both focus tables read the word of quad
    ``(fc - 1) / 2``, address ``{zone, quad}``; the next cycle the used
    fields enter the word registers beside the lane halves, which hold them
    for the quad's two slots;
  - frame cycle 2: the slot controls load (run, start, origin);
  - frame cycles 3 to 18: stage S1 of slots 0 to 15, one slot a cycle (slot
    0 in frame cycle 3; slots 13 to 15 fall in cycles 0 to 2 of frame
    ``m+2``). Slot ``t`` serves channels ``2t`` and ``2t+1`` for all beams;
  - S2, S3 and S4 of slot ``t`` follow in frame cycles ``4+t``, ``5+t`` and
    ``6+t``; the sums are complete in S4 of slot 15, frame cycle 5 of frame
    ``m+2``.

  The word of quad ``q`` is read in frame cycle ``2q+1``, two cycles before
  the S1 stage of slot ``2q``.
* Group sums. At the end of frame cycle 5 of frame ``m+2`` the ``NB`` sums
  enter an output bank; ``grp_valid`` is high in frame cycles 7 to ``6+NB``
  (7 to 13 at ``NB`` = 7), beam ``b`` in cycle ``7+b``, from flops at the
  pins, in the same cycles in all four partitions.
* Line start. For ``ctl_start`` sampled in frame ``S``, run refills stop in
  frame cycle 0 of frame ``S+1``; the S1 stages of frame ``S+1`` set each
  channel's phase to 0, its delay to the clamped lag and its read point
  ``r = O - lag``; the preload reads start in frame cycle 3 of frame ``S+2``
  (64 reads per SRAM, one a cycle, pausing in the history write cycle) and
  end in frame ``S+6``, four frames before the first run frame is computed
  in frame ``S+10``.

5.3 Line schedule
-----------------

The top's line sequencer (``line_seq``) makes every frame-level decision in
its frame cycle 0 and loads it into the ``ctl_*`` registers at the end of
that cycle; the registers drive the four partitions directly, so all four
see the same values in the same cycles. The decoder takes a ``LINE`` header
only in frame cycles 1 to 15, so the origin ``O`` is the number of the frame
in which the header is taken.

A line with start frame ``S`` (``doc/interface.rst`` section 5.3) has

* frame ``S``: start (``ctl_start`` high); the partitions set each channel's
  read point ``r = O - lag`` in frame ``S+1`` and preload the history from
  frame ``S+2``;
* frames ``S+1`` to ``S+8``: idle, the preload completes;
* frames ``S+9`` to ``S+8+4K``: run frames (``ctl_run`` high); line frame
  ``f`` is computed in frame ``S+10+f`` and its group sums leave in frame
  ``S+11+f``;
* the next line starts in frame ``S+10+4K`` at the earliest.

The first run frame also waits for the line's four payload words: the line
sequencer copies the descriptor (length and zone boundaries) the cycle after
the decoder has read the last payload word, and issues a run frame only in a
frame cycle 0 at least three cycles after the copy, five cycles after the
read. A sender that pauses inside a ``LINE`` packet beyond frame ``S+8``
therefore lengthens the idle frames (``doc/interface.rst`` section 5.3); the
outputs do not change (read points count from the origin), but the history
bound of section 10 then counts from the delayed first run frame.

A new line in the partitions and the CIC and filter tail of the previous line
overlap by design.

5.4 Pipeline stages
-------------------

Every stage is planned for about 600 ps of cell delay at SS, so that a stage
meets 941 ps with the flop, wire and uncertainty terms.

Partition, per slot (registers at the end of each stage):

1. S1 (``chan_delay``, ``window_sel``): each side's phase and delay for the
   slot's channel come from the head of a ring of 16 registers; the clamped
   17-bit rate is added to the 16-bit phase, and the carry, or a delay above
   2,000, decides the shift; the updated phase and delay enter the ring's
   tail. In the same cycle each lane selects 16 bits of ``{next sample,
   channel register}`` at ``8 * (offset >> 3)``, without waiting for the
   shift decision. Registered: the shift decisions, the next samples, the
   16-bit segments and the low offset bits. This is the one-cycle delay
   update of the requirements (Known risks): the carry decides that slot's
   shift.
2. S2 (``chan_delay``, ``window_sel``, ``boxcar_apod``): the shift is applied
   to the slot's two 48-bit channel registers; each lane selects 9 bits of
   its segment at ``offset mod 8``, then 8 of them by the shift decision, and
   counts the ones: ``u = p - 4`` is registered.
3. S3 (``boxcar_apod``): ``u`` times the channel's 8-bit signed weight, an
   11-bit product, registered.
4. S4 (``group_sum``): each beam's accumulator adds the products of its two
   lanes, starting afresh in slot 0.

After S4 of slot 15: the output bank (one register stage), the output
counter and the ``grp_*`` pin flops.

Top, from the partitions' ``grp_*`` to the ``beam_*`` pins:

* ``beam_adder``: three register stages: the ``grp_*`` wires of the four
  partitions, two partial sums, the 19-bit beam sum ``Y``. ``Y_b`` reaches
  the CIC in frame cycle ``10+b`` of the frame in which the partitions
  present the group sums.
* ``cic_dec``: seven stages, one 25-bit addition or subtraction each:
  ``i1``, ``i2``, ``i3`` every frame; ``c1``, ``c2``, ``c3`` and the rounded
  output ``u`` in frames with ``f mod 4 = 3``. ``u_b(k)`` leaves 7 cycles
  after ``Y_b``, in frame cycle ``1+b`` of the next frame.
* ``comp_fir``: the sequencer starts on ``u_0(k)``; then the SRAM access
  registers (the macros' inputs), the SRAM read, the operand registers, two
  multiplier stages, three adder-tree stages, the accumulator over the
  output's 8 cycles, the rounding register and the saturated output
  register. ``y_b(k)`` leaves ``19 + 8b`` cycles after ``u_0(k)`` arrives.
* ``out_stage``: queue entry, staging register, output register: a sample
  is offered 3 cycles after it leaves the filter, with ``beam_ready`` high
  and the queue empty.

Latency. With ``beam_ready`` high and the queue empty, the sample ``y_b(k)``
of a line with start frame ``S`` is offered in frame ``S+16+4k``, frame
cycle ``7+8b`` (cycles past 15 fall in the following frames): the line's
first sample (``k`` = 0, beam 0) leaves 7 frames and 7 cycles after the
start of its first run frame ``S+9``, 263 cycles after the start of frame
``S``. The chip bench's ``+test=first_line`` run at ``NB`` = 8 (sign-off's bench
check of the top) shows the first sample of both of its lines in frame cycle
7 of frame ``S+16``.


6. Partition units (rxbf_group)
===============================

The RTL assertions of ``hist_mem``, ``hist_fetch``, ``chan_delay`` and
``focus_tbl`` (sections 6.3 to 6.6) are judged only once the partition's
reset has acted, so that a simulation from an unknown start state does not
fire them on meaningless values. Each of these units has a register
(``chk_q``, declared 0) that its first synchronous reset ``srst`` sets, and
takes the partition's ``rst_core_n`` pin, ahead of its two pin registers, as
``rst_pin_n``: an assertion is judged only while ``chk_q`` is set,
``rst_pin_n`` is high and ``srst`` is low. The pin closes the cycles in which
a start state of all ones, with ``chk_q`` already 1, looks like a finished
reset; from such a start sign-off's gate-level simulation of the top fired
``hist_fetch``'s prefetch assertion before the reset while only ``chk_q``
held them off. Register and pin feed nothing but assertions: synthesis
removes the register, and the partition's netlist is the same with or
without them.

6.1 afe_capture
---------------

Registers ``afe_data[31:0]`` and ``afe_strobe`` every cycle in flops at the
pins (33 flops, no enable, no reset). The strobe thus reaches one flop per
partition within the time left by the input delay (section 16). The
registered strobe starts the partition's frame-cycle counter (cycle 0 is the
cycle in which it is high) and advances the sample count, an 11-bit count of
the samples taken since the core reset, modulo 2,048, with a flag that rises
once 2,048 samples have been taken. The first strobe after the core reset is
sample 0.

6.2 hist_write
--------------

Per history SRAM ``k`` (channels ``8k`` to ``8k+7``) a staging word of
8 channels x 8 samples (64 flops), which is also the sample register: at the
end of frame cycle 0 the new sample's 32 bits enter the four words at slot
``s = n mod 8``, bit ``8 * ch + s`` for channel ``8k + ch``. After slot 7 the
four words are written in frame cycle 1 at address ``(n >> 3) mod 256``;
slot 0 is next loaded 15 cycles later, so the word is stable for the write.

6.3 hist_mem
------------

Four ``fakeram_256x64`` behind one wrapper. SRAM ``k`` holds channels ``8k``
to ``8k+7``. Address = sample block (sample index / 8, modulo 256); word =
8 channels x 8 samples; 2,048 samples per channel. A write wins over a read
in the same cycle; the fetch unit never asks for one then (an assertion
checks it). A read's data are used only in the cycle after an enabled read
(the macro's output is unknown otherwise).

6.4 hist_fetch
--------------

Per channel an 8-bit block pointer (the next block to read), a 3-bit index
(the position of the next sample in block A) and a prefetch of two 8-sample
blocks, A and B; pointer and index together are the channel's 11-bit read
pointer. Reads are scheduled in lock step on the four SRAMs: a counter steps
over the channels 0 to 7 of every SRAM, one a cycle, and stands still in the
history write cycle.

* Preload. In its start slot each channel's pointer and index are set from
  the read point ``r = O - lag``. Then 64 reads per SRAM, eight steps of its
  eight channels, fill every channel: step 0 reads block ``r >> 3`` into A;
  steps 1 to 6 each read the next block, and the eight samples that start at
  the index in ``{new block, A}`` enter the channel register from the top
  (the first ``r mod 8`` samples of the first block are thereby dropped),
  the new block going into A; step 7 reads the next block into B. The
  channel register then holds samples ``r`` to ``r+47``, A the block of
  sample ``r+48`` and B the block after it. The preload runs from frame
  cycle 3 of frame ``S+2`` to frame ``S+6`` (section 5.2).
* Run. The next sample of the slot's channels (A at the index) goes to the
  window in S1; a shift, applied in S2, advances the index; when it passes 7,
  B moves into A, and B is refilled when the counter next reaches the
  channel (within nine cycles; the next move is eight frames away at the
  earliest).
* Written depth. The sample count and its flag (section 6.1) make reads of
  blocks not written since the core reset return zeros, so the first line
  after a reset is defined (samples ``n < 0`` read as 0,
  ``doc/interface.rst`` section 2).
* Assertions. A read that addresses the block being staged or the one after
  it (a sample not yet written, or one 2,048 or more samples old) fails an
  assertion; with lags clamped to 80 or more it cannot happen (section 10),
  and the assertion guards the clamp. Others check that B is full when A
  needs it and that a run frame finds the preload complete.

6.5 chan_delay
--------------

Per channel a 16-bit phase and an 11-bit delay ``d = O + f - r``, kept for
each side (even and odd channels) in a ring of 16 registers of 27 bits that
moves one place a cycle, so that a channel's state is at the head in its
slot; and a 48-bit channel register holding samples ``r`` to ``r+47``, ``r``
the oldest. In the channel's slot (S1) the 17-bit zone rate is added to the
phase (16 fraction bits and a units bit, so 1.0 = ``0x10000`` is exact;
codes above 1.0 are taken as 1.0). A carry, or a delay above 2,000, shifts
the register by one sample in S2, the new sample coming from the prefetch;
otherwise the sample is repeated and the delay grows by one. In the start
slots the phase is set to 0 and the delay to the clamped lag
(``doc/interface.rst`` section 5.1). An assertion checks the history bound
of section 10 in every run slot.

6.6 focus_tbl
-------------

Two ``fakeram7_64x256`` behind one wrapper. A word holds one zone for four
channels (two slots); 8 zones x 8 quads = 64 words in each table.

* Table 0 (west): offsets of beams 0 to ``H-1`` (6 bits each) and, per
  channel, its rate (17 bits) and initial lag (11 bits, used in zone 0); at
  ``NB`` = 7 it uses 4 x 3 x 6 + 4 x 28 = 184 bits (208 at ``NB`` = 8).
* Table 1 (east): offsets of beams ``H`` to ``NB-1`` and the 8-bit signed
  weights; 4 x 4 x 6 + 4 x 8 = 128 bits at ``NB`` = 7.

The field positions are those of ``doc/interface.rst`` section 3 (offset
fields stay 24 bits apart per channel whatever ``NB`` is). Codes are taken
there too: rate above ``0x10000`` as ``0x10000``, lag below 80 as 80 and
above 2,000 as 2,000, offset above 40 as 40; the users of each field clamp
it. Writes arrive on ``tbl_*`` as eight 32-bit beats into pin registers;
beats 0 to 5 and the low half of beat 6 are kept (bits 0 to 207, the only
ones ever used), and the word is written after beat 7 with bits 208 to 255
as zero. The top sends writes only while no line is pending or running in
the partitions, so a write and a table read never meet (an assertion checks
it).

6.7 window_sel
--------------

``2 * NB`` lanes. Lane ``l = side * NB + b`` serves beam ``b`` on the even
(side 0) or odd (side 1) channel of the slot, taking 8 bits at the lane's
offset, clamped to 0 to 40, from the channel register after the frame's
shift. Two stages (section 5.4): in S1 a 16-bit segment of ``{next sample,
register before the shift}`` at ``8 * (offset >> 3)``; in S2 9 of those bits
at ``offset mod 8``, then 8 of them by the shift decision. Beams 0 to ``H-1``
take their offsets from table 0's word registers, beams ``H`` to ``NB-1``
from table 1's.

6.8 boxcar_apod
---------------

Per lane, the popcount ``p`` (0 to 8) of the 8 bits gives the boxcar level
``2p - 8`` (-8 to +8). The RTL keeps half the level, ``u = p - 4`` (-4 to
+4, registered in S2), and multiplies it by the channel's 8-bit signed weight
in S3: an 11-bit signed product (-512 to +512). The factor 2 is applied at
the port (section 6.9). The weights of the slot's two channels come from
table 1's word register in S1 and are delayed to S3.

6.9 group_sum
-------------

Per beam a 16-bit accumulator adds its two lanes' products each slot (S4),
starting afresh in slot 0: the sum of ``u * w`` over 32 channels lies in
-16,384 to +16,384. After slot 15 the ``NB`` sums enter an output bank and
leave on ``grp_*``, one beam a cycle, from flops at the pins; ``grp_sum`` is
``{sum, 0}``, the group sum ``G = sum of w * (2p - 8)`` in 17 bits (-32,768
to +32,768).


7. Top units (rxbf_top)
=======================

7.1 Reset synchronizers
-----------------------

Reset synchronizers are instances of one wrapper, ``rst_sync`` (two flops
with an asynchronous clear; the output asserts with its input and releases on
the second clock edge after it; ``test_mode`` selects the input instead):

* ``u_rst_core`` in ``clk_core``: the synchronized core reset. It goes to the
  four partitions' ``rst_core_n`` pins, where each partition registers it
  twice and uses it as a synchronous reset; it also clears ``beam_valid``
  asynchronously (section 7.8).
* ``u_rst_core_top`` in ``clk_core``: the same reset delayed by two more
  flops (asserted with it, released two cycles later), which the top's own
  core logic uses as a synchronous reset. The top and the partitions thus
  leave reset in the same cycle and count the same strobes as samples 0, 1,
  2, ... Its ``test_mode`` input is tied low: in test its input is already
  the pin.
* ``u_rst_seq`` in ``clk_seq``: the synchronized seq reset.
* ``u_cmd_cdc.u_core_rst_seq`` in ``clk_seq``: the core reset pin caught in
  the ``clk_seq`` domain (section 12).

The cross-domain signals of ``cmd_cdc`` are separate two-flop synchronizers
(section 11).

7.2 cmd_cdc
-----------

A ``clk_seq`` staging register behind the registered ``cmd_ready`` and a
16-word FIFO of flip-flops (16 x 32) into ``clk_core``: 5-bit Gray-coded
write and read pointers, each crossing through a two-flop synchronizer
wrapper (``sync_2ff``); the head word is read in ``clk_core`` straight from
the FIFO flops under the synchronized write pointer. ``cmd_ready`` comes from
a ``clk_seq`` flop and is low only while the staging register and all 16
words are held, or while the queue is not open (section 12). The synchronized
read pointer only lags, so the FIFO looks at least as full as it is, and
``cmd_ready`` rises again two to three ``clk_seq`` cycles after a word
leaves a full queue. The ``clk_seq`` side also counts packet framing from the
port handshakes (section 12). Queue capacity: 16 words plus the staging
register (``doc/interface.rst`` section 4.1).

7.3 cmd_decode
--------------

The packet parser in ``clk_core`` (``doc/interface.rst`` section 4). It reads
at most one word a cycle, from the head of the queue. A header gives opcode
(bits 31:24) and ``len`` (bits 23:16); a packet whose opcode or ``len`` is
not one of ``LINE``/4, ``FOCUS_WR``/8, ``COEF_WR``/8, ``BANK_SWAP``/0 is
read and dropped whole. A header that waits stays at the head of the queue
and no payload is read until the wait ends; meanwhile the words stay in the
queue and ``cmd_ready`` falls once the queue is full.

* ``LINE``: waits while a line is pending, in frame cycle 0, before the
  first strobe after the core reset, and while the previous ``LINE``'s
  payload has not yet been copied by ``line_seq`` (one cycle at most). Its
  origin ``O`` is the frame in which the header is taken; its coefficient
  bank is the active bank then. The payload (length and seven zone
  boundaries) goes to ``line_seq``.
* ``FOCUS_WR``: waits until no line is pending or running in the partitions,
  then sends the eight payload words as ``tbl_*`` beats, one a cycle as they
  are read, through one register in ``line_seq``, to every partition of the
  group mask.
* ``COEF_WR``: waits while a line taken earlier that uses the shadow bank has
  outputs still to compute; then assembles the eight payload words and writes
  the 256-bit word into the shadow bank of the coefficient SRAM in a cycle
  that the filter does not read (at most two cycles later).
* ``BANK_SWAP``: swaps the active and shadow banks at once. After a core
  reset the active bank is bank 0.

Two 2-bit counters hold, per bank, the lines taken whose outputs are not all
computed (at most three: one in the filter, one in the partitions, one
pending); a line counts from its header until the filter reports its last
output, or until a seq reset cancels its incomplete packet. When the queue
closes after a seq reset (``rd_abort``), a partial packet is dropped: a
partial ``LINE`` is cancelled in ``line_seq``, a partial ``FOCUS_WR`` has sent
fewer than eight beats (a partition writes only after beat 7), a partial
``COEF_WR`` writes nothing; a complete ``COEF_WR`` that waits for its SRAM
cycle is still written.

7.4 line_seq
------------

The line sequencer: the frame counter from its own pin register of the
strobe, the pending and running line, the start frame
``S = max(O + 1, S' + 10 + 4K')`` (states: no line, start and preload, run,
and the idle frame after the last run frame), the zone of each line frame
(the number of boundaries ``B_i <= f``, over two cycles) and of each
decimated sample (the zone of frame ``4k``). It drives ``ctl_start``,
``ctl_run``, ``ctl_zone`` and ``ctl_origin`` from one set of registers to all
four partitions, and the table beats through one register, so the partitions
compute the same frame and write the same table word in the same cycles. It
pushes a tag for every run frame (first frame, comb frame, ``k``, last
``k``, zone of ``4k``, bank) into a four-entry queue, from which the beam
adder takes one with the first group sum of each burst, two frames later.

7.5 beam_adder
--------------

Adds the four aligned group sums of each beam: 19 bits, one beam a cycle, in
three register stages (section 5.4). The valid and beam of ``u_group0`` stand
for all four; an assertion checks that the four partitions present their
sums in the same cycles.

7.6 cic_dec
-----------

Third-order CIC decimator, decimation 4. Per beam six 25-bit state registers
(``i1``, ``i2``, ``i3``, ``d1``, ``d2``, ``d3``), each a ring of ``NB``
registers that turns by one place each time its stage takes a beam, so that
each beam finds its state at the head. The state has no reset: in a line's
first frame the integrators take 0 in place of their state, and at its first
comb (``k`` = 0) the combs take 0 for ``d1``, ``d2``, ``d3``, which is the
clearing at each line start of ``doc/interface.rst`` section 6.1. One
integrator update per beam per frame; the combs run when ``f mod 4 = 3``.
Output ``u = (c3 + 256) >> 9``, formed as ``c3[24:9] + c3[8]``: 16 bits, full
scale +-2^23 maps to +-16,384. Seven register stages (section 5.4).

7.7 comp_fir
------------

The 64-tap compression filter: 8 multiply-accumulate units of 16 x 16 bits.
The arrival of ``u_0(k)`` starts a sequence of ``8 * NB`` cycles (56 at
``NB`` = 7, of the 64 between two values of ``k``): beam ``b`` takes cycles
``8b`` to ``8b+7``, and in its cycle ``j`` (0 to 7) the units take taps
``j, j+8, ..., j+56`` against samples ``u(k-j), u(k-j-8), ..., u(k-j-56)``.
One output per beam every 64 cycles; the ``NB`` outputs of one ``k`` leave
8 cycles apart.

* Coefficients: one ``fakeram7_64x256`` behind the wrapper ``sram_64x256_sp``;
  word address ``{bank, zone[2:0], tap_group[1:0]}``; a word holds the 16
  taps ``j`` with ``j mod 8`` in ``{2t, 2t+1}`` (tap group ``t``), which are
  two cycles' taps, so the SRAM is read in the even cycles of the sequence
  (the odd half is kept in a register) and ``COEF_WR`` writes in an odd
  cycle, or in any cycle while no sequence runs.
* Beam history: two ``fakeregfile_128x64`` behind the wrapper
  ``regfile_128x64_1r1w`` (one read and one write port, bit write mask),
  together a 64-sample circular buffer per beam. Address
  ``{beam, k mod 8}``; lane ``(k mod 64) / 8`` of the word (lanes 0 to 3 in
  the first register file, 4 to 7 in the second) holds ``u_b(k)``; one read
  of each a cycle gives the 8 samples of a cycle. A new sample is written with
  a 16-bit mask.
* Taps older than the line's first sample read as zero, so a line never
  mixes in the previous one.
* Datapath: operand registers, a two-stage multiplier (``fir_mul``: two
  partial products on the halves of the coefficient, then their sum; the
  first stage is the deepest of the top, about 505 ps at SS when synthesized
  for speed), three adder-tree stages, a 38-bit accumulator, rounding and
  saturation to 16 bits (section 9). The filter reports a line's last output
  to the decoder's bank accounting.

7.8 out_stage
-------------

A 32-entry output queue of 21-bit entries (``beam_data``, ``beam_index``,
``beam_last``) in flip-flops, a staging register and an output register at
the north pins; ``beam_data[15:0]``, ``beam_index[3:0]``, ``beam_last`` and
``beam_valid`` leave from its 22 flops. ``beam_ready`` drives the output
register's load enable (load when not valid or ready) through one gate
level; the staging register lets the queue pop on a registered ready. With
``beam_ready`` high a sample moves from the queue to the pins in three
cycles. When a line's first sample is computed, ``NB`` free entries are
reserved for its ``beam_last`` samples, or the whole line is dropped; other
samples enter only beyond the reserved entries (the drop rule of
``doc/interface.rst`` section 6.3). ``beam_valid`` is cleared asynchronously
by the synchronized core reset (``u_rst_core``), so it is low from the
assertion of ``rst_core_n``; that reset is released two cycles before the
top's own core reset, while the staging register is still empty.


8. SRAMs
========

27 SRAMs: 4 x 4 + 4 x 2 + 1 + 2. All are kit macros, with simulation models
in ``models/``. Sizes, pins and timing are from the kit's LEF and Liberty;
the Liberty gives one view per macro (clock to output 218 ps, setup and hold
50 ps). The top's three are instantiated only in the wrappers
``rtl/lib/sram_64x256_sp.v`` and ``rtl/lib/regfile_128x64_1r1w.v``. In the
partition the four history SRAMs are instantiated in ``hist_mem``, which
holds only them, their shared address select and an assertion; the two
focus tables are instantiated in ``focus_tbl`` itself, beside its write
assembly and word registers, not in a wrapper of their own.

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
     - ``8 * NB`` of 128 words (56 at ``NB`` = 7) x 64 bits: address
       ``{beam, k mod 8}``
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
boxcar level               5 bits     ``2p - 8``, -8 .. +8; the RTL carries
                                      ``u = p - 4`` (4 bits, -4 .. +4)
lane product               11 bits    ``u * w``, -512 .. +512 (half of
                                      ``(2p - 8) * w``)
group sum                  17 bits    -32,768 .. +32,768: a 16-bit sum of
                                      ``u * w`` sent as ``{sum, 0}``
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
  edge in the centre channel, feeds the top's registers, the top's three
  SRAMs (on the register tree, not a separate macro tree) and the four
  partitions' clock pins. Each partition builds its own tree. The top's tree
  reaches each partition's clock pin earlier than the top's own registers by
  the insertion delay that the partition's Liberty view gives, so that the
  partitions' registers are clocked with the top's and ``clk_core`` skew
  across the hierarchy stays within 100 ps (measured by the project's
  scripts, section 17; the back end is in section 14.3).
* ``clk_seq``: its own tree at the west end, for ``cmd_cdc`` and the
  ``clk_seq`` reset synchronizers, whose registers the floorplan holds in a
  region by the command pins.
* Port registers: the registers on port paths (the AFE pin flops in all four
  partitions, the 22 output flops, the ``cmd_*`` flops) are clocked within
  30 ps of their clock's mean arrival (section 16).
* The RTL has no clock gates.
* No divided clocks, no generated clocks, no clock muxes.

Crossings. The only signals between ``clk_seq`` and ``clk_core`` are those of
``cmd_cdc``, each through a ``sync_2ff`` wrapper (two flops) unless stated:

* the FIFO's 5-bit Gray write pointer into ``clk_core`` (``u_sync_wptr``) and
  5-bit Gray read pointer into ``clk_seq`` (``u_sync_rptr``);
* the core reset into ``clk_seq``: the ``rst_core_n`` pin clears a reset
  synchronizer in ``clk_seq`` (``u_core_rst_seq``, which also stretches a
  pulse shorter than a ``clk_seq`` cycle), whose output passes through
  ``u_sync_core_up``;
* the synchronized seq reset into ``clk_core`` (``u_sync_seq_up``);
* the restart handshake of section 12: ``seq_req`` into ``clk_core``
  (``u_sync_seq_req``) and ``core_ack`` into ``clk_seq``
  (``u_sync_core_ack``);
* the FIFO words, read in ``clk_core`` under the synchronized write pointer.

Each synchronizer's first stage takes one foreign signal and feeds only the
second. The FIFO words are qualified data. There are no multicycle paths. In
the SDC each crossing path has a ``set_max_delay -ignore_clock_latency`` bound
of the shorter clock period of the mode (941 ps in ``func`` and ``capture``),
with ``set_false_path -hold``, so the bits of a Gray pointer arrive within
one ``clk_core`` period of each other, less than either destination period.
Sign-off's crossings check asks each crossing to be listed with its scheme in
the configuration. ``signoff/rxbf_top.toml`` lists them under
``[[crossing]]``: the Gray pointers, the restart request and acknowledge and
the synchronized seq reset as synchronizer crossings, the FIFO words as
qualified data, each reset pin as a reset crossing through its reset
synchronizers, and what lies beyond the reset synchronizers with its reason.
The check's result is in section 17.


12. Resets
==========

What each reset does is specified in ``doc/interface.rst`` section 7:

* ``rst_core_n`` alone clears the core domain, the partitions included: any
  running or pending line, the output queue, the CIC and filter state, the
  decoder's partial packet and every queued command word. ``beam_valid`` is
  low from the assertion. The written-sample count restarts. The first
  strobe 12 or more cycles after the release is sample 0; the top and all
  four partitions always take the same first strobe.
* ``rst_seq_n`` alone clears the ``clk_seq`` domain, the command queue and any
  partial packet in the decoder; no table or coefficient word of it is
  written. A running or pending line, the output queue and the beam port go
  on.
* No port accepts a transfer while the logic behind it is in reset.
* Table and coefficient SRAM contents are kept across both resets.

Flops: data-path flops have a synchronous reset or none. Asynchronous resets
are used only by the reset synchronizers, the crossing synchronizers and two
functional flops whose outputs ``doc/interface.rst`` section 7 wants low from
a reset's assertion: ``cmd_ready`` (``u_cmd_cdc.cmd_ready_q``, cleared by the
synchronized seq reset) and ``beam_valid`` (``u_out_stage.beam_valid``,
cleared by the synchronized core reset). At the top these are 36 flops: 8 in
the four reset synchronizers, 26 in the five crossing synchronizers with a
reset, and those two; all are off the scan chains (section 13).

Two hazards of a reset of one domain alone set the structure of ``cmd_cdc``:

Core reset and ``cmd_ready``. If a core reset lowered ``cmd_ready``
asynchronously, the fall could come inside the sender's setup window, and
the sender and the block could disagree on whether a word was transferred;
packet framing would then be lost. So ``cmd_ready`` falls only from a
``clk_seq`` flop: the ``rst_core_n`` pin clears ``u_core_rst_seq``
asynchronously, ``u_sync_core_up`` carries that to the ``clk_seq`` logic in
two edges, and ``cmd_ready_q`` loads low at the edge after them.
``cmd_ready`` falls at the third rising ``clk_seq`` edge after ``rst_core_n``
is asserted, or at the fourth if the assertion reaches the first ``clk_seq``
synchronizer flop inside its setup window at the first edge. Words
transferred up to that edge are dropped, flushed by the core side or from the
staging register. Framing is counted on the ``clk_seq`` side from the port
handshakes (a header's ``len`` sets the count of payload
words to follow) and is not cleared by the core reset. When ``cmd_ready``
rises again, the words that complete the interrupted packet are accepted and
dropped on the ``clk_seq`` side, and the next word enters the queue as a
header.

Seq reset and the write pointer. The bits of a Gray pointer crossing through
separate synchronizer flops are coherent only when the pointer moves one
step at a time; a jump seen bit by bit can show the core a pointer ahead of
its read pointer, and the core would pop a stale word. So the seq reset does
not touch the write pointer or the FIFO words: they are outside it, and the
core never sees the write pointer jump.

The restart scheme of ``rtl/top/cmd_cdc.v``. The queue is open only after a
handshake between the two sides, and each side closes it on its own:

* ``seq_req`` (a ``clk_seq`` flop) is high while the ``clk_seq`` side is in
  its request or open state. The ``clk_seq`` side leaves its closed state for
  the request state only when it is out of reset, sees the core out of reset
  (``u_sync_core_up``) and sees ``core_ack`` low; it opens only when it then
  sees ``core_ack`` high; it closes when it sees the core in reset or
  ``core_ack`` low. ``cmd_ready`` is loaded from the next state: high only in
  the open state with room in the queue.
* ``core_ack`` (a ``clk_core`` flop) is high while the core side reads the
  queue. After the core reset, or after closing, the core side raises
  ``core_ack`` only after it has seen ``seq_req`` low and then high again,
  with the seq reset released. It closes at once when it sees ``seq_req``
  low or the synchronized seq reset (``u_sync_seq_up``), which is faster
  than ``seq_req``; closing raises ``rd_abort`` for one cycle, and the
  decoder drops its partial packet.
* While ``core_ack`` is low the core side reads nothing and copies the
  synchronized write pointer into its read pointer every cycle, so whatever
  the queue held is dropped. The core reset clears the read pointer, which
  is then set to the write pointer in the same way.
* The synchronizers of ``seq_req`` (in ``clk_core``) and ``core_ack`` (in
  ``clk_seq``) reset to high, never to the value that would let their side
  go on: after its own reset each side waits for the other side's real
  level.
* The write pointer is cleared only while the ``clk_seq`` side is in reset
  and sees the core in reset, that is when both resets are asserted
  together; the core side is then closed and stays closed until ``seq_req``
  rises, at least one ``clk_seq`` cycle after the last clear. A power-up
  reset therefore asserts both resets together for at least three
  ``clk_seq`` cycles with ``clk_seq`` running (``doc/integration.rst``
  section 5).

Order after a seq reset alone: the synchronized seq reset asserts with the
pin and clears ``cmd_ready`` at once; at the next ``clk_seq`` edge the
``clk_seq`` side returns to its closed state and drops the staging word and
the framing count (``seq_req`` falls); in ``clk_core``
``u_sync_seq_up`` closes the queue two or three ``clk_core`` edges after the
assertion, so the decoder may still take queued words at the first two or
three ``clk_core`` edges after it (a packet that such a word completes is
carried out). After the release: two ``clk_seq`` edges in the reset
synchronizer, two more before the ``clk_seq`` side sees ``core_ack`` low,
then ``seq_req`` rises; the core side sees it two or three ``clk_core``
edges later and raises ``core_ack`` at the next edge, within the same
``clk_seq`` cycle; after two ``clk_seq`` edges the ``clk_seq`` side sees
``core_ack`` high, and at the following edge it opens and ``cmd_ready``
rises. After a core reset alone the chain is the same from the point where
the ``clk_seq`` side sees the core out of reset (two edges in
``u_core_rst_seq``, two in ``u_sync_core_up``). The ``cmd_cdc`` unit test
(``tests/unit_top/tb_cmd_cdc.sv``) finds ``cmd_ready`` high 9 to 10
``clk_seq`` edges after the release of either reset pin, counting to the
first edge at which it samples ``cmd_ready`` high (Verilator: 24 core and 22
seq resets; four-state simulator: 25 and 23; runs at ``NB`` = 7).

Tests: each reset alone, in mid-traffic, and with an access in the first
cycle after it ends (``+test=reset_core``, ``+test=reset_seq``,
``+test=first_line``, and the ``cmd_cdc`` unit test in ``tests/unit_top/``,
which also checks that the core never sees the synchronized write pointer
move by more than one Gray step a cycle while it reads). ``+test=reset_core``
transfers words at the edge where ``cmd_ready`` falls and at the first edge
where it is high again. The unit test emulates a setup miss of the first
synchronizer flop, after which ``cmd_ready`` falls at the fourth edge.


13. Scan and test
=================

* Mux-D scan flops (ASAP7 ``SDFH``, output ``QN``, so the chains invert at
  each flop). Synthesis maps the registers to plain flops; stage
  ``3_scan_swap`` (``flow/scan_swap.tcl``) replaces every plain flop of the
  kit by its scan twin of the same drive and threshold flavour, keeping its
  name, place and connections, after the floorplan and power grid; stage
  ``5_scan_stitch`` (``flow/scan_stitch.tcl``) stitches the chains by
  location after the first global placement.
* 40 chains of at most 800 flops: chains 0 to 31 are the partitions'
  (``8g`` to ``8g+7`` in ``u_group<g>``), chain 32 is the top's ``clk_seq``
  chain, chains 33 to 39 the top's ``clk_core`` chains
  (``doc/interface.rst`` section 8). The flops of a clock are cut into as
  many stripes as it has chains, across the edge that holds the scan pins
  (the partition's north edge, the top's east edge), with equal counts; each
  chain runs away from the edge through one half of its stripe and back
  through the other.
* A chain never mixes clocks. Off the chains stay the flops with an
  asynchronous reset, which have no scan twin in the kit (``DFFASRHQN``),
  and every flop inside a synchronizer wrapper (instances ``u_sync_*``,
  ``u_rst_*``, ``u_core_rst_seq``): at the top 38 flops, the 36 of section
  12 (reset and crossing synchronizers, ``cmd_ready`` and ``beam_valid``)
  and the two flops of ``u_sync_core_up``, whose reset is tied off. Every
  other functional flop is on a chain. The partition has no such flop.
* ``scan_en`` drives the scan-enable of every scan flop, through buffers.
  The RTL has no clock gates. ``test_mode`` bypasses the top's reset
  synchronizers, so the resets are controlled from the pins in test; the
  partition does not read ``test_mode`` (its reset comes synchronized from
  the top).
* In the RTL the scan outputs are tied low; the chains exist only after
  stitching. Each level's stitching step writes its chains, flops in shift
  order from ``scan_in`` to ``scan_out``, to
  ``build/<level>/reports/scan_chains.txt``.

Flops per chain, from the stitching step
(``build/<level>/reports/5_scan_stitch.txt``):

=====================  ===================================================
chains                 flops
=====================  ===================================================
0 to 7 of a partition  632 (chains 0 and 4) or 633 (5,062 in all)
32 (``clk_seq``)       567
33 to 39               639, 640 in chains 36 and 39 (4,475 in all)
=====================  ===================================================

At the top 5,042 of its 5,080 registers are on chains; every register of a
partition is on a chain. Chain 32 holds the ``clk_seq`` side of
``cmd_cdc``, whose size does not depend on ``NB``.

The chain flush test (``make scan_flush``, ``tests/scan/scan_flush.py``)
reads the final netlists of both levels (the top's with the partition's
netlist under ``u_group0`` to ``u_group3``). It traces every chain through
the gates and checks its length and order against the stitching step's list,
at most 800 flops, one clock and the polarity; then it shifts a pseudo-random
stream through all chains in Verilator, with cell models built from the
kit's Liberty, and checks that each ``scan_out`` shows it after exactly the
chain's length. Both levels pass: the partition's 8 chains (632 flops in
chains 0 and 4, 633 in the others), and at the top all 40 chains, 25,290
flops: chains 0 to 31 as in the partition, chain 32 (``clk_seq``) 567,
chains 33 to 35, 37 and 38 639, chains 36 and 39 640
(``build/scan_flush/make_scan_flush.log``). The test was seen to fail on a
cut chain, on two swapped flops and on a flop moved to the other clock
(``tests/scan/break_chain.py``, logs in ``build/scan_flush/broken/``). The
top's netlist it read is that of a layout before the final power grid
(section 15.1); the final layout's stitching step gives the same chain
lengths, and the flush of its netlist is to be repeated. No test
pattern for faults is produced by this flow.


14. Floorplan
=============

The floorplan follows the data flow; the scripts
(``flow/floorplan_group.tcl``, ``flow/floorplan_top.tcl``, common procedures
in ``flow/floorplan_util.tcl``) find the macros and partitions by their
masters and place them and the pins by these rules. Dimensions marked
*estimate* are the plan's; the built ones follow.

14.1 Partition (rxbf_group)
---------------------------

* Near-square, side from 54% starting utilization ((standard cells +
  macros) / core, at the floorplan), snapped to the placement grid, with a
  1.08 um margin from core to die. Estimate ``s`` = 136 um. At ``NB`` = 7
  synthesis gives 2,970.6 um2 of cells and the six SRAMs take 5,921.2 um2
  (four of 16.72 x 42.0 um, two of 33.25 x 46.8 um), so the side is
  sqrt((2,970.6 + 5,921.2) / 0.54) = 128.3 um, snapped up to the 0.432 um
  grid across and the 2.16 um grid up (stage ``1_floorplan``). Built: die
  130.896 x 131.760 um, core 128.736 x 129.600 um (16,684 um2) at ``NB`` = 7,
  53.7% at the floorplan with macros of 5,921 um2 (35% of the core); die
  131.328 x 131.760 um at ``NB`` = 8.
* History SRAMs in two columns of two (2 x 42.0 um tall, 2.16 um apart)
  along the west and east core edges from the south edge up, pins facing
  inward: the west column (SRAMs 0 and 1, channels 0 to 15) in MY at x =
  1.08 um, the east column (SRAMs 2 and 3, channels 16 to 31) in R0 at the
  east core edge; rows at y = 2.16 and 47.52 um, on the 2.16 um grid where
  the SRAMs' M4 pins meet the M4 tracks. Between them: staging words,
  prefetch buffers, channel registers and accumulators.
* The two focus tables back to back at the north centre (2 x 33.25 um wide,
  46.8 um tall, at least 0.1 um apart), 6.48 um below the core's north edge,
  pins facing the two lane halves: table 0 in R0 (pins west, beams 0 to
  ``H-1``), table 1 in MY (pins east, beams ``H`` to ``NB-1``). At ``NB`` = 7
  they stand at y = 75.6 um, x = 32.400 and 66.096 um, and reach down beside
  the upper history SRAMs. The lane halves, window selects and weight
  products sit under them; the adder tree between the halves. The band of
  rows above them holds the pin registers of the north edge.
* Rows stop 2.16 um beside each SRAM (room for the pin fan-out) and 1.08 um
  above and below it.
* Pins, all on M5: ``afe_data`` on the south edge in channel order from west
  to east (channels 0 to 15 over the west half, 16 to 31 over the east half,
  between the history columns) with ``afe_strobe`` at the centre; on the
  north edge (101 pins) the table-write port (``tbl_*``) over table 0's west
  half, the line controls (``ctl_*``) west of the centre, ``clk_core`` at the
  centre with ``rst_core_n``, ``scan_en`` and ``test_mode`` beside it, the
  group sums (``grp_*``) over table 1, and ``scan_in[i]``/``scan_out[i]`` in
  pairs at the centres of the eight vertical stripes of the chains.
* Routing: signals M2 to M6, clock nets M4 to M6, M1 for pin access.

14.2 Top (rxbf_top)
-------------------

* A 3:1 rectangle: width = four partitions, three channels of 10.8 um and
  west and east margins of at least 4.32 um, snapped to the grid, and wide
  enough for an even number of bump columns (section 15.1); height = width /
  3, snapped. Estimate 600 um x 200 um. Built: die 566.352 x 190.080 um
  (2.98:1). With 4.32 um margins the row of partitions gave a die 564.624 um
  wide, which holds 11 bump columns: 6 ``VDD`` and only 5 ``VSS``, and the
  early IR estimate read 2.27% on ``VSS`` against the top's 1.9%. The
  floorplan (``flow/floorplan_top.tcl``) therefore widens the west and east
  margins alike until 12 columns fit. Twelve columns need 11 x 50 + 16 =
  566 um, 566.352 um on the 0.432 um grid, so each margin is 5.184 um. The
  height, 566.352 / 3 = 188.784 um, is snapped up to 190.080 um on the
  2.16 um grid. Above the partitions (4.32 + 131.76 um and a 1.08 um halo)
  and below the 1.08 um core margin this leaves a north region of 51.84 um,
  which holds the 46.8 um coefficient SRAM with its 1.08 um halos (48.96 um).
  The top's size is set by the partitions and the bumps rather than by its
  own logic. Its cells and taps (4,075 um2) take 11.7% of the core that the
  partitions and SRAMs (71,105 um2) leave, and the core is 70.9% full
  (stage ``10_final``).
* The four partitions, R0, in a row 4.32 um above the south edge (x = 5.184,
  146.880, 288.576 and 430.272 um): the strip below them holds
  the top's AFE wires and strobe buffers. The channels between partitions
  are plain channels.
* North region (51.84 um tall, estimate 59 um), from west to east: a region
  that holds the registers of ``cmd_cdc`` and ``cmd_decode`` (50 um wide,
  1,027 registers) at the west end by the command pins, with
  the ``clk_seq`` tree; ``line_seq`` and ``beam_adder`` at the centre; a
  region of 40 x 14 um at the north centre for the output and staging
  registers of ``out_stage`` (47 registers), beside the beam pins; east of
  the centre, 40 um from it, the two beam-history SRAMs (MY, pins east,
  4.32 um apart, at the north edge), then 40 um for the filter's multiply
  array, then the coefficient SRAM (R0, pins west, at the north edge): all
  SRAM pins face the multiply array, and the output stage is behind the
  history SRAMs' backs. A region under the beam-history SRAMs, between the
  centre and the coefficient SRAM, holds the CIC registers (1,279 at
  ``NB`` = 7, 1,429 at 8). The regions hold registers only; their logic
  follows them. The beam-history SRAMs stand at x = 323.568 and
  336.528 um, y = 153.36 um, and the coefficient SRAM at x = 384.912 um,
  y = 140.4 um (``build/rxbf_top/logs/1_floorplan.log``).
* Pins: ``afe_data`` on the south edge (M5), each bit straight under its
  partition's ``afe_data`` pin; ``clk_core``, ``rst_core_n`` and
  ``afe_strobe`` on the south edge (M5) in the centre channel between
  ``u_group1`` and ``u_group2``, 2 um apart; ``beam_*`` on the north edge
  (M5) within 6 um of the centre; ``cmd_*``, ``clk_seq`` and ``rst_seq_n`` on
  the west edge (M4) along the north region; ``scan_en``, ``test_mode`` and
  the top's chains 32 to 39 on the east edge (M4) along the north region,
  the partitions' chains 0 to 31 lower down on the east edge.
* Routing: signals M2 to M7, clock nets M4 to M7, M1 for pin access; M8 and
  M9 carry only power.

14.3 Back end
-------------

Stages run in the router from the repository's Tcl scripts (``flow/``), each
from the database of the stage before; the Makefile's header lists them.
Both levels: synthesis (``tools/synth.tcl``, SS libraries,
RVT and LVT), floorplan, power grid, scan swap, global placement, scan
stitch, placement repair (stages 1 to 6).

Partition (``make group_routed``):

* ``7_cts`` (``flow/cts_group.tcl``): a buffer at every switching port; the
  clock tree from LVT buffers of drive 8 to 16 with a ``BUFx24`` root, a
  20 ps skew bound, clock wires estimated on M5, every clock net at twice
  the layer's width and spacing; each SRAM's clock pin on a leaf buffer of
  the register tree, which the stage checks corner by corner; setup repair,
  then hold repair with the kit's HB delay cells, and wider setup and hold
  windows for the registers behind input ports where the repair leaves them
  too narrow.
* ``8_grt``: global route (signals M2 to M6, clock M4 to M6, capacity held
  back on M2 0.5, M3 0.3, M4 0.2) and repair on its wires; ``9_route``:
  detailed route and repair on extracted wires; ``10_final``: filler cells
  in every row gap (no decap); ``11_eco``: the last repairs on the filled
  layout and ``final.def``. Then the GDS (KLayout, from ``final.def``) and
  the views (``flow/abstract.tcl``, ``flow/views_sdc_group.tcl``).

Top (``make top_routed``):

* ``7_cts`` (``flow/cts_top.tcl``): a ``BUFx4`` at every port that meets a
  cell other than a buffer (207 ports); the
  ``clk_core`` and ``clk_seq`` trees from RVT buffers of drive 4 to 24
  (``BUFx24`` root), a 30 ps skew bound and a 60 ps slew bound, the tree
  balancing each partition's clock pin with the insertion delay of the
  partition's Liberty view; the SRAMs' clock pins taken off the net while
  the tree is built and then hung on it, each SRAM behind a buffer fed from
  the same net as its nearest leaf buffer; setup and hold repair.
* ``8_route``: global route (a quarter of each layer's tracks held back),
  repair on its wires, detailed route on M2 to M7; ``9_eco``
  (``flow/eco_top.tcl``): repair of the limits, setup and hold on extracted
  wires in sign-off's three modes at once, aiming for 10 ps of setup margin,
  the amount by which the session's extraction and sign-off's may differ;
  ``10_final``: filler and decap cells, the final database, DEF,
  netlist, GDS (with the partitions' GDS) and SPEF.

Measured figures of the layouts are in section 17.


15. Power grid and IR
=====================

15.1 Grid
---------

Partition (``flow/pdn_group.tcl``): M1 and M2 rails along the rows; M5
(vertical, 0.120 um) and M6 (horizontal, 0.288 um) straps, a VDD and VSS
pair every 4.32 um over the whole core; a second set of pairs half way
between, so one pair every 2.16 um, where the virus power peaks: M5 over the
column between the history SRAM columns (channel registers, window
selection, boxcar and weights, the focus tables' pin edges) and M6 from the
top of the lower history SRAMs to the north edge (the lanes and the focus
tables' pin edges). The SRAMs' M4 supply bars are joined by vias from the M5
straps that cross them. The M6 straps run to the die edge and are the
partition's supply pins; the partition ends at M6.

Top (``flow/pdn_top.tcl``, ``flow/bumps.tcl``): in the north region and the
channels, M1 and M2 rails and M5 (vertical, 0.120 um) and M6 (horizontal,
0.288 um) straps, a pair of each every 2.16 um, twice the partition's base
density, the SRAMs' M4 supply bars joined from the M5 straps that cross them.

Over the whole die, M7 straps 0.544 um wide, a pair every 5.4 um, joining the
partitions' M6 pins where they cross them; M8 straps (horizontal) 1.6 um wide,
a pair every 10 um; M9 straps (vertical) under the bump columns, four of 1.6
um at a 4 um step under each 16 um pad, so that each bump feeds M9 across its
width; supply pins on M9. Bumps stand at 50 um in both directions, centred on
the die and at least half a pad inside its edges, VDD and VSS in alternate
columns (VDD first, at the west), so that each M9 strap set runs under a
column of same-net bumps 50 um apart. Each bump is a set of source points
across its pad in the IR analysis. Estimate at 600 um x 200 um: 12 columns of
4 bumps, 24 VDD and 24 VSS. The number of columns follows the die width ``W``
(``floor((W - 16) / 50) + 1``); the floorplan makes it even (section 14.2), so
that ``VDD`` and ``VSS`` have as many columns and every partition has bumps of
both nets within 50 um. Built (566.352 um wide): 12 columns at x = 8.176 + 50i
um (i = 0 to 11, ``VDD`` for even i) and 4 rows at y = 20.04 + 50j um: 24
``VDD`` and 24 ``VSS`` bumps (``build/rxbf_top/logs/2_pdn.log``: 12 bump
columns, 4 rows). At 564.624 um the die held 11 columns, 6 ``VDD`` and 5
``VSS``, and the early IR estimate read 1.051% (``VDD``) and 2.269% (``VSS``)
against 1.9% (``build/make_ir_top.log``).

The north region holds the compression filter's multiply array and its three
SRAMs, about two thirds of the top's own power in some 80 x 45 um. That is
about 24 of the 36.2 mW that sign-off counts for the top's own cells and
SRAMs (``runs/rxbf_top_signoff.txt``), some 6.7 W/mm2, 2.4 times the
partition's 2.8 W/mm2 (48.77 mW over 17,247 um2), so the straps there stand
at twice the partition's base density. Sign-off's
virus drop there, against the top's 1.9%: with M5 and M6 every 4.32 um, 2.66%
(``VDD``) and 2.47% (``VSS``) at the beam-history SRAMs
(``build/so_top_record.log``); with M5 alone every 2.16 um, 2.30% and 2.20%
(``build/so_top_ir2.log``); with both every 2.16 um, the final grid, the
figures of section 15.2. A mesh of its own over each SRAM (M5 and M6 every
1.08 um) read 2.50% and was dropped (``build/so_top_ir3.log``). A run that
read 1.85% on an earlier build of the final grid (``build/so_top_ir.log``)
counted the partitions without their power (36.18 mW in all against about 231
mW) and is not a measure of the grid. The cost of the dense M6: its straps
take horizontal tracks from the long wires between the scan ports on the east
edge and ``u_group0``, and the ``scan_in[0]`` path into ``u_group0`` misses
setup at SS (section 17).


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

The top takes the larger share because its grid carries the current of the
whole block, from the bumps down to every partition's pins, while a
partition's grid carries only its own over 131 um. At the virus power that
sign-off measured (231.3 mW in all, 48.77 mW a partition, below) that is
about 330 mA at the top, some 14 mA through each of the 24 ``VDD`` bumps,
against about 70 mA in each partition.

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
top, 255 mW in all (about 364 mA at 0.70 V).

Measured:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - analysis
     - result
   * - early estimate, partition (``make ir_early``, ``flow/ir.tcl``, first
       placement, sources at the top's M7 straps)
     - worst static drop 0.385% VDD, 0.235% VSS against 0.5%, at the
       estimated 55 mW (*NB = 8 layout*)
   * - early estimate, top (``make ir_early``, bump sources, each
       partition drawing 55 mW through its pins, first placement)
     - 1.201% VDD, 1.087% VSS against 1.9%, the top's logic at the
       estimated 35 mW, with 12 bump columns and M5 every 2.16 um, M6 every
       4.32 um in the north region (``build/rxbf_top/reports/ir.txt``); with
       M5 every 4.32 um: 1.238% and 1.173% (``build/make_ir_top2.log``);
       with 11 bump columns: 1.051% and 2.269% (``build/make_ir_top.log``).
       Not run on the final grid. The estimate does not foresee the
       sign-off drop at the beam-history SRAMs
   * - sign-off, partition (``signoff run signoff/rxbf_group.toml``,
       ``+test=virus``, instance ``u_group0``)
     - power 48.77 mW (36.07 mW of it in the six SRAMs); static drop
       0.188% VDD and 0.187% VSS (1.31 mV) against 0.5%, worst at history
       SRAM 2: PASS (``runs/rxbf_group_signoff.txt``; maps
       ``runs/ir/rxbf_group_virus_VDD.png`` and ``_VSS.png``)
   * - sign-off, partition, ``+test=virus_swing`` (the same configuration
       with ``-D workload=virus_swing``, power and ir checks)
     - power 46.60 mW (36.06 mW in the SRAMs); static drop 0.188% VDD and
       0.187% VSS against 0.5%: PASS (``build/so_group_swing/report.json``)
   * - sign-off, top, ``+test=virus`` (``signoff run
       signoff/rxbf_top.toml``, the whole run stopped before its drc check,
       section 17)
     - power about 231 mW (2.31e-01 W in the run's ir log), the whole block
       with each partition counted at its own run's 48.77 mW. Static drop
       1.92% VDD against 1.9%: FAIL, at a leaf clock buffer by the
       beam-history SRAMs (333.9, 173.1 um), listed as open in
       ``signoff/pending``; 1.77% VSS: pass (``build/so_top_record3.log``)
   * - sign-off, top, ``+test=virus_swing`` (``signoff run
       signoff/rxbf_top.toml -D workload=virus_swing``, power and ir checks)
     - power 233.31 mW, the whole block: 220.09 mW of it in the macros, the
       four partitions each counted at its own virus run's 48.77 mW and the
       three SRAMs. Static drop 1.979% VDD against 1.9%: FAIL, at a leaf
       clock buffer by the beam-history SRAMs (333.9, 173.1 um); 1.815% VSS:
       pass (``build/so_top_swing/report.json``)

The partition's worst drop is the same under both workloads: it lies at a
history SRAM, whose power is the fixed figure of the SRAM power list above
whatever the run. Its logic draws less under ``+test=virus_swing``
(sequential 6.31 against 7.20 mW, combinational 1.30 against 2.57 mW): each
channel's bit changes once in 8 samples there, against every sample in the
virus, so the history, the channel registers and the window selection
toggle less, while the levels and products swing.

Sign-off's IR check of the top takes its supply sources from
``signoff/rxbf_top_sources.toml``, which ``scripts/bump_sources.py`` writes
from the source points of the early IR stage (``flow/ir.tcl``,
``build/rxbf_top/reports/ir_VDD_sources.csv`` and ``ir_VSS_sources.csv``):
points on the M9 straps under each bump pad, 864 per net. The committed file
holds the built array (first ``VDD`` column at x = 8.176 um, 12 columns);
it is written again whenever the floorplan moves the bump array.

15.3 Workloads
--------------

* ``+test=virus``, the sign-off workload as the requirements define it: every
  channel toggles every sample (rate 1.0, so every window shifts), full-scale
  weights and coefficients of alternating sign, all beams, a zone change on
  each line, ``beam_ready`` high. Its alternating bits give exactly four ones
  in every 8-sample window, so every boxcar level is 0 and the arithmetic
  after the boxcar is quiet.
* The requirements' virus uses "all eight beams", their planned count. The
  size rule of section 19 set ``NB`` = 7, so the design has seven beams and
  the bench's virus uses all seven: every beam that the design forms, one
  less than the requirements' text. The power, and so the IR drop, of the
  virus is that of seven beams' lanes, sums and filter cycles.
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
                              the partition's port budgets
                              (``constraints/rxbf_group.sdc``) give the top
                              at least half a period for each wire: see
                              the table below
SRAM access                   clock to output 218 ps, setup 50 ps, hold 50 ps
crossings                     ``set_max_delay`` one ``clk_core`` period, no hold
============================  =================================================

Port budgets count from the mean clock arrival at the registers (signoff's
convention; ``at_mean_arrival`` in the SDC). The clock insertion delay is
therefore not part of the 299 ps or the 441 ps, but the registers on port
paths must be clocked within 30 ps of the mean arrival, which sign-off's
clocks check enforces at the top and the project's flat timing checks across
the partitions. The ``clk_core`` pin stays where the floorplan puts it.

Partition port budgets, counted outside the partition from the mean clock
arrival at its registers (``constraints/rxbf_group.sdc``, and the same
figures in ``[[timing.port]]`` of ``signoff/rxbf_group.toml``), ``func`` and
``capture`` modes:

=============================  ============================================
ports                          outside the partition
=============================  ============================================
``ctl_*``, ``tbl_*``,          55% of the period, 517.6 ps: the top's wires
``rst_core_n`` in; ``grp_*``   (the longest, from the die centre to the
out                            north edge of ``u_group0`` or ``u_group3``,
                               about 250 um); 393 ps are left inside for
                               pin to register or register to pin
``afe_strobe`` in              760 ps: the top's 470 ps input delay and
                               290 ps of top wire to the farthest
                               partition; 151 ps left inside
``afe_data`` in                590 ps: 470 ps and 120 ps for the port buffer
                               and about 10 um of wire (each bit lies under
                               its partition)
``scan_in``, ``scan_out``      40% of the period at the top's port and
                               280 ps of top wire from the east edge to
                               ``u_group0``: 656.4 ps
=============================  ============================================

In ``shift`` (10 ns) the same top wires are added to 40% of the period:
4.29 ns for ``afe_strobe``, 4.12 ns for ``afe_data``, 4.28 ns for the scan
ports and ``scan_en``.

Hold into the SRAM inputs (50 ps at every corner) is repaired with the kit's
HB delay cells; the plan allowed about 1.5 cells an input (824 inputs in a
partition, 552 at the top). Measured counts of HB cells, all hold repairs
included: partition, after the first hold repair 676, in the final layout
978 (``build/rxbf_group/reports/7_cts.txt`` and ``11_eco.txt``); top, after
the first hold repair 233, in the final layout 687
(``build/rxbf_top/reports/7_cts.txt``, ``build/rxbf_top/logs/10_final.log``).

SLVT is at most 32% of the cells of each level; RVT is the default, LVT the
next choice. Synthesis uses RVT and LVT only, and the flow adds LVT clock
buffers in the partition; no level has an SLVT cell. ``scripts/vt_share.py``
on the final netlists: partition 94.1% RVT, 5.9% LVT (22,576 cells); top
84.8% RVT, 15.2% LVT, 0 SLVT of 148,182 cells, a count that includes the
filler, decap and tap cells listed in ``build/rxbf_top/final.v``.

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

Measured values, on the final layouts (``NB`` = 7):

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - figure
     - value
     - run
   * - partition, whole sign-off
     - verdict PASS: 27 checks passed, lock, design, bench, coverage,
       mutants, gate-level simulation, size, equivalence, structure,
       crossings, grid, routing, power, ir, drc, lvs, slack, clocks and sdc
       among them; no item failed. The run read the RTL before the
       reset-pin hold-off of section 6, which changes assertions only (the
       netlist is the same); the run on the final RTL is to be measured
     - ``signoff run signoff/rxbf_group.toml --record``; excerpt in
       ``runs/rxbf_group_signoff.txt``
   * - partition timing
     - sign-off: setup +9.2 ps (SS), hold +6.0 ps (FF), over ``func``,
       ``shift`` and ``capture`` at SS, TT and FF; clock latency 188.7 ps,
       skew 10.5 ps, port registers 4.1 ps off the mean. The flow on the
       same layout (stage ``11_eco``): setup +8.6 ps (SS), hold +6.7 ps (FF)
     - sign-off; ``make group_routed``
   * - partition size
     - 22,576 placed cells; utilization 57.2%; 0 router violations
     - sign-off; ``scripts/utilization.py``
   * - partition clock tree (extracted wires)
     - SS: insertion 185.1 / 188.7 / 191.9 ps (least / mean / greatest) at
       5,062 registers, skew 6.8 ps, port registers within 2.6 ps of the
       mean, SRAM clock pins +0.7 to +4.7 ps from it; FF: 112.3 / 117.4 /
       122.1 ps, skew 9.7 ps, port registers within 3.5 ps
     - ``make group_measures`` (``scripts/clock_tree.tcl``)
   * - top timing, flow
     - on extracted wires in ``func``, ``shift`` and ``capture``: setup
       -1.4 ps (SS, ``func``) and -2.1 ps (SS, ``capture``), one path:
       ``scan_in[0]`` into ``u_group0``, counted through the partition's
       Liberty view; hold +31.5 ps (SS) and +6.7 ps (FF); 0 slew,
       capacitance or fanout violations, 0 router violations
     - ``make top_routed`` (``build/rxbf_top/logs/10_final.log``)
   * - top size
     - 24,210 standard cells (208 clock buffers, 687 HB delay cells);
       33,041 with the 8,831 taps; utilization (cells and macros over the
       core) 70.9%
     - ``build/rxbf_top/logs/10_final.log``
   * - top, whole sign-off
     - to be measured: the verdict of a whole run on the final layout and
       RTL. The last run that got far, on the final layout with the RTL
       before the reset-pin hold-off of section 6, was stopped before its
       drc and levels checks (``build/so_top_record3.log``). It passed lock,
       design, bench (15 of 15), size, structure, placement, equivalence,
       grid, parasitics, corners, crossings (10 of 10), coverage, rtl,
       power, macros, routing, lvs, constrained, exceptions, clocks (24 of
       24), sdc (30 of 30) and mutants. Not passed: slack, 70 of 72 (setup
       -8.2 ps at SS in ``func`` and ``capture``, ``scan_in[0]`` into
       ``u_group0``); electrical (5 pins with a slew up to 0.341 ns against
       0.32 ns at SS); ir (1.92% on ``VDD`` against 1.9%), these three
       listed as open in ``signoff/pending``; gate-level simulation, 0 of 22,
       from the all-ones start (section 6), which the reset-pin hold-off
       addresses (to be measured)
     - ``signoff run signoff/rxbf_top.toml``
   * - ``clk_core`` skew across the hierarchy (limit 100 ps)
     - 41.6 ps (SS), 33.1 ps (FF). The top's 4,497 registers: mean
       436.7 ps, 421.5 to 452.1 ps (SS); the partitions' register means
       -22.5 to +1.1 ps (SS) and +4.6 to +16.2 ps (FF) from the top's; the
       top's port registers within 9.7 ps (SS) and 8.4 ps (FF) of its
       mean; the top's SRAM clock pins up to +15.8 ps from it (SS, stage
       ``10_final``)
     - ``make top_skew`` (``flow/skew.tcl``, partitions flat):
       ``runs/flat/skew_slow.txt``, ``skew_fast.txt``
   * - flat timing, ``func``
     - SS: setup -8.1 ps at one endpoint, ``scan_in[0]`` into the first
       scan flop of ``u_group0`` (the path of the top timing row, here
       through the partition's netlist and SPEF); hold +25.8 ps.
       ``afe_strobe`` setup into ``u_group0`` / ``u_group3`` +134.4 /
       +146.7 ps, ``afe_data`` +138.4 / +150.9 ps; ``beam_ready`` setup
       +37.3 ps, hold +26.9 ps; other paths into and out of the
       partitions: worst setup +21.4 ps (out of ``u_group1``), worst hold
       +51.5 ps (into ``u_group2``).
       FF: to be measured (``make flat_timing`` stops at the SS failure)
     - ``make flat_timing`` (``scripts/flat_timing.tcl``):
       ``runs/flat/flat_timing_slow_summary.txt``
   * - utilization of the partition
     - 53.7% at the floorplan, 57.2% placed
     - stage ``1_floorplan``; ``scripts/utilization.py``
   * - SLVT share
     - 0% at both levels (section 16)
     - ``scripts/vt_share.py``

The whole run of the top on the layout before the north region's denser M5
(``build/so_top_record.log``) passed 26 checks and failed three: ir
(2.66%), gate-level simulation (the partition's assertions fired from
random and all-ones starts before the reset; section 6 describes the
hold-off added since) and levels (the partition's RTL had changed since its
recorded sign-off).

The top's ``clk_core`` registers spread over 30.7 ps at SS, within the
100 ps limit and just over the tree's 30 ps bound. The flow's own reports
show it growing from 12.5 ps after the tree and its repair (stage
``7_cts``, estimated wires) to 30.8 ps on the routed and extracted wires
(stage ``9_eco``). Across the hierarchy the spread is 41.6 ps at SS, from
the registers of ``u_group1`` to the top's
(``runs/flat/skew_slow.txt``).

The ``scan_in[0]`` path is the price of the dense M6 of section 15.1: it
runs about 550 um from the scan ports on the east edge to ``u_group0``,
against the 280 ps of top wire in the partition's scan port budget (section
16). It is listed as open in ``signoff/pending``.


18. Verification
================

The bench ``tb/rxbf_tb.sv`` checks the ports against ``model/rxbf_model.py``,
which implements ``doc/interface.rst`` sections 3 to 6 bit for bit. Its runs
are named ``+test=NAME``: ``virus``, ``virus_swing``, ``traffic`` (with
``+seed=1`` and ``+seed=2``), ``backpressure``, ``commands``, ``reset_core``,
``reset_seq``, ``delays``, ``overflow``, ``first_line``. Unit tests are in
``tests/unit_group/`` and ``tests/unit_top/``. ``doc/design_review.rst`` names
the run that covers each review finding. ``make test`` (``scripts/run_tests.sh``)
runs the case check, both unit tests in Verilator and in the four-state
simulator and the partition's assertion cases, sign-off's lock, design,
bench, coverage and mutants checks at both levels, and the partition's flow
through placement (``6_placed``). The placed partition is held to its
constraints in every mode, to a legal placement of its cells and macros and
to connected supplies (``scripts/ci_flow_checks.tcl``), and to the floorplan
and scan targets of sections 13 and 14 (``scripts/check_floorplan.tcl``,
which ``tests/floorplan/run.sh`` sees fail on a spoiled copy); its netlist
is checked against the RTL by the equivalence checker. Sign-off's early
checks then run on the placed partition and on the top's synthesized
netlist, and the four-state reset test (``tests/reset_x/``) on the top's
RTL. The scan chain flush test of both final netlists (section 13) runs in
``make signoff``.

Runs and results (all at ``NB`` = 7):

* The generated cases (``tests/gen_cases.py``) are written for seven beams.
* The partition's unit test passes its five cases in Verilator and in the
  four-state simulator
  (random, impulse, extremes, rate 0, reset: 4,592, 3,584, 3,668, 15,400 and
  3,185 group sums compared), and both assertion cases stop their illegal
  schedule: the history-bound case at ``hist_fetch``'s read check, the
  early-run case at its preload check (``make -C tests/unit_group all
  asserts`` on the final RTL, ``build/ug_chk2.log``; the four-state cases ran on
  the RTL before the reset-pin hold-off of section 6, ``build/ug_chk.log``).
* The top's unit tests pass in Verilator and in the four-state simulator (``tb_cic_dec`` 539
  outputs, ``tb_comp_fir`` 588 outputs of 4 lines, ``tb_out_stage`` 5 ready
  patterns and 5 stall cases, ``tb_cmd_decode`` 6 directed cases,
  ``tb_cmd_cdc`` 3,202 and 3,386 transfers with 42 and 44 resets).
* The partition's whole sign-off passed its bench check (14 of 14 items:
  all eleven bench runs of the chip bench end ``BENCH PASS`` with the
  partitions in the top, ``FIGURE beam_msps`` 16.6047 against at least
  16.6), coverage, mutants (2 of 2) and gate-level simulation (22 of 22)
  (``runs/rxbf_group_signoff.txt``), on the RTL before the reset-pin
  hold-off.
* The scan chain flush test passes at both levels (section 13).
* The top's whole sign-off: section 17.

19. Size and NUM_BEAMS
======================

Cells are counted at the first synthesis and again after the first hold
repair; ``NB`` is then set within 6 to 8 to come nearest 113,000 placed cells.
If the design is still off, the planned size is corrected with figures,
never padded or cut.

Counts at ``NB`` = 8, the plan's beam count. Synthesis counts are
those of synthesis (``tools/synth.tcl``, SS); the others are standard cells of the
layout, with tap, filler and decap cells left out unless stated.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - level
     - plan estimate
     - first synthesis
     - after the first hold repair (stage ``7_cts``)
     - final layout, placed cells
   * - ``rxbf_group`` (each)
     - 24,000
     - 20,975 (5,186 registers)
     - 22,984, of them 724 HB delay cells; 25,072 with the 2,088 taps
     - 23,210 (sign-off's placed cells)
   * - ``rxbf_top`` (own)
     - 17,000
     - 20,940 (5,230 registers); 20,814 after the scan outputs were joined
       to the partitions
     - 24,271, of them 421 HB delay cells
     - 24,827; 33,658 with the 8,831 taps
   * - whole design
     - 113,000
     - 104,840 (4 x 20,975 + 20,940)
     - 116,207 (4 x 22,984 + 24,271)
     - 117,667 (4 x 23,210 + 24,827), 4.1% over 113,000

Choice of ``NB``. The same synthesis script was run with a copy of the header
at ``NB`` = 7 and 6 (trial synthesis). With the placed-to-synthesized ratios
measured at ``NB`` = 8 (partition 23,210 / 20,975 = 1.1065, top 24,827 /
20,814 = 1.193), the placed sizes are:

=======  ==================  ===============  ============================
``NB``   ``rxbf_group``      ``rxbf_top``     whole design, placed
         synthesized         synthesized
=======  ==================  ===============  ============================
8        20,975              20,814           117,667 (measured), +4.1%
7        20,255              20,470           about 114,070 (estimate),
                                              +0.9%
6        19,658              20,210           about 111,116 (estimate),
                                              -1.7%
=======  ==================  ===============  ============================

``NB`` = 7 comes nearest 113,000. It is within the requirements' accepted 6
to 12 and the plan's 6 to 8; the output rate per beam is unchanged (one
sample per beam every 64 cycles, 16.6 MS/s) and the filter's multiply array
is busy 56 of every 64 cycles. ``rtl/rxbf_defs.vh`` sets 7; the model, the
generated cases and the benches follow the header.

Counts at ``NB`` = 7, the design as now sized:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - level
     - synthesis
     - after the first hold repair
     - final layout, placed cells
     - sign-off's placed cells
   * - ``rxbf_group`` (each)
     - 20,281 (5,062 registers)
     - 22,268, of them 676 HB delay cells; 24,356 with the 2,088 taps
     - 22,576, of them 978 HB delay cells and 143 clock buffers; 24,664
       with the taps
     - 22,576
   * - ``rxbf_top`` (own)
     - 20,470 (5,080 registers)
     - 23,477, of them 233 HB delay cells
     - 24,210, of them 687 HB delay cells and 208 clock buffers; 33,041
       with the 8,831 taps
     - to be measured
   * - whole design
     - 101,594 (4 x 20,281 + 20,470)
     - 112,549 (4 x 22,268 + 23,477)
     - 114,514 (4 x 22,576 + 24,210), 1.3% over 113,000
     - to be measured

The figures come from the final runs (``make group_routed group_handoff``
and ``make top_routed``: ``build/<level>/logs/synth.log``, ``7_cts.log``
and ``11_eco.log`` or ``10_final.log``; ``scripts/utilization.py`` on the
partition's ``final.def`` counts the same 22,576). The estimate of 114,070
before the runs was 0.4% under the measured 114,514.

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
input, hold repair adds about 5,800 cells (estimate). Measured at ``NB`` = 8,
the first hold repair added 3,317 HB delay cells (724 in each partition and
421 at the top), all hold paths included. At ``NB`` = 7 the first hold
repair added 676 in each partition and 233 at the top, and the final
layouts hold 978 in each partition and 687 at the top.

Chosen ``NB``: 7.
