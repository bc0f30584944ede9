=====================================================
Release 3.1: spare islands, from insertion to sign-off
=====================================================

1. First insertion in the partition
===================================

The first stage ``4_spares`` on the partition placed its 12 islands by the
reach rule and the spread, with release 3.0's floorplan. Its report listed
43 control registers beyond every island place:

.. code-block:: text

   RXBF 4_spares: island room: y 1.08 to 122.40 um
   RXBF 4_spares: unit group_control: farthest register 50.3 um from an island of its domain (global placement)
   RXBF 4_spares: unit focus_table_control: farthest register 35.4 um from an island of its domain (global placement)
   RXBF 4_spares: note: no island place within 30 um of the clk_core register at 58.84 129.97
   RXBF 4_spares: registers beyond the reach of every island place: 43

All 43 are pin registers of ``u_ctl`` and ``u_tbl`` in the north band, above
the two focus tables that stand back to back across the partition's middle
(x = 32.4 to 99.8 um, up to y = 122.4 um). No row lies within 30 um of them
outside the band and the tables' halos: the nearest rows west of table 0
end at x = 30.2 um, and the register at (58.8, 130.0) um is 28.6 um from
there in x and 7 um in y.

The tables were moved 4.32 um apart each way in the spare partition
(``flow/floorplan_group.tcl``, under ``RXBF_SPARES=1``), which opens a gap of
9.07 um between them with 4.75 um of rows between the halos. The pins keep
the places that the abutting tables give them. The stage then left no
register beyond reach, and four of the partition's nine reach islands stand
in the gap:

.. code-block:: text

   RXBF 4_spares: unit group_control: farthest register 24.5 um from an island of its domain (global placement)
   RXBF 4_spares: unit focus_table_control: farthest register 27.1 um from an island of its domain (global placement)
   RXBF 4_spares: registers beyond the reach of every island place: 0

The partition's routed results before and after the move are listed below
(flow's timer, stage ``11_eco``).

=======================  ===================  ===================
figure                   release 3.0 tables   tables 8.64 um apart
=======================  ===================  ===================
setup at SS              +18.6 ps             +22.6 ps
hold at FF               +6.5 ps              +6.8 ps
reach, final DEF         43 registers out     every register within 26.6 um
=======================  ===================  ===================

2. Number of top islands
========================

The first top insertion placed the 40 um grid first, in two staggered rows,
and the reach islands after it: 35 islands. With the reach islands first and
a full 40 um grid after them, skipping grid points within 20 um of an
island, it placed 40. Skipping grid points within 30 um, so that a grid
island goes only where no island serves already, gave 36 on that placement
and 33 on the final one (16 by the reach rule, 4 of them on ``clk_seq``, and
17 on the grid). The plan's estimate of about 24 assumed fewer reach islands:
the output stage's 743 registers and the command interface's 1,027 spread
over the north region and alone need 16.

3. beam_ready met logic without its port buffer
===============================================

The first whole run of ``rxbf_top_spare`` failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 76 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: beam_ready

The repairs after the tree had turned ``beam_ready``'s port buffer into an
HB1xp67 for the hold of the skid register and moved the OR2 of the load
enable ahead of it, onto the port's net. In release 3.0 the same repairs
upsized the buffer instead. The tree stage of the spare top now sets the 270
nets between ports and their buffers ``dont_touch`` right after the buffers
are placed (``flow/cts_top.tcl``, under ``RXBF_SPARES=1``, so that the
earlier releases rebuild as they were). Its results are listed below.

==============================  ===================  ===================
figure                          first run            port nets kept
==============================  ===================  ===================
``beam_ready`` port buffer      HB1xp67, OR2 beside  BUFx6f (SLVT)
electrical (sign-off)           FAIL, 18 of 19       PASS, 19 of 19
setup at SS (sign-off)          not reached          +11.8 ps
hold at FF (sign-off)           not reached          +8.5 ps
==============================  ===================  ===================

The first run was stopped after its timing checks. The figures after the
fix come from a run of ``electrical``, ``slack`` and ``clocks`` only.

4. A trial run read the sources while they were copied again
============================================================

A trial whole run of the partition started while a make of the top copied
the patched and the grade's sources again, because files under ``tests/``
had changed. Its ``design`` check started at 20:36:44 and the grade's copy
was finished at 20:36:52. The run was stopped and not used. Both copies are
now made again under the sign-off lock (``eco/eco1/eco1.mk``,
``grade.mk``), so a copy waits for a whole run, and a whole run for a copy.

5. Not checked
==============

The placement rules of the islands are checked on the final layouts and on
every stage's database, not on the GDS. The detour budget is an estimate on
placement wires (Specification, section 23.4), and its SRAM case rests on a
single pin.
