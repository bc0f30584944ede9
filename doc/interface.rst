======================================
Harmotome-RXBF interface specification
======================================

This document states what is seen at the ports of ``rxbf_top`` and of its
partition ``rxbf_group``, fully enough to verify the design from it. Where
two requests can meet on one address or resource, it gives the outcome, or
says that the order is free. Section numbers are cited by the testbench
(``tb/rxbf_tb.sv``) and by the reference model (``model/rxbf_model.py``),
which implements sections 3 to 6 bit for bit.

``NB`` stands for ``NUM_BEAMS`` (``rtl/rxbf_defs.vh``), 7 in this design
(set by the size rule of ``doc/specification.rst`` section 19); the design
supports 6 to 8, and every rule below holds for each of them. Numbers are
decimal unless written ``0x``. Signed values are two's complement. ``>>`` on
a signed value is an arithmetic shift.

1. Ports of rxbf_top
====================

========================  =====  ==========  =========================================
port                      dir    clock       meaning
========================  =====  ==========  =========================================
``clk_core``              in     none        1.0625 GHz core clock (941 ps)
``rst_core_n``            in     async       core-domain reset, active low (section 7)
``clk_seq``               in     none        200 MHz command clock, asynchronous to
                                             ``clk_core``
``rst_seq_n``             in     async       command-domain reset, active low
``afe_data[127:0]``       in     clk_core    one bit per channel; channel ``c`` is bit
                                             ``c``; channels ``32g`` to ``32g+31``
                                             belong to partition ``u_group<g>``
``afe_strobe``            in     clk_core    high for one cycle when ``afe_data``
                                             holds a new sample (section 2)
``cmd_data[31:0]``        in     clk_seq     command word (section 4)
``cmd_valid``             in     clk_seq     command word offered
``cmd_ready``             out    clk_seq     command word accepted when high with
                                             ``cmd_valid`` at a rising edge
``beam_data[15:0]``       out    clk_core    beam sample, signed (section 6)
``beam_index[3:0]``       out    clk_core    beam number, 0 to NB-1
``beam_last``             out    clk_core    last sample of this beam in its line
``beam_valid``            out    clk_core    sample offered
``beam_ready``            in     clk_core    sample taken when high with
                                             ``beam_valid`` at a rising edge
``scan_en``               in     none        scan shift enable (test only)
``test_mode``             in     none        test mode: bypasses reset synchronizers
``scan_in[39:0]``         in     none        scan chain inputs (section 8)
``scan_out[39:0]``        out    none        scan chain outputs
========================  =====  ==========  =========================================

In functional use ``scan_en`` and ``test_mode`` are held low.

2. Sample frames
================

``afe_strobe`` is high for one ``clk_core`` cycle in every 16; the bits of
``afe_data`` in that cycle are one sample of each channel. A frame is the 16
cycles that start on the cycle after a strobe. Strobes at other spacings are
outside this specification.

Samples are numbered per channel from the core reset: sample ``n`` (``n >= 0``)
is the ``n``-th strobe that the design takes after ``rst_core_n`` rises
(section 7). Frame ``n`` is the frame that starts after sample ``n``'s strobe.
``x_c[n]`` is channel ``c``'s bit of sample ``n`` taken as 0 or 1. Samples with
``n < 0`` (none written since the reset) read as ``x_c[n] = 0``.

The design keeps the last 2,048 samples of every channel.

3. Focus tables
===============

Each partition holds its own two focus tables, each 64 words of 256 bits. A
word is addressed by ``{zone[2:0], quad[2:0]}`` (address = ``8*zone + quad``)
and holds the parameters of one focal zone for the four partition channels
``4*quad`` to ``4*quad+3`` (global channel ``32g + 4*quad + j``, ``j`` = 0 to
3). Let ``H = NB/2``, rounded down (3 at NB = 7: table 0 holds beams 0 to 2,
table 1 beams 3 to 6). Bit fields, with ``j`` the channel in the
quad and ``b`` the beam index within the table:

Table 0 (beams 0 to H-1):

* offset of beam ``b`` (``b`` = 0 to H-1) for channel ``j``: bits
  ``[6*(4*j+b)+5 : 6*(4*j+b)]`` (bits 0 to 95); fields of beams ``b >= H`` are
  ignored.
* rate of channel ``j``: bits ``[96+28*j+16 : 96+28*j]`` (17 bits).
* lag of channel ``j``: bits ``[96+28*j+27 : 96+28*j+17]`` (11 bits); read in
  zone 0 only.
* bits 208 to 255 are ignored.

Table 1 (beams H to NB-1):

* offset of beam ``H+b`` (``b`` = 0 to NB-H-1) for channel ``j``: bits
  ``[6*(4*j+b)+5 : 6*(4*j+b)]``; fields of ``b >= NB-H`` are ignored.
* weight of channel ``j``: bits ``[96+8*j+7 : 96+8*j]``, signed 8 bits.
* bits 128 to 255 are ignored.

Codes are taken as follows:

* rate: 17 bits with 16 fraction bits; ``0x10000`` is 1.0; codes above
  ``0x10000`` are taken as ``0x10000``.
* lag: codes below 80 are taken as 80, codes above 2,000 as 2,000.
* offset: codes above 40 are taken as 40.

Table contents are kept across both resets; they are unknown until written.

4. Command stream
=================

4.1 Port
--------

A word is transferred at a rising edge of ``clk_seq`` where ``cmd_valid`` and
``cmd_ready`` are both high. ``cmd_ready`` comes from a register; it may be
low at any time, and the sender keeps ``cmd_valid`` and ``cmd_data`` until the
transfer. ``cmd_ready`` is low while ``rst_seq_n`` is low, from at most three
``clk_seq`` cycles after ``rst_core_n`` falls while it is low, and until the
restart that follows either reset ends (section 7); otherwise it is low only
while the command queue (16 words plus one staging register) is full, and
for the two or three ``clk_seq`` cycles after a word leaves a full queue in
which the block learns of the free entry.

4.2 Packets
-----------

A packet is a header word followed by ``len`` payload words.

=============  =========================================================
header bits    meaning
=============  =========================================================
``[31:24]``    opcode
``[23:16]``    ``len``, payload length in words, 0 to 255
``[15:0]``     fields of the opcode
=============  =========================================================

=========  ================  =====  ===========================================
opcode     name              len    fields
=========  ================  =====  ===========================================
``0x01``   ``LINE``          4      none (ignored)
``0x02``   ``FOCUS_WR``      8      ``[3:0]`` group mask (bit ``g`` writes
                                    ``u_group<g>``), ``[4]`` table,
                                    ``[13:8]`` word address
``0x03``   ``COEF_WR``       8      ``[4:0]`` word address in the shadow bank:
                                    ``{zone[2:0], tap_group[1:0]}``
``0x04``   ``BANK_SWAP``     0      none (ignored)
=========  ================  =====  ===========================================

A packet with another opcode, or with a known opcode and another ``len``, is
skipped whole (its ``len`` payload words are read and dropped) and has no
other effect.

``LINE`` payload (16-bit fields, the first in bits ``[15:0]``):
word 0 = ``{B1, length}``, word 1 = ``{B3, B2}``, word 2 = ``{B5, B4}``, word 3 =
``{B7, B6}``. ``length`` is the line length in frames (AFE samples); the line
gives ``K = max(1, length >> 2)`` output samples per beam and runs ``4K``
frames. ``B1`` to ``B7`` are the zone boundaries, in frames from the line's
first frame; the zone of line frame ``f`` is the number of boundaries
``B_i <= f`` (0 to 7), so the boundaries need not be sorted.

``FOCUS_WR`` payload: word ``i`` is bits ``[32i+31 : 32i]`` of the table word.

``COEF_WR`` payload: word ``i`` (0 to 7) holds tap ``8i + 2t`` in bits
``[15:0]`` and tap ``8i + 2t + 1`` in bits ``[31:16]``, where ``t`` is the
tap group of the address. Coefficients are signed 16 bits with 15 fraction
bits (``0x7FFF`` is 1 - 2^-15).

4.3 Order and waits
-------------------

Commands take effect in stream order. The decoder reads one word a
``clk_core`` cycle when it is not waiting. While it waits, words stay in the
queue and ``cmd_ready`` falls once the queue is full.

* ``LINE``: the decoder takes the header when no other line is pending (a
  line is pending from the header until its start frame). The line's origin
  ``O`` is the number of the frame in which the decoder takes the header
  (section 2). The line's coefficient bank is the active bank at that moment.
  If a line is pending, the decoder waits; it takes the header in the frame in
  which the pending line starts. A ``LINE`` never waits for the output queue.
* Start: a taken line starts in frame ``S = max(O + 1, S' + 10 + 4K')``, where
  ``S'`` and ``K'`` are the start frame and length of the line before it
  (section 5.3).
* ``FOCUS_WR``: waits until no line is pending or running in the partitions,
  then writes the word into table ``[4]`` at the address in every partition of
  the mask. Lines taken after it use the new word; no line in the partitions
  ever sees a table written under it.
* ``BANK_SWAP``: swaps the active and the shadow coefficient bank at once.
  Lines whose headers come after it use the new active bank; lines before it
  keep theirs to their last output.
* ``COEF_WR``: writes the word into the shadow bank (the bank that is not
  active when the decoder takes its header). It waits while any line taken
  earlier that uses that bank has outputs still to compute.
* After a core reset the active bank is bank 0.

Uncertainty of the origin: if the header's transfer at the ``cmd_`` port
happens in frame ``n`` while the decoder is idle and no line is pending, the
origin is ``n`` or ``n+1``. The testbench accepts either and checks the rest
of the line against the model for the origin that it finds.

5. Lines in the partitions
==========================

5.1 Delay law
-------------

For a line with origin ``O``, let ``lag_c``, ``rate_c(z)``, ``off_{b,c}(z)``
and ``w_c(z)`` be channel ``c``'s lag (zone 0), rate, offset for beam ``b`` and
weight in zone ``z``, as taken by section 3, with the tables in force when the
line starts. Each channel has a read point ``r_c`` and a 16-bit phase
``ph_c``:

* At the start: ``r_c = O - lag_c`` and ``ph_c = 0``.
* In line frame ``f`` (0 to ``4K-1``), with ``z = zone(f)``: ``s = ph_c +
  rate_c(z)``; ``ph_c = s mod 2^16``; let ``d = O + f - r_c``. If ``s >= 2^16``
  or ``d > 2000``, ``r_c = r_c + 1`` (one shift). So the delay ``O + f - r_c``
  after the frame's shift never exceeds 2,000; a rate below 1.0 repeats
  samples until that bound forces a shift.
* Window of beam ``b`` in frame ``f``: the bits ``x_c[r_c + off]`` to
  ``x_c[r_c + off + 7]`` with ``off = off_{b,c}(z)`` and ``r_c`` after the
  frame's shift. ``p`` is the number of ones (0 to 8) and the boxcar level is
  ``2p - 8``.
* Group sum of partition ``g``, beam ``b``, frame ``f``:
  ``G_{g,b}(f) = sum over the 32 channels of w_c(z) * (2p - 8)``, 17 bits
  (``-32768`` to ``32768``).

5.2 Legal delays
----------------

The line's samples are in the history when, for every channel and frame,
``(S - O) + (O + f - r_c) <= 2024``, where ``S`` is the line's start frame.
With lags clamped as in section 3 this holds whenever the line starts at most
24 frames after its origin. Beyond it the bits read are unspecified (older or
newer samples of the same channel); nothing else is affected.

5.3 Schedule
------------

The top presents a line to the partitions as a start frame ``S`` (history
preload with the origin), eight idle frames ``S+1`` to ``S+8`` in which the
preload completes, and ``4K`` run frames ``S+9`` to ``S+8+4K``. The
partitions compute line frame ``f`` in frame ``S+10+f`` and present its group
sums in frame ``S+11+f`` (section 9). The next line's start frame is
``S+10+4K`` at the earliest, so one idle frame separates the last run frame
from the next start. The run frames begin in frame ``S+9`` if the decoder
has read the ``LINE`` packet's last payload word at least five
``clk_core`` cycles before frame cycle 0 of frame ``S+9``; otherwise (a
sender that pauses inside the packet) they begin in the first frame whose
cycle 0 comes at least five cycles after that read, and every frame above
from ``S+9`` on moves by the same number of frames. The outputs do not
change, but the bound of section 5.2 then counts from the moved run
frames.

6. Output
=========

6.1 Arithmetic
--------------

* Beam sum: ``Y_b(f) = G_{0,b}(f) + G_{1,b}(f) + G_{2,b}(f) + G_{3,b}(f)``,
  19 bits.
* CIC: third order, decimation 4, 25-bit registers that wrap. At the line's
  start ``i1 = i2 = i3 = d1 = d2 = d3 = 0``. Each frame ``f``: ``i1 += Y_b(f)``,
  ``i2 += i1``, ``i3 += i2``. When ``f mod 4 = 3``, with ``k = f >> 2``:
  ``c1 = i3 - d1``, ``d1 = i3``, ``c2 = c1 - d2``, ``d2 = c1``, ``c3 = c2 - d3``,
  ``d3 = c2``, and ``u_b(k) = (c3 + 256) >> 9`` (16 bits; full scale
  ``+-2^23`` maps to ``+-16384``).
* Compression filter: ``v = sum for j = 0 to 63 of h_{bank, zone(4k)}[j] *
  u_b(k - j)``, where ``u_b(k - j) = 0`` for ``k - j < 0`` (taps never reach
  into an earlier line); 38-bit sum, no overflow.
* Output sample: ``y_b(k) = sat16((v + 2^14) >> 15)``: rounded half up,
  then limited to ``-32768 .. 32767``.

6.2 Order
---------

A line gives ``K * NB`` samples, in the order ``k = 0 .. K-1``, and within each
``k`` beams ``0 .. NB-1``. ``beam_last`` is high on the ``k = K-1`` sample of
every beam. Lines leave in the order of their origins. With ``beam_ready``
held high, a beam's samples leave 64 cycles apart, and the ``NB`` samples of
one ``k`` leave 8 cycles apart (at NB = 7 no sample is offered in the
remaining 8 of every 64 cycles).

6.3 Port and back-pressure
--------------------------

``beam_valid``, ``beam_data``, ``beam_index`` and ``beam_last`` come from
registers. A sample is offered until it is taken: while ``beam_valid`` is
high and ``beam_ready`` low, nothing at the port changes. Each computed
sample that is not dropped is offered exactly once.

Samples wait in a queue of 32 entries, ahead of a staging register and the
output register. The AFE cannot be stalled, so when ``beam_ready`` stays low
samples are dropped as follows:

* When a line's first sample (``k = 0``, beam 0) is computed, the line needs
  ``NB`` free queue entries beyond those already reserved. If they are free,
  they are reserved for the line's ``beam_last`` samples; if not, the whole
  line is dropped, ``beam_last`` samples included, and nothing of it is
  offered.
* A sample of a kept line that is not a ``beam_last`` sample enters the queue
  if an entry is free beyond the reserved ones, and is dropped otherwise.
* A ``beam_last`` sample of a kept line always enters, into its reserved
  entry.

A sample moves from the queue to the staging register, and from there to the
output register, as soon as each is free, so under a full stall the block
holds the output register, the staging register and 32 queued samples.

7. Resets
=========

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. ``test_mode`` high bypasses the
synchronizers.

* ``rst_core_n`` alone: clears the core domain, including the partitions: any
  running or pending line, the output queue, the CIC and filter state, the
  decoder's partial packet and every queued command word. ``beam_valid`` is
  low from the assertion. The written-sample count restarts, so samples
  before the reset read as zero (section 2). ``cmd_ready`` falls at the
  third rising ``clk_seq`` edge after ``rst_core_n`` is asserted, or at the
  fourth if the assertion reaches the first ``clk_seq`` synchronizer flop
  inside its setup window at the first edge. Words transferred from the
  assertion up to that edge are dropped. The ``clk_seq`` side keeps
  counting packet framing across the reset: after ``cmd_ready`` rises again,
  words that complete the packet interrupted by the reset are accepted and
  dropped, and the next header starts normal decoding. The interrupted packet
  is the one in progress, by the port's own count of transfers, after the last
  transfer before ``cmd_ready`` falls. The first strobe that
  comes 12 or more cycles after ``rst_core_n`` rises is sample 0; one in the 12
  cycles before may or may not be taken, but the top and all four partitions
  always take the same first strobe (their sample counts leave reset in the
  same cycle).
* ``rst_seq_n`` alone: clears the ``clk_seq`` domain, the command queue and
  any partial packet in the decoder: every packet whose last word the decoder
  has not read when the queue is flushed, a packet whose header waits in the
  decoder included, is not carried out (no table or coefficient word of it is
  written, no line of it runs). The sender restarts on a header. A running or pending line, the
  output queue and the beam port go on undisturbed.
* ``cmd_ready`` rises only when both domains are out of reset and the queue
  has been restarted; the first word transferred then is taken as the rest of
  an interrupted packet (after a core reset alone) or as a header.
* No port accepts a transfer while the logic behind it is in reset.
* Table and coefficient SRAM contents are kept across both resets.

8. Test
=======

Scan chains are mux-D, shifted at 100 MHz with ``scan_en`` and ``test_mode``
high; ``capture`` mode runs at the functional periods with ``scan_en`` low and
``test_mode`` high. Chains 0 to 31 are the partitions' (``8g`` to ``8g+7`` in
``u_group<g>``), chain 32 is the top's ``clk_seq`` chain and chains 33 to 39
the top's ``clk_core`` chains. In the RTL the scan outputs are tied low; the
chains are stitched after placement.

9. Partition boundary (rxbf_group)
==================================

Every partition output leaves a register and every input enters a register
at the pins (``afe_*`` too: 33 pin flops without enable,
``doc/specification.rst`` section 6.1); ``afe_*`` differ only in their
budget, which is the top's input delay (470 ps) rather than a partition port
budget. The top owns the wires between; it may add equal register stages to
all four partitions.

========================  =====  ===============================================
port                      dir    meaning
========================  =====  ===============================================
``clk_core``              in     core clock
``rst_core_n``            in     the top's synchronized core reset, active low
``afe_data[31:0]``        in     this partition's 32 channels
``afe_strobe``            in     the strobe
``ctl_start``             in     this frame starts a line's preload
``ctl_run``               in     this frame computes the next line frame
``ctl_zone[2:0]``         in     zone of that line frame
``ctl_origin[10:0]``      in     line origin ``O mod 2048`` (with ``ctl_start``)
``tbl_valid``             in     one beat of a table write
``tbl_table``             in     table 0 or 1
``tbl_addr[5:0]``         in     word address
``tbl_beat[2:0]``         in     beat number: payload word ``i`` of ``FOCUS_WR``
``tbl_data[31:0]``        in     the beat
``grp_valid``             out    a group sum
``grp_beam[3:0]``         out    its beam
``grp_sum[16:0]``         out    the group sum ``G_{g,b}(f)``, signed
``scan_en``               in     scan shift enable
``test_mode``             in     test mode (not read by the partition)
``scan_in[7:0]``          in     scan chain inputs
``scan_out[7:0]``         out    scan chain outputs
========================  =====  ===============================================

Frame timing: both levels count frame cycles 0 to 15 from the strobe, cycle 0
being the cycle in which their pin-registered strobe is high (the cycle after
the strobe at the port). The top changes ``ctl_*`` only at the end of its
frame cycle 0 and holds them for the frame; the partition samples them in its
frame cycle 8. ``ctl_start`` and ``ctl_run`` are never both high; in a start
frame ``ctl_origin`` is valid and ``ctl_zone`` is 0. The partition's sample
count, like the top's, starts at 0 with the first strobe after its reset.

Run frames: for each frame in which the partition samples ``ctl_run`` high
(frame ``m``), it computes the line's next frame in frame ``m+1`` and presents
its ``NB`` group sums in frame ``m+2``: ``grp_valid`` high for ``NB``
consecutive cycles with ``grp_beam`` 0 to ``NB-1``, all four partitions in the
same cycles (in this design frame cycles 7 to ``6+NB``). The top takes
``grp_*`` whenever ``grp_valid`` is high.

Table writes: the top sends the eight beats of a ``FOCUS_WR`` as eight
``tbl_valid`` cycles, beat 0 first, each with the same ``tbl_table`` and
``tbl_addr``; the partition writes the word after beat 7. The top sends table
writes only while no line is pending or running in the partitions, and no
earlier than the second frame after a line's last run frame.
