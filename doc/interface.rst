======================================
Harmotome-RXBF interface specification
======================================

``rxbf_top`` takes 128 one-bit AFE channels on ``clk_core``, takes commands on
the asynchronous ``clk_seq``, and sends beam samples on a valid/ready port. It
contains four instances of the partition ``rxbf_group``, whose boundary is
specified in section 9. ``NB`` stands for ``NUM_BEAMS`` (``rtl/rxbf_defs.vh``),
which is 7 in this design, set by the size rule of the Specification, section
19. The design supports ``NB`` from 6 to 8, and the rules below hold for each
value. ``>>`` on a signed value is an arithmetic shift.

This specification is normative for what is seen at the ports and registers.
Where two requests can meet on one address or resource, it gives the outcome
or says that the order is free. The testbench (``tb/rxbf_tb.sv``) and the
reference model (``model/rxbf_model.py``) cite its sections, and the model
implements sections 3 to 6 bit for bit.


1. Ports of rxbf_top
====================

The ports of ``rxbf_top`` are listed below. In functional use ``scan_en`` and
``test_mode`` are held low.

.. list-table::
   :header-rows: 1
   :widths: 24 7 12 57

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - in
     - none
     - Core clock, 1.0625 GHz (941 ps).
   * - ``rst_core_n``
     - in
     - async
     - Core-domain reset, active low (section 7).
   * - ``clk_seq``
     - in
     - none
     - Command clock, 200 MHz, asynchronous to ``clk_core``.
   * - ``rst_seq_n``
     - in
     - async
     - Command-domain reset, active low.
   * - ``afe_data[127:0]``
     - in
     - clk_core
     - One bit per channel, channel ``c`` on bit ``c``. Channels ``32g`` to
       ``32g+31`` belong to partition ``u_group<g>``.
   * - ``afe_strobe``
     - in
     - clk_core
     - High for one cycle when ``afe_data`` holds a new sample (section 2).
   * - ``cmd_data[31:0]``
     - in
     - clk_seq
     - Command word (section 4).
   * - ``cmd_valid``
     - in
     - clk_seq
     - Command word offered.
   * - ``cmd_ready``
     - out
     - clk_seq
     - Command word accepted when high with ``cmd_valid`` at a rising edge.
   * - ``beam_data[15:0]``
     - out
     - clk_core
     - Beam sample, signed (section 6).
   * - ``beam_index[3:0]``
     - out
     - clk_core
     - Beam number, 0 to ``NB-1``.
   * - ``beam_last``
     - out
     - clk_core
     - Last sample of this beam in its line.
   * - ``beam_valid``
     - out
     - clk_core
     - Sample offered.
   * - ``beam_ready``
     - in
     - clk_core
     - Sample taken when high with ``beam_valid`` at a rising edge.
   * - ``scan_en``
     - in
     - none
     - Scan shift enable, test only (section 8).
   * - ``test_mode``
     - in
     - none
     - Test mode, which bypasses the reset synchronizers.
   * - ``scan_in[39:0]``
     - in
     - none
     - Scan chain inputs (section 8).
   * - ``scan_out[39:0]``
     - out
     - none
     - Scan chain outputs.


2. Sample frames
================

``afe_strobe`` is high for one ``clk_core`` cycle in every 16, and the bits of
``afe_data`` in that cycle are one sample of each channel. A frame is the 16
cycles that start on the cycle after a strobe. Strobes at other spacings are
outside this specification.

Samples are numbered per channel from the core reset. Sample ``n`` (``n >=
0``) is the ``n``-th strobe that the design takes after ``rst_core_n`` rises
(section 7), and frame ``n`` is the frame that starts after the strobe of
sample ``n``. ``x_c[n]`` is the bit of channel ``c`` in sample ``n``, taken
as 0 or 1. Samples with ``n < 0``, none of which is written since the reset,
read as ``x_c[n] = 0``.

The design keeps the last 2,048 samples of each channel.


3. Focus tables
===============

Each partition holds two focus tables of 64 words of 256 bits. A word is
addressed by ``{zone[2:0], quad[2:0]}`` (address = ``8*zone + quad``). It
holds the parameters of one focal zone for the four partition channels
``4*quad`` to ``4*quad+3``, which are global channels ``32g + 4*quad + j``
for ``j`` = 0 to 3. ``H = NB/2``, rounded down, is 3 at ``NB`` = 7, and table
0 then holds beams 0 to 2 and table 1 beams 3 to 6. The bit fields are listed
below, with ``j`` the channel in the quad and ``b`` the beam index within the
table.

.. list-table::
   :header-rows: 1
   :widths: 8 34 34 24

   * - table
     - field
     - bits
     - note
   * - 0
     - offset of beam ``b`` (0 to ``H-1``) for channel ``j``
     - ``[6*(4*j+b)+5 : 6*(4*j+b)]``, within bits 0 to 95
     - Fields of beams ``b >= H`` are ignored.
   * - 0
     - rate of channel ``j`` (17 bits)
     - ``[96+28*j+16 : 96+28*j]``
     -
   * - 0
     - lag of channel ``j`` (11 bits)
     - ``[96+28*j+27 : 96+28*j+17]``
     - Read in zone 0 only.
   * - 0
     - none
     - 208 to 255
     - Ignored.
   * - 1
     - offset of beam ``H+b`` (``b`` = 0 to ``NB-H-1``) for channel ``j``
     - ``[6*(4*j+b)+5 : 6*(4*j+b)]``
     - Fields of ``b >= NB-H`` are ignored.
   * - 1
     - weight of channel ``j`` (signed, 8 bits)
     - ``[96+8*j+7 : 96+8*j]``
     -
   * - 1
     - none
     - 128 to 255
     - Ignored.

The codes of the fields are taken as listed below.

=========  ==================================================  =========================================
field      coding                                              codes out of range
=========  ==================================================  =========================================
rate       17 bits with 16 fraction bits, ``0x10000`` is 1.0   above ``0x10000`` taken as ``0x10000``
lag        11 bits                                             below 80 taken as 80, above 2,000 as 2,000
offset     6 bits                                              above 40 taken as 40
=========  ==================================================  =========================================

Table contents are kept across both resets and are unknown until written.


4. Command stream
=================

4.1 Port
--------

A word is transferred at a rising edge of ``clk_seq`` where ``cmd_valid`` and
``cmd_ready`` are both high. ``cmd_ready`` comes from a register and may be
low at any time, and the sender keeps ``cmd_valid`` and ``cmd_data`` until the
transfer. ``cmd_ready`` is low in the cases listed below, and high otherwise.

* While ``rst_seq_n`` is low.
* While ``rst_core_n`` is low, from the ``clk_seq`` edge given in section 7,
  at most three ``clk_seq`` cycles after it falls.
* Until the restart that follows either reset ends (section 7).
* While the command queue (16 words and one staging register) is full, and
  for the two or three ``clk_seq`` cycles after a word leaves a full queue,
  in which the block learns of the free entry.

4.2 Packets
-----------

A packet is a header word followed by ``len`` payload words. The header is
laid out as listed below.

=============  =========================================================
header bits    meaning
=============  =========================================================
``[31:24]``    opcode
``[23:16]``    ``len``, payload length in words, 0 to 255
``[15:0]``     fields of the opcode
=============  =========================================================

The opcodes are listed below.

=========  ================  =====  ===========================================
opcode     name              len    fields
=========  ================  =====  ===========================================
``0x01``   ``LINE``          4      none (ignored)
``0x02``   ``FOCUS_WR``      8      ``[3:0]`` group mask (bit ``g`` writes
                                    ``u_group<g>``), ``[4]`` table,
                                    ``[13:8]`` word address
``0x03``   ``COEF_WR``       8      ``[4:0]`` word address in the shadow bank,
                                    ``{zone[2:0], tap_group[1:0]}``
``0x04``   ``BANK_SWAP``     0      none (ignored)
=========  ================  =====  ===========================================

A packet with another opcode, or with a known opcode and another ``len``, is
skipped whole. Its ``len`` payload words are read and dropped, and it has no
other effect.

The ``LINE`` payload holds 16-bit fields, as listed below.

======  ==============  ==============
word    bits [31:16]    bits [15:0]
======  ==============  ==============
0       ``B1``          ``length``
1       ``B3``          ``B2``
2       ``B5``          ``B4``
3       ``B7``          ``B6``
======  ==============  ==============

``length`` is the line length in frames (AFE samples). The line gives ``K =
max(1, length >> 2)`` output samples per beam and runs ``4K`` frames. ``B1``
to ``B7`` are the zone boundaries, in frames from the first frame of the
line. The zone of line frame ``f`` is the number of boundaries ``B_i <= f``
(0 to 7), and the boundaries need not be sorted.

``FOCUS_WR`` payload word ``i`` is bits ``[32i+31 : 32i]`` of the table word.

``COEF_WR`` payload word ``i`` (0 to 7) holds tap ``8i + 2t`` in bits
``[15:0]`` and tap ``8i + 2t + 1`` in bits ``[31:16]``, where ``t`` is the tap
group of the address. Coefficients are signed 16 bits with 15 fraction bits
(``0x7FFF`` is 1 - 2^-15).

4.3 Order and waits
-------------------

Commands take effect in stream order. The decoder reads one word a
``clk_core`` cycle when it is not waiting. While it waits, words stay in the
queue, and ``cmd_ready`` falls once the queue is full. The rules of the
opcodes are listed below.

* ``LINE``. The decoder takes the header when no other line is pending, a
  line being pending from its header until its start frame. The origin ``O``
  of the line is the number of the frame in which the decoder takes the
  header (section 2), and its coefficient bank is the active bank at that
  moment. If a line is pending, the decoder waits and takes the header in the
  frame in which the pending line starts. A ``LINE`` does not wait for the
  output queue.
* Start. A taken line starts in frame ``S = max(O + 1, R' + 1 + 4K')``,
  where ``R'`` and ``K'`` are the first run frame and length of the line
  before it (``R' = S' + 9`` for its start frame ``S'``, unless moved as in
  section 5.3).
* ``FOCUS_WR`` waits until no line is pending or running in the partitions.
  It then writes the word into table ``[4]`` at the address in each partition
  of the mask. Lines taken after it use the new word, and no line in the
  partitions sees a table written under it. One that waits for a line is
  taken in frame cycle 1 of the second frame after that line's last run
  frame.
* ``BANK_SWAP`` swaps the active and the shadow coefficient bank at once.
  Lines whose headers come after it use the new active bank, and lines
  before it keep theirs to their last output.
* ``COEF_WR`` writes the word into the shadow bank, which is the bank that is
  not active when the decoder takes its header. It waits while a line taken
  earlier that uses that bank has outputs still to compute. One that waits
  for a line is taken in the cycle after the filter computes that line's
  last sample, two cycles before that sample is offered when ``beam_ready``
  is high and the queue empty.
* After a core reset the active bank is bank 0.

Uncertainty of the origin. If the transfer of the header at the ``cmd_``
port happens in frame ``n`` while the decoder is idle and no line is pending,
the origin is ``n`` or ``n+1``. The testbench accepts either and checks the
rest of the line against the model for the origin that it finds.


5. Lines in the partitions
==========================

5.1 Delay law
-------------

For a line with origin ``O``, let ``lag_c``, ``rate_c(z)``, ``off_{b,c}(z)``
and ``w_c(z)`` be the lag (zone 0), rate, offset for beam ``b`` and weight of
channel ``c`` in zone ``z``, as taken by section 3, with the tables in force
when the line starts. Each channel has a read point ``r_c`` and a 16-bit phase
``ph_c``, which follow the rules below.

* At the start, ``r_c = O - lag_c`` and ``ph_c = 0``.
* In line frame ``f`` (0 to ``4K-1``), with ``z = zone(f)``, ``s = ph_c +
  rate_c(z)`` and ``ph_c = s mod 2^16``. With ``d = O + f - r_c``, if ``s >=
  2^16`` or ``d > 2000`` then ``r_c = r_c + 1`` (one shift). The delay ``O +
  f - r_c`` after the shift of the frame thus does not exceed 2,000, and a
  rate below 1.0 repeats samples until that bound forces a shift.
* The window of beam ``b`` in frame ``f`` is the bits ``x_c[r_c + off]`` to
  ``x_c[r_c + off + 7]``, with ``off = off_{b,c}(z)`` and ``r_c`` after the
  shift of the frame. ``p`` is the number of ones (0 to 8), and the boxcar
  level is ``2p - 8``.
* The group sum of partition ``g`` for beam ``b`` in frame ``f`` is
  ``G_{g,b}(f)``, the sum over the 32 channels of ``w_c(z) * (2p - 8)``, in
  17 bits (``-32768`` to ``32768``).

5.2 Legal delays
----------------

The samples of a line are in the history when ``(S - O) + (O + f - r_c) <=
2024`` for each channel and frame, where ``S`` is the start frame of the
line. With lags clamped as in section 3 this holds whenever the line starts
at most 24 frames after its origin. A line must meet this bound.

5.3 Schedule
------------

The top presents a line to the partitions as a start frame ``S`` (history
preload with the origin), eight idle frames ``S+1`` to ``S+8`` in which the
preload completes, and ``4K`` run frames ``S+9`` to ``S+8+4K``. The
partitions compute line frame ``f`` in frame ``S+10+f`` and present its group
sums in frame ``S+11+f`` (section 9). The next line can start in frame
``S+10+4K`` at the earliest, which leaves one idle frame between the last run
frame and the next start.

The run frames begin in frame ``S+9`` if the decoder has read the last
payload word of the ``LINE`` packet at least five ``clk_core`` cycles before
frame cycle 0 of frame ``S+9``. Otherwise, when the sender pauses inside the
packet, they begin in the first frame whose cycle 0 comes at least five
cycles after that read, and each frame above from ``S+9`` on moves by the
same number of frames. The outputs do not change, but the bound of section
5.2 then counts from the moved run frames.


6. Output
=========

6.1 Arithmetic
--------------

The output of a line is computed as follows.

* The beam sum is ``Y_b(f) = G_{0,b}(f) + G_{1,b}(f) + G_{2,b}(f) +
  G_{3,b}(f)``, in 19 bits.
* The CIC is of third order, with decimation 4 and 25-bit registers that
  wrap. At the start of the line ``i1 = i2 = i3 = d1 = d2 = d3 = 0``. In each
  frame ``f``, ``i1 += Y_b(f)``, ``i2 += i1`` and ``i3 += i2``. When ``f mod 4
  = 3``, with ``k = f >> 2``, the combs compute ``c1 = i3 - d1``, ``d1 =
  i3``, ``c2 = c1 - d2``, ``d2 = c1``, ``c3 = c2 - d3`` and ``d3 = c2``, and
  the output is ``u_b(k) = (c3 + 256) >> 9`` in 16 bits. Full scale
  ``+-2^23`` maps to ``+-16384``.
* The compression filter computes ``v = sum for j = 0 to 63 of h_{bank,
  zone(4k)}[j] * u_b(k - j)``, where ``u_b(k - j) = 0`` for ``k - j < 0``.
  The taps thus do not reach into an earlier line. The sum has 38 bits and
  does not overflow.
* The output sample is ``y_b(k) = sat16((v + 2^14) >> 15)``, rounded half up
  and then limited to ``-32768 .. 32767``.

6.2 Order
---------

A line gives ``K * NB`` samples, in the order ``k = 0 .. K-1`` and, within
each ``k``, beams ``0 .. NB-1``. ``beam_last`` is high on the ``k = K-1``
sample of each beam. Lines leave in the order of their origins. With
``beam_ready`` held high, the samples of a beam leave 64 cycles apart, and the
``NB`` samples of one ``k`` leave 8 cycles apart. At ``NB`` = 7 no sample is
offered in the remaining 8 of each 64 cycles.

6.3 Port and back-pressure
--------------------------

``beam_valid``, ``beam_data``, ``beam_index`` and ``beam_last`` come from
registers. A sample is offered until it is taken, and nothing at the port
changes while ``beam_valid`` is high and ``beam_ready`` low. Each computed
sample that is not dropped is offered exactly once.

Samples wait in a queue of 32 entries, ahead of a staging register and the
output register. The AFE cannot be stalled, and when ``beam_ready`` stays low
samples are dropped by the rules below.

* When the first sample of a line (``k = 0``, beam 0) is computed, the line
  needs ``NB`` free queue entries beyond those already reserved. If they are
  free, they are reserved for the ``beam_last`` samples of the line. If not,
  the whole line is dropped, ``beam_last`` samples included, and nothing of
  it is offered.
* A sample of a kept line that is not a ``beam_last`` sample enters the queue
  if an entry is free beyond the reserved ones, and is dropped otherwise.
* A ``beam_last`` sample of a kept line enters its reserved entry.

A sample moves from the queue to the staging register, and from there to the
output register, as soon as each is free. While a backlog drains with
``beam_ready`` held high, a sample is offered every second cycle. Under a full
stall the block
therefore holds the output register, the staging register and 32 queued
samples.


7. Resets
=========

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their domain. ``test_mode`` high bypasses the
synchronizers. The effect of each reset is described below.

* ``rst_core_n`` alone clears the core domain, the partitions included. It
  clears any running or pending line, the output queue, the CIC and filter
  state, the partial packet of the decoder and the queued command words. A
  ``FOCUS_WR`` or ``COEF_WR`` whose last word the decoder has read may or may
  not be written.
  ``beam_valid`` is low from the assertion. The written-sample count
  restarts, and samples before the reset read as zero (section 2).

  ``cmd_ready`` falls at the third rising ``clk_seq`` edge after
  ``rst_core_n`` is asserted, or at the fourth if the assertion reaches the
  first ``clk_seq`` synchronizer flop inside its setup window at the first
  edge. Words transferred from the assertion up to that edge are dropped.
  The ``clk_seq`` side keeps counting packet framing across the reset. After
  ``cmd_ready`` rises again, the words that complete the packet interrupted
  by the reset are accepted and dropped, and the next header starts normal
  decoding. The interrupted packet is the one in progress, by the count of
  transfers at the port, after the last transfer before ``cmd_ready`` falls.

  The first strobe that comes 12 or more cycles after ``rst_core_n`` rises is
  sample 0. A strobe in the 12 cycles before may or may not be taken, but the
  top and the four partitions take the same first strobe, because their
  sample counts leave reset in the same cycle.
* ``rst_seq_n`` alone clears the ``clk_seq`` domain, the command queue and
  any partial packet in the decoder. A packet whose last word the decoder has
  not read when the queue is flushed is not carried out, a packet whose
  header waits in the decoder included. No table or coefficient word of it is
  written, and no line of it runs. A cancelled line that had reached its
  start frame ``S_c`` delays the next start to frame ``S_c + 10`` at the
  earliest. The sender restarts on a header. A running or pending line, the
  output queue and the beam port go on undisturbed.
* ``cmd_ready`` rises only when both domains are out of reset and the queue
  has been restarted. The first word transferred then is taken as the rest of
  an interrupted packet (after a core reset alone) or as a header.
* No port accepts a transfer while the logic behind it is in reset.
* Table and coefficient SRAM contents are kept across both resets.
* Packets still queued at a reset of either domain are lost, and the ports
  do not show which. Every packet ahead of a ``LINE`` whose samples were
  offered has been carried out, so the sender writes again the table and
  coefficient words that it sent after the last such ``LINE``.


8. Test
=======

The scan chains are mux-D. The test modes are listed below.

=============  ===========  =============  =========================================
mode           ``scan_en``  ``test_mode``  clocks
=============  ===========  =============  =========================================
``func``       0            0              functional periods
``shift``      1            1              both 100 MHz (10 ns)
``capture``    0            1              functional periods (at speed)
=============  ===========  =============  =========================================

Chains 0 to 31 belong to the partitions (``8g`` to ``8g+7`` in
``u_group<g>``). Chain 32 is the ``clk_seq`` chain of the top, and chains 33
to 39 are its ``clk_core`` chains. In the RTL the scan outputs are tied low,
and the chains are stitched after placement.

The scan ports of ``rxbf_top`` are placed by ``flow/floorplan_top.tcl`` as
listed below. Positions run from the west end of the north edge and from the
south end of the east edge, rounded to 0.1 um. The ports of chains 0 to 31
stand straight above the scan pins of their partition, which lie on its north
side. Ports that would stand over an SRAM of the north region move to the
nearest free stretch of the edge, and the ranges below include them (the
Integration Notes, section 2.1, list each moved port).

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 38

   * - ports
     - edge
     - layer
     - position (um)
   * - ``scan_in``, ``scan_out`` of chains 0 to 7 (``u_group0``)
     - north
     - M5
     - 14.0 to 127.3
   * - ``scan_in``, ``scan_out`` of chains 8 to 15 (``u_group1``)
     - north
     - M5
     - 155.7 to 269.0
   * - ``scan_in``, ``scan_out`` of chains 16 to 23 (``u_group2``)
     - north
     - M5
     - 297.4 to 419.8
   * - ``scan_in``, ``scan_out`` of chains 24 to 31 (``u_group3``)
     - north
     - M5
     - 439.1 to 552.3
   * - ``scan_en``
     - east
     - M4
     - 141.2
   * - ``test_mode``
     - east
     - M4
     - 143.7
   * - ``scan_in``, ``scan_out`` of chains 32 to 39
     - east
     - M4
     - 146.3 to 185.0, in pairs


9. Partition boundary (rxbf_group)
==================================

Each output of the partition leaves a register and each input enters a
register at the pins, ``afe_*`` included (33 pin flops without enable,
Specification, section 6.1). ``afe_*`` differ only in their budget, which is
the 470 ps input delay of the top rather than a port budget of the partition.
The top owns the wires between the partitions and may add equal register
stages to all four. The ports of the partition are listed below.

========================  =====  ===============================================
port                      dir    meaning
========================  =====  ===============================================
``clk_core``              in     core clock
``rst_core_n``            in     synchronized core reset of the top, active low
``afe_data[31:0]``        in     the 32 channels of this partition
``afe_strobe``            in     the strobe
``ctl_start``             in     this frame starts the preload of a line
``ctl_run``               in     this frame computes the next line frame
``ctl_zone[2:0]``         in     zone of that line frame
``ctl_origin[10:0]``      in     line origin ``O mod 2048`` (with ``ctl_start``)
``tbl_valid``             in     one beat of a table write
``tbl_table``             in     table 0 or 1
``tbl_addr[5:0]``         in     word address
``tbl_beat[2:0]``         in     beat number, payload word ``i`` of ``FOCUS_WR``
``tbl_data[31:0]``        in     the beat
``grp_valid``             out    a group sum
``grp_beam[3:0]``         out    its beam
``grp_sum[16:0]``         out    the group sum ``G_{g,b}(f)``, signed
``scan_en``               in     scan shift enable
``test_mode``             in     test mode (not read by the partition)
``scan_in[7:0]``          in     scan chain inputs
``scan_out[7:0]``         out    scan chain outputs
========================  =====  ===============================================

Frame timing. Both levels count frame cycles 0 to 15 from the strobe, cycle 0
being the cycle in which their pin-registered strobe is high, one cycle after
the strobe at the port. The top changes ``ctl_*`` only at the end of its frame
cycle 0 and holds them for the frame, and the partition samples them in its
frame cycle 8. ``ctl_start`` and ``ctl_run`` are not high together. In a start
frame ``ctl_origin`` is valid and ``ctl_zone`` is 0. The sample count of the
partition, like that of the top, starts at 0 with the first strobe after its
reset.

Run frames. For each frame in which the partition samples ``ctl_run`` high
(frame ``m``), it computes the next frame of the line in frame ``m+1`` and
presents its ``NB`` group sums in frame ``m+2``. ``grp_valid`` is then high
for ``NB`` consecutive cycles with ``grp_beam`` 0 to ``NB-1``, in the same
cycles in all four partitions (frame cycles 7 to ``6+NB`` in this design).
The top takes ``grp_*`` whenever ``grp_valid`` is high.

Table writes. The top sends the eight beats of a ``FOCUS_WR`` as eight
``tbl_valid`` cycles, beat 0 first, each with the same ``tbl_table`` and
``tbl_addr``, and the partition writes the word after beat 7. The top sends
table writes only while no line is pending or running in the partitions, and
no earlier than the second frame after the last run frame of a line.
