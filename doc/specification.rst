================================
Harmotome-RXBF specification
================================

Harmotome-RXBF is the receive beamformer of a deep-penetration ultrasound
scanner chip, built in the ASAP7 PDK for a core clock of 1.0625 GHz. It forms
``NB`` parallel receive beams from 128 one-bit sigma-delta channels. ``NB``
stands for ``NUM_BEAMS`` and is 7 in this design (section 19). What is seen at
the ports and registers is specified in the Interface Specification, which is
normative and is cited here rather than repeated.

Figures marked *estimate* come from the plan or from a calculation on
measured figures, or rest on the typical-only SRAM timing of the kit or on the
SRAM power figures of the requirements. Figures marked *not yet measured*
have no value yet. Each measured figure names the run that gave it, by commit
or by its record in ``runs/records/``. The final figures of release 1.0 come
from ``make signoff`` on a clean checkout, with the layout and runs of the
partition at a45c2f5 and those of the top at 4f53d96 (section 17). One
``make signoff`` on a clean checkout at 380e0ae gave the same figures again
and those of release 1.1, which adds ECO 1 (section 20). The layouts were first
built at ``NB`` = 8, before the size rule of section 19 set ``NB`` = 7, and
figures from those runs are marked *NB = 8 layout*. Frame cycles, register
stages and latencies are those of the RTL in ``rtl/``.


1. Overview
===========

The block forms ``NB`` parallel receive beams from 128 one-bit sigma-delta
channels sampled at 66.4 MS/s, one sample every 16 cycles of ``clk_core``
(*Harmotome-RXBF requirements*, Function). It is a post-delay reconstruction
beamformer with a boxcar pre-filter. The read point of each channel advances
at a zone-indexed rate and repeats samples for dynamic focus. For each beam an
offset picks eight consecutive bits, an eight-tap boxcar reduces them to a
level, the level is weighted (apodization), and the channels are summed.

Cheong et al. (section II.B, Fig. 5) show that an 8-tap boxcar before the
delay lowers the noise added by sample repetition by about 20 dB. Their
section III (Figs. 8 and 9) shows that the one-bit samples can be selected
before the boxcar is applied, and the history therefore stores single bits.
After the sum, a third-order CIC decimator and an FIR filter reconstruct the
signal, as in the repeat-sample beamformer of Deng et al. (section 2.3). Here
the FIR is a 64-tap compression filter for the coded excitation, whose
coefficients follow the depth zone. Both papers are listed in section 25.

The design has the two levels listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - level
     - contents
   * - ``rxbf_group``
     - Partition of 32 channels, instantiated four times as ``u_group0``
       (west) to ``u_group3`` (east). Channels ``32g`` to ``32g+31`` belong
       to ``u_group<g>``.
   * - ``rxbf_top``
     - The four partitions, the command interface, the line sequencer, the
       beam adder, the CIC decimator, the compression filter and the output
       stage.


2. Sizing
=========

The only sizing parameter is ``NUM_BEAMS``. It is defined once, as
``RXBF_NUM_BEAMS`` in ``rtl/rxbf_defs.vh``, and read by the modules, the
reference model and the testbenches. It is 7 in this design, set by the size
rule of section 19, and the partitions are instantiated without a parameter
override. The quantities that follow from it are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - quantity
     - value
   * - lanes per partition
     - ``2 * NB`` (14 at ``NB`` = 7), two channels a slot for each beam. Each
       partition selects 14 eight-bit windows a cycle, where the requirements
       (Known risks) count 16 at their planned 8 beams.
   * - beams with offsets in focus table 0
     - ``H = NB/2``, rounded down (3 at ``NB`` = 7, beams 0 to 2). Table 1
       holds beams ``H`` to ``NB-1`` (3 to 6).
   * - beam index
     - 4 bits

The design supports ``NB`` from 6 to 8. The requirements accept 6 to 12, but
the beam-history memories of the compression filter give 8 samples of 16 bits
a cycle, which serves 8 beams of 64-tap outputs every 64 cycles. Nine beams
would need 576 multiply cycles of the 512 available, and the memory set would
have to change. ``NB`` is set within 6 to 8 from the cell counts of section
19.

At ``NB`` = 7 each beam still gives one output sample every 64 cycles
(16.6 MS/s per beam, the throughput goal). The multiply array of the filter
is busy 56 of every 64 cycles, and the beam port carries 7 samples in each 64
cycles instead of 8. As the requirements note (Function), the output rate
scales with the beam count. The port carries 116.2 MS/s in all at ``NB`` = 7
against 132.8 MS/s at 8.


3. Levels, clocks, modes and corners
====================================

The clocks, modes, corners and routing layers of both levels are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - item
     - value
   * - clocks
     - ``clk_core`` 1.0625 GHz (SDC period 941 ps). ``clk_seq`` 200 MHz
       (5.0 ns), asynchronous to ``clk_core``. In scan shift both clock
       ports carry 100 MHz (10 ns).
   * - uncertainty
     - Setup 30 ps and hold 10 ps, for each clock in each mode.
   * - resets
     - ``rst_core_n`` and ``rst_seq_n``, active low (Interface
       Specification, section 7).
   * - modes
     - ``func``, ``shift`` (both clocks 10 ns) and ``capture`` (functional
       periods, at-speed launch and capture), with the ``scan_en`` and
       ``test_mode`` values of the Interface Specification, section 8. The
       flow runs in a fourth mode, ``impl`` (section 16).
   * - corners
     - ASAP7 SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C),
       with setup and hold at each corner, and 5% OCV derates, early and
       late, on cells and nets. The SRAM timing views of the kit are typical
       only. They are used at each corner with 10% early and late derates,
       and slack figures at SS and FF of paths through an SRAM are estimates
       for that reason.
   * - routing layers
     - The partition routes signals on M2 to M6 and clock nets on M4 to M6,
       with M1 for pin access of the cells and supply pins on M6. The top
       routes signals on M2 to M7 and clock nets on M4 to M7, with M1 for pin
       access, and only power on M8 and M9.


4. Data flow
============

In each frame of 16 ``clk_core`` cycles each partition writes one new bit per
channel into its history and produces ``NB`` group sums. The top adds the
four group sums of each beam, decimates by four and filters. In each 64
cycles ``NB`` output samples leave, 8 cycles apart, one per beam. The data
flow is drawn below.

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

Frames and frame cycles are defined in the Interface Specification, sections
2 and 9. Each level counts frame cycles 0 to 15 from its pin register of
``afe_strobe``, the partition from ``u_afe.strobe_q``. Cycle 0 is the cycle
in which that register is high, and both levels are in the same frame cycle
in each clock cycle.

5.2 Partition schedule
----------------------

The frame-level work of the partition is described below.

* Capture. The 33 pin flops take the strobe and the 32 data bits at the end
  of each cycle. At the end of frame cycle 0 the sample in the pin flops
  enters the staging word of ``hist_write`` at slot ``n mod 8``.
* History write. In frame cycle 1 of every eighth frame (frame ``n`` for each
  sample ``n`` with ``n mod 8 = 7``) the four history SRAMs write their
  staging words at address ``(n >> 3) mod 256``. The read counter of the
  fetch unit stands still in that cycle and the read waits, and a write and a
  read therefore do not share a cycle on one SRAM.
* Refill reads. In the other cycles a counter steps over channels 0 to 7 of
  the four SRAMs in lock step, and each SRAM reads the next block of that
  channel if its second prefetch block is empty. At rate 1.0 a channel uses
  one 8-sample block every 8 frames. The average demand is thus one read a
  frame per SRAM against at least 15 free cycles, and a block is refilled
  within nine cycles of being emptied.
* Control. The ``ctl_*`` pin registers load in frame cycle 8 (Interface
  Specification, section 9). A frame in which ``ctl_run`` is sampled high
  (frame ``m``) is computed in frame ``m+1``, and its group sums leave in
  frame ``m+2``.
* Group sums. At the end of frame cycle 5 of frame ``m+2`` the ``NB`` sums
  enter an output bank. ``grp_valid`` is high in frame cycles 7 to ``6+NB``
  (7 to 13 at ``NB`` = 7), with beam ``b`` in cycle ``7+b``, from flops at
  the pins, in the same cycles in all four partitions.
* Line start. For ``ctl_start`` sampled in frame ``S``, run refills stop in
  frame cycle 0 of frame ``S+1``. The S1 stages of frame ``S+1`` set the
  phase of each channel to 0, its delay to the clamped lag and its read point
  to ``r = O - lag``. The preload reads start in frame cycle 3 of frame
  ``S+2`` (64 reads per SRAM, one a cycle, pausing in the history write
  cycle) and end in frame ``S+6``, four frames before the first run frame is
  computed in frame ``S+10``.

The compute frame ``m+1`` of a run or a start sampled in frame ``m`` is
scheduled as listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - frame cycle
     - action
   * - 0
     - The table-read enable and the zone register load (zone 0 for a
       start).
   * - 1, 3, 5, ..., 15
     - Both focus tables read the word of quad ``(fc - 1) / 2``, at address
       ``{zone, quad}``. In the next cycle the fields in use enter the word
       registers beside the lane halves, which hold them for the two slots of
       the quad.
   * - 2
     - The slot controls load (run, start, origin).
   * - 3 to 18
     - Stage S1 of slots 0 to 15, one slot a cycle, slot 0 in frame cycle 3.
       Slots 13 to 15 fall in cycles 0 to 2 of frame ``m+2``. Slot ``t``
       serves channels ``2t`` and ``2t+1`` for all beams.
   * - ``4+t``, ``5+t``, ``6+t``
     - Stages S2, S3 and S4 of slot ``t``. The sums are complete in S4 of
       slot 15, frame cycle 5 of frame ``m+2``.

The word of quad ``q`` is read in frame cycle ``2q+1``, two cycles before the
S1 stage of slot ``2q``.

5.3 Line schedule
-----------------

The line sequencer of the top (``line_seq``) makes each frame-level decision
in its frame cycle 0 and loads it into the ``ctl_*`` registers at the end of
that cycle. The registers drive the four partitions directly, and all four
see the same values in the same cycles. The decoder takes a ``LINE`` header
only in frame cycles 1 to 15, and the origin ``O`` is the number of the frame
in which it is taken.

A line runs on the schedule of the Interface Specification, section 5.3. In
its start frame ``S`` the partitions are told to start. They set each read
point ``r = O - lag`` in frame ``S+1`` and preload the history from frame
``S+2``, and the preload completes within the idle frames ``S+1`` to
``S+8``.

The first run frame also waits for the four payload words of the line. The
line sequencer copies the descriptor (length and zone boundaries) in the
cycle after the decoder has read the last payload word. It starts a run frame
only in a frame cycle 0 at least three cycles after the copy, five cycles
after the read. A sender that pauses inside a ``LINE`` packet beyond frame
``S+8`` therefore lengthens the idle frames. The outputs do not change,
because read points count from the origin, but the history bound of section
10 then counts from the delayed first run frame.

A new line in the partitions overlaps the CIC and filter tail of the previous
line by design.

5.4 Pipeline stages
-------------------

Each stage is planned for about 600 ps of cell delay at SS, to meet 941 ps
with the flop, wire and uncertainty terms. The stages of the partition, per
slot, are listed below, with registers at the end of each stage.

1. S1 (``chan_delay``, ``window_sel``). The phase and delay of the channel of
   the slot on each side come from the head of a ring of 16 registers. The
   clamped 17-bit rate is added to the 16-bit phase, and the carry, or a
   delay above 2,000, decides the shift. The updated phase and delay enter
   the tail of the ring. In the same cycle each lane selects 16 bits of
   ``{next sample, channel register}`` at ``8 * (offset >> 3)``, without
   waiting for the shift decision. The shift decisions, the next samples,
   the 16-bit segments and the low offset bits are registered. This is the
   one-cycle delay update of the requirements (Known risks), in which the
   carry decides the shift of that slot.
2. S2 (``chan_delay``, ``window_sel``, ``boxcar_apod``). The shift is applied
   to the two 48-bit channel registers of the slot. Each lane selects 9 bits
   of its segment at ``offset mod 8``, then 8 of them by the shift decision,
   and counts the ones. ``u = p - 4`` is registered.
3. S3 (``boxcar_apod``). ``u`` is multiplied by the 8-bit signed weight of
   the channel, and the 11-bit product is registered.
4. S4 (``group_sum``). The accumulator of each beam adds the products of its
   two lanes, starting afresh in slot 0.

After S4 of slot 15 come the output bank (one register stage), the output
counter and the ``grp_*`` pin flops.

The stages of the top, from the ``grp_*`` ports of the partitions to the
``beam_*`` pins, are listed below.

* ``beam_adder`` has three register stages, for the ``grp_*`` wires of the
  four partitions, two partial sums and the 19-bit beam sum ``Y``. ``Y_b``
  reaches the CIC in frame cycle ``10+b`` of the frame in which the
  partitions present the group sums.
* ``cic_dec`` has seven stages of one 25-bit addition or subtraction each.
  ``i1``, ``i2`` and ``i3`` run in each frame, and ``c1``, ``c2``, ``c3`` and
  the rounded output ``u`` in frames with ``f mod 4 = 3``. ``u_b(k)`` leaves
  7 cycles after ``Y_b``, in frame cycle ``1+b`` of the next frame.
* ``comp_fir`` starts its sequencer on ``u_0(k)``. The SRAM access registers
  (the macro inputs), the SRAM read, the operand registers, two multiplier
  stages, three adder-tree stages, the accumulator over the 8 cycles of the
  output, the rounding register and the saturated output register follow.
  ``y_b(k)`` leaves ``19 + 8b`` cycles after ``u_0(k)`` arrives.
* ``out_stage`` has a queue entry, a staging register and the output
  register. With ``beam_ready`` high and the queue empty, a sample is offered
  3 cycles after it leaves the filter.

Latency. With ``beam_ready`` high and the queue empty, the sample ``y_b(k)``
of a line with start frame ``S`` is offered in frame ``S+16+4k``, frame cycle
``7+8b``, where cycles past 15 fall in the following frames. The first sample
of the line (``k`` = 0, beam 0) thus leaves 7 frames and 7 cycles after the
start of its first run frame ``S+9``, 263 cycles after the start of frame
``S``. The testbench run ``+test=first_line`` at ``NB`` = 8, in the bench
check of sign-off at the top, shows the first sample of both its lines in
frame cycle 7 of frame ``S+16``.


6. Partition units (rxbf_group)
===============================

The RTL assertions of ``hist_mem``, ``hist_fetch``, ``chan_delay`` and
``focus_tbl`` (sections 6.3 to 6.6) are judged only once the reset of the
partition has acted, to avoid firing them on meaningless values in a
simulation from an unknown start state. Each of these units has a register
(``chk_q``, declared 0) that its first synchronous reset ``srst`` sets. Each
also takes the ``rst_core_n`` pin of the partition, ahead of its two pin
registers, as ``rst_pin_n``. An assertion is judged only while ``chk_q`` is
set, ``rst_pin_n`` is high and ``srst`` is low. The pin closes the cycles in
which a start state of all ones, with ``chk_q`` already 1, looks like a
finished reset. From such a start, the gate-level simulation of sign-off at
the top fired the prefetch assertion of ``hist_fetch`` before the reset while
only ``chk_q`` held the assertions off (``runs/records/top_reset_pin.rst``).
The register and the pin feed nothing but assertions. Synthesis removes the
register, and the netlist of the partition is the same with or without them.

6.1 afe_capture
---------------

``afe_capture`` registers ``afe_data[31:0]`` and ``afe_strobe`` in each cycle
in 33 flops at the pins, without enable or reset. The strobe thus reaches one
flop per partition within the time left by the input delay (section 16). The
registered strobe starts the frame-cycle counter of the partition and
advances the sample count. The sample count is an 11-bit count of the
samples taken since the core reset, modulo 2,048, with a flag that rises once
2,048 samples have been taken. The first strobe after the core reset is
sample 0.

6.2 hist_write
--------------

Each history SRAM ``k`` (channels ``8k`` to ``8k+7``) has a staging word of
8 channels x 8 samples (64 flops), which is also the sample register. At the
end of frame cycle 0 the 32 bits of the new sample enter the four words at
slot ``s = n mod 8``, bit ``8 * ch + s`` for channel ``8k + ch``. After slot
7 the four words are written in frame cycle 1 at address ``(n >> 3) mod
256``. Slot 0 is loaded next 15 cycles later, and the word is stable for the
write.

6.3 hist_mem
------------

``hist_mem`` holds four ``fakeram_256x64``. SRAM ``k`` holds channels ``8k``
to ``8k+7``. The address is the sample block (sample index / 8, modulo 256),
and a word holds 8 channels x 8 samples, for 2,048 samples per channel. A
write wins over a read in the same cycle. The fetch unit does not request a
read then, which an assertion checks. The data of a read are used only in the
cycle after an enabled read, because the output of the macro is unknown
otherwise.

6.4 hist_fetch
--------------

Each channel has an 8-bit block pointer (the next block to read), a 3-bit
index (the position of the next sample in block A) and a prefetch of two
8-sample blocks, A and B. Pointer and index together form the 11-bit read
pointer of the channel. Reads are scheduled in lock step on the four SRAMs. A
counter steps over channels 0 to 7 of each SRAM, one a cycle, and stands
still in the history write cycle. The unit works as follows.

* Preload. In its start slot the pointer and index of each channel are set
  from the read point ``r = O - lag``. Then 64 reads per SRAM, eight steps
  over its eight channels, fill the channels. Step 0 reads block ``r >> 3``
  into A. Steps 1 to 6 each read the next block, and the eight samples that
  start at the index in ``{new block, A}`` enter the channel register from
  the top, the new block going into A. The first ``r mod 8`` samples of the
  first block are dropped in this way. Step 7 reads the next block into B.
  The channel register then holds samples ``r`` to ``r+47``, A the block of
  sample ``r+48`` and B the block after it. The preload runs from frame cycle
  3 of frame ``S+2`` to frame ``S+6`` (section 5.2).
* Run. The next sample of the channels of the slot (A at the index) goes to
  the window in S1. A shift, applied in S2, advances the index. When the
  index passes 7, B moves into A, and B is refilled when the counter next
  reaches the channel, within nine cycles. The next move is eight frames
  away at the earliest.
* Written depth. The sample count and its flag (section 6.1) make reads of
  blocks not written since the core reset return zeros. The first line after
  a reset is thereby defined, with samples ``n < 0`` read as 0 (Interface
  Specification, section 2).
* Assertions. A read that addresses the block being staged or the one after
  it (a sample not yet written, or one 2,048 or more samples old) fails an
  assertion. This cannot happen for a line within the bound of section 10,
  and the assertion guards the lag clamp and that bound. Other assertions
  check that B is full when A needs it and that a run frame finds the
  preload complete.

6.5 chan_delay
--------------

Each channel has a 16-bit phase and an 11-bit delay ``d = O + f - r``. For
each side (even and odd channels) they are kept in a ring of 16 registers of
27 bits that moves one place a cycle, and the state of a channel is at the
head in its slot. A 48-bit channel register holds samples ``r`` to
``r+47``, with ``r`` the oldest. In the slot of the channel (S1) the 17-bit
zone rate is added to the phase. The rate has 16 fraction bits and a units
bit, which makes 1.0 = ``0x10000`` exact, and codes above 1.0 are taken as
1.0. A carry, or a delay above 2,000, shifts the register by one sample in
S2, the new sample coming from the prefetch. Otherwise the sample is repeated
and the delay grows by one. In the start slots the phase is set to 0 and the
delay to the clamped lag (Interface Specification, section 5.1). An
assertion checks the history bound of section 10 in each run slot.

6.6 focus_tbl
-------------

``focus_tbl`` holds two ``fakeram7_64x256`` (section 8). A word holds one
zone for four channels (two slots), and each table holds 8 zones x 8 quads =
64 words. The contents of the two tables are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - table
     - contents
     - bits used
   * - 0 (west)
     - Offsets of beams 0 to ``H-1`` (6 bits each), and for each channel its
       rate (17 bits) and initial lag (11 bits, used in zone 0).
     - 4 x 3 x 6 + 4 x 28 = 184 at ``NB`` = 7 (208 at ``NB`` = 8)
   * - 1 (east)
     - Offsets of beams ``H`` to ``NB-1`` and the 8-bit signed weights.
     - 4 x 4 x 6 + 4 x 8 = 128 at ``NB`` = 7

The field positions and the clamping of codes are those of the Interface
Specification, section 3. Offset fields stay 24 bits apart per channel for
any ``NB``, and the users of each field clamp it. Writes arrive on ``tbl_*``
as eight 32-bit beats into pin registers. Beats 0 to 5 and the low half of
beat 6 are kept (bits 0 to 207, the only ones used), and the word is written
after beat 7 with bits 208 to 255 as zero. The top sends writes only while no
line is pending or running in the partitions, and a write and a table read
cannot meet, which an assertion checks.

6.7 window_sel
--------------

``window_sel`` has ``2 * NB`` lanes. Lane ``l = side * NB + b`` serves beam
``b`` on the even (side 0) or odd (side 1) channel of the slot. It takes 8
bits at the offset of the lane, clamped to 0 to 40, from the channel register
after the shift of the frame. The selection takes two stages (section 5.4).
In S1 a 16-bit segment of ``{next sample, register before the shift}`` is
taken at ``8 * (offset >> 3)``. In S2 9 of those bits are taken at ``offset
mod 8``, then 8 of them by the shift decision. Beams 0 to ``H-1`` take their
offsets from the word registers of table 0, and beams ``H`` to ``NB-1`` from
those of table 1.

6.8 boxcar_apod
---------------

For each lane, the popcount ``p`` (0 to 8) of the 8 bits gives the boxcar
level ``2p - 8`` (-8 to +8). The RTL keeps half the level, ``u = p - 4`` (-4
to +4, registered in S2), and multiplies it in S3 by the 8-bit signed weight
of the channel into an 11-bit signed product (-512 to +512). The factor 2 is
applied at the port (section 6.9). The weights of the two channels of the
slot come from the word register of table 1 in S1 and are delayed to S3.

6.9 group_sum
-------------

A 16-bit accumulator per beam adds the products of its two lanes in each slot
(S4), starting afresh in slot 0. The sum of ``u * w`` over 32 channels lies
in -16,384 to +16,384. After slot 15 the ``NB`` sums enter an output bank and
leave on ``grp_*``, one beam a cycle, from flops at the pins. ``grp_sum`` is
``{sum, 0}``, the group sum ``G`` (the sum of ``w * (2p - 8)``) in 17 bits,
-32,768 to +32,768.


7. Top units (rxbf_top)
=======================

7.1 Reset synchronizers
-----------------------

The reset synchronizers are instances of one wrapper, ``rst_sync``, which
holds two flops with an asynchronous clear. Its output asserts with its input
and releases on the second clock edge after it, and ``test_mode`` selects the
input instead. The instances are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - instance
     - clock
     - use
   * - ``u_rst_core``
     - clk_core
     - The synchronized core reset. It goes to the ``rst_core_n`` pins of the
       four partitions, where each partition registers it twice and uses it
       as a synchronous reset. It also clears ``beam_valid`` asynchronously
       (section 7.8).
   * - ``u_rst_core_top``
     - clk_core
     - The same reset delayed by two more flops, asserted with it and
       released two cycles later. The core logic of the top uses it as a
       synchronous reset, and the top and the partitions thus leave reset in
       the same cycle and count the same strobes as samples 0, 1, 2 and on.
       Its ``test_mode`` input is tied low, because in test its input is
       already the pin.
   * - ``u_rst_seq``
     - clk_seq
     - The synchronized seq reset.
   * - ``u_cmd_cdc.u_core_rst_seq``
     - clk_seq
     - The core reset pin caught in the ``clk_seq`` domain (section 12).

The cross-domain signals of ``cmd_cdc`` pass through separate two-flop
synchronizers (section 11).

7.2 cmd_cdc
-----------

``cmd_cdc`` holds a ``clk_seq`` staging register behind the registered
``cmd_ready`` and a 16-word FIFO of flip-flops (16 x 32) into ``clk_core``.
The 5-bit Gray-coded write and read pointers each cross through a two-flop
synchronizer wrapper (``sync_2ff``). The head word is read in ``clk_core``
straight from the FIFO flops under the synchronized write pointer.
``cmd_ready`` comes from a ``clk_seq`` flop. It is low only while the staging
register and all 16 words are held, or while the queue is not open (section
12). The synchronized read pointer only lags, and the FIFO therefore looks at
least as full as it is. ``cmd_ready`` rises again two to three ``clk_seq``
cycles after a word leaves a full queue. The ``clk_seq`` side also counts
packet framing from the port handshakes (section 12). The queue holds 16
words and the staging register (Interface Specification, section 4.1).

7.3 cmd_decode
--------------

``cmd_decode`` is the packet parser in ``clk_core`` for the packets of the
Interface Specification, section 4. It reads at most one word a cycle, from
the head of the queue. A packet whose opcode and ``len`` are not one of
``LINE``/4, ``FOCUS_WR``/8, ``COEF_WR``/8 and ``BANK_SWAP``/0 is read and
dropped whole. A header that waits stays at the head of the queue, and no
payload is read until the wait ends. Meanwhile the words stay in the queue,
and ``cmd_ready`` falls once the queue is full. The waits and actions of the
opcodes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - opcode
     - waits
     - action
   * - ``LINE``
     - While a line is pending, in frame cycle 0, before the first strobe
       after the core reset, and until ``line_seq`` has copied the payload
       of the previous ``LINE`` (one cycle at most).
     - The origin ``O`` is the frame in which the header is taken, and the
       coefficient bank is the active bank then. The payload (length and
       seven zone boundaries) goes to ``line_seq``.
   * - ``FOCUS_WR``
     - Until no line is pending or running in the partitions.
     - The eight payload words are sent as ``tbl_*`` beats, one a cycle as
       they are read, through one register in ``line_seq``, to each
       partition of the group mask.
   * - ``COEF_WR``
     - While a line taken earlier that uses the shadow bank has outputs
       still to compute.
     - The eight payload words are assembled, and the 256-bit word is
       written into the shadow bank of the coefficient SRAM in a cycle that
       the filter does not read, at most two cycles later.
   * - ``BANK_SWAP``
     - No wait.
     - The active and shadow banks swap at once. After a core reset the
       active bank is bank 0.

Two 2-bit counters hold, per bank, the lines taken whose outputs are not all
computed, at most three (one in the filter, one in the partitions and one
pending). A line counts from its header until the filter reports its last
output, or until a seq reset cancels its incomplete packet. When the queue
closes after a seq reset (``rd_abort``), a partial packet is dropped. A
partial ``LINE`` is cancelled in ``line_seq``. A partial ``FOCUS_WR`` has sent
fewer than eight beats, and a partition writes only after beat 7. A partial
``COEF_WR`` writes nothing, while a complete ``COEF_WR`` that waits for its
SRAM cycle is still written.

7.4 line_seq
------------

The line sequencer holds the frame counter, driven from its pin register of
the strobe, the pending and running line, and the start frame ``S``
(Interface Specification, section 4.3). Its states are no line, start and
preload, run, and the idle frame after the last run frame. It finds the zone of each line frame
(the number of boundaries ``B_i <= f``, over two cycles) and of each
decimated sample (the zone of frame ``4k``). It drives ``ctl_start``,
``ctl_run``, ``ctl_zone`` and ``ctl_origin`` from one set of registers to the
four partitions, and the table beats through one register. The partitions
therefore compute the same frame and write the same table word in the same
cycles. For each run frame the sequencer pushes a tag (first frame, comb
frame, ``k``, last ``k``, zone of ``4k``, bank) into a four-entry queue. The
beam adder takes one tag with the first group sum of each burst, two frames
later.

7.5 beam_adder
--------------

``beam_adder`` adds the four aligned group sums of each beam into 19 bits,
one beam a cycle, in three register stages (section 5.4). The valid and beam
of ``u_group0`` stand for all four partitions, and an assertion checks that
the four present their sums in the same cycles.

7.6 cic_dec
-----------

``cic_dec`` is a third-order CIC decimator with decimation 4. Each beam has
six 25-bit state registers (``i1``, ``i2``, ``i3``, ``d1``, ``d2``, ``d3``).
Each is a ring of ``NB`` registers that turns by one place when its stage
takes a beam, and each beam finds its state at the head. The state has no
reset. In the first frame of a line the integrators take 0 in place of their
state, and at its first comb (``k`` = 0) the combs take 0 for ``d1``,
``d2`` and ``d3``. This is the clearing at each line start of the Interface
Specification, section 6.1. There is one integrator update per beam per
frame, and the combs run when ``f mod 4 = 3``. The output ``u = (c3 + 256) >>
9`` is formed in 16 bits as ``c3[24:9] + c3[8]``, and full scale +-2^23 maps
to +-16,384. The unit has seven register stages (section 5.4).

7.7 comp_fir
------------

``comp_fir`` is the 64-tap compression filter, with 8 multiply-accumulate
units of 16 x 16 bits. The arrival of ``u_0(k)`` starts a sequence of ``8 *
NB`` cycles (56 at ``NB`` = 7, of the 64 between two values of ``k``). Beam
``b`` takes cycles ``8b`` to ``8b+7``. In its cycle ``j`` (0 to 7) the units
take taps ``j, j+8, ..., j+56`` against samples ``u(k-j), u(k-j-8), ...,
u(k-j-56)``. There is one output per beam every 64 cycles, and the ``NB``
outputs of one ``k`` leave 8 cycles apart. The memories and datapath are
described below.

* Coefficients. One ``fakeram7_64x256`` behind the wrapper
  ``sram_64x256_sp``, with word address ``{bank, zone[2:0],
  tap_group[1:0]}``. A word holds the 16 taps ``j`` with ``j mod 8`` in
  ``{2t, 2t+1}`` (tap group ``t``), which are the taps of two cycles. The
  SRAM is therefore read in the even cycles of the sequence, with the odd
  half kept in a register, and ``COEF_WR`` writes in an odd cycle, or in any
  cycle while no sequence runs.
* Beam history. Two ``fakeregfile_128x64`` behind the wrapper
  ``regfile_128x64_1r1w`` (one read and one write port, bit write mask)
  form a 64-sample circular buffer per beam. The address is ``{beam, k mod
  8}``, and lane ``(k mod 64) / 8`` of the word holds ``u_b(k)``, lanes 0 to
  3 in the first register file and 4 to 7 in the second. One read of each a
  cycle gives the 8 samples of a cycle. A new sample is written with a
  16-bit mask.
* Line boundary. Taps older than the first sample of the line read as zero,
  and a line does not mix in the previous one.
* Datapath. Operand registers, a two-stage multiplier, three adder-tree
  stages, a 38-bit accumulator, and rounding and saturation to 16 bits
  (section 9). The multiplier ``fir_mul`` forms two partial products on the
  halves of the coefficient and then their sum. Its first stage is the
  deepest of the top, about 505 ps at SS when synthesized for speed. The
  filter reports the last output of a line to the bank accounting of the
  decoder.

7.8 out_stage
-------------

``out_stage`` holds a 32-entry output queue of 21-bit entries
(``beam_data``, ``beam_index``, ``beam_last``) in flip-flops, a staging
register and an output register at the north pins. ``beam_data[15:0]``,
``beam_index[3:0]``, ``beam_last`` and ``beam_valid`` leave from its 22
flops. ``beam_ready`` drives the load enable of the output register (load
when not valid or ready) through one gate level, and the staging register
lets the queue pop on a registered ready. With ``beam_ready`` high a sample
moves from the queue to the pins in three cycles. When the first sample of a
line is computed, ``NB`` free entries are reserved for its ``beam_last``
samples, or the whole line is dropped. Other samples enter only beyond the
reserved entries, which is the drop rule of the Interface Specification,
section 6.3. ``beam_valid`` is cleared asynchronously by the synchronized
core reset (``u_rst_core``) and is low from the assertion of ``rst_core_n``.
That reset is released two cycles before the core reset of the top, while
the staging register is still empty.


8. SRAMs
========

The design holds 27 SRAMs (4 x 4 + 4 x 2 + 1 + 2). All are kit macros, with
simulation models in ``models/``. Sizes, pins and timing are from the LEF and
Liberty views of the kit. The Liberty gives one typical view per macro, with
a clock to output of 218 ps and setup and hold of 50 ps. The three SRAMs of
the top are instantiated only in the wrappers ``rtl/lib/sram_64x256_sp.v``
and ``rtl/lib/regfile_128x64_1r1w.v``. In the partition the four history
SRAMs are instantiated in ``hist_mem``, which holds only them, their common
address select and an assertion. The two focus tables are instantiated in
``focus_tbl`` itself, beside its write assembly and word registers. The
macros are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 30 14

   * - macro
     - count
     - where
     - organization
     - size (um)
   * - ``fakeram_256x64``
     - 16
     - history, 4 per partition
     - 256 words x 64 bits, addressed by sample block, a word holding
       8 channels x 8 samples
     - 16.72 x 42.00
   * - ``fakeram7_64x256``
     - 8
     - focus tables, 2 per partition
     - 64 words x 256 bits, address ``{zone, quad}``
     - 33.25 x 46.80
   * - ``fakeram7_64x256``
     - 1
     - top, filter coefficients
     - 64 words x 256 bits, address ``{bank, zone, tap group}``
     - 33.25 x 46.80
   * - ``fakeregfile_128x64``
     - 2
     - top, beam history
     - ``8 * NB`` of 128 words (56 at ``NB`` = 7) x 64 bits, address
       ``{beam, k mod 8}``
     - 8.36 x 33.60

All signal pins are on M4, on the west edge of the macro in orientation R0,
and the supply pins are M4 stripes across the macro. SRAMs are placed R0 or
MY only, with their pins facing west or east.


9. Arithmetic widths and rounding
=================================

The formulas are normative in the Interface Specification, section 6.1. The
widths that follow from them are listed below.

=========================  =========  ============================================
quantity                   width      range and rounding
=========================  =========  ============================================
rate                       17 bits    16 fraction bits, ``0x10000`` = 1.0
phase                      16 bits    fraction, wraps
lag                        11 bits    clamped to 80 .. 2,000
offset                     6 bits     clamped to 0 .. 40
weight                     8 bits     signed, -128 .. 127
boxcar level               5 bits     ``2p - 8``, -8 .. +8, carried in the RTL
                                      as ``u = p - 4`` (4 bits, -4 .. +4)
lane product               11 bits    ``u * w``, -512 .. +512 (half of
                                      ``(2p - 8) * w``)
group sum                  17 bits    -32,768 .. +32,768, a 16-bit sum of
                                      ``u * w`` sent as ``{sum, 0}``
beam sum                   19 bits    -131,072 .. +131,072
CIC state                  25 bits    wraps, ``|c3| <= 2^23``
CIC output ``u``           16 bits    ``(c3 + 256) >> 9``, rounded half up,
                                      -16,384 .. +16,384
coefficient ``h``          16 bits    Q1.15, -32,768 .. 32,767
filter sum ``v``           38 bits    ``|v| <= 64 x 2^15 x 2^14 = 2^35``, no
                                      overflow
output ``y``               16 bits    ``sat16((v + 2^14) >> 15)``, rounded half
                                      up, then saturated to -32,768 .. 32,767
=========================  =========  ============================================


10. Lines and legal delays
==========================

Lines follow the Interface Specification, sections 4.3 and 5, which define
the length, the origin ``O``, the start frame ``S`` and the delay law. The
legal lag range and the history bound follow from the storage of the
partition.

Lag codes are clamped to 80 to 2,000 (Interface Specification, section 3).

* Lower bound, 80. The channel register holds ``r`` to ``r+47`` and the
  prefetch buffer the next two blocks, and the newest sample a channel must
  hold is ``r + 63``. At rate 1.0 the first frame shifts, and at the smallest
  lag the delay is ``lag - 1`` = 79, which gives ``r + 63 = (O + f) - 16``.
  That sample lies two blocks before the block of sample ``O + f``, which may
  still be in the staging word. Its block is complete by sample ``O + f - 9``
  and written by frame ``O + f - 8``, and it is in the history when it is
  read. The partition computes line frame ``f`` only in frame ``S + 10 + f``,
  at least 11 frames later, which adds to the margin. The lag range 23 to
  2,000 of the first plan counted the prefetch blocks and the staging word
  but not the 48-sample register. At lag 23 the channel would need sample
  ``O + f + 41``, which is not yet written (Design Review, DR-13).
* Upper bound. The history keeps 2,048 samples per channel. The samples of a
  line are in it when ``(S - O) + (O + f - r) <= 2024`` for each channel and
  frame (Interface Specification, section 5.2). The 24 samples below 2,048
  cover the block still in the staging word, the block alignment of the
  preload (up to 7 samples older than ``r``) and the preload frames after
  the start. With lags clamped to 2,000 the bound holds whenever ``S - O <=
  24``.
* Queued lines. A ``LINE`` taken while the previous line is pending is taken
  in the start frame ``S'`` of that line and starts in frame ``R' + 1 +
  4K'`` (Interface Specification, section 4.3), so ``S - O`` is ``10 + 4K'``
  or more. Such a line meets the bound only while ``(S - O) + delay <=
  2024``. A line whose header is taken no earlier
  than 22 frames before the last run frame of the previous line has ``S - O
  <= 24`` and the whole lag range. In normal use a ``LINE`` is sent at its
  transmit event, and transmits are spaced by at least the duration of a
  line, which makes ``S - O`` equal to 1.

Rates. Codes above 1.0 are taken as 1.0. At rate 0 the delay bound forces a
shift once the delay passes 2,000, and the read pointer does not wrap.

Offsets. Codes above 40 are taken as 40, and the window ``r + off`` to ``r +
off + 7`` stays inside the 48-bit register.


11. Clocks and crossings
========================

The clock structure is described below.

* ``clk_core``. One tree at the top, from the ``clk_core`` pin in the centre
  channel of the south edge, feeds the registers of the top, its three SRAMs
  (on the register tree, not a separate macro tree) and the clock pins of the
  four partitions. Each partition builds its own tree. The tree of the top
  reaches each partition clock pin earlier than the registers of the top, by
  the insertion delay that the Liberty view of the partition gives. The
  registers of the partitions are thus clocked with those of the top, and
  the ``clk_core`` skew across the hierarchy stays within 100 ps. The skew is
  measured by the scripts of section 17, and the back end is in section
  14.3.
* ``clk_seq``. A separate tree at the west end serves ``cmd_cdc`` and the
  ``clk_seq`` reset synchronizers, whose registers the floorplan holds in a
  region by the command pins.
* Port registers. The registers on port paths (the AFE pin flops in the four
  partitions, the 22 output flops and the ``cmd_*`` flops) are clocked within
  30 ps of the mean arrival of their clock (section 16).
* The RTL has no clock gates, divided clocks, generated clocks or clock
  muxes.

The only signals between ``clk_seq`` and ``clk_core`` are those of
``cmd_cdc``. They are listed below, each through a ``sync_2ff`` wrapper (two
flops) unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - signal
     - into
     - synchronizer
   * - FIFO write pointer, 5-bit Gray
     - clk_core
     - ``u_sync_wptr``
   * - FIFO read pointer, 5-bit Gray
     - clk_seq
     - ``u_sync_rptr``
   * - core reset
     - clk_seq
     - The ``rst_core_n`` pin clears the reset synchronizer
       ``u_core_rst_seq`` in ``clk_seq``, which also stretches a pulse
       shorter than a ``clk_seq`` cycle. Its output passes through
       ``u_sync_core_up``.
   * - synchronized seq reset
     - clk_core
     - ``u_sync_seq_up``
   * - ``seq_req`` of the restart handshake (section 12)
     - clk_core
     - ``u_sync_seq_req``
   * - ``core_ack`` of the restart handshake
     - clk_seq
     - ``u_sync_core_ack``
   * - FIFO words
     - clk_core
     - None. They are qualified data, read under the synchronized write
       pointer.

The first stage of each synchronizer takes one foreign signal and feeds only
the second. There are no multicycle paths. In the SDC each crossing path has
a ``set_max_delay -ignore_clock_latency`` bound of the shorter clock period of
the mode (941 ps in ``func`` and ``capture``), with ``set_false_path -hold``.
The bits of a Gray pointer thus arrive within one ``clk_core`` period of each
other, less than either destination period. The crossings check of sign-off
asks for each crossing to be listed with its scheme in the configuration.
``signoff/rxbf_top.toml`` lists the following under ``[[crossing]]``:

* the Gray pointers, the restart request and acknowledge and the
  synchronized seq reset, as synchronizer crossings
* the FIFO words, as qualified data
* each reset pin, as a reset crossing through its reset synchronizers
* what lies beyond the reset synchronizers, with its reason.

The result of the check is in section 17.


12. Resets
==========

What a reset of each domain alone does is specified in the Interface
Specification, section 7. This section gives the structure behind it.

Data-path flops have a synchronous reset or none. Asynchronous resets are
used only by the reset synchronizers, the crossing synchronizers and two
functional flops that must be low from the assertion of a reset:

* ``cmd_ready`` (``u_cmd_cdc.cmd_ready_q``), cleared by the synchronized seq
  reset
* ``beam_valid`` (``u_out_stage.beam_valid``), cleared by the synchronized
  core reset.

At the top these are 36 flops. Eight are in the four reset synchronizers, 26
in the five crossing synchronizers with a reset, and two are the flops
above. None of them is on a scan chain (section 13).

Two hazards of a reset of one domain alone set the structure of
``cmd_cdc``.

Core reset and ``cmd_ready``. If a core reset lowered ``cmd_ready``
asynchronously, the fall could come inside the setup window of the sender.
Sender and block could then disagree on whether a word was transferred, and
packet framing would be lost. ``cmd_ready`` therefore falls only from a
``clk_seq`` flop. The ``rst_core_n`` pin clears ``u_core_rst_seq``
asynchronously, ``u_sync_core_up`` carries that to the ``clk_seq`` logic in
two edges, and ``cmd_ready_q`` loads low at the edge after them. The edge at
which ``cmd_ready`` falls is bounded in the Interface Specification, section
7. Words transferred up to that edge are dropped, flushed by the core side or
from the staging register. Framing is counted on the ``clk_seq`` side from
the port handshakes (the ``len`` of a header sets the count of payload words
to follow) and is not cleared by the core reset. When ``cmd_ready`` rises
again, the words that complete the interrupted packet are accepted and
dropped on the ``clk_seq`` side, and the next word enters the queue as a
header.

Seq reset and the write pointer. The bits of a Gray pointer that cross
through separate synchronizer flops are coherent only when the pointer moves
one step at a time. A jump seen bit by bit can show the core a pointer ahead
of its read pointer, and the core would pop a stale word. The seq reset
therefore leaves the write pointer and the FIFO words alone, and the core
does not see the write pointer jump.

The restart scheme of ``rtl/top/cmd_cdc.v`` opens the queue only after a
handshake between the two sides, and either side can close it. Its rules
are listed below.

* ``seq_req`` (a ``clk_seq`` flop) is high while the ``clk_seq`` side is in
  its request or open state. The ``clk_seq`` side leaves its closed state for
  the request state only when it is out of reset, sees the core out of reset
  (``u_sync_core_up``) and sees ``core_ack`` low. It opens only when it then
  sees ``core_ack`` high, and it closes when it sees the core in reset or
  ``core_ack`` low. ``cmd_ready`` is loaded from the next state, and it is
  high only in the open state with room in the queue.
* ``core_ack`` (a ``clk_core`` flop) is high while the core side reads the
  queue. After the core reset, or after closing, the core side raises
  ``core_ack`` only after it has seen ``seq_req`` low and then high again,
  with the seq reset released. It closes at once when it sees ``seq_req`` low
  or the synchronized seq reset (``u_sync_seq_up``), which is faster than
  ``seq_req``. Closing raises ``rd_abort`` for one cycle, and the decoder
  drops its partial packet.
* While ``core_ack`` is low the core side reads nothing and copies the
  synchronized write pointer into its read pointer in each cycle, and
  whatever the queue held is dropped. The core reset clears the read
  pointer, which is then set to the write pointer in the same way.
* The synchronizers of ``seq_req`` (in ``clk_core``) and ``core_ack`` (in
  ``clk_seq``) reset to high, which is not the value that would let their
  side go on. After its reset each side waits for the real level of the
  other side.
* The write pointer is cleared only while the ``clk_seq`` side is in reset
  and sees the core in reset, that is, when both resets are asserted
  together. The core side is then closed and stays closed until ``seq_req``
  rises, at least one ``clk_seq`` cycle after the last clear. A power-up
  reset therefore asserts both resets together for at least three
  ``clk_seq`` cycles with ``clk_seq`` running (Integration Notes, section
  4).

After a seq reset alone, events follow in the order below.

1. The synchronized seq reset asserts with the pin and clears ``cmd_ready``
   at once.
2. From the assertion ``stay_open`` is low, so no word moves into the
   queue and the write pointer holds. At the next ``clk_seq`` edge the
   ``clk_seq`` side returns to its closed state and drops the staging word
   and the framing count, and ``seq_req`` falls. Releases 1.0 to 3.1 lack
   the first sentence (section 24).
3. In ``clk_core``, ``u_sync_seq_up`` closes the queue two or three
   ``clk_core`` edges after the assertion. The decoder may still take queued
   words at the first two or three ``clk_core`` edges after it, and a packet
   that such a word completes is carried out.
4. After the release, two ``clk_seq`` edges pass in the reset synchronizer
   and two more before the ``clk_seq`` side sees ``core_ack`` low. Then
   ``seq_req`` rises.
5. The core side sees ``seq_req`` two or three ``clk_core`` edges later and
   raises ``core_ack`` at the next edge, within the same ``clk_seq`` cycle.
6. Two ``clk_seq`` edges later the ``clk_seq`` side sees ``core_ack`` high.
   At the following edge it opens, and ``cmd_ready`` rises.

After a core reset alone the order is the same from the point where the
``clk_seq`` side sees the core out of reset, after two edges in
``u_core_rst_seq`` and two in ``u_sync_core_up``. The unit test of
``cmd_cdc`` (``tests/unit_top/tb_cmd_cdc.sv``) finds ``cmd_ready`` high 9 to
10 ``clk_seq`` edges after the release of either reset pin, counted to the
first edge at which it samples ``cmd_ready`` high. It ran 24 core and 22 seq
resets in Verilator and 25 and 23 in the four-state simulator, at ``NB`` = 7
(figures of 07ef971, not kept as a record).

Each reset is tested alone, in mid-traffic, and with an access in the first
cycle after it ends. The testbench runs ``+test=reset_core``,
``+test=reset_seq`` and ``+test=first_line`` do this, with the unit test of
``cmd_cdc`` in ``tests/unit_top/``. The unit test also checks that the core
does not see the synchronized write pointer move by more than one Gray step
a cycle while it reads. ``+test=reset_core`` transfers words at the edge
where ``cmd_ready`` falls and at the first edge where it is high again. The
unit test emulates a setup miss of the first synchronizer flop, after which
``cmd_ready`` falls at the fourth edge.


13. Scan and test
=================

The scan structure is described below.

* The scan flops are mux-D (ASAP7 ``SDFH``, output ``QN``), and the chains
  invert at each flop. Synthesis maps the registers to plain flops. Stage
  ``3_scan_swap`` (``flow/scan_swap.tcl``) replaces each plain flop of the
  kit by its scan twin of the same drive and threshold flavour, keeping its
  name, place and connections, after the floorplan and power grid. Stage
  ``5_scan_stitch`` (``flow/scan_stitch.tcl``) stitches the chains by
  location after the first global placement.
* There are 40 chains of at most 800 flops. Chains 0 to 31 belong to the
  partitions (``8g`` to ``8g+7`` in ``u_group<g>``), chain 32 is the
  ``clk_seq`` chain of the top and chains 33 to 39 are its ``clk_core``
  chains. The flops of a clock are cut into as many stripes as it has
  chains, across the edge that holds the scan pins (the north edge of the
  partition, the east edge of the top), with equal counts. Each chain runs
  away from the edge through one half of its stripe and back through the
  other.
* The scan ports of chains 0 to 31 stand on the north edge of the top,
  straight above the scan pins of their partition, and those of chains 32
  to 39 on its east edge (section 14.2). The pin map is in the Interface
  Specification, section 8.
* A chain holds one clock only. Two kinds of flop stay off the chains: flops
  with an asynchronous reset, which have no scan twin in the kit
  (``DFFASRHQN``), and flops inside a synchronizer wrapper (instances
  ``u_sync_*``, ``u_rst_*``, ``u_core_rst_seq``). At the top these are 38
  flops, the 36 of section 12 and the two flops of ``u_sync_core_up``, whose
  reset is tied off. All other functional flops are on a chain. The
  partition has no such flop.
* ``scan_en`` drives the scan enable of each scan flop through buffers.
  ``test_mode`` bypasses the reset synchronizers of the top, and the resets
  are controlled from the pins in test. The partition does not read
  ``test_mode``, because its reset comes synchronized from the top.
* In the RTL the scan outputs are tied low, and the chains exist only after
  stitching. The stitching step of each level writes its chains, flops in
  shift order from ``scan_in`` to ``scan_out``, to
  ``build/<level>/reports/scan_chains.txt``.

The flops per chain, from the stitching step of each level
(``build/<level>/reports/5_scan_stitch.txt``), are listed below.

=====================  ===================================================
chains                 flops
=====================  ===================================================
0 to 7 of a partition  632 in chains 0 and 4, 633 in the others (5,062 in
                       all)
32 (``clk_seq``)       567
33 to 39               639, or 640 in chains 36 and 39 (4,475 in all)
=====================  ===================================================

At the top 5,042 of its 5,080 registers are on chains, and each register of
a partition is on a chain. Chain 32 holds the ``clk_seq`` side of
``cmd_cdc``, whose size does not depend on ``NB``.

The chain flush test (``make scan_flush``, ``tests/scan/scan_flush.py``)
reads the final netlists of both levels, with the netlist of the partition
under ``u_group0`` to ``u_group3`` in that of the top. It traces each chain
through the gates and checks its length and order against the list of the
stitching step, the limit of 800 flops, the single clock and the polarity.
It then shifts a pseudo-random stream through all chains in Verilator, with
cell models built from the Liberty of the kit, and checks that each
``scan_out`` shows the stream after the length of the chain. Both levels
pass on the final netlists: the 8 chains of the partition with 5,062 flops,
and at the top all 40 chains with 25,290 flops, each of the length in the
table above (4f53d96, ``make scan_flush``). The test passed in the same way
on the netlists of an earlier layout (61ff0e8), and it was seen to fail on a
cut chain, on two swapped flops and on a flop moved to the other clock
(``tests/scan/break_chain.py``). This flow produces no test patterns for
faults.


14. Floorplan
=============

The floorplan follows the data flow. The scripts ``flow/floorplan_group.tcl``
and ``flow/floorplan_top.tcl``, with common procedures in
``flow/floorplan_util.tcl``, find the macros and partitions by their masters
and place them and the pins by the rules below. Dimensions marked *estimate*
are those of the plan, and the built ones follow them.

14.1 Partition (rxbf_group)
---------------------------

* Size. The partition is near-square. Its side is set by 54% starting
  utilization ((standard cells + macros) / core, at the floorplan), snapped
  to the placement grid, with a 1.08 um margin from core to die. The plan
  estimated ``s`` = 136 um. At ``NB`` = 7 synthesis gives 2,970.6 um2 of
  cells, and the six SRAMs take 5,921.2 um2 (four of 16.72 x 42.0 um, two of
  33.25 x 46.8 um). The side is then sqrt((2,970.6 + 5,921.2) / 0.54) =
  128.3 um, snapped up to the 0.432 um grid across and the 2.16 um grid up
  (stage ``1_floorplan``). The built die at ``NB`` = 7 is 130.896 x 131.760
  um, with a core of 128.736 x 129.600 um (16,684 um2). The core is 53.7%
  full at the floorplan, and the macros take 5,921 um2 of it (35%). At ``NB``
  = 8 the die was 131.328 x 131.760 um.
* History SRAMs. They stand in two columns of two (2 x 42.0 um tall, 2.16 um
  apart) along the west and east core edges from the south edge up, with
  their pins facing inward. The west column (SRAMs 0 and 1, channels 0 to 15)
  is placed MY at x = 1.08 um, and the east column (SRAMs 2 and 3, channels
  16 to 31) R0 at the east core edge. The rows of SRAMs stand at y = 2.16 and
  47.52 um, on the 2.16 um grid where the M4 pins of the SRAMs meet the M4
  tracks. The staging words, prefetch buffers, channel registers and
  accumulators lie between the columns.
* Focus tables. The two tables stand back to back at the north centre (2 x
  33.25 um wide, 46.8 um tall, at least 0.1 um apart), 6.48 um below the
  north core edge, with their pins facing the two lane halves. Table 0 is
  placed R0 (pins west, beams 0 to ``H-1``) and table 1 MY (pins east, beams
  ``H`` to ``NB-1``). At ``NB`` = 7 they stand at y = 75.6 um and x = 32.400
  and 66.096 um, and reach down beside the upper history SRAMs. The lane
  halves, window selects and weight products lie under them, with the adder
  tree between the halves. The band of rows above them holds the pin
  registers of the north edge.
* Rows. Rows stop 2.16 um beside each SRAM, to leave room for the pin
  fan-out, and 1.08 um above and below it.
* Pins. All pins are on M5. ``afe_data`` runs along the south edge in
  channel order from west to east (channels 0 to 15 over the west half, 16 to
  31 over the east half, between the history columns), with ``afe_strobe``
  at the centre. The north edge holds 101 pins. The table-write port
  (``tbl_*``) lies over the west half of table 0 and the line controls
  (``ctl_*``) west of the centre. ``clk_core`` stands at the centre with
  ``rst_core_n``, ``scan_en`` and ``test_mode`` beside it, and the group sums
  (``grp_*``) lie over table 1. ``scan_in[i]`` and ``scan_out[i]`` stand in
  pairs at the centres of the eight vertical stripes of the chains. The
  positions are listed in the Integration Notes, section 2.3.

14.2 Top (rxbf_top)
-------------------

* Size. The top is a 3:1 rectangle. Its width holds four partitions, three
  channels of 10.8 um and west and east margins of at least 4.32 um, snapped
  to the grid and wide enough for an even number of bump columns (section
  15.1). Its height is the width divided by 3, snapped. The plan estimated
  600 um x 200 um. The built die is 566.352 x 190.080 um (2.98:1).
* Width. With 4.32 um margins the row of partitions gave a die 564.624 um
  wide, which holds 11 bump columns, 6 of ``VDD`` and only 5 of ``VSS``. The
  early IR estimate then read 2.27% on ``VSS`` against the 1.9% of the top
  (``runs/records/top_bump_columns.rst``). The floorplan therefore widens
  the west and east margins alike until 12 columns fit. Twelve columns need
  11 x 50 + 16 = 566 um, 566.352 um on the 0.432 um grid, which makes each
  margin 5.184 um.
* Height. 566.352 / 3 = 188.784 um is snapped up to 190.080 um on the
  2.16 um grid. Above the partitions (4.32 + 131.76 um and a 1.08 um halo)
  and below the 1.08 um core margin this leaves a north region of 51.84 um.
  It holds the 46.8 um coefficient SRAM with its 1.08 um halos (48.96 um).
* Fill. The size of the top is set by the partitions and the bumps rather
  than by its own logic. Its cells and taps (4,238.9 um2) take 12.1% of the
  core that the partitions and SRAMs (71,105 um2) leave, and the core is
  71.1% full (stage ``10_final`` at 4f53d96, before the fillers).
* Partitions. The four partitions stand R0 in a row 4.32 um above the south
  edge, at x = 5.184, 146.880, 288.576 and 430.272 um. The strip below them
  holds the AFE wires and strobe buffers of the top. The channels between
  partitions are plain channels.
* Side strips. The rows between the die edge and the outer partitions, about
  3 um wide, are covered by soft placement blockages from the south strip up
  to the north region. Logic placed there sat up to 25 um from its drivers
  in the north region, and the router reached it round the corner of the
  partition, through the south strip. One such net of about 250 um read a
  slew of 0.417 ns at sign-off (a45c2f5). The blockages are soft, so that
  the fixed end caps and taps in those rows stay legal
  (``runs/records/top_side_strips.rst``).
* North region. The region is 51.84 um tall (estimate 59 um). From west to
  east it holds the items below.

  - A region for the registers of ``cmd_cdc`` and ``cmd_decode`` (50 um
    wide, 1,027 registers) at the west end by the command pins, with the
    ``clk_seq`` tree.
  - ``line_seq`` and ``beam_adder`` at the centre.
  - A region of 40 x 14 um at the north centre for the output and staging
    registers of ``out_stage`` (47 registers), beside the beam pins.
  - The two beam-history SRAMs (MY, pins east, 4.32 um apart, at the north
    edge), 40 um east of the centre.
  - 40 um for the multiply array of the filter.
  - The coefficient SRAM (R0, pins west, at the north edge).

  All SRAM pins face the multiply array, and the output stage lies behind
  the backs of the history SRAMs. A region under the beam-history SRAMs,
  between the centre and the coefficient SRAM, holds the CIC registers
  (1,279 at ``NB`` = 7, 1,429 at 8). The regions hold registers only, and
  their logic follows them. The beam-history SRAMs stand at x = 323.568 and
  336.528 um, y = 153.36 um, and the coefficient SRAM at x = 384.912 um, y =
  140.4 um (stage ``1_floorplan``).
* Pins. The pins of the top are placed by the rules below. Their positions
  are listed in the Integration Notes, section 2.1.

  - ``afe_data`` on the south edge (M5), each bit straight under the
    ``afe_data`` pin of its partition.
  - ``clk_core``, ``rst_core_n`` and ``afe_strobe`` on the south edge (M5),
    2 um apart, in the centre channel between ``u_group1`` and
    ``u_group2``.
  - ``beam_*`` on the north edge (M5), within 6 um of the centre.
  - ``cmd_*``, ``clk_seq`` and ``rst_seq_n`` on the west edge (M4) along the
    north region.
  - ``scan_in`` and ``scan_out`` of chains ``8g`` to ``8g+7`` on the north
    edge (M5), each straight above the scan pin of ``u_group<g>`` that it
    serves, on the north side of the partition. A port that would land over
    an SRAM of the north region (with its halo) or among the beam ports
    moves to the nearest free stretch of the edge.
  - ``scan_en``, ``test_mode`` and the chains 32 to 39 of the top on the
    east edge (M4) along the north region.

  Each scan wire of a partition thus crosses only the north region, about
  54 um. On the layouts up to 71b6997 these ports stood on the east edge,
  and the wire of chain 0 ran about 550 um to ``u_group0``
  (``runs/records/top_scan_ports.rst``).

14.3 Back end
-------------

Stages run in the router from the Tcl scripts in ``flow/``, each from the
database of the stage before, and the Makefile lists them by level.
Both levels run synthesis (``tools/synth.tcl``, SS libraries, RVT and LVT),
floorplan, power grid, scan swap, global placement, scan stitch and placement
repair (stages 1 to 6). The later stages of the partition
(``make group_routed``) are listed below.

* ``7_cts`` (``flow/cts_group.tcl``). A buffer is placed at each switching
  port. The clock tree is built from LVT buffers of drive 8 to 16 with a
  ``BUFx24`` root and a 20 ps skew bound, with clock wires estimated on M5
  and each clock net at twice the width and spacing of its layer. The clock
  pin of each SRAM hangs on a leaf buffer of the register tree, which the
  stage checks corner by corner. Setup repair follows, then hold repair with
  the HB delay cells of the kit. Where the repair leaves the setup and hold
  windows of the registers behind input ports too narrow, they are widened.
* ``8_grt``. Global route (signals M2 to M6, clock M4 to M6, with capacity
  held back on M2 0.5, M3 0.3 and M4 0.2) and repair on its wires.
* ``9_route``. Detailed route and repair on extracted wires.
* ``10_final``. Filler cells in each row gap, without decap.
* ``11_eco``. The last repairs on the filled layout, and ``final.def``. The
  GDS (KLayout, from ``final.def``) and the views (``flow/abstract.tcl``,
  ``flow/views_sdc_group.tcl``) are written from it.

The later stages of the top (``make top_routed``) are listed below.

* ``7_cts`` (``flow/cts_top.tcl``). A ``BUFx4`` is placed at each port that
  meets a cell other than a buffer (252 ports at 4f53d96). The
  ``clk_core`` and ``clk_seq`` trees are built from RVT buffers of drive 4
  to 24 (``BUFx24`` root), with a 30 ps skew bound and a 60 ps slew bound.
  The tree balances
  each partition clock pin with the insertion delay of the Liberty view of
  the partition. The clock pins of the SRAMs are taken off the net while the
  tree is built and then hung on it, each SRAM behind a buffer fed from the
  same net as its nearest leaf buffer. Setup and hold repair follow.
* ``8_route``. Global route, with a quarter of the tracks of each layer held
  back, repair on its wires, and detailed route on M2 to M7.
* ``9_eco`` (``flow/eco_top.tcl``). Repair of the limits, setup and hold on
  extracted wires in the three modes of sign-off at once, aiming for 10 ps of
  setup margin, the amount by which the extraction of the session and that of
  sign-off may differ. ``test_mode`` is left free in ``func`` during this
  repair, for the reason given in section 16.
* ``10_final``. Filler and decap cells, the final database, DEF, netlist,
  GDS (with the GDS of the partitions) and SPEF.

Measured figures of the layouts are in section 17.


15. Power grid and IR
=====================

15.1 Grid
---------

The grid of the partition is drawn by ``flow/pdn_group.tcl``. M1 and M2
rails run along the rows. M5 (vertical, 0.120 um) and M6 (horizontal, 0.288
um) straps stand as a ``VDD`` and ``VSS`` pair every 4.32 um over the whole
core. A second set of pairs halfway between, one pair every 2.16 um in all,
covers the areas where the virus power peaks. On M5 this is the column
between the history SRAM columns (channel registers, window selection,
boxcar and weights, and the pin edges of the focus tables). On M6 it runs
from the top of the lower history SRAMs to the north edge (the lanes and the
pin edges of the focus tables). The M4 supply bars of the SRAMs are joined by
vias from the M5 straps that cross them. The M6 straps run to the die edge
and are the supply pins of the partition, which ends at M6.

The grid of the top is drawn by ``flow/pdn_top.tcl`` and ``flow/bumps.tcl``
and is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - layer
     - straps
   * - M1, M2
     - Rails along the rows of the north region and the channels.
   * - M5, M6
     - M5 vertical (0.120 um) and M6 horizontal (0.288 um), a ``VDD`` and
       ``VSS`` pair of each every 2.16 um in the north region and the
       channels, twice the base density of the partition. The M4 supply
       bars of the SRAMs are joined from the M5 straps that cross them.
   * - M7
     - 0.544 um wide, a pair every 5.4 um over the whole die, joining the M6
       pins of the partitions where they cross them.
   * - M8
     - Horizontal, 1.8 um wide, a pair every 6 um over the whole die, the
       straps 1.2 um apart.
   * - M9
     - Vertical, under the bump columns, four straps of 1.6 um at a 4 um
       step under each 16 um pad, so that each bump feeds M9 across its
       width. The supply pins of the top are on M9.

Bumps stand at 50 um in both directions, centred on the die and at least
half a pad inside its edges. ``VDD`` and ``VSS`` take alternate columns,
``VDD`` first at the west, and each set of M9 straps runs under a column of
same-net bumps 50 um apart. In the IR analysis each bump is a set of source
points across its pad. The plan estimated 12 columns of 4 bumps at 600 um x
200 um, 24 ``VDD`` and 24 ``VSS``. The number of columns follows the die
width ``W`` as ``floor((W - 16) / 50) + 1``. The floorplan makes it even
(section 14.2), so that ``VDD`` and ``VSS`` have as many columns and each
partition has bumps of both nets within 50 um. The built die (566.352 um
wide) has 12 columns at x = 8.176 + 50i um (i = 0 to 11, ``VDD`` for even i)
and 4 rows at y = 20.04 + 50j um, for 24 ``VDD`` and 24 ``VSS`` bumps (stage
``2_pdn``). At 564.624 um the die held 11 columns, 6 ``VDD`` and 5 ``VSS``,
and the early IR estimate read 1.051% (``VDD``) and 2.269% (``VSS``) against
1.9% (``runs/records/top_bump_columns.rst``).

The north region holds the multiply array of the compression filter and its
three SRAMs, about two thirds of the power of the top itself in some 80 x 45
um. That is about 24 of the 36.4 mW that sign-off counts for the cells and
SRAMs of the top, some 6.7 W/mm2. The whole block draws 231.49 mW, of which
the four partitions take 4 x 48.77 mW (4f53d96 and a45c2f5,
``runs/rxbf_top_signoff.txt``). The partition draws 2.8 W/mm2 (48.77 mW over
17,247 um2), and the north region thus draws 2.4 times as much (estimates,
resting on the SRAM power figures of the requirements). The M5 and M6
straps there stand at twice the base density of the partition for that
reason.

The M8 straps carry the current of each bump column sideways to the
beam-history SRAMs, about 25 um from the nearest column of either net. At
1.6 um every 10 um they carried most of the drop there. At 1.8 um every 6 um
they take 60% of the layer, and their spacing of 1.2 um lies above the 1.0
um that the kit asks for wide M8 and their width under its 2.0 um limit. M8
carries no signals at the top, and no track is lost
(``runs/records/top_m8_ir.rst``).

The grids tried for the north region are listed below, with the static drop
that the power and ir checks of sign-off read under ``+test=virus``. The
drops rest on the SRAM power figures of the requirements and are estimates.
The final grid is the one of e09b009, and the last row gives the whole run
of the final layout.

.. list-table::
   :header-rows: 1
   :widths: 30 18 10 10 32

   * - M5 and M6 pitch, north region
     - M8 width, pitch
     - ``VDD``
     - ``VSS``
     - run
   * - 4.32 um
     - 1.6 um, 10 um
     - 2.66%
     - 2.47%
     - 81dba92, ``runs/records/top_first_signoff.rst``
   * - M5 2.16 um, M6 4.32 um
     - 1.6 um, 10 um
     - 2.30%
     - 2.20%
     - fc087b4, ``runs/records/top_grid_ir.rst``
   * - the same, with a mesh of M5 and M6 at 1.08 um over each SRAM
     - 1.6 um, 10 um
     - 2.50%
     - not recorded
     - fc087b4, ``runs/records/top_grid_ir.rst``, dropped
   * - 2.16 um
     - 1.6 um, 10 um
     - 1.922%
     - 1.775%
     - 71b6997, ``runs/records/top_signoff.rst``
   * - 2.16 um, scan ports above the partitions (trial layout)
     - 1.6 um, 10 um
     - 1.879%
     - 1.776%
     - ad4d30b, ``runs/records/top_m8_ir.rst``
   * - 2.16 um (trial layout)
     - 1.8 um, 6 um
     - 1.430%
     - 1.368%
     - e09b009, ``runs/records/top_m8_ir.rst``
   * - 4.32 um (trial layout)
     - 1.8 um, 6 um
     - 2.035%
     - 1.899%
     - e09b009, ``runs/records/top_m8_ir.rst``, not kept
   * - 2.16 um (final layout, whole run)
     - 1.8 um, 6 um
     - 1.4254%
     - 1.3724%
     - 4f53d96, ``make signoff``, ``runs/rxbf_top_signoff.txt``

A run that read 1.85% on the 2.16 um grid in fc087b4 counted the partitions
without their power (36.18 mW in all against about 231 mW) and is not a
measure of the grid (``runs/records/top_grid_ir.rst``).

The dense M6 takes horizontal tracks. While the scan ports of chains 0 to
31 stood on the east edge, the ``scan_in[0]`` path into ``u_group0`` ran
about 550 um through the north region and missed setup at SS (section 17).
With those ports above the partitions (section 14.2) the scan wires cross
only the north region.

15.2 IR budget
--------------

The limit is 3% static drop per rail, ``VDD`` and ``VSS``, at 1.25 times the
power of the virus workload (*Harmotome-RXBF requirements*, Targets), which
is 2.4% at the virus power. The drops of the two levels add, and the limit is
split as listed below.

============  ===============  ==========================
level         limit            at TT, 0.70 V
============  ===============  ==========================
partition     0.5%             3.5 mV
top           1.9%             13.3 mV
sum           2.4%             16.8 mV (21.0 mV = 3% at
                               1.25 x power)
============  ===============  ==========================

The top takes the larger share because its grid carries the current of the
whole block from the bumps down to the pins of each partition, while the
grid of a partition carries only the current of that partition over 131 um.
At the virus power that sign-off measured (231.49 mW in all, 48.77 mW a
partition, below) that is about 330 mA at the top, some 14 mA through each
of the 24 ``VDD`` bumps, against about 70 mA in each partition.

A known ASAP7 grid (1.3% at the top and 0.2% in a block at 1.6 W/mm2 with 50
um bumps) scales at the 2.97 W/mm2 of the plan over the partitions to 2.4%
and 0.37%. The grid of the top therefore had to be about a quarter better
than it, with wide M8 and M9 straps, dense M7 and source points across each
pad. The grid of the first floorplan was analysed, with bump source points
and each partition at its estimated power, before placement was tuned.

The IR analysis takes the SRAM powers of the requirements (Floorplan and
power): 2.5 mW per ``fakeram_256x64``, 4 mW per ``fakeram7_64x256`` and 3 mW
per ``fakeregfile_128x64``. Each power and IR figure below rests on them and
is an estimate. The plan estimated about 55 mW a partition and 35 mW for the
top at the virus workload (TT), 255 mW in all (about 364 mA at 0.70 V).

The analyses run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - analysis
     - result
   * - early estimate, partition (``make ir_early``, ``flow/ir.tcl``, first
       placement, sources at the M7 straps of the top)
     - Worst static drop 0.385% ``VDD`` and 0.235% ``VSS`` against 0.5%, at
       the estimated 55 mW (*NB = 8 layout*, ae871ac, not kept as a
       record).
   * - early estimate, top (``make ir_early``, bump sources, each partition
       drawing 55 mW through its pins, first placement)
     - 1.201% ``VDD`` and 1.087% ``VSS`` against 1.9%, with the logic of the
       top at the estimated 35 mW, 12 bump columns, and M5 every 2.16 um and
       M6 every 4.32 um in the north region. With M5 every 4.32 um the
       estimate read 1.238% and 1.173%, and with 11 bump columns 1.051% and
       2.269% (``runs/records/top_bump_columns.rst``). It was not run on the
       final grid, and it does not foresee the drop that sign-off reads at
       the beam-history SRAMs.
   * - sign-off, partition, ``+test=virus`` (``signoff run
       signoff/rxbf_group.toml --record``, instance ``u_group0``), final
       layout
     - Power 48.77 mW, 36.07 mW of it in the six SRAMs. Static drop
       0.1876% ``VDD`` and 0.1873% ``VSS`` (1.31 mV) against 0.5%, worst at
       history SRAM 2 (``u_hmem.g_sram[2]``), PASS (a45c2f5, ``make
       signoff``, ``runs/rxbf_group_signoff.txt``, maps
       ``runs/ir/rxbf_group_virus_VDD.png`` and ``_VSS.png``).
   * - sign-off, partition, ``+test=virus_swing`` (the same configuration
       with ``-D workload=virus_swing``, power and ir checks), final layout
     - Power 46.60 mW, 36.06 mW of it in the SRAMs. Static drop 0.1876%
       ``VDD`` and 0.1873% ``VSS`` against 0.5%, at the same SRAM, PASS
       (a45c2f5, ``make signoff``).
   * - sign-off, top, ``+test=virus`` (``signoff run
       signoff/rxbf_top.toml``), layout of 71b6997 with M8 1.6 um every
       10 um
     - Power 231.3 mW for the whole block, each partition counted at the
       48.77 mW of its run. Static drop 1.922% ``VDD`` against 1.9%, FAIL,
       at a leaf clock buffer by the beam-history SRAMs (333.9, 173.1 um),
       and 1.775% ``VSS`` (71b6997 and 82807ce,
       ``runs/records/top_signoff.rst``).
   * - sign-off, top, ``+test=virus_swing`` (``signoff run
       signoff/rxbf_top.toml -D workload=virus_swing``, power and ir
       checks), the same layout
     - Power 233.31 mW for the whole block, 220.09 mW of it in the macros
       (the four partitions, each at the 48.77 mW of its virus run, and the
       three SRAMs). Static drop 1.979% ``VDD`` against 1.9%, FAIL, at a
       leaf clock buffer by the beam-history SRAMs (333.9, 173.1 um), and
       1.815% ``VSS`` (3746757, ``runs/records/top_grid_ir.rst``).
   * - sign-off, top, ``+test=virus``, power and ir checks, trial layout of
       e09b009 with M8 1.8 um every 6 um
     - Static drop 1.430% ``VDD`` and 1.368% ``VSS`` against 1.9%, with the
       partitions at the power of their runs (about 231 mW in all)
       (``runs/records/top_m8_ir.rst``). ``+test=virus_swing`` was not run
       on this layout.
   * - sign-off, top, ``+test=virus`` (``signoff run signoff/rxbf_top.toml
       --record``), final layout with M8 1.8 um every 6 um
     - Power 231.49 mW for the whole block, 220.08 mW of it in the macros
       (the four partitions, each at the 48.77 mW of its own run, and the
       three SRAMs). Static drop 1.4254% ``VDD`` (9.98 mV) at the
       beam-history SRAM ``u_comp_fir.u_hist_lo.u_macro`` (340.708,
       170.304 um) and 1.3724% ``VSS`` (9.61 mV) at
       ``u_comp_fir.u_hist_hi.u_macro``, against 1.9%, PASS (4f53d96,
       ``make signoff``, ``runs/rxbf_top_signoff.txt``, maps
       ``runs/ir/rxbf_top_virus_VDD.png`` and ``_VSS.png``).
   * - sign-off, top, ``+test=virus_swing`` (``signoff run
       signoff/rxbf_top.toml -D workload=virus_swing``, whole run), final
       layout
     - Static drop 1.461% ``VDD`` (10.23 mV) at
       ``u_comp_fir.u_hist_lo.u_macro`` and 1.414% ``VSS`` (9.90 mV) at
       ``u_comp_fir.u_hist_hi.u_macro`` against 1.9%, with about 234 mW in
       all (the total of its IR analysis). The power and ir checks passed.
       The run was stopped during its drc check and wrote no report, so it
       has no verdict (4f53d96, ``make signoff``,
       ``runs/rxbf_top_swing_signoff.txt``).

The worst drop of the partition is the same under both workloads. It lies
at a history SRAM, whose power is the fixed figure of the SRAM power list
above in each run. The logic of the partition draws less under
``+test=virus_swing`` (sequential 6.31 against 7.20 mW, combinational 1.30
against 2.57 mW). The bit of each channel changes once in 8 samples there,
against each sample in the virus, so the history, the channel registers and
the window selection toggle less, while the levels and products swing.

The IR check of sign-off at the top takes its supply sources from
``signoff/rxbf_top_sources.toml``. ``scripts/bump_sources.py`` writes the
file from the source points of the early IR stage (``flow/ir.tcl``,
``build/rxbf_top/reports/ir_VDD_sources.csv`` and ``ir_VSS_sources.csv``),
points on the M9 straps under each bump pad, 864 per net. The committed file
holds the built array (first ``VDD`` column at x = 8.176 um, 12 columns).
It is written again whenever the floorplan moves the bump array.

15.3 Workloads
--------------

The workloads of the IR analysis are described below.

* ``+test=virus`` is the sign-off workload as the requirements define it.
  Each channel toggles on each sample (rate 1.0, so that each window
  shifts), with full-scale weights and coefficients of alternating sign, all
  beams, a zone change on each line and ``beam_ready`` high. The alternating
  bits give four ones in each 8-sample window. Each boxcar level is then 0,
  and the arithmetic after the boxcar is quiet.
* The virus of the requirements uses "all eight beams", their planned count.
  The size rule of section 19 set ``NB`` = 7, and the virus of the testbench
  uses the seven beams of the design, one fewer than the text of the
  requirements. Its power, and so its IR drop, is that of the lanes, sums
  and filter cycles of seven beams.
* ``+test=virus_swing`` runs at rate 1.0 with channels in runs of 8 ones and
  8 zeros, inverted where the weight is negative. The levels swing from -8 to
  +8, and the multipliers, CIC and filter toggle. It is analysed the same
  way, and its drop is reported against the same limit.

Hot spots are cleared with straps, vias and clock-buffer placement, not by
lowering activity, frequency or the Vt mix.


16. Timing budgets
==================

The timing budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - path
     - budget
   * - ``clk_core`` stage
     - 941 ps with setup uncertainty 30 ps, hold 10 ps and 5% OCV, at SS.
       About 600 ps of cell delay per stage.
   * - ``afe_*`` in
     - Input delay 470 ps. 941 - 470 - 30 = 441 ps remain for the wire of
       the top (the strobe up to about 290 um from the centre pin, on M7
       with strong buffers) and the pin flop of the partition.
   * - ``cmd_*`` in and out
     - 2.2 ns each on ``clk_seq`` (5 ns), leaving 2.77 ns.
   * - ``beam_*`` out, ``beam_ready`` in
     - Output delay and ``beam_ready`` input delay 612 ps. 941 - 612 - 30 =
       299 ps remain inside the block, for flop to pin and for
       ``beam_ready`` through one gate to the load enable of the 22 output
       flops.
   * - partition boundary
     - Outputs leave flops and inputs enter flops. The port budgets of the
       partition give the top at least half a period for each wire (table
       below).
   * - SRAM access
     - Clock to output 218 ps, setup 50 ps and hold 50 ps (typical view,
       section 8).
   * - crossings
     - ``set_max_delay`` of one ``clk_core`` period, no hold (section 11).

Port budgets count from the mean clock arrival at the registers, which is
the convention of sign-off (``at_mean_arrival`` in the SDC). The clock
insertion delay is therefore not part of the 299 ps or the 441 ps. Instead,
the registers on port paths must be clocked within 30 ps of the mean
arrival. The clocks check of sign-off enforces this at the top, and the flat
timing of the project checks it across the partitions. The ``clk_core`` pin
stays where the floorplan puts it.

The port budgets of the partition are counted outside the partition from the
mean clock arrival at its registers, in the ``func`` and ``capture`` modes.
They are set in ``constraints/rxbf_group.sdc`` and locked in the
``[[timing.port]]`` entries of ``signoff/rxbf_group.toml``, and they are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ports
     - outside the partition
   * - ``ctl_*``, ``tbl_*`` and ``rst_core_n`` in, ``grp_*`` out
     - 55% of the period, 517.6 ps, for the wires of the top. The longest
       runs from the die centre to the north edge of ``u_group0`` or
       ``u_group3``, about 250 um. 393 ps are left inside for pin to
       register or register to pin.
   * - ``afe_strobe`` in
     - 760 ps, the 470 ps input delay of the top and 290 ps of top wire to
       the farthest partition. 151 ps are left inside.
   * - ``afe_data`` in
     - 590 ps, the 470 ps input delay and 120 ps for the port buffer and
       about 10 um of wire, each bit lying under its partition.
   * - ``scan_in``, ``scan_out``
     - 656.4 ps, 40% of the period at the port of the top and 280 ps of top
       wire. The 280 ps were set for a wire from the east edge to
       ``u_group0``. The ports now stand on the north edge above the scan
       pins of each partition (section 14.2), and their wire of about 54 um
       takes far less than the budget.

In ``shift`` (10 ns) the same top wires are added to 40% of the period,
which gives 4.29 ns for ``afe_strobe``, 4.12 ns for ``afe_data`` and 4.28 ns
for the scan ports and ``scan_en``.

Hold into the SRAM inputs (50 ps at each corner) is repaired with the HB
delay cells of the kit. The plan allowed about 1.5 cells an input (824
inputs in a partition, 552 at the top). The measured counts of HB cells are
in section 19.

SLVT is at most 32% of the cells of each level. RVT is the default and LVT
the next choice. Synthesis uses RVT and LVT only, the flow adds LVT clock
buffers in the partition, and no level has an SLVT cell.
``scripts/vt_share.py`` on the final netlists gives 94.1% RVT and 5.9% LVT
in the partition (22,576 standard cells, a45c2f5) and 73.0% RVT and 27.0%
LVT at the top (25,678 standard cells, 4f53d96). Macros, taps, fillers and
decaps are not counted.

Constraints are written per mode (``func``, ``shift``, ``capture``) and
level, and the shift mode times each port at 40% of the 10 ns period. The
flow runs in a fourth mode, ``impl``, which is ``func`` with ``scan_en``
free so that the scan-shift paths are placed and repaired with the
functional ones. At the top ``impl`` leaves ``test_mode`` free as well. The
timer of the flow reports no slew on a net held constant by case analysis,
while that of sign-off checks it, and the nets behind ``test_mode`` are
repaired only when it is free (``runs/records/top_test_mode_slew.rst``). The
partition holds ``test_mode`` at 0 in ``impl``.


17. Sign-off
============

Sign-off is the ``signoff`` command, with one configuration per level. Each
configuration includes its locked limits file:

* ``signoff/rxbf_group.toml`` with ``signoff/rxbf_group.limits.toml``
  (partition, 0.5% IR, routing to M6, SRAM powers)
* ``signoff/rxbf_top.toml`` with ``signoff/rxbf_top.limits.toml`` (top, 1.9%
  IR, routing to M7, supply to M9, port budgets, and the throughput goal
  ``bench_beam_msps`` of at least 16.6).

The partition is run whole first, then the top. The partition is tested
where it stands, by the testbench of the top (``tb/rxbf_tb.sv``), and its
power is that of the ``+test=virus`` run. ``+test=virus_swing`` is analysed
the same way. Project scripts do not repeat the locked limits or the checks
of sign-off.

The scripts of the project measure the figures below, from the same final
routed databases as sign-off. Each script fails when it cannot run or cannot
read its report.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - limit
   * - utilization
     - 54% at the floorplan of the partition. The placed figure is recorded.
   * - ``clk_core`` skew across the hierarchy
     - 100 ps (flat timing of the whole design).
   * - insertion delay
     - Recorded per partition and at the top, and used to balance the
       partition clock pins of the top.
   * - SLVT share
     - 32% of cells per level.
   * - flat timing
     - Setup and hold at SS, and hold at FF, of the whole design with the
       SPEF of each partition, including the ``afe_*`` paths into the pin
       flops of the partitions and the ``beam_ready`` paths.

The measured values are listed below, at ``NB`` = 7. They come from ``make
signoff`` on a clean checkout. The layout and runs of the partition were
made at a45c2f5. Those of the top were made in the same checkout at
4f53d96, after the floorplan change of b4fe768 (section 14.2,
``runs/records/top_side_strips.rst``). Slack figures at SS and FF of paths
through an SRAM rest on its typical timing (section 3) and are estimates.
The ``make signoff`` at 380e0ae rebuilt both levels and gave the same
sign-off figures (its record left the rows of ``runs/signoff.csv`` for both
levels as they were), the same flat timing and skew, and the verdict of the
whole run of the top under ``+test=virus_swing``.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - figure
     - value
     - run
   * - partition, whole sign-off
     - Verdict PASS. 28 checks passed and no item failed, and six checks do
       not apply (frozen, antenna, rebuilt, levels, faults and record). Bench
       (14 of 14 items), gate-level simulation (22 of 22), slack (54 of 54),
       clocks (15 of 15), lvs and drc (0 violations of 258 rules) are among
       them. Coverage is 100% of lines (281 of 281) and of branches (139 of
       139). The mutants check caught 29 of 30 mutants and 19 of 20 in
       control (Design Review, DR-21).
     - a45c2f5, ``signoff run signoff/rxbf_group.toml --record``,
       ``runs/rxbf_group_signoff.txt``
   * - partition, release run
     - Verdict PASS, 29 checks passed, the record check among them, on the
       layout and RTL of a45c2f5.
     - 4f53d96, ``signoff run signoff/rxbf_group.toml --release``
   * - partition timing
     - Sign-off reads setup +9.249 ps (SS, ``afe_strobe`` into its pin
       register) and hold +6.009 ps (FF) and +25.5 ps (SS) over ``func``,
       ``shift`` and ``capture``, a clock latency of 188.7 ps (SS), a skew
       of 10.5 ps, port registers within 4.1 ps of the mean and a clock slew
       of 27.2 ps (TT). The flow reads setup +8.6 ps (SS) and hold +6.7 ps (FF) on
       the same layout (stage ``11_eco``).
     - a45c2f5, sign-off and ``make group_routed``
   * - partition size
     - 22,576 placed cells (978 HB delay cells, 143 clock buffers), 3,557.5
       um2 of cells, utilization 57.2%, no router violation.
     - a45c2f5, sign-off
   * - partition power
     - 48.77 mW under ``+test=virus`` and 46.60 mW under
       ``+test=virus_swing``, with a static drop of 0.1876% ``VDD`` and
       0.1873% ``VSS`` under both (section 15.2).
     - a45c2f5, sign-off
   * - partition clock tree (extracted wires)
     - At SS the insertion is 185.1 / 188.7 / 191.9 ps (least / mean /
       greatest) at 5,062 registers, with a skew of 6.8 ps, port registers
       within 2.6 ps of the mean, and SRAM clock pins +0.7 to +4.7 ps from
       it. At FF it is 112.3 / 117.4 / 122.1 ps, with a skew of 9.7 ps and
       port registers within 3.5 ps.
     - ``make group_measures`` (``scripts/clock_tree.tcl``), figures of
       ae871ac
   * - top, whole sign-off
     - Verdict PASS. 29 checks passed and no item failed, and five checks do
       not apply (frozen, antenna, rebuilt, faults and record). Levels
       passed against the run of the partition above. Bench (15 of 15
       items), gate-level simulation (22 of 22), crossings (10 of 10), slack
       (72 of 72), electrical (19 of 19), clocks (24 of 24), lvs and drc (0
       violations of 258 rules) are among them. Coverage is 99.776% of lines
       (891 of 893) and 99.25% of branches (397 of 400). The mutants check
       caught 30 of 30 and 20 of 20 in control. The goals passed with
       ``bench_beam_msps`` 16.605 and a die of 107,652.2 um2.
     - 4f53d96, ``signoff run signoff/rxbf_top.toml --record``,
       ``runs/rxbf_top_signoff.txt``
   * - top timing, sign-off
     - Setup +19.617 ps (SS, ``beam_ready`` into the output register) and
       hold +10.307 ps (FF) and +31.0 ps (SS) over ``func``, ``shift`` and
       ``capture``. Clock latency 421.5 ps (mean arrival at SS), skew
       29.4 ps, port registers within 7.0 ps of the mean in ``func`` and
       ``capture`` and 15.5 ps in ``shift``, clock slew 41.3 ps (TT). No pin
       over the slew limit, the worst at 0.201 ns against 0.32 ns (SS).
     - 4f53d96, sign-off
   * - top timing, flow
     - On extracted wires after the fillers, setup +16.0 ps (SS, ``func``)
       and +18.0 ps (SS, ``capture``), hold +31.5 ps (SS) and +10.5 ps (FF).
       No slew, capacitance or fanout violation and no router violation.
     - 4f53d96, ``make top_routed`` (stage ``10_final``)
   * - top size
     - 25,678 placed cells (193 clock buffers, 1,120 HB delay cells), and
       34,509 with the 8,831 taps. 3,981.3 um2 of cells in sign-off.
       Utilization (cells and macros over the core) 71.1%. 363,563 um of
       signal wire.
     - 4f53d96, sign-off and stage ``10_final``
   * - top power
     - 231.49 mW under ``+test=virus``, each partition at the 48.77 mW of
       its own run. Static drop 1.4254% ``VDD`` and 1.3724% ``VSS`` against
       1.9% (section 15.2).
     - 4f53d96, sign-off
   * - top, ``+test=virus_swing``
     - Verdict PASS, 30 checks passed, with 233.85 mW and a static drop of
       1.461% ``VDD`` and 1.414% ``VSS`` (section 15.2). At 4f53d96 the run
       had been stopped in its drc check, with the 26 checks before it
       passed.
     - 380e0ae, ``make signoff`` on a clean checkout (``signoff run
       signoff/rxbf_top.toml -D workload=virus_swing``),
       ``runs/rxbf_top_swing_signoff.txt``
   * - top, release run
     - Verdict PASS, 30 checks passed, the record check holding every
       figure to the recorded run.
     - 4f53d96, ``signoff run signoff/rxbf_top.toml --release``,
       ``runs/release_signoff.txt``
   * - ``clk_core`` skew across the hierarchy (limit 100 ps)
     - 55.9 ps (SS) and 33.7 ps (FF). The 4,497 registers of the top have a
       mean of 420.2 ps and range from 404.0 to 459.9 ps (SS), and the
       spread at SS lies within the top. The register means of the
       partitions lie -12.5 to +8.1 ps (SS) and +10.4 to +21.2 ps (FF) from
       that of the top. The port registers of the top lie within 6.6 ps (SS)
       and 3.9 ps (FF) of its mean.
     - 4f53d96, ``make top_skew`` (``flow/skew.tcl``, partitions flat),
       ``runs/flat/skew_slow.txt`` and ``skew_fast.txt``
   * - flat timing, ``func``
     - At SS, setup +18.4 ps (``beam_ready`` into the output register) and
       hold +25.8 ps. ``afe_strobe`` setup into ``u_group0`` and
       ``u_group3`` +135.9 and +142.4 ps, ``afe_data`` +140.9 and +127.7 ps.
       ``beam_ready`` hold +57.8 ps. Other paths into and out of the
       partitions have a worst setup of +42.7 ps (a table beat from
       ``line_seq`` into ``u_group3``) and a worst hold of +63.1 ps (out of
       ``u_group1``). At FF, setup +141.1 ps and hold +6.7 ps, and +16.5 ps
       on paths into the partitions.
     - 4f53d96, ``make flat_timing`` (``scripts/flat_timing.tcl``),
       ``runs/flat/flat_timing_slow_summary.txt`` and
       ``flat_timing_fast_summary.txt``
   * - utilization of the partition
     - 53.7% at the floorplan, 57.2% placed.
     - a45c2f5, stage ``1_floorplan`` and sign-off
   * - SLVT share
     - 0% at both levels (section 16).
     - a45c2f5 and 4f53d96, ``scripts/vt_share.py``

The layouts of the top built after the whole run of 71b6997 are listed
below. Each trial was judged by some checks of sign-off only. The whole run
of a45c2f5 was stopped once its slew fault was known, and the last row is
the final run. The drops are estimates (section 15.2).

.. list-table::
   :header-rows: 1
   :widths: 12 24 16 14 14 20

   * - layout
     - change
     - setup at SS
     - hold at FF
     - slew over 0.32 ns
     - drop ``VDD`` / ``VSS``
   * - ad4d30b (trial)
     - scan ports of chains 0 to 31 above the partitions
     - +29.4 ps
     - +9.9 ps
     - 5 pins, worst 0.411 ns
     - 1.879% / 1.776%
   * - 584db30 (trial)
     - ``test_mode`` free in ``impl`` and in the routed ECO
     - +24.6 ps
     - +8.5 ps
     - none
     - not run
   * - e09b009 (trial)
     - M8 1.8 um every 6 um
     - +23.0 ps (flow)
     - +9.4 ps (flow)
     - not run
     - 1.430% / 1.368%
   * - a45c2f5 (whole run, stopped)
     - ``make signoff`` on a clean checkout
     - met
     - met
     - 5 pins, worst 0.417 ns
     - passed, not recorded
   * - b4fe768 (trial)
     - no cells in the side strips
     - +19.6 ps
     - +10.3 ps
     - none
     - not run
   * - 4f53d96 (final)
     - whole run of the final layout
     - +19.617 ps
     - +10.307 ps
     - none
     - 1.4254% / 1.3724%

The records are ``runs/records/top_scan_ports.rst``,
``runs/records/top_test_mode_slew.rst``, ``runs/records/top_m8_ir.rst`` and
``runs/records/top_side_strips.rst``. ``signoff/pending`` holds no row. The
setup and slew rows of the top left it in ba31fa6 and the ir row in 83fb84a.

The ``scan_in[0]`` path missed setup on the layout of 71b6997 because it ran
about 550 um from the scan ports on the east edge to ``u_group0``, through
the horizontal tracks that the dense M6 of section 15.1 takes. The scan port
budget of the partition counts 280 ps of top wire for it (section 16). With
the ports above the partitions the wire is about 54 um, and the path met
setup on each later layout and in the final run.

The reports of the flow give the spread of the 4,497 ``clk_core`` registers
of the top on the final layout (4f53d96). It is 39.6 ps when the tree is
built and 36.1 ps after its repair (stage ``7_cts``, estimated wires), and
55.9 ps on the routed and extracted wires (stage ``10_final``, 404.0 to
459.9 ps at SS, 22.2 ps at FF). That is over the 30 ps bound given to the
tree, and within the 100 ps limit. The clock pins of the partitions lie
-12.3 to +8.3 ps (SS) from the mean of the top, each counted with the
insertion delay of the Liberty view of the partition. With the partitions
flat (``make top_skew``) their registers lie inside the spread of the top,
and the skew across the hierarchy is the same 55.9 ps at SS.

Earlier whole runs of the top are recorded in ``runs/records/``. The first,
on the layout before the denser M5 of the north region (81dba92), passed 26
checks and failed three: ir (2.66%), gate-level simulation and levels
(``runs/records/top_first_signoff.rst``). The gate-level simulation failed
because the assertions of the partition fired from random and all-ones
starts before the reset, which the hold-off of section 6 addresses. The
levels check failed because the RTL of the partition had changed since its
recorded sign-off. A later run (edf6de4) was stopped before its drc and
levels checks, with gate-level simulation at 0 of 22 from the all-ones start
(``runs/records/top_reset_pin.rst``). The run of 71b6997 failed on setup of
``scan_in[0]``, slew and the ``VDD`` drop (``runs/records/top_signoff.rst``),
and that of a45c2f5 on slew (``runs/records/top_side_strips.rst``).

The items that stay open after the final runs are listed below.

* ``hist_fetch`` and ``hist_mem`` still declare a start value on the
  register that holds off their assertions (Design Review, DR-20).
* The rate-hold mutant of ``focus_tbl`` survives the mutants check. It is
  proved equal on a harness of the rate path, from a reset and with the
  strobe as the interface gives it, not on the whole partition (Design
  Review, DR-21).
* The SRAM macros of the kit have no layout, and both GDS files hold empty
  cells where they stand. The drc and lvs checks take them as their LEF
  pins.
* The crossings of the top beyond its reset synchronizers are listed with a
  reason in ``signoff/rxbf_top.toml`` and are not verified by sign-off.
* The whole run of the top under ``+test=virus_swing`` has no verdict. Its
  power and ir checks passed, and passed again in a run of their own. The
  release runs of both levels ended SIGNOFF PASS (``runs/release_signoff.txt``).
* No fault simulation has been run.


18. Verification
================

The testbench ``tb/rxbf_tb.sv`` checks the ports against
``model/rxbf_model.py``, which implements the Interface Specification,
sections 3 to 6, bit for bit. Its runs are named ``+test=NAME``: ``virus``,
``virus_swing``, ``traffic`` (with ``+seed=1`` and ``+seed=2``),
``backpressure``, ``commands``, ``reset_core``, ``reset_seq``, ``delays``,
``overflow`` and ``first_line``. Unit tests are in ``tests/unit_group/`` and
``tests/unit_top/``. The Design Review names the run that covers each of its
findings.

``make test`` (``scripts/run_tests.sh``) runs the steps below.

* The check that the generated cases are up to date.
* Both unit tests in Verilator and in the four-state simulator, and the
  assertion cases of the partition.
* The lock, design, bench, coverage and mutants checks of sign-off at both
  levels.
* The flow of the partition through placement (``6_placed``). The placed
  partition is held to its constraints in each mode, to a legal placement of
  its cells and macros and to connected supplies
  (``scripts/ci_flow_checks.tcl``). It is also held to the floorplan and scan
  targets of sections 13 and 14 (``scripts/check_floorplan.tcl``, which
  ``tests/floorplan/run.sh`` sees fail on a spoiled copy). Its netlist is
  checked against the RTL by the equivalence checker.
* The early checks of sign-off on the placed partition and on the
  synthesized netlist of the top.
* The four-state reset test (``tests/reset_x/``) on the RTL of the top.

The scan chain flush test of both final netlists (section 13) runs in
``make signoff``. The results at ``NB`` = 7 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - test
     - result
     - run
   * - generated cases (``tests/gen_cases.py``)
     - Written for seven beams.
     - ``make test``
   * - unit test of the partition
     - The five cases pass in Verilator and in the four-state simulator
       (random, impulse, extremes, rate 0 and reset, with 4,592, 3,584,
       3,668, 15,400 and 3,185 group sums compared). Both assertion cases
       stop their illegal schedule, the history-bound case at the read check
       of ``hist_fetch`` and the early-run case at its preload check.
     - ``make -C tests/unit_group all asserts`` on the final RTL, figures
       of ae871ac, not kept as a record. The four-state cases ran on the RTL
       before the reset-pin hold-off of section 6.
   * - unit tests of the top
     - Pass in Verilator and in the four-state simulator. ``tb_cic_dec``
       compares 539 outputs, ``tb_comp_fir`` 588 outputs of 4 lines,
       ``tb_out_stage`` 5 ready patterns and 5 stall cases,
       ``tb_cmd_decode`` 6 directed cases, and ``tb_cmd_cdc`` 3,202 and
       3,386 transfers with 42 and 44 resets.
     - figures of ae871ac, not kept as a record
   * - testbench, partition sign-off
     - Bench 14 of 14 items, all eleven runs ending ``BENCH PASS`` with the
       partitions in the top and ``FIGURE beam_msps`` 16.6047 against at
       least 16.6. Coverage (100% of lines and branches), mutants (2 of 2)
       and gate-level simulation (22 of 22) passed.
     - a45c2f5, ``runs/rxbf_group_signoff.txt``
   * - testbench, top sign-off
     - Bench 15 of 15 items and gate-level simulation 22 of 22, on the
       final layout. Coverage 99.776% of lines and 99.25% of branches, and
       mutants 30 of 30.
     - 4f53d96, ``runs/rxbf_top_signoff.txt``
   * - scan chain flush
     - Passes at both levels on the final netlists, 40 chains with 25,290
       flops at the top, the longest of 640 (section 13).
     - 4f53d96, ``make scan_flush``
   * - four-state reset test
     - ``RESET_X PASS``, with ``cmd_ready`` and ``beam_valid`` known at all
       2,014 clock edges.
     - 4f53d96, ``make reset_x``


19. Size and NUM_BEAMS
======================

Cells are counted at the first synthesis and again after the first hold
repair, and ``NB`` is then set within 6 to 8 to come nearest 113,000 placed
cells. If the design is still off, the planned size is corrected with
figures, not padded or cut.

The counts at ``NB`` = 8, the beam count of the plan, are listed below. The
synthesis counts are those of ``tools/synth.tcl`` at SS. The others are
standard cells of the layout, without tap, filler and decap cells unless
stated (``runs/records/num_beams_sizing.rst``).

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
     - 22,984, of them 724 HB delay cells, and 25,072 with the 2,088 taps
     - 23,210 (placed cells of sign-off)
   * - ``rxbf_top`` (without partitions)
     - 17,000
     - 20,940 (5,230 registers), and 20,814 after the scan outputs were
       joined to the partitions
     - 24,271, of them 421 HB delay cells
     - 24,827, and 33,658 with the 8,831 taps
   * - whole design
     - 113,000
     - 104,840 (4 x 20,975 + 20,940)
     - 116,207 (4 x 22,984 + 24,271)
     - 117,667 (4 x 23,210 + 24,827), 4.1% over 113,000

Choice of ``NB``. The same synthesis script was run with a copy of the header
at ``NB`` = 7 and 6 (trial synthesis). The placed-to-synthesized ratios
measured at ``NB`` = 8 are 23,210 / 20,975 = 1.1065 for the partition and
24,827 / 20,814 = 1.193 for the top. With them the placed sizes are as listed
below (9479a62).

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

``NB`` = 7 comes nearest 113,000. It lies within the 6 to 12 that the
requirements accept and the 6 to 8 of the plan. The output rate per beam is
unchanged (one sample per beam every 64 cycles, 16.6 MS/s), and the multiply
array of the filter is busy 56 of every 64 cycles. ``rtl/rxbf_defs.vh`` sets
7, and the model, the generated cases and the testbenches follow the header.

The counts at ``NB`` = 7, the design as now sized, are listed below. They
come from the final runs, the partition at a45c2f5 and the top at 4f53d96
(``make group_routed group_handoff`` and ``make top_routed`` in ``make
signoff``, the logs ``synth.log``, ``7_cts.log`` and ``11_eco.log`` or
``10_final.log`` of each level). The estimate of 114,070 made before the
runs is 1.6% under the measured 115,982. The top held 24,210 placed cells at
71b6997, and its count rose with the slew repairs of the nets behind
``test_mode`` and of the routed ECO (section 16,
``runs/records/top_test_mode_slew.rst``). It now holds 1,120 HB delay cells
against 687 then.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - level
     - synthesis
     - after the first hold repair
     - final layout, placed cells
     - placed cells of sign-off
   * - ``rxbf_group`` (each)
     - 20,281 (5,062 registers)
     - 22,268, of them 676 HB delay cells, and 24,356 with the 2,088 taps
     - 22,576, of them 978 HB delay cells and 143 clock buffers, and 24,664
       with the taps
     - 22,576
   * - ``rxbf_top`` (without partitions)
     - 20,151 (5,080 registers)
     - 24,768, of them 572 HB delay cells
     - 25,678, of them 1,120 HB delay cells and 193 clock buffers, and
       34,509 with the 8,831 taps
     - 25,678
   * - whole design
     - 101,275 (4 x 20,281 + 20,151)
     - 113,840 (4 x 22,268 + 24,768)
     - 115,982 (4 x 22,576 + 25,678), 2.6% over 113,000
     - 115,982

The locked limits give ``cells`` = 48,000 for ``rxbf_group`` and 34,000 for
``rxbf_top``, and the size check of sign-off allows 1.5 times that in the
synthesized netlist.

The non-clock input pins of the SRAMs need hold repair. They are counted
from the LEF views of the kit below.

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
(264 + 2 x 144), and the 3,848 of the plan holds. At about 1.5 delay cells an
input, hold repair adds about 5,800 cells (estimate). At ``NB`` = 8 the first
hold repair added 3,317 HB delay cells (724 in each partition and 421 at the
top), all hold paths included. At ``NB`` = 7 the first hold repair added 676
in each partition and 572 at the top, and the final layouts hold 978 in each
partition and 1,120 at the top.


20. ECO 1: gap flag
===================

Release 1.1 is release 1.0 with ECO 1. The ECO gives ``beam_index[3]``, which
is always low in release 1.0, the meaning of a gap flag. The flag is high on
an offered sample when a computed sample was dropped after the previous
sample that entered the output queue (Interface Specification, section 6.3,
as patched by ECO 1). The RTL, constraints and flow of release 1.0 stay as
they are, and ``make`` still builds release 1.0 from them. The RTL, model,
testbench, unit test and interface changes are patches in ``eco/eco1/``,
which ``make eco1_src`` applies to a copy of the sources in
``build/eco1/src``.

20.1 Logic
----------

The pending register ``gap_pend`` of ``out_stage`` is cleared by the
synchronous core reset of the top and takes ``~enq`` in every cycle in
which the filter offers a sample. A dropped sample sets it and a queued one
clears it. The queued sample takes the old value into bit 19 of its entry, in
place of bit 3 of the beam number, which is always 0 because ``NB`` is at
most 8. From there the bit moves through the staging register to
``beam_index[3]`` with the rest of the entry.

The flag costs the storage listed below. Release 1.0 already holds every bit
but the pending register, because its queue entries, staging register and
output register keep the 4-bit beam number, whose bit 3 comes from a
register of ``comp_fir`` that is 0 in use but not constant to synthesis.

====================================  ===========  ==============  =====
storage                               bits in RTL  in release 1.0  added
====================================  ===========  ==============  =====
queue entries, bit 19                 32           32              0
staging register, bit 19              1            1               0
output register, ``beam_index[3]``    1            1               0
pending register ``gap_pend``         1            0               1
====================================  ===========  ==============  =====

Bit 19 of the queue takes its data from the flag instead of the beam
number's bit 3, and the pending register needs its next-state logic. The
``beam_ready`` path is unchanged. ``beam_ready`` drives the load enable of
the output register (``~beam_valid | beam_ready``), and ``beam_index[3]``
hangs on that enable in release 1.0 already, with its data from the staging
register. Sign-off reads the same slack on the path before and after the
ECO, listed below for ``func`` at SS.

===================================  ===========  ==========
endpoint (from ``beam_ready``)       release 1.0  ECO 1
===================================  ===========  ==========
``u_out_stage.beam_data[11]``        +19.6 ps     +19.6 ps
``u_out_stage.beam_index[3]``        +20.0 ps     +20.0 ps
===================================  ===========  ==========

The figures come from the ``func`` SS setup reports of the whole runs of
the top and of the ECO in ``make signoff`` on a clean checkout at 380e0ae
(``runs/records/eco1.rst``).

20.2 ECO stage
--------------

The ECO is made by two stages on the routed database of release 1.0
(``build/rxbf_top/10_final.odb``), ``eco/eco1/eco1_top.tcl`` (stage
``11_eco1``) and ``eco/eco1/eco1_final.tcl`` (stage ``12_final``). The patched
RTL is synthesized with the script and settings of the release. The
synthesis has plain flops, so ``scripts/eco_scan_netlist.py`` lays the scan
flops, scan enables, scan inputs and chain ends of the release's netlist
onto it, and the layout then takes on that netlist. Cells and wires that
still serve stay. Every cell of the release is locked, the new cells are
placed in free sites next to the nets they join, and the changed nets are
routed. The new register becomes a scan flop, takes the clock-tree leaf
that clocks most registers within 10 um of it, and joins the chain of its
nearest scan flop, ahead of that flop. Repair may then touch only the new
cells and the nets that the change touched, and the stage fails if a cell of
the release moved or changed size. The second stage puts the fillers back
and writes the DEF, GDS, netlist and SPEF.

The result is listed below.

=============================  ===============================================
item                           result
=============================  ===============================================
cells added                    3: the scan flop ``gap_pend``, an inverter
                               that drives the flag net, and an ``OA21`` of
                               next-state logic, within 2 um of each other
                               near (235, 165) um
cells moved, removed, resized  0, 0, 0
pins moved                     32 data inputs of the queue's bit 19 gates,
                               from the beam number's bit 3 to the flag
nets rerouted                  10
clock                          ``clknet_leaf_61_clk_core``, which clocks 26
                               of the 93 registers within 10 um
scan                           chain 37 (``clk_core``), 640 flops after the
                               ECO, ahead of ``u_out_stage.mem[27][5]``
=============================  ===============================================

20.3 Sign-off of the ECO
------------------------

``signoff/rxbf_top_eco1.toml`` includes the top's locked limits and bump
feed points unchanged. Its design file (``eco/eco1/design.json``) names the
patched copy of the RTL and testbench, ``files.synth`` is the patched RTL's
synthesis, and its ``[frozen]`` table starts from the release's final DEF
and keeps ports, pins, pin order, outline and placement. Fillers are taken
out and put back by the ECO, and the placement check passes with them. The
targets of the ECO are goals on the frozen figures, each bound with its
reason in the configuration: no cell moved, removed or resized, at most 6
cells added and at most 12 nets rerouted. The partition's run of release 1.0
stands for the levels check, because the partition is not touched. The
testbench's runs check the flag on every offered sample (section 20.4).

The results of ``make signoff`` on a clean checkout at 380e0ae are listed
below, beside those of release 1.0 from the same run.

.. list-table::
   :header-rows: 1
   :widths: 26 30 30 14

   * - figure
     - release 1.0
     - release 1.1 (ECO 1)
     - run
   * - whole sign-off, ``+test=virus``
     - PASS, 29 checks passed
     - PASS, 30 checks passed (frozen and goals with the frozen figures
       among them, record not applicable at the first record)
     - ``runs/rxbf_top_signoff.txt``, ``runs/rxbf_top_eco1_signoff.txt``
   * - ``+test=virus_swing``
     - whole run, PASS, 30 checks passed, 233.85 mW, 1.461% ``VDD``
     - power and ir only, both passed, 233.85 mW, 1.461% ``VDD``,
       1.414% ``VSS``
     - ``runs/rxbf_top_swing_signoff.txt``, ``make signoff``
   * - setup, hold
     - +19.617 ps (SS), +10.307 ps (FF)
     - +19.617 ps (SS), +10.307 ps (FF)
     - sign-off
   * - power and static drop, ``+test=virus``
     - 231.49 mW, 1.4254% ``VDD``, 1.3724% ``VSS``
     - 231.49 mW, 1.4254% ``VDD``, 1.3724% ``VSS``
     - sign-off
   * - placed cells of the top
     - 25,678
     - 25,681
     - sign-off
   * - coverage, mutants
     - 99.776% of lines, 99.25% of branches, 30 of 30, 20 of 20
     - 99.777% of lines (896 of 898), 99.256% of branches (400 of 403),
       30 of 30, 20 of 20
     - sign-off
   * - frozen figures
     - (start)
     - 3 cells added, 0 moved, 0 removed, 0 resized, 10 nets rerouted
     - sign-off
   * - release run (``--release``)
     - PASS, 30 checks passed (at 4f53d96)
     - PASS, 31 checks passed, the record check among them
     - ``runs/release_signoff.txt``

20.4 Verification of the ECO
----------------------------

The model's drop rule gives each kept sample its flag (``eco/eco1/model.patch``),
and the generated cases carry it in bit 19 of each expected sample, with the
count of flagged samples of each line and run (``cases.patch``). The
testbench compares all 21 bits of every taken sample, counts the flagged
samples of each line against the cases, and fails a run that drops no
sample at its first flagged one. Its named checks and their runs are listed
below.

==================  ==============================================================
run                 checks
==================  ==============================================================
``backpressure``    After drops in a long stall, the first ``beam_last`` sample
                    that enters carries the flag and the next one does not. A
                    line dropped whole flags the first sample of the next line
                    only. With ``beam_ready`` toggling every cycle before and
                    after a stall, the flagged sample and the one after it.
``first_line``      A flag pending when the core reset comes, the first sample
                    after the reset carrying 0, and a transfer in the first
                    cycle that ``cmd_ready`` is high after the reset.
``virus``,          No sample is dropped, and a flagged sample fails the run.
``virus_swing``
==================  ==============================================================

The unit test ``tb_out_stage`` compares bit 19 with the model in every
section. A further section numbers every sample from the last reset and
checks each taken sample's flag against the gaps in the numbers. It drops
samples while ``beam_ready`` toggles every cycle and right after a reset,
and ends with 80 random lines under random ready patterns and resets.

Two cases are reached only by the unit test. A drop while ``beam_ready``
toggles happens at the chip when the receiver takes fewer than ``NB`` samples
in 64 cycles (for example with ``beam_ready`` high one cycle in 16), because
the queue then fills. The interface puts no bound on ``beam_ready``. The
testbench toggles ``beam_ready`` high at least one cycle in seven, which
drains the queue, so its runs drop no sample while it toggles. The first line
after a reset always enters an empty queue, so no drop comes between a reset
and the first queued sample.
In ``first_line`` the flagged sample is still queued when the reset clears
it, and the run's count of flagged samples is held only as an upper bound.

Six wrong versions of the RTL patch were run through the testbench and the
unit test: the flag never set, not cleared when a sample is queued, not
cleared by the reset, updated in every cycle, set only by whole lines, and
set only by drops within kept lines. Each failed the unit test and at least
one run of the testbench (the reset case in ``first_line``, the others in
``backpressure`` and ``commands``, and the every-cycle case in all eleven).
These runs were made on copies of the patched sources and are not kept.

The scan flush test and the four-state reset test run on the ECO's netlist
(``make eco1_scan_flush eco1_reset_x``). The gate-level reset test reads the
kit's RVT cell models in place, with LVT and SLVT names written over them by
``tests/reset_x/flavour_cells.py``, and the partitions' final netlist.


21. Release 2.0: compact derivative
===================================

Release 2.0 is the function of release 1.1 laid out again from synthesis in
outlines about a fifth smaller. The RTL is the patched copy of ``make
eco1_src`` (``rtl/`` with ``eco/eco1/rtl.patch``), synthesized afresh with
the script and settings of release 1.0, with no ECO stage. The interface,
ports, clocks, modes, constraints, port budgets and limits are those of
release 1.1 and the Interface Specification as patched by ECO 1, except the
die area. The levels are signed off as ``rxbf_group_compact`` (module
``rxbf_group``) and ``rxbf_top_compact`` (module ``rxbf_top``), each with a
locked limits file of its own name. Releases 1.0 and 1.1 stay buildable from
the same checkout.

The stages of release 1.0 build both compact levels (``compact.mk``), run
with ``RXBF_VARIANT=compact``. Every setting that differs between the
releases stands in ``flow/variant.tcl`` and is listed below. The scripts
derive the rest from the design, as at release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - setting
     - releases 1.0 and 1.1
     - release 2.0
     - used by
   * - ``group_utilization``
     - 0.54
     - 0.70
     - partition core size (section 21.1), floorplan check
   * - ``group_utilization_tol``
     - none (snapping only)
     - 0.01
     - floorplan check
   * - ``group_aspect`` (core width / height)
     - 1.0
     - 1.02
     - partition core size
   * - ``group_north_band``
     - 6.48 um
     - 4.32 um
     - focus table height (section 21.3)
   * - ``top_m8_width``
     - 1.8 um
     - 2.0 um
     - top M8 straps every 6 um (section 21.4)

21.1 Partition outline
----------------------

Starting utilization is 70% at release 2.0, against 54% at releases 1.0 and
1.1. This is a requirement of release 2.0 and not a relaxed target. The
die-area goal of 13,400 um2 cannot be met at 54%, because the core alone
would take 8,892 / 0.54 = 16,466 um2, so the compact outline is sized by its
own target and the floorplan check holds each release to its own.

Synthesis of the patched partition gives 2,970.6 um2 of cells, and the six
SRAMs take 5,921.2 um2, 8,891.8 um2 in all. At 70% the core needs
12,703 um2. The top sets the partition's height (section 21.2), so the core
is made a little wider than tall. With an aspect of 1.02 the height is
sqrt(12,703 / 1.02) = 111.6 um, snapped up to 112.320 um on the 2.16 um row
grid, and the width 113.8 um, snapped up to 114.048 um on the 0.432 um site
grid. With the 1.08 um margin the die is 116.208 x 114.480 um (13,303.5
um2). The floorplan report reads 69.8% starting utilization, taps included.

The history columns (2 x 16.72 um) and the tables back to back (2 x 33.25
um) take 99.9 um of the 114.048 um core width. The tables stand 7.26 um
from the west column and 6.06 um from the east one, the difference coming
from the 0.432 um grid.

21.2 Top outline and bump array
-------------------------------

The top's width is W = 2 x 4.32 + 4 x 116.208 + 3 x 10.8 = 505.872 um and
its height W / 3 = 168.624 um, snapped up to 170.640 um. The die is 505.872
x 170.640 um (86,322.0 um2, 2.965:1), under the goal of 87,000 um2. The
north region must hold the 46.8 um coefficient SRAM with its 1.08 um halos,
so the partition's die may be at most 170.640 - 1.08 - 4.32 - 1.08 - 48.96 =
115.20 um tall, and 114.480 um leaves 49.68 um to the north region. A
square partition of the same area would be 115.3 um tall, which is why the
aspect is 1.02.

The bump array keeps the 50 um pitch and the 16 um pads, centred on the die
(``flow/bumps.tcl``). The width holds floor((505.872 - 16) / 50) + 1 = 10
columns, an even count, so no widening is needed and W stays under the
516 um at which an eleventh column would fit. The height holds
floor((170.640 - 16) / 50) + 1 = 4 rows. The array is listed below.

=======  ===================================  ==================================
net      columns (centre x, um)               rows (centre y, um)
=======  ===================================  ==================================
VDD      27.936, 127.936, 227.936, 327.936,   10.32, 60.32, 110.32, 160.32
         427.936
VSS      77.936, 177.936, 277.936, 377.936,   the same
         477.936
=======  ===================================  ==================================

There are 20 bumps of each net, against 24 at release 1.0.

21.3 Focus tables and history SRAMs
-----------------------------------

In the compact core the history columns (84.0 um) and the focus tables
(46.8 um) overlap in height by about 29 um, against 1.2 um at release 1.0.
Each table's pin edge faces the upper history SRAM's across 7.26 um (west)
or 6.06 um (east). The
tables' write pins (``wd_in``) carry 208 nets that are shared by both tables
and run from the write assembly registers to the west edge of table 0 and
the east edge of table 1. With the tables 6.48 um below the north edge, as
at release 1.0, their write pins ended at the top edge of the history SRAMs,
and the first global route left one track of overflow there. Keeping M5
supply pairs out of the gaps cleared it, but starved the rows in the gaps
(1.9% in the early estimate). The tables were moved up by one row pair
instead (``group_north_band`` 4.32 um): they stand at y = 60.48 um, and the
write nets turn in the open corner above the history SRAMs. The global route
then has no overflow and the partition routes with no violation
(``runs/records/compact_table_band.rst``, congestion map
``runs/rxbf_group_compact_congestion.png``). The grid of the partition is
that of release 1.0.

21.4 Row ends
-------------

Ten columns span 450 um of the 505.872 um die, and VDD and VSS alternate, so
the west end has no VSS column and the east end no VDD column closer than
the second. The west edge of ``u_group0`` lies 73.6 um from the nearest VSS
column (x = 77.936 um) and the east edge of ``u_group3`` 73.6 um from the
nearest VDD column (x = 427.936 um), against 53.0 um at release 1.0. Over the
partitions the top's only horizontal strap layer is M8, so the lateral drop
to the row ends grows with that length and falls as M8's share of the layer
rises. An eleventh column would need a 516 um die, over the area goal, and
an offset of the array brings one end closer only by moving the other away.
M8 is
therefore drawn at the kit's width limit, 2.0 um every 6 um with 1.0 um
spacing, which gives each rail a third of the layer.

The first floorplan's grid was analysed with each partition at the plan's
55 mW and the top's logic at 35 mW (``make`` of
``build/rxbf_top_compact/reports/ir.txt``, ``flow/ir.tcl``). The worst points
of both rails were at the row ends, ``VDD`` at the east end and ``VSS`` at the
west end. The results are listed below (``runs/records/compact_row_ends.rst``).

=========================  ==============  ==============
early estimate              M8 1.8 um      M8 2.0 um
=========================  ==============  ==============
``VDD``, worst              1.789%          1.671%
``VSS``, worst              1.741%          1.623%
=========================  ==============  ==============

Sign-off, with each partition at the power of its own run, read less at
the ends. Its worst points lie at the beam-history SRAMs of the compression
filter in the north region, as at release 1.0 (1.360% on ``VDD`` and 1.423%
on ``VSS`` under ``+test=virus``). The rail that has no column at an end
reads about 0.8% there (section 21.6, ``runs/ir/rxbf_top_compact_virus_VDD.txt``
and ``_VSS.txt``).

21.5 Clock and scan
-------------------

The partition's tree is built by the stage of release 1.0 and gives
158.9 to 167.5 ps of latency at SS on estimated wires (stage ``7_cts``). The
top balances its four partition pins and its SRAMs against the insertion
delay of the compact partition's Liberty views (140.3 to 143.7 ps at SS,
91.3 to 93.1 ps at FF). Scan uses 8 chains a partition of 632 and 633 flops
(5,062 flops) and the top's chains 32 (``clk_seq``, 567 flops) and 33 to 39
(639 and 640 flops), with the scan ports placed by the rules of release 1.0.

21.6 Results
------------

The results of the runs of release 2.0 are listed below. They come from
the clean-checkout ``make signoff`` at 9c251ff, which signed off all five
configurations of releases 1.0, 1.1 and 2.0: the whole runs of
``signoff/rxbf_group_compact.toml`` and ``signoff/rxbf_top_compact.toml``,
each with ``--record``, the partition first, and the project's scripts on
the same final files. The layouts and recorded figures of that run equal
those of the first sign-off runs, made on the tree of d258916.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - figure
     - limit
     - release 2.0, and its run
   * - whole sign-off, ``+test=virus``
     - SIGNOFF PASS
     - partition PASS, 28 checks passed; top PASS, 29 checks passed, its ``levels`` check reading the partition's run
       (``runs/rxbf_group_compact_signoff.txt``,
       ``runs/rxbf_top_compact_signoff.txt``)
   * - setup at SS, 5% OCV
     - slack >= 0
     - partition +1.2 ps (``afe_strobe`` input path); top +20.8 ps; whole design
       flat +17.3 ps (``make compact_flat_timing``)
   * - hold at FF and SS
     - slack >= 0
     - partition +7.5 ps (FF), +38.7 ps (SS); top +10.9 ps (FF), +30.8 ps (SS); flat +9.7 ps
       (FF), +31.7 ps (SS)
   * - static drop, ``+test=virus``
     - partition 0.5%, top 1.9%
     - partition 0.253% (``VDD``), 0.281% (``VSS``); top 1.360%, 1.423%
       (``ir`` of the whole runs, ``runs/ir/``)
   * - static drop, ``+test=virus_swing``
     - the same
     - partition 0.253%, 0.274%; top 1.394%, 1.465% (``power`` and ``ir``
       runs)
   * - power, ``+test=virus`` (TT)
     - none
     - partition 48.6 mW; whole design 231.05 mW, each partition at its own run's power
   * - die area
     - 13,400 and 87,000 um2
     - 13,303.5 and 86,322.0 um2 (``goals``)
   * - starting utilization of the partition
     - 70% within 1%
     - 69.8% (``make floorplan_check-rxbf_group_compact``)
   * - first global route of the partition
     - no overflow
     - 0 tracks of overflow, routed with no violation
   * - SLVT share
     - at most 32%
     - 0.0% at both levels (``scripts/vt_share.py``)
   * - ``clk_core`` skew across the hierarchy
     - within 100 ps
     - 62.7 ps (SS), 39.4 ps (FF) (``make compact_skew``)
   * - scan chains
     - at most 800 flops, one clock
     - 8 a partition (632 and 633 flops) and 40 at the top (25,291 flops,
       longest 640), all flushed (``make compact_scan_flush``)
   * - four-state reset
     - no control output unknown
     - PASS, ``cmd_ready`` and ``beam_valid`` known at all 2,014 edges
       (``make compact_reset_x``)
   * - placed cells
     - about 113,000
     - 114,748 (4 x 22,429 + 25,032), 1.5% over (``make compact_cell_count``)
   * - SRAMs
     - 27
     - 27
   * - ``bench_beam_msps``
     - at least 16.6
     - 16.605
   * - bench coverage and mutants
     - the locked limits
     - partition 100% of lines and branches, mutants 29 of 30 (19 of 20 in
       control); top 99.78% of lines and 99.26% of branches, mutants 30 of 30 (20 of
       20)

The release runs (``signoff run --release``) of both compact levels, made
in the checkout of that ``make signoff``, ended SIGNOFF PASS: 29 checks
passed for the partition and 30 for the top, with every recorded figure
held by their ``record`` checks (``runs/release_signoff.txt``).


22. Release 3.0: 1.15 GHz speed grade
======================================

Release 3.0 is the function of release 1.1 synthesized and laid out afresh
for ``clk_core`` at 0.869 ns (1.1507 GHz), in the outline of release 1.0, so
that it takes the same place on the chip. The RTL is the patched copy of
``make eco1_src``, with no ECO stage. The interface is that of the Interface
Specification as patched by ECO 1, unchanged but for the clock and the
rates: the AFE delivers one sample every 16 cycles (71.9 MS/s a channel) and
the output carries one beam sample every 8 cycles (17.97 MS/s a beam at
NUM_BEAMS 7). ``clk_seq`` (5 ns), scan shift (10 ns), the uncertainties (30
ps setup, 10 ps hold), the 5% OCV derates and the port budgets of the top in
ns are those of release 1.0. The levels are signed off as
``rxbf_group_1150`` (module ``rxbf_group``) and ``rxbf_top_1150`` (module
``rxbf_top``), each with a locked limits file of its own name that scales
the SRAM powers with the clock (2.71, 4.34 and 3.25 mW) and asks for at
least 17.97 MS/s from the bench run at ``+period_ns=0.869``.

The stages of release 1.0 build both levels (``grade.mk``), run with
``RXBF_VARIANT=grade``. The settings that differ stand in
``flow/variant.tcl`` and ``constraints/rxbf_1150.sdc`` and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - setting
     - releases 1.0 and 1.1
     - release 3.0
     - used by
   * - ``clk_core`` period (``rxbf_core_period``)
     - 941 ps
     - 869 ps
     - constraints of every level and mode
   * - top wire to ``afe_strobe`` (``rxbf_grade_strobe_wire``)
     - 290 ps
     - 180 ps
     - partition constraints (section 22.1)
   * - partition core
     - from 54% utilization
     - 128.736 x 129.600 um, release 1.0's
     - floorplan, floorplan check
   * - cell flavours of synthesis and repair
     - RVT, LVT
     - RVT, LVT, SLVT
     - every stage (section 22.2)
   * - top clock buffers
     - RVT
     - LVT, as the partition's
     - top tree (section 22.4)
   * - output register
     - as synthesized
     - 22 flops on SLVT
     - top tree stage (section 22.1)
   * - power of the early IR estimate
     - SRAMs 2.5, 4.0, 3.0 mW
     - SRAMs 2.71, 4.34, 3.25 mW, logic x 1.083
     - ``flow/ir.tcl`` (section 22.3)

The bench's expected samples depend on the period, because the command
stream runs on ``clk_seq``, asynchronous to ``clk_core``. The grade's copy of
the sources (``make grade_src``) is the patched copy with the grade's period
in its ``design.json``. Its cases are made again by the model, and
``tests/gen_cases.py`` lengthens each case in proportion below 0.941 ns
(1,800 AFE words become 1,950 in ``reset_seq``), which leaves the cases of
release 1.0 as committed. The copy's bench differs from the patched bench
only in the folder it reads its cases from.

22.1 Budgets
------------

Every path loses 72 ps of period against release 1.0. The budgets were
derived again from the measured paths of release 1.0 and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - path
     - budget at 0.869 ns
   * - ``clk_core`` stage
     - 869 - 30 = 839 ps less setup, with 5% OCV at SS. About 530 ps of cell
       delay, 12% less than at release 1.0, which LVT (about 21% faster than
       RVT at SS) and SLVT (about 33%) on the critical cones give. The
       channel delay update stays one cycle.
   * - SRAM output to its first register
     - 869 - 30 - 218 = 621 ps less that register's setup. The SRAMs do not
       speed up with the flavours.
   * - ``afe_*`` in, at the top
     - 869 - 470 - 30 = 369 ps inside the top.
   * - ``beam_ready`` in and ``beam_*`` out
     - 869 - 612 - 30 = 227 ps each inside the top. The 22 flops that
       capture ``beam_ready`` also launch ``beam_*``, so the register is
       budgeted as one pair (below).

The partition's port budgets are the project's own and were derived again
for 0.869 ns. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ports
     - outside the partition
   * - ``ctl_*``, ``tbl_*`` and ``rst_core_n`` in, ``grp_*`` out
     - 55% of the period, 478 ps, for the wires of the top. 361 ps are
       left inside.
   * - ``afe_strobe`` in
     - 650 ps, the 470 ps input delay of the top and 180 ps of top wire.
       The final top of release 1.0 drives the strobe from its port to the
       farthest partition pin in 132 ps at SS with the derates
       (``u_group3``, 70 to 78 ps to the others). With the 290 ps of
       release 1.0 the partition would keep 79 ps inside, so the wire's
       allowance follows the measured wire with a margin, and 189 ps are
       left inside.
   * - ``afe_data`` in
     - 590 ps, as at release 1.0. 249 ps are left inside.
   * - ``scan_in``, ``scan_out``
     - 627.6 ps, 40% of the period and 280 ps of top wire.

In ``shift`` the strobe has 4.18 ns outside, and the other ports keep the
figures of release 1.0.

The output register captures ``beam_ready`` through its load enable and
launches ``beam_*``. With R the ready path plus setup and O the clock to
output plus the pin driver, and the register clocked x after the mean, the
ready slack is 206 + 0.95x - R and the output slack 206 - 1.05x - O, so both
pass only if R + O is at most about 412 ps, whatever x. The 22 flops are set
to SLVT at the top's tree stage (shorter setup and clock to output), and the
repair stages take SLVT cells on the ready path where they need them. The
input's hold at FF (min input delay 0) is the other side of the same path:
it takes delay cells in front of the register's D pins, which cost setup at
SS. A register clocked earlier than the mean would need fewer of them, but a
leaf of its own moved the register 31 to 34 ps before the mean after the
routed repairs, past the 30 ps of section 16
(``runs/records/grade_closure.rst``), so the register stays on the tree as
built. Both slacks are reported together in the flat timing and the
hand-off's timing reports.

22.2 Cell flavours
------------------

RVT is the first flavour, so the flops, taps and port buffers of synthesis
and the scan swap are RVT unless synthesis chose otherwise. Synthesis reads
the SS libraries of all three flavours and takes LVT and SLVT where a path
needs them, and every repair stage may change a cell's flavour for setup.
The partition's clock tree is LVT, as at release 1.0, and the top's is LVT
too (section 22.4). The flops that feed SRAM inputs are left to synthesis and
repair: an SLVT flop there would need about 15 ps more hold delay at FF.
``make grade_sram_flops`` counts the flavours of those flops, and ``make
grade_vt_stages`` the shares of each level at every stage that changes them
(section 22.6).

22.3 Power grid and IR
----------------------

The grid is release 1.0's at both levels. Logic and clock power grow with
the clock (x 0.941 / 0.869 = 1.083) and the SRAMs take the scaled powers of
the locked limits. The early estimate (``flow/ir.tcl``) on the grade's
first placement and the first floorplan's grid, before any change to either,
read 0.386% on ``VDD``
and 0.240% on ``VSS`` in the partition (59.6 mW) and 0.808% and 0.807% at
the top (37.9 mW of the top's own cells and SRAMs, each partition at 59.6
mW). In the partition the worst points lie in the rows at the west end of
the focus tables, under the north band (x = 30 to 36 um, y = 118 to 124 um).
At the top they lie at the row ends, on the partition pin of ``u_group3``
(``VDD``) and ``u_group0`` (``VSS``) and the end rows beside them, where the
early estimate reads about twice as high as sign-off (section 21.4).

22.4 Clock tree
---------------

The partition's tree is built as at release 1.0 (LVT buffers of drive 8 to
16, 20 ps skew limit). The top's tree takes LVT buffers as well, so that both
levels keep one flavour: BUFx4 slows by 1.90 from FF to SS in RVT and by
1.80 in LVT, and trees of different flavours balanced at SS would drift
apart at FF by 8 to 14 ps against the top's hold on the ``grp_*`` paths.
The top's pin balancing is derived again from the grade partition's views
(insertion 151 to 155 ps at SS, 98 to 100 ps at FF), and the clock slew
limits are those of release 1.0. Skew and boundary hold are measured flat at
SS and FF (``make grade_skew grade_flat_timing``).

22.5 Sign-off and checks
------------------------

The grade's levels are signed off with ``signoff/rxbf_group_1150.toml`` and
``signoff/rxbf_top_1150.toml``, the partition first, each whole run with
``--record``, and power and ir again on ``+test=virus_swing``. The project's
scripts run on the grade's final files: the scan flush of both netlists, the
four-state reset test of the gate-level netlists, flat timing with the
grade's partition SPEF (setup and hold at SS, hold at FF), the skew across
the hierarchy at SS and FF, the floorplan checks (54% within 1% and the fixed
core for the partition, with the spoiled copy that must fail), SLVT share,
cell count, the flavours by stage and behind the SRAM inputs, and the IR
maps (``make signoff_grade``).

22.6 Results
------------

The flavour shares of each level at every stage that changes them (``make
grade_vt_stages``) are listed below. Macros, taps, fillers and decaps are not
counted.

==========================  ==========================  =====================
stage                       partition RVT / LVT / SLVT  top RVT / LVT / SLVT
==========================  ==========================  =====================
synthesis                   93.7% / 3.4% / 2.9%         74.5% / 14.7% / 10.8%
placement repair            88.5% / 7.5% / 4.0%         72.3% / 10.2% / 17.5%
tree and first hold repair  89.0% / 8.1% / 2.8%         72.2% / 13.8% / 14.0%
repair on global routes     89.2% / 8.0% / 2.8%         73.0% / 14.0% / 13.0%
final                       89.2% / 8.0% / 2.8%         72.8% / 13.7% / 13.6%
==========================  ==========================  =====================

The flops behind the partition's 824 SRAM inputs stay RVT: 777 of 785 are
RVT, 7 LVT and 1 SLVT (``make grade_sram_flops``), against 780 RVT and 5 LVT
at release 1.0 (``make sram_flops_release``). The cell counts after the first
hold repair at 0.869 ns and at the final layout are listed below, with the
HB delay cells among them.

======================================  =================  ===============
count                                   release 1.0        release 3.0
======================================  =================  ===============
partition, after the first hold repair  22,268 (676 HB)    22,255 (727 HB)
partition, final                        22,576 (978 HB)    22,483 (957 HB)
top, after the first hold repair        24,768 (572 HB)    23,040 (395 HB)
top, final                              25,678 (1,120 HB)  23,657 (807 HB)
placed cells of the block               115,982            113,589
======================================  =================  ===============

The grade needs fewer hold cells than release 1.0. Its faster cells shorten
the minimum paths, but synthesis and the repairs took fewer buffers at the top
for setup, and the top's LVT tree is 30 ps shorter than release 1.0's RVT
tree. The placed count is 0.5% over the estimate of 113,000.

The results of the grade's runs are listed below. They come from the
clean-checkout ``make signoff`` at 79718b0 (``runs/records/grade_signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - figure
     - limit
     - release 3.0, and its run
   * - whole sign-off, ``+test=virus``
     - SIGNOFF PASS
     - partition PASS, 28 checks passed; top PASS, 29 checks passed, its
       ``levels`` check reading the partition's run
       (``runs/rxbf_group_1150_signoff.txt``, ``runs/rxbf_top_1150_signoff.txt``)
   * - setup at SS, 5% OCV, 869 ps
     - slack >= 0
     - partition +25.9 ps (``afe_strobe`` input path); top +17.3 ps
       (``beam_ready`` into ``u_out_stage.beam_data[7]``); whole design flat
       +7.3 ps (``beam_ready`` into ``beam_valid``) (``make grade_flat_timing``)
   * - output register (DR-27)
     - both sides >= 0
     - ``beam_ready`` side +17.3 ps, ``beam_*`` side +80.7 ps at sign-off of
       the top; +7.3 ps and +44.9 ps in flat timing
   * - hold at FF and SS
     - slack >= 0
     - partition +4.7 ps (FF), +22.5 ps (SS); top +7.5 ps (FF), +23.0 ps
       (SS); flat +6.6 ps (FF), +22.5 ps (SS)
   * - static drop, ``+test=virus``
     - partition 0.5%, top 1.9%
     - partition 0.232% (``VDD``), 0.229% (``VSS``); top 1.542%, 1.485%,
       worst at the beam-history SRAMs (``ir`` of the whole runs, ``runs/ir/``)
   * - static drop, ``+test=virus_swing``
     - the same
     - partition 0.230%, 0.233% (50.30 mW); top 1.581%, 1.530% (252.09 mW)
       (``power`` and ``ir`` runs)
   * - power, ``+test=virus`` (TT)
     - none
     - partition 52.66 mW, 39.02 mW of it in its six SRAMs; whole design
       249.70 mW, each partition at its own run's power
   * - die area
     - 17,247 and 107,653 um2
     - 17,246.9 and 107,652.2 um2 (``goals``)
   * - starting utilization of the partition
     - 54% within 1%, core 128.736 x 129.600 um
     - 53.7%, the same core (``make floorplan_check-rxbf_group_1150``)
   * - SLVT share
     - at most 32%
     - partition 2.8%, top 13.6% (``scripts/vt_share.py``)
   * - ``clk_core`` skew across the hierarchy
     - within 100 ps; port registers within 30 ps of the mean
     - 45.6 ps (SS), 30.6 ps (FF); port registers -6.1 ps at most at SS
       (``make grade_skew``)
   * - scan chains
     - at most 800 flops, one clock
     - 8 a partition (632 and 633 flops) and 40 at the top (25,291 flops,
       longest 640), all flushed (``make grade_scan_flush``)
   * - four-state reset
     - no control output unknown
     - PASS, ``cmd_ready`` and ``beam_valid`` known at all 2,014 edges
       (``make grade_reset_x``)
   * - placed cells
     - about 113,000
     - 113,589 (4 x 22,483 + 23,657), 0.5% over (``make grade_cell_count``)
   * - SRAMs
     - 27
     - 27
   * - ``bench_beam_msps`` at ``+period_ns=0.869``
     - at least 17.97
     - 17.980
   * - bench coverage and mutants
     - the locked limits
     - partition 100% of lines and branches, mutants 29 of 30 (19 of 20 in
       control); top 99.78% of lines and 99.26% of branches, mutants 30 of 30
       (20 of 20)

22.7 Toward 1.2 GHz
-------------------

At 1.2 GHz (833 ps) every path loses another 36 ps. The worst paths of each
class at 0.869 ns, read from the final layouts at SS with the flow's timer
(``make grade_path_classes``), are listed below.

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

The output register limits first: with 382 ps for R + O, the ``beam_ready``
path with its hold cells and the pin driver no longer fit, and the load
enable's restructuring (section 22.1) or a faster pin driver is the next
step. The partition's ``afe_strobe`` budget comes next. It is the project's
own, and the top's strobe wire leaves about 83 ps of its own slack at 0.869
ns, so the split can move again. The scan ports scale with the period and
keep about 10 ps. The datapath of the partition (boxcar products, group
sums), the ``afe_data`` pin flops and the coefficient write data follow,
within about 10 ps of the limit.

23. Release 3.1: spare-cell islands
===================================

Release 3.1 is release 3.0 laid out again at both levels with islands of
spare gates and flops in its base layers. A block whose cells all serve the
function can only be fixed after tapeout with every mask made again. With
spares in place, a later functional fix (such as ECO 2, section 24) can
rewire them in metal alone and leave every base layer as it is. The function, netlists,
constraints, outline, pins, bump array and grid are release 3.0's (section
22), and the levels are signed off as ``rxbf_group_spare`` (module
``rxbf_group``) and ``rxbf_top_spare`` (module ``rxbf_top``) under release
3.0's locked limits. The spares are added by the layout flow and are not in
the RTL.

``spare.mk`` lays out release 3.0's synthesized netlists with the grade's
settings and ``RXBF_SPARES=1``, which adds the stage ``4_spares``
(``flow/spares.tcl``) between global placement and the chain stitching. With
the variable unset, every stage of the earlier releases runs as before.

23.1 Island contents
--------------------

Each island holds the 17 RVT cells listed below, in three rows about 2.8 um
wide, every cell on whole sites.

=========  ===================  =====  =========================================
type       cell                 count  use in a metal-only fix
=========  ===================  =====  =========================================
``sdff``   SDFHx1_ASAP7_75t_R   2      a register or a two-flop synchronizer
``inv``    INVx1_ASAP7_75t_R    2      inversion
``buf``    BUFx4_ASAP7_75t_R    1      drives a long return leg
``nand``   NAND2x1_ASAP7_75t_R  2      logic
``nor``    NOR2x1_ASAP7_75t_R   2      logic
``and``    AND2x2_ASAP7_75t_R   1      logic
``or``     OR2x2_ASAP7_75t_R    1      logic
``xor``    XOR2x1_ASAP7_75t_R   1      compare, toggle
``aoi``    AOI22x1_ASAP7_75t_R  1      mux, enable
``oai``    OAI22x1_ASAP7_75t_R  1      mux, enable
``hb``     HB1xp67_ASAP7_75t_R  2      hold delay into an SRAM input
``tie``    TIELOx1_ASAP7_75t_R  1      holds every spare input low
=========  ===================  =====  =========================================

Every spare is named ``spare_<island>_<type><n>``, the island being ``c``
or ``s`` for the clock of its flops (``clk_core`` or ``clk_seq``) and a
number (``spare_c05_nand1``). Every input of a spare gate and the flops' D
sit on the island's tie-low net (``spare_<island>_tie``), and the gates'
outputs are left open. The flops take the scan enable on SE and join the
chains of their clock through SI and QN, so that a fix rewires D and QN in
metal and the flop stays on its tree and chain. Every spare but the flops is
``dont_touch``, and every spare is fixed where it stands, so no later stage
sizes, moves or removes it. The tree builder stops at a ``dont_touch`` flop,
so the flops are left free.

23.2 Placement
--------------

The islands are placed after global placement, when the registers of the
control units stand near their final places, and before legalization. The
stage finds by query the rows (cut at the macro halos by the taps), the
macros, the blockages, the ports and the registers of the control units
(``flow/spare_units.txt``), and places each island's cells on free sites
around a chosen centre. An island never stands in a macro halo, in the
partition's north band above its highest macro (the focus tables), below the
top's north region (so never in a channel between partitions), or within 8
um of a port or of the top's output register (5 um in the rule, with room
for the port buffers and flops that legalization moves).

The reach rule (section 23.3) decides most places. The registers of each
clock domain that no island of that domain reaches within 25 um get an
island at the candidate that reaches the most of them, and the remainder are
tried again at 30 um. The 25 um leave room for the few um by which
legalization and repair move a register after global placement. The
command interface's ``clk_seq`` registers get two islands at least. The
partition then takes further islands where they are farthest from every
island, up to 12, and the top takes an island at each point of a 40 um grid
over its north region that has none within 30 um.

The rule first left 43 of the partition's 323 control registers beyond
every place: the pin registers of ``u_tbl`` and ``u_ctl`` in the north band
above the back-to-back focus tables (x = 50 to 76 um, y = 124 to 130 um) lie
more than 30 um from any row outside the band and the tables' halos (the
worst 50.3 um). In release 3.1 the tables stand 4.32 um further apart each
way (a gap of 9.07 um, 4.75 um of rows between the halos), and the islands
in that gap reach the band. The partition's pins keep the places that the
abutting tables give them, so its abstract's pins equal release 3.0's.

The island counts are listed below (``reports/spare_islands.txt`` of the
stage ``4_spares``).

===========  =======  ===================  ======  =====  ======  ==========
level        islands  by the reach rule    spread  grid   spares  spare flops
===========  =======  ===================  ======  =====  ======  ==========
partition    12       9                    3       --     204     24
top          33       16 (4 on clk_seq)    --      17     561     66
block        81       --                   --      --     1,377   162
===========  =======  ===================  ======  =====  ======  ==========

The top needs more islands than the 24 that the plan estimated, because its
output stage (743 registers) and command interface (1,027) spread over the
north region, and 16 islands are needed to reach all 2,269 control
registers before the grid fills the rest.

23.3 Reach and clocking
-----------------------

Every register of a control unit must have an island within 30 um
(Manhattan, from the register's origin to the island's centre) that holds
every spare type and whose flops are on the register's own clock. The units
are listed in ``flow/spare_units.txt``: at the top the command interface
(``u_cmd_cdc``, ``u_cmd_decode``, on both clocks), the line sequencer, the
zone and coefficient control of the compression filter (its sequence, issue
and history-write registers) and the output stage, and in the partition the
group control (``u_ctl``) and the focus-table control (``u_tbl`` less its
word registers). ``scripts/spare_check.py reach`` measures the rule on the
final DEF and fails on an incomplete island or a register out of reach. The
results on the final layouts are listed below (``make spare_reach``).

=================================  =========  ===========  =================
unit                               registers  clock        farthest (um)
=================================  =========  ===========  =================
partition group control            71         clk_core     24.7
partition focus-table control      252        clk_core     26.6
top command interface              1,027      both         24.2
top line sequencer                 324        clk_core     24.5
top zone and coefficient control   175        clk_core     25.1
top output stage                   743        clk_core     23.1
=================================  =========  ===========  =================

The spare flops join their domain's root net before the tree is built, so
that the tree builder clusters them onto the nearest leaves of that tree and
balances it with them. A leaf behind a clock gate would make a spare an
enabled register, and neither level has a clock gate on the roots that the
spares join. ``scripts/spare_check.py clocks`` lists each spare flop's leaf
driver and fails on a gated path or a domain other than its island's. On
the final layouts the partition's 24 spare flops sit on ``clk_core`` leaves
among 5,086 registers, and the top's 58 and 8 on ``clk_core`` (4,553
registers) and ``clk_seq`` (594), all ungated. The chain stitching puts each
spare flop on a chain of its own clock (section 23.5).

23.4 Timing budget of a metal-only fix
--------------------------------------

A fix through a spare adds a leg out to the island and a leg back. The
budget was estimated on the routed top of release 3.1 in a scratch session
(``make spare_detour_budget``, ``scripts/detour_budget.tcl``). For each top
unit a register 24 to 31 um from an island is tapped by the island's NAND2
(both inputs on the tapped net), and the NAND2 drives the D of a second
register of the unit (a) directly or (b) through the island's BUFx4. A fifth
case drives the coefficient SRAM's write enable from the island's spare flop
through the NAND2 with none, one or both HB1xp67 cells. The edits are made
in memory and never written. New nets have no routed wires, so each slack is
timed on placement estimates before and after the edit, and the change is
added to the routed slack. The results are listed below (ps, setup at SS,
hold at FF).

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 14 20 14

   * - unit (tap leg, return leg)
     - case
     - detour setup
     - detour hold (estimated)
     - other loads of the tapped net, change (to)
     - SRAM pin hold (estimated)
   * - command interface (26 um, 24 um)
     - a / b
     - +511 / +526
     - +85.5 / +88.0
     - -65.4 (+483.0)
     - --
   * - line sequencer (24 um, 25 um)
     - a / b
     - +563 / +559
     - +63.9 / +70.0
     - -57.3 (+97.0)
     - --
   * - zone and coefficient control (31 um, 27 um)
     - a / b
     - +434 / +439
     - +71.7 / +74.1
     - -59.7 (+324.2)
     - --
   * - output stage (28 um, 27 um)
     - a / b
     - +522 / +531
     - +68.5 / +72.7
     - -66.8 (+263.0)
     - --
   * - coefficient SRAM write enable, from the spare flop (1 um, 11 um)
     - i / ii / iii
     - +652 / +603 / +578
     - --
     - -24.3 (+685.2)
     - -14.1 / +10.0 / +20.3

The detours themselves keep hundreds of ps of setup, because each is a
single stage from a flop. The cost falls on the tapped driver: every
launching flop is an RVT SDFHx1, whose QN drives the extra 7 fF of two gate
inputs and 24 to 31 um of wire, and the other paths from that flop lose 57
to 67 ps at SS. The BUFx4 helps only the return leg. The reach budget that
a metal-only fix is chosen against is therefore:

* a net tapped at up to 30 um from its island must have at least 70 ps of
  setup slack on its other paths at SS, or be tapped nearer the island or
  at a stronger driver;
* the return leg to a register costs nothing that matters at this reach,
  and the BUFx4 is for legs beyond it or for several loads;
* a spare flop that drives an SRAM control input needs both HB1xp67 cells:
  hold at FF is -14.1 ps with the NAND2 alone, +10.0 ps with one and +20.3
  ps with both (estimated wires). Adding the difference between the routed
  and the estimated slack of the pin's present path, which belongs to that
  path and not to the detour, gives -4.0 ps with both, so such a fix must be
  checked for hold at FF on its own routes in its sign-off and may need
  the BUFx4 as a third delay.

Hold at FF stays above +63 ps on every register detour. Slew and load limits
after the edit, and the shift and capture modes, are not estimated.

23.5 Sign-off and checks
------------------------

Both levels are signed off with ``signoff/rxbf_group_spare.toml`` and
``signoff/rxbf_top_spare.toml``, the partition first, each whole run with
``--record``, and power and ir again on ``+test=virus_swing``. No structure
exception was needed for the spares: sign-off's ``structure`` check passed
without an entry for them. The project's scripts of release 3.0 run on the
final files (scan flush, four-state reset, flat timing, skew across the
hierarchy, floorplan checks with the spoiled copy, SLVT share, IR maps), and
with them the checks of the spares, each seen to fail on spoiled copies of
the final layouts (``make spare_spoil``, ``tests/spares/``):

* reach by domain and island contents (``make spare_reach``);
* the spare flops' leaves (``make spare_clocks``);
* function cells, spares and placed cells against the estimate (``make
  spare_cell_count``);
* the spares of every stage against those of ``4_spares``: the same cells,
  masters, places, orientations and fixed status, ``dont_touch`` on all but
  the flops, and the placement rules on the last stage (``make
  spare_stages-rxbf_group_spare spare_stages-rxbf_top_spare``,
  ``scripts/spare_stages.py``);
* the spare map of each level for the hand-off (``make spare_maps``).

23.6 Results
------------

The results of release 3.1 are listed below beside those of release 3.0.
They come from the clean-checkout ``make signoff`` at e746785
(``runs/records/spare_signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 26 16 29 29

   * - figure
     - limit
     - release 3.0
     - release 3.1, and its run
   * - whole sign-off, ``+test=virus``
     - SIGNOFF PASS
     - partition PASS (28 checks), top PASS (29)
     - partition PASS (28 checks), top PASS (29), its ``levels`` check
       reading the partition's run (``runs/rxbf_group_spare_signoff.txt``,
       ``runs/rxbf_top_spare_signoff.txt``)
   * - setup at SS, 869 ps
     - slack >= 0
     - partition +25.9 ps, top +17.3 ps, flat +7.3 ps
     - partition +22.5 ps (``scan_in[3]`` into a pin flop's scan input),
       top +11.8 ps (``beam_ready`` into ``beam_index[0]``), flat +13.5 ps
       (``make spare_flat_timing``)
   * - output register (DR-27)
     - both sides >= 0
     - ``beam_ready`` +17.3 ps, ``beam_*`` +80.7 ps; flat +7.3 ps and
       +44.9 ps
     - ``beam_ready`` +11.8 ps, ``beam_*`` +66.7 ps at sign-off of the top;
       +13.5 ps and +26.8 ps in flat timing
   * - hold at FF and SS
     - slack >= 0
     - partition +4.7 ps (FF), top +7.5 ps (FF)
     - partition +5.6 ps (FF), +24.2 ps (SS); top +8.5 ps (FF), +23.5 ps
       (SS); flat +6.8 ps (FF), +23.5 ps (SS)
   * - static drop, ``+test=virus``
     - partition 0.5%, top 1.9%
     - partition 0.232%, 0.229%; top 1.542%, 1.485%
     - partition 0.217% (``VDD``), 0.203% (``VSS``); top 1.546%, 1.489%,
       worst at the beam-history SRAMs (``runs/ir/``)
   * - static drop, ``+test=virus_swing``
     - the same
     - partition 0.230%, 0.233%; top 1.581%, 1.530%
     - partition 0.211%, 0.202% (50.49 mW); top 1.584%, 1.532% (253.2 mW)
   * - power, ``+test=virus`` (TT)
     - none
     - partition 52.66 mW, whole design 249.70 mW
     - partition 52.86 mW, whole design 250.79 mW
   * - SLVT share
     - at most 32%
     - partition 2.8%, top 13.6%
     - partition 1.6%, top 14.9% (``scripts/vt_share.py``)
   * - ``clk_core`` skew across the hierarchy
     - within 100 ps; port registers within 30 ps of the mean
     - 45.6 ps (SS), 30.6 ps (FF)
     - 47.6 ps (SS), 24.7 ps (FF); port registers within 15.7 ps (SS) and
       8.3 ps (FF) of the mean (``make spare_skew``)
   * - scan chains
     - at most 800 flops, one clock
     - 8 a partition, 40 at the top (25,291 flops)
     - 8 a partition (635 and 636 flops with the 24 spare flops), 40 at the
       top (25,453 flops, longest 648), all flushed (``make
       spare_scan_flush``)
   * - four-state reset
     - no control output unknown
     - PASS
     - PASS, ``cmd_ready`` and ``beam_valid`` known at all 2,014 edges
       (``make spare_reset_x``)
   * - cells
     - about 113,000
     - 113,589 placed, 0.5% over
     - function cells 113,994 (4 x 22,592 + 23,626), 0.9% over; spares
       1,377 (4 x 204 + 561); placed 115,371 (``make spare_cell_count``)
   * - reach of the control registers
     - 30 um, every spare type, own clock
     - --
     - every register of the six units, farthest 26.6 um (``make
       spare_reach``)
   * - spares through the stages
     - none sized, moved or removed
     - --
     - 204 and 561 spares with the masters, places and orientations of
       ``4_spares`` at every later stage (``make spare_stages-*``)
   * - ``bench_beam_msps`` at ``+period_ns=0.869``
     - at least 17.97
     - 17.980
     - 17.980
   * - bench coverage and mutants
     - the locked limits
     - partition 100%, 100%, mutants 29 of 30 (19 of 20); top 99.78%,
       99.26%, 30 of 30 (20 of 20)
     - the same figures (the RTL and bench are release 3.0's)

Hold at FF is 0.9 ps better in the partition and 1.0 ps better at the top
than in release 3.0, so the spares did not take the thin margins of
release 3.0. The ``beam_ready`` side lost 5.5 ps and the output side 14.0 ps
at sign-off, while the flat ``beam_ready`` path gained 6.2 ps and the flat
output side lost 18.1 ps. The nearest island stands 6.3 um from the output
register.

24. ECO 2: command queue at a seq reset
=======================================

Release 3.2 is release 3.1 with ECO 2, which mends the command queue of
``cmd_cdc`` at a seq reset. Releases 1.0 to 3.1 have the fault below, and
release 3.2 alone carries the mend. The RTL, constraints and flow of the
earlier releases stay as they are. The RTL, unit test, testbench and case
changes are patches in ``eco/eco2/``, which ``make eco2_src`` applies to the
grade's copy of the sources (release 3.0's, with ECO 1) in
``build/eco2/src``.

24.1 Fault and mend
-------------------

The synchronized seq reset clears the ``clk_seq`` synchronizers of
``core_ack`` and of the read pointer (``u_sync_core_ack`` to 1,
``u_sync_rptr`` to 0) at its assertion. The state and staging registers
clear only at the next ``clk_seq`` edge. In releases 1.0 to 3.1,
``stay_open`` is still high until that edge, and with the synchronized read
pointer at 0 ``fifo_full`` is bit 4 of the write pointer. A staged word then
moves into the queue at that edge whenever that bit is 0 or the queue has
room, and the write pointer advances. With a full queue, the word lands in
the entry of the unread head. The core side closes two or three
``clk_core`` edges after the assertion (section 12), so the decoder can
still read the new word. A ``BANK_SWAP`` staged behind a ``LINE`` header
that waits for a pending line is then carried out ahead of that header, and
the next payload word is taken as a header. Every later line uses the other
bank until the next ``BANK_SWAP`` or core reset, and nothing at the ports
shows it.

ECO 2 gives ``stay_open`` the synchronized seq reset
(``eco/eco2/rtl.patch``). At every ``clk_seq`` edge that samples it low, no
word moves from the staging register, none is taken in, and the write
pointer holds. Every other use of the two cleared synchronizers on the
``clk_seq`` side is behind a register that the seq reset clears at that
edge (``seq_state``, ``seq_req``, ``stg_valid``) or behind ``cmd_ready_q``,
which it clears at once.

24.2 ECO stage
--------------

The change is made by two stages on the routed database of release 3.1
(``build/rxbf_top_spare/10_final.odb``), ``eco/eco2/eco2_top.tcl`` (stage
``11_eco2``) and ``eco/eco2/eco2_final.tcl`` (stage ``12_final``). In the
netlist of release 3.1 the term that ``stay_open`` shares with the restart
logic (``core_ack_s & seq_state[1] & core_up_s``) is the output of an
``OR3`` (inverted) and of the inverter after it. Of their loads, an ``OR3``
builds ``stay_open & stg_valid`` inverted, which drives the queue write, the
write pointer, ``stg_valid`` and ``cmd_ready``, and an ``AND2`` builds
``stay_open`` for the staging register's load. The stage checks each of
these cells for its master and nets, and fails on any other layout. The
``AND2`` and a ``NAND2`` of the nearest island with both unused take the
term and the synchronized seq reset and drive the two pins. The restart
logic keeps the term as the RTL has it. The spares' ``dont_touch`` is
lifted for the edit and set again, and the changed nets are routed
incrementally with the fillers in place. The result is listed below.

=============================  ===============================================
item                           result
=============================  ===============================================
cells used                     ``spare_s00_and0`` (``AND2x2``) and
                               ``spare_s00_nand0`` (``NAND2x1``) of island
                               ``s00``, 12.4 and 13.2 um from the farthest
                               cell they join
cells added, moved, removed,   0, 0, 0, 0
resized
nets rerouted                  6: the two new nets, the term and its
                               complement, the synchronized seq reset and
                               the island's tie net
router violations              0, and 0 faults in the wiring check
=============================  ===============================================

24.3 Sign-off of the ECO
------------------------

``signoff/rxbf_top_eco2.toml`` includes release 3.1's locked limits and
bump feed points unchanged. Its design file (``eco/eco2/design.json``) names
the patched copy of the RTL and testbench, ``files.synth`` is the patched
RTL's synthesis, and its ``[frozen]`` table starts from release 3.1's final
DEF and keeps ports, pins, pin order, outline and base layers. The targets of
the ECO are goals on the frozen figures, each bound with its reason in the
configuration: no cell added, moved, removed or resized, and at most 6 nets
rerouted. The spare partition's whole run stands for the levels check,
because the partition is not touched. The crossing entries of the command
queue and the seq reset state what the mended queue does.

24.4 Verification of the ECO
----------------------------

The unit test of ``cmd_cdc`` (``eco/eco2/unit.patch``) fills the queue
behind a head word that its receiver holds, as the decoder holds a waiting
``LINE`` header, with one more word staged, and asserts the seq reset
0.1 to 3 ns before a ``clk_seq`` edge: ten cases in the lap where bit 4 of
the write pointer is 0 and four in the other. The receiver takes any other
head word, which then fails the expected stream. At every ``clk_seq`` edge
that samples the synchronized seq reset low, it checks that no queue word,
the staged word and the write pointer change, the clear of both resets
apart.

The testbench takes a reset a given number of ``clk_seq`` edges after a
word's transfer and a given time before the next edge
(``eco/eco2/tb.patch``). The run ``+test=reset_seq_full``
(``eco/eco2/cases.patch``) writes different coefficients into the two banks
and repeats the case of section 24.1 eight times: a running line, a pending
one, a ``LINE`` header waiting at the head with its payload and an 11-word
packet of an unknown opcode filling the queue, a ``BANK_SWAP`` staged, and
``rst_seq_n`` asserted four ``clk_seq`` cycles later, 0.15 to 1.9 ns before
an edge in the lap where bit 4 is 0 and 0.5 and 1.5 ns in the other. A
``LINE`` sent after the release waits for the pending line, and its
expected samples use bank 0.

``eco/eco2/unmended.sh`` (``make eco2_unmended``) runs both on the copy with
the RTL patch taken out, and passes only when both fail with the faults
that the patch removes. The results are listed below.

==========================  ================================================  ================================
test                        mended (release 3.2)                              unmended (releases 1.0 to 3.1)
==========================  ================================================  ================================
unit test, Verilator        PASS, 36 seq resets, 14 against a full queue,     FAIL, 15 queue entries changed,
                            the queue held at 191 ``clk_seq`` edges           15 write-pointer moves, 5 wrong
                                                                              words received
unit test, four-state       PASS, 37 seq resets, 14 against a full queue,     not run
                            held at 199 edges
``+test=reset_seq_full``    PASS, 2,555 samples of 24 lines                   FAIL, 662 errors from the first
                                                                              line after the first reset
==========================  ================================================  ================================


24.5 Results
------------

The results of release 3.2 are listed below beside those of release 3.1.
Release 3.1's come from the clean-checkout ``make signoff`` at e746785, and
release 3.2's from the ECO's sign-off and scripts at 9a3bcfd
(``runs/records/eco2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 3.1
     - release 3.2, and its run
   * - whole sign-off, ``+test=virus``
     - PASS (29 checks)
     - PASS (30 checks, frozen and goals with the frozen figures among them)
       (``runs/rxbf_top_eco2_signoff.txt``)
   * - setup at SS, ``func``; hold at FF
     - +11.8 ps; +8.5 ps
     - +11.8 ps; +8.5 ps
   * - setup at SS, ``shift``
     - +5,097.6 ps
     - +4,726.0 ps, from the ``rst_seq_n`` port through the new ``NAND2``
   * - flat timing, setup at SS; hold at FF
     - +13.5 ps; +6.8 ps
     - +13.5 ps; +6.8 ps (``make eco2_flat_timing``)
   * - static drop, ``+test=virus`` and ``+test=virus_swing``
     - 1.546%, 1.584% (``VDD``)
     - 1.546%, 1.584% (``VDD``)
   * - power, ``+test=virus`` (TT)
     - 250.79 mW
     - 250.79 mW
   * - frozen figures
     - (start)
     - 0 cells added, moved, removed or resized, 6 nets rerouted, no port,
       pin, outline or base-layer change
   * - bench coverage and mutants
     - 99.78% of lines, 99.26% of branches, 30 of 30 (20 of 20)
     - 99.777% of lines (896 of 898), 99.256% of branches (400 of 403), 30
       of 30 (20 of 20)
   * - scan flush, four-state reset
     - PASS
     - PASS (``make eco2_scan_flush eco2_reset_x``)

25. References
==============

The documents cited are listed below.

* *Harmotome-RXBF requirements* (the customer requirements), sections
  Function, Clocks and interfaces, Floorplan and power, Targets, Known risks
  and Hand-off.
* J. H. Cheong, Y. Y. H. Lam, K. T. Tiew, L. M. Koh, *Sigma-delta receive
  beamformer based on cascaded reconstruction for ultrasound imaging
  application*, IEEE Transactions on Ultrasonics, Ferroelectrics, and
  Frequency Control 55(9), 2008, pp. 1935-1946.
* Y. Deng, J. H. Cheong, Y. Y. H. Lam, L. S. Ng, *VHDL Implementation of
  Sigma-delta Beamformers for Ultrasound Application*.
