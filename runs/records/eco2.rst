==============================================================
ECO 2: the command queue at a seq reset, on release 3.1's top
==============================================================

1. Fault
========

A seq reset asserted while the command queue was full, with a word in the
staging register behind it, wrote the staged word over the queue's unread
head. The synchronized seq reset clears ``u_sync_rptr`` and
``u_sync_core_ack`` at its assertion, while the state and staging registers
of the ``clk_seq`` side clear only at the next ``clk_seq`` edge. Until that
edge ``stay_open`` stayed high, and with the synchronized read pointer at 0
``fifo_full`` read bit 4 of the write pointer. In the lap where that bit is
0, the staged word moved at that edge into ``mem[wptr_bin[3:0]]``, the entry
that ``rd_data`` presents as the head, and the write pointer advanced. The
core side closes two or three ``clk_core`` edges after the assertion, so the
decoder could read the new word. A ``BANK_SWAP`` staged behind a ``LINE``
header that waited for a pending line was carried out ahead of it, and
every later line used the other bank. The same edge also moved a staged word
into a queue with room. Releases 1.0 to 3.1 have the fault.

2. Mend and tests
=================

``eco/eco2/rtl.patch`` gives ``stay_open`` the synchronized seq reset, so
nothing moves into the queue and the write pointer holds at every
``clk_seq`` edge that samples it low. The two synchronizers' other uses on
the ``clk_seq`` side go to registers that the same edge clears, or to
``cmd_ready_q``, which the reset clears at once.

The unit test of ``cmd_cdc`` gained a check at every such edge and 14 cases
of a full queue behind a held head word, and the testbench gained the run
``reset_seq_full`` (Specification, section 24.4). ``make eco2_unmended``
runs both on the copy with the RTL patch taken out. Its log:

::

  unit test fails as it must: 15 queue entries changed, 15 write-pointer moves and 5 wrong words received in a seq reset
  bench run reset_seq_full fails as it must: run reset_seq_full: 2555 samples taken, 24 lines, 662 errors
  PASS: both tests fail on the unmended RTL

Some of the first failures, from the unit test and the bench:

::

  ERROR cdc: queue entry 7 changed from 000a08c7 to 000e08d7 at a clk_seq edge in the seq reset (15558801)
  ERROR cdc: write pointer moved from 00111 to 01000 at a clk_seq edge in the seq reset (15558801)
  ERROR at 69930000 ns, frame 463: line 2 sample 0: got 00000c (data 12, beam 0, gap 0, last 0); expected origin 427: 00fffb

The first of these come from cases that the unit test already had (a seq
reset after a queue write with room), which the new check fails on the
unmended RTL. With the patch, the unit test passed in Verilator (36 seq
resets, 14 against a full queue, the queue held at 191 edges) and in the
four-state simulator (37, 14, 199 edges), and every bench run passed. The
script itself was seen to fail once: given a patch that changes only a
comment of the mended queue, it reported that neither test fails.

3. Metal-only change
====================

``eco/eco2/eco2_top.tcl`` found release 3.1's cells of the term
``core_ack_s & seq_state[1] & core_up_s`` by their names, masters and nets,
and wired the nearest island's unused ``AND2`` and ``NAND2`` between that
term, the synchronized seq reset and the two pins that build
``stay_open``. The stage reported the lines below.

::

  RXBF 11_eco2: spare spare_s00_and0 (AND2x2_ASAP7_75t_R) at (25.596, 139.455) um, farthest joined cell 12.4 um away
  RXBF 11_eco2: spare spare_s00_nand0 (NAND2x1_ASAP7_75t_R) at (26.622, 139.185) um, farthest joined cell 13.2 um away
  RXBF 11_eco2: spare_s00_and0: A _17315_, B net6291, Y eco2_open_rst to _31638_/B
  RXBF 11_eco2: spare_s00_nand0: A _17315_, B net6291, Y eco2_open_rst_n to _30561_/A
  RXBF 11_eco2: start cells moved: 0; resized: 0; removed: 0; cells added: 0
  RXBF 11_eco2: nets with other pins: 6 (_16224_, _17315_, eco2_open_rst, eco2_open_rst_n, net6291, spare_s00_tie)
  RXBF 11_eco2: router's violations after the ECO: 0; wiring check: 0 faults

A first version let the router's repair of edited nets legalize the
placement, which took out the fillers and then failed to place them again.
The stage now routes the six nets incrementally with every cell, fillers
included, where it stood, and lifts ``dont_touch`` on the two spares and
the island's tie net only for the edit.

4. Sign-off
===========

The whole run of ``signoff/rxbf_top_eco2.toml`` with ``--record`` ended
SIGNOFF PASS with 30 checks passed (``runs/rxbf_top_eco2_signoff.txt``), at
9a3bcfd, after the spare partition's whole run had passed. The frozen and
goal items read:

::

  frozen ports, pins, pin_order, outline, base_layers: 0 changes
  goals cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0); nets_rerouted 6 (at most 6)
  crossings qualified/u_cmd_cdc.mem pass 21216 crossings

The table compares release 3.1's top, from the clean-checkout
``make signoff`` at e746785, with the ECO's.

========================================  ==================  ==================
figure                                    release 3.1         release 3.2
========================================  ==================  ==================
setup at SS, ``func``                     +11.766 ps          +11.766 ps
hold at FF                                +8.498 ps           +8.498 ps
setup at SS, ``shift`` (100 MHz)          +5,097.6 ps         +4,726.0 ps
power, ``+test=virus``                    250.79 mW           250.79 mW
drop, ``+test=virus``, VDD / VSS          1.546% / 1.489%     1.546% / 1.489%
drop, ``+test=virus_swing``, VDD / VSS    1.584% / 1.532%     1.584% / 1.532%
signal wire length                        347,786.5 um        347,821.8 um
signal vias                               274,435             274,448
bench runs                                15 items            16 items
========================================  ==================  ==================

The shift mode lost 371.6 ps at SS on its 10 ns period. Its worst path now
runs from the ``rst_seq_n`` port, which the reset synchronizer passes in
test mode, through ``spare_s00_nand0`` to the enables of the queue words
(``u_cmd_cdc.mem[13][2]``, +4,726.0 ps). Flat timing (+13.5 ps setup at SS,
+6.8 ps hold at FF) and the skew across the hierarchy (24.7 ps at FF) are
those of release 3.1.

5. Clean-checkout make signoff
==============================

``make signoff`` on a clean checkout at faa9b4e with an empty HOME
(``THREADS=12``) rebuilt releases 1.0, 2.0, 3.0 and 3.1, made ECO 2 on the
rebuilt top of 3.1 and signed it off again: ``rxbf_top_eco2`` SIGNOFF PASS
with 30 checks, its excerpt, IR maps and picture equal to the committed
files, and its recorded figures equal to the rows committed in 3b8e207.
Release 2.0's top stopped at its floorplan, because faa9b4e had taken ECO
1's synthesis, its netlist, out of ``eco1.mk``. With 5dad126 pulled into
the same checkout and build, its chain from the top's layout on and ``make
handoff`` ran, and the verdict read every step passed. The release run of
``rxbf_top_eco2`` (``signoff run --release``) then passed in the same
checkout with 31 checks, the record check 18 of 18
(``runs/release_signoff.txt``).

``scripts/release_checksums.sh`` gave the checksums of releases 1.0 to 3.0
listed in ``spare_signoff.rst``, so those layouts and views are unchanged.
Those of releases 3.1 and 3.2 are listed below. They are equal in this
build and in the separate build folder of section 4.

==============================================  ================================
file                                            MD5
==============================================  ================================
``rxbf_group_spare/final.def``                  0e599b7e107b1e3d9e0399f2d2b7c730
``rxbf_top_spare/final.def``                    87098fc970191913bd3f62eac2119990
``rxbf_top_spare/final.gds``                    c97b280505d2ea6f274e725941186b4a
``eco2/rxbf_top/final.def``                     5badd965a1b2a9ba1889ea0467363e87
``eco2/rxbf_top/final.gds``                     d6835154859bc6092ebbebc8aebde90e
``handoff/rxbf_top_eco2/rxbf_top_func.sdc``     6a4c6ff31f5e016ce947baa77914b8a2
==============================================  ================================

The hand-off SDC views of release 3.2 equal those of release 3.1 in every
mode.

6. Not checked
==============

* The unmended unit test ran in Verilator only.
* The synchronized seq reset asserts asynchronously. Asserted within the
  setup window of a ``clk_seq`` edge, it can still let part of a queue write
  or pointer step happen at that edge, as for every register that an
  asynchronous reset assertion gates. The tests place it 0.1 ns or more
  before an edge.
* The two spares that ECO 2 uses are still counted as spares by
  ``scripts/spare_check.py counts`` (561 at the top), since it counts by
  name.
