==================================
Harmotome-RXBF integration notes
==================================

``rxbf_top`` is a hardened block of 566.352 x 190.080 um in the ASAP7 PDK. It
contains four instances of the hardened partition ``rxbf_group`` in a row along
its south edge and three SRAMs in its north region. It runs on two
asynchronous clocks, ``clk_core`` at 1.0625 GHz and ``clk_seq`` at 200 MHz,
and has one supply domain (``VDD``, ``VSS``). Its signal pins stand at the die
edge on M4 and M5, and its supply pins are M9 straps under a bump array of
50 um pitch. ``NUM_BEAMS`` is 7 (Specification, section 19). The ports are
specified in the Interface Specification, and the architecture, floorplan,
clocking and power grid in the Specification.

Both levels of release 1.0 and the top of release 1.1 (release 1.0 with
ECO 1, the gap flag on ``beam_index[3]``) are signed off by one ``make
signoff`` on a clean checkout at 380e0ae (``SIGNOFF PASS``,
``runs/rxbf_group_signoff.txt``, ``runs/rxbf_top_signoff.txt`` and
``runs/rxbf_top_eco1_signoff.txt``). The layout of release 1.1 differs from
that of release 1.0 by three cells near (235, 165) um and ten nets, with the
ports, pins, outline and every other cell in place, so the pin map, grid
and timing below hold for both. The pin
map and grid below are those of the final layout (``flow/floorplan_top.tcl``,
``flow/pdn_top.tcl``). Each figure names the run that gave it, and a figure
whose run had not ended is marked *not yet measured*.


1. Outline and placement
========================

The outlines and the placement of the macros inside the top are listed
below. Coordinates are those of the lower left corner of each instance.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - item
     - size (um)
     - placement (um)
   * - ``rxbf_top``
     - 566.352 x 190.080
     - die, with the core 1.08 inside it
   * - ``u_group0`` to ``u_group3`` (``rxbf_group``)
     - 130.896 x 131.760
     - x = 5.184, 146.880, 288.576, 430.272, y = 4.32, R0
   * - ``u_comp_fir.u_hist_hi.u_macro`` (``fakeregfile_128x64``)
     - 8.360 x 33.600
     - 323.568, 153.360, MY
   * - ``u_comp_fir.u_hist_lo.u_macro`` (``fakeregfile_128x64``)
     - 8.360 x 33.600
     - 336.528, 153.360, MY
   * - ``u_comp_fir.u_coef_ram.u_macro`` (``fakeram7_64x256``)
     - 33.250 x 46.800
     - 384.912, 140.400, R0

Signals are routed on M2 to M7 with M1 for pin access. M8 and M9 carry only
the power grid. The abstract of the top blocks each layer that the block
uses over its die.


2. Pins
=======

2.1 Pin map
-----------

The signal pins of ``rxbf_top`` are placed by ``flow/floorplan_top.tcl`` as
listed below. Positions run from the west end of the south and north edges
and from the south end of the west and east edges, rounded to 0.1 um.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - edge
     - layer
     - ports and positions (um)
   * - south
     - M5
     - ``afe_data[127:0]`` from 27.0 to 539.0, bit ``32g+i`` straight under
       pin ``afe_data[i]`` of ``u_group<g>``. ``clk_core`` 281.2,
       ``rst_core_n`` 283.2 and ``afe_strobe`` 285.2, in the channel between
       ``u_group1`` and ``u_group2``.
   * - north
     - M5
     - ``scan_in[k]`` and ``scan_out[k]`` of chains ``8g`` to ``8g+7`` above
       ``u_group<g>``, at 14.0 to 127.3 (``u_group0``), 155.7 to 269.0
       (``u_group1``), 297.4 to 419.8 (``u_group2``) and 439.1 to 552.3
       (``u_group3``). ``beam_data[15:0]``, ``beam_index[3:0]``,
       ``beam_last``, ``beam_valid`` and ``beam_ready`` from 277.2 to 289.2.
   * - west
     - M4
     - ``clk_seq`` 141.2, ``rst_seq_n`` 142.4, ``cmd_valid`` 143.7,
       ``cmd_ready`` 144.9, and ``cmd_data[31:0]`` from 146.2 to 185.0.
   * - east
     - M4
     - ``scan_en`` 141.2, ``test_mode`` 143.7, and ``scan_in[k]`` and
       ``scan_out[k]`` of chains 32 to 39 in pairs from 146.3 to 185.0.

Each scan port of a partition stands straight above the scan pin of that
partition, on its north side, except where that spot lies over an SRAM of the
north region. Those ports move to the nearest free stretch of the edge, as
listed below.

==================================  ============  ==============================
ports                               position      stretch
==================================  ============  ==============================
``scan_out[18]``, ``scan_in[18]``   321.9, 322.5  west of the beam-history SRAMs
``scan_in[19]``                     345.9         east of the beam-history SRAMs
``scan_out[22]``, ``scan_in[22]``   383.2, 383.8  west of the coefficient SRAM
``scan_in[23]``, ``scan_out[23]``   419.2, 419.8  east of the coefficient SRAM
==================================  ============  ==============================

The scan wire of each partition chain is then about 54 um long, where that of
chain 0 ran about 550 um from the east edge on the layout of 71b6997
(``runs/records/top_scan_ports.rst``).

2.2 Timing outside the block
----------------------------

The block is timed with the budgets below. Input and output delays count
from the mean clock arrival at the registers of the block (section 3), not
from the clock pin. A ``BUFx4_ASAP7_75t_R`` drives each input in the
constraints of the block.

.. list-table::
   :header-rows: 1
   :widths: 30 12 46 12

   * - ports
     - clock
     - outside the block, max and min
     - load
   * - ``afe_data``, ``afe_strobe`` (in)
     - clk_core
     - 470 ps and 0
     -
   * - ``beam_data``, ``beam_index``, ``beam_last``, ``beam_valid`` (out)
     - clk_core
     - 612 ps and 0
     - 10 fF
   * - ``beam_ready`` (in)
     - clk_core
     - 612 ps and 0
     -
   * - ``cmd_data``, ``cmd_valid`` (in)
     - clk_seq
     - 2.2 ns and 0
     -
   * - ``cmd_ready`` (out)
     - clk_seq
     - 2.2 ns and 0
     - 5 fF
   * - ``scan_in``, ``scan_out`` of chains 0 to 31 and 33 to 39
     - clk_core
     - 40% of the period and 0 (376.4 ps)
     - 5 fF
   * - ``scan_in[32]``, ``scan_out[32]``
     - clk_seq
     - 40% of the period and 0 (2.0 ns)
     - 5 fF
   * - ``scan_en``
     - both
     - held 0 in ``func`` and ``capture``
     -
   * - ``test_mode``
     - none
     - held 0 in ``func``, 1 in ``shift`` and ``capture``
     -
   * - ``rst_core_n``, ``rst_seq_n``
     - async
     - In ``func`` the assertion reaches each asynchronous register pin
       within 941 ps. Held 1 in ``capture``.
     -

In ``shift`` each port, ``scan_en`` and the resets included, is timed at 40%
of the 10 ns period (4.0 ns) outside the block, on its clock, and
``scan_en`` on both clocks.

``afe_strobe`` must be high for one cycle in every 16, at that spacing
(Interface Specification, section 2). The beam port leaves 299 ps inside the
block for ``beam_ready`` through one gate to the load enable of the output
registers (Specification, section 16).

2.3 Partition pins
------------------

The pins of the partition are all on M5, and its supply pins are M6 straps
across the die. The pins are listed below, with positions from the west edge
of the partition.

=====  ============================================================================
edge   ports and positions (um)
=====  ============================================================================
south  ``afe_data[31:0]`` from 21.8 to 108.7 in channel order, ``afe_strobe``
       65.4
north  ``tbl_*`` from 33.4 to 53.4, ``ctl_*`` from 55.5 to 63.5, ``scan_en``
       65.0, ``clk_core`` 65.4, ``test_mode`` 66.0, ``rst_core_n`` 66.4,
       ``grp_*`` from 68.5 to 98.4, and the eight ``scan_in`` and ``scan_out``
       pairs from 8.8 to 122.1
=====  ============================================================================

The views of the partition are built with its port budgets, counted outside
the partition from the mean clock arrival at its registers
(``constraints/rxbf_group.sdc``). The budgets are listed in the
Specification, section 16.


3. Clocks
=========

The two clocks and their insertion delay from the pin to the registers are
listed below. The ``clk_core`` figures come from flat timing of the whole
design on extracted wires, with the netlist and SPEF of the partition under
each instance (4f53d96, ``make top_skew``, ``runs/flat/skew_slow.txt`` and
``skew_fast.txt``). The ``clk_seq`` figures are the mean arrivals that the
whole sign-off of the top reads (4f53d96, ``runs/rxbf_top_signoff.txt``).

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 34 34

   * - clock
     - period
     - in shift
     - insertion at SS (ps)
     - insertion at FF (ps)
   * - ``clk_core``
     - 941 ps
     - 10 ns
     - top registers 404.0 to 459.9 (mean 420.2), register means of the
       partitions 407.7 to 428.3
     - top registers 231.7 to 254.0 (mean 239.6), register means of the
       partitions 250.0 to 260.8
   * - ``clk_seq``
     - 5.0 ns
     - 10 ns
     - mean 142.0
     - mean 79.8

The ``clk_core`` skew across the hierarchy is 55.9 ps at SS and 33.7 ps at
FF, against the 100 ps of the requirements, and at SS it lies within the
registers of the top. The registers of the top on port paths lie within
6.6 ps (SS) and 3.9 ps (FF) of the mean arrival. Sign-off of the top reads a
mean latency of 421.5 ps (SS), a skew of 29.4 ps over its registers and a
clock slew of 41.3 ps (TT), with the port registers within 7.0 ps of the
mean (4f53d96, ``runs/rxbf_top_signoff.txt``). The tree of the partition
adds 188.7 ps at SS with 10.5 ps of skew (a45c2f5,
``runs/rxbf_group_signoff.txt``).

The clock tree of the chip must balance each clock pin to the insertion that
the Liberty views of the top carry as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (section 7). A setup uncertainty of 30 ps and a
hold uncertainty of 10 ps are budgeted inside the block. No clock leaves the
block, and the block divides and gates no clock.


4. Resets
=========

What each reset clears is specified in the Interface Specification, section
7. Both clocks must run while either reset is asserted and released, because
each reset also crosses into the other domain. The power-up sequence is
listed below.

1. Start both clocks.
2. Assert ``rst_core_n`` and ``rst_seq_n`` together for at least 3 cycles of
   ``clk_seq`` (15 ns, or 30 ns at the 10 ns shift period). The write pointer
   of the command queue is cleared only while both are asserted.
3. Release both, in either order.
4. Wait for ``cmd_ready``. The unit test of the command queue sees it high 9
   to 10 ``clk_seq`` cycles after the later release.
5. Write the focus tables and coefficient banks, which are unknown after
   power-up and kept across both resets, before the first ``LINE`` that uses
   them.

Either reset may be applied alone in operation. They may also overlap for
any time. Only power-up needs the three cycles together. In functional use
``scan_en`` and ``test_mode`` are held low.


5. Command and beam streams
===========================

Both streams are valid/ready ports (Interface Specification, sections 4 and
6). Their use is described below.

* Commands arrive on ``clk_seq`` as packets of a header and its payload.
  Each ``LINE`` should be sent at its transmit event, with its four payload
  words right after the header, because the first run frame of the line
  waits for them. ``cmd_ready`` may be low at any time.
* A ``LINE`` sent while the previous line is still running starts later than
  its origin, and its lags plus that delay must stay within the history
  (Specification, section 10).
* The beam port on ``clk_core`` gives the 7 samples of one output index 8
  cycles apart, one sample of each beam every 64 cycles (16.6 MS/s a beam,
  116.2 MS/s on the port).
* The AFE cannot be stalled, and the receiver should hold ``beam_ready``
  high. When it stays low until the 32-entry queue is full, samples and then
  whole lines are dropped by the rule of the Interface Specification, section
  6.3.
* In release 1.1 ``beam_index[3]`` is the gap flag of ECO 1. It is high on
  the first sample offered after one or more computed samples were dropped,
  and a receiver that sees it knows that the line has holes before that
  sample. A core reset clears it. In release 1.0 the bit is always low. The
  rule is section 6.3 of the Interface Specification as patched by
  ``eco/eco1/interface.patch``.


6. Power
========

6.1 Supply pins and bumps
-------------------------

The supply pins of the block are its M9 straps, four of 1.6 um at a 4 um step
under each bump pad, running north to south over the whole die. The bumps
stand in 12 columns and 4 rows at 50 um pitch, centred on the die, with 16 um
pads. The bump map of the chip must place each bump over the straps of its
net, as listed below (``flow/bumps.tcl``).

=====  =================================  ======================================
net    columns (centre x, um)             rows (centre y, um)
=====  =================================  ======================================
VDD    8.176, 108.176, 208.176, 308.176,  20.04, 70.04, 120.04, 170.04
       408.176, 508.176
VSS    58.176, 158.176, 258.176,          20.04, 70.04, 120.04, 170.04
       358.176, 458.176, 558.176
=====  =================================  ======================================

That is 24 ``VDD`` and 24 ``VSS`` bumps. Below M9, M8 straps of 1.8 um run
east to west, a ``VDD`` and ``VSS`` pair every 6 um, 1.2 um apart. M7 straps
of 0.544 um, a pair every 5.4 um, join the M6 supply pins of the partitions.
In the north region and the channels M5 and M6 straps stand in pairs every
2.16 um.

6.2 Power and IR drop
---------------------

The power and drop figures rest on the SRAM power figures of the
requirements and are estimates. Power at the virus workload (TT, 0.70 V) is
48.77 mW in each partition, of which 36.07 mW is in its six SRAMs (a45c2f5,
``runs/rxbf_group_signoff.txt``). The whole block draws 231.49 mW, each
partition counted at the power of its own run, and 220.08 mW of it is in the
partitions and the three SRAMs of the top (4f53d96,
``runs/rxbf_top_signoff.txt``). Under ``+test=virus_swing`` the partition
draws 46.60 mW (a45c2f5) and the whole block about 234 mW, the total of the
IR analysis of its run (4f53d96, ``runs/rxbf_top_swing_signoff.txt``). The
block draws about 330 mA from the supply at the virus power.

The static drop limit of 3% per rail at 1.25 times the virus power is split
between the levels, whose drops add (Specification, section 15.2). The drops
that the power and ir checks of the final sign-off runs read are listed
below, the partition at a45c2f5 and the top at 4f53d96 (``runs/ir/``, maps
and tables of each rail). The run of the top under ``+test=virus_swing``
passed its power and ir checks and was stopped later, during its drc check,
without a verdict.

==========  ======  ====================  ====================
level       limit   ``+test=virus``       ``+test=virus_swing``
                    VDD / VSS             VDD / VSS
==========  ======  ====================  ====================
partition   0.5%    0.1876% / 0.1873%     0.1876% / 0.1873%
top         1.9%    1.4254% / 1.3724%     1.461% / 1.414%
==========  ======  ====================  ====================

The worst drop of the top lies at the beam-history SRAMs of the compression
filter under both workloads. Under ``+test=virus`` it is 9.98 mV on ``VDD``
at ``u_comp_fir.u_hist_lo.u_macro`` (340.7, 170.3 um) and 9.61 mV on
``VSS`` at ``u_comp_fir.u_hist_hi.u_macro``. With M8 straps of 1.6 um every
10 um the ``VDD`` drop there was 1.922%, over the share of the top (71b6997,
``runs/records/top_signoff.rst``), and the straps were widened to 1.8 um
every 6 um (Specification, section 15.1). The drop in the package and the
bumps is not part of these figures.


7. Views
========

``make handoff`` writes the views of both levels into ``build/handoff/``,
from the final routed databases whose ``final.def`` sign-off reads,
``build/rxbf_group/11_eco.odb`` and ``build/rxbf_top/10_final.odb``. The
views of the top of release 1.1 come the same way from
``build/eco1/rxbf_top/12_final.odb`` into ``build/handoff/rxbf_top_eco1/``,
with their timing reports and the IR maps of the ECO's run. It runs
no layout stage. It copies the views of the partition, which ``make
group_handoff`` writes, and writes the views of the top from its database,
one corner a session. It stops when a database, a view or a sign-off run is
missing, or when a copied view or a GDS does not match the database it should
come from. Its ``README.txt`` lists each file with its source and any mark.

The views are listed below. The corners are SS (0.63 V, 100 C), TT (0.70 V,
25 C) and FF (0.77 V, 0 C).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - view
     - ``rxbf_group/``
     - ``rxbf_top/``
   * - GDS
     - ``rxbf_group.gds``
     - ``rxbf_top.gds``, with the layout of the partition merged
   * - LEF abstract
     - ``rxbf_group.lef``, supply pins on M6
     - ``rxbf_top.lef``, supply pins on M9
   * - Liberty
     - ``rxbf_group_CORNER.lib``
     - ``rxbf_top_CORNER.lib``
   * - netlist
     - ``rxbf_group.v``
     - ``rxbf_top.v``
   * - SPEF
     - ``rxbf_group_CORNER.spef``
     - ``rxbf_top_CORNER.spef``
   * - SDC
     - ``rxbf_group_MODE.sdc``
     - ``rxbf_top_MODE.sdc``

The timing reports are ``timing/LEVEL_MODE_CORNER.txt`` for each level, and
``timing/flat_func_slow.txt`` and ``flat_func_fast.txt`` for the whole design
flat. The IR maps are ``ir/LEVEL_WORKLOAD_NET.png``, with a table beside
each, for both rails on ``+test=virus`` and ``+test=virus_swing``.

Each Liberty view is written in a session that holds its corner alone,
because with several corners loaded the fast view takes the slow clock to
output and hides hold misses. It is written from the ``impl`` constraints of
the flow, which are those of ``func`` with ``scan_en`` left free, and at the
top with ``test_mode`` left free as well. One view thus carries the
functional and the scan paths. The view is written without
``set_driving_cell``, whose delay would enter each arc, and without derates,
which the constraints of the chip apply. Inside the views of the top the
partitions are their Liberty views. The SDC files are the constraints of each
mode as the timer holds them on the final layout, and they name the register
whose clock arrival the port budgets count from. The timing reports give,
per mode and corner, the worst setup and hold paths, the paths across the
boundary of each partition and those from ``afe_strobe`` and ``beam_ready``.

The IR maps are drawn by ``scripts/ir_map.py`` from the ``ir/`` folders of
the sign-off runs that the make variables below name. Each run must have read
the ``final.def`` of the level handed off. A run of the ``power`` and ``ir``
checks alone serves (``--only power,ir``, with ``-D workload=virus_swing``
for the second workload). The variables and their defaults are listed below.

==========================  ============================  ================================
variable                    default                       run
==========================  ============================  ================================
``HANDOFF_IR_GROUP``        ``build/signoff/rxbf_group``  partition, ``+test=virus``
``HANDOFF_IR_GROUP_SWING``  ``build/so_group_swing``      partition, ``+test=virus_swing``
``HANDOFF_IR_TOP``          ``build/signoff/rxbf_top``    top, ``+test=virus``
``HANDOFF_IR_TOP_SWING``    ``build/so_top_swing``        top, ``+test=virus_swing``
==========================  ============================  ================================

``HANDOFF_GROUP`` and ``HANDOFF_TOP`` name the build folders of the two levels
in the same way.

The manifest marks the SS and FF timing reports as estimates, since the SRAM
timing views of the kit are typical only and are derated 10% at those
corners. It also marks the IR maps as estimates, because they take each SRAM
at the fixed power of the requirements and feed it at the supply pins of its
LEF. It marks both GDS files as abstract-only where the SRAM macros of the kit
stand. These are empty cells, to be replaced by the layouts of the memories
at chip assembly.

``make handoff`` was run on the final layouts and runs, the partition of
a45c2f5 and the top of 4f53d96, and listed 60 files in
``build/handoff/README.txt``. Its IR maps of the top under
``+test=virus_swing`` come from a run of the power and ir checks alone
(``HANDOFF_IR_TOP_SWING``), because the whole run on that workload was
stopped before its verdict.


8. Scan and test
================

The block has 40 mux-D scan chains of at most 800 flops, listed below. The
scan flops (``SDFH``) shift through their inverting output, and a chain of
odd length therefore inverts the pattern. No chain mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 32

   * - chains
     - clock
     - contents
     - flops
   * - 0 to 31
     - clk_core
     - ``u_group<g>`` holds chains ``8g`` to ``8g+7``
     - 632 in chains ``8g`` and ``8g+4``, 633 in the others
   * - 32
     - clk_seq
     - command side of the top
     - 567
   * - 33 to 39
     - clk_core
     - core logic of the top
     - 639, or 640 in chains 36 and 39

The reset and crossing synchronizers, ``cmd_ready`` and ``beam_valid`` (38
flops of the top) are not on the chains. The stitching step of each level
writes its chains in shift order to ``build/<level>/reports/scan_chains.txt``.
The test modes and the scan port map are given in the Interface
Specification, section 8. A test pattern is applied as follows.

1. Hold ``test_mode`` high. The reset synchronizers are then bypassed, and
   the resets act directly from their pins.
2. Load with ``scan_en`` high, shifting 640 cycles (the longest chain) on
   both clocks at 10 ns.
3. Capture with ``scan_en`` low and both resets held high, pulsing one clock
   at its functional period. Paths between ``clk_core`` and ``clk_seq`` are
   bounded only as crossings, and a capture that pulses both clocks is not
   timed between them.
4. Unload with ``scan_en`` high while the next pattern loads.

The chain flush test (``make scan_flush``, ``tests/scan/``) traces each chain
through the final netlists and shifts a pseudo-random stream through all 40
chains in simulation (Specification, section 13). It passes on the final
netlists, with 25,290 flops in the 40 chains of the top (4f53d96, ``make
scan_flush``). This flow produces no fault patterns.


9. Known limitations
====================

The known limitations of the block are listed below.

* The SRAMs of the kit have typical timing only, and slack at SS and FF
  on paths through them is an estimate (section 7). They have no layout,
  and both GDS files hold empty cells where they stand.
* ``hist_fetch`` and ``hist_mem`` still declare a start value on the
  register that holds off their assertions, which synthesis drops and only
  the assertions read (Design Review, DR-20).
* The rate-hold mutant of ``focus_tbl`` survives the mutants check of
  sign-off. It is proved equal on a harness of the rate path, from a reset
  and with ``afe_strobe`` as the interface gives it, not on the whole
  partition (Design Review, DR-21).
* The kit has one set of extraction rules, and the SPEF of each corner holds
  the same wires.
* The Liberty views of the top leave out the exceptions that name an
  endpoint, the bound on the reset assertion among them. The reset pins are
  then timed as data against the clocks, which is tighter than the
  constraints of the block.
* Timed alone, the top sees each partition as its Liberty view, and the case
  analysis on ``scan_en`` does not reach inside the partitions. The flat
  timing reports time those paths through the netlists of the partitions.
* The clock-domain crossings of the top beyond its two reset synchronizers
  are listed with a reason in ``signoff/rxbf_top.toml`` and are not verified
  by sign-off.
* No fault patterns are produced.


10. What was run
================

The figures above come from ``make signoff`` on a clean checkout at
380e0ae. It rebuilt both levels of release 1.0 from RTL to GDS and signed
them off: the partition's whole run (``--record``, 28 checks passed) and its
power and ir under ``+test=virus_swing``, and the top's whole runs under
``+test=virus`` (``--record``, 29 passed) and ``+test=virus_swing`` (30
passed). It then made ECO 1 on the routed top and signed it off (whole run
with ``--record``, 30 passed, and power and ir under ``+test=virus_swing``).
Flat timing, the skew across the hierarchy, the scan flush, the four-state
reset test, the floorplan check, SLVT share, utilization and the cell count
ran on both tops, and ``make handoff`` built the views of both releases.
``signoff/pending`` holds no row. The release runs of release 1.0 ended
SIGNOFF PASS at 4f53d96 (``runs/release_signoff.txt``). No fault simulation
has been run.


11. Release 2.0
===============

Release 2.0 is the function of release 1.1 in smaller outlines
(Specification, section 21). Its ports, port timing, resets, scan rules and
kinds of views are those of release 1.1, and the rules of sections 2.2, 4, 5,
7 and 8 hold for it. Its outline, pins, clock insertion, bumps and power are
listed below. Its views are built by
``make handoff`` beside those of releases 1.0 and 1.1, in
``build/handoff/rxbf_group_compact/`` and ``build/handoff/rxbf_top_compact/``
under the cell names ``rxbf_group`` and ``rxbf_top``.

11.1 Outline and partitions
---------------------------

The sizes of the abstracts are listed below.

==================  ======================  =============  ================
view                size (um)               area (um2)     release 1.0
==================  ======================  =============  ================
``rxbf_top``        505.872 x 170.640       86,322.0       566.352 x 190.080
``rxbf_group``      116.208 x 114.480       13,303.5       130.896 x 131.760
==================  ======================  =============  ================

The four partitions stand R0 at x = 4.320, 131.328, 258.336 and 385.344 um,
y = 4.320 um, with channels of 10.8 um. The beam-history SRAMs of the top
stand MY at (293.328, 133.920) and (306.288, 133.920) um and the coefficient
SRAM R0 at (354.672, 120.960) um.

11.2 Partition pins
-------------------

The pins of the compact partition are on M5 and follow the rules of release
1.0. Their positions from the west edge are listed below.

=====  ============================================================================
edge   ports and positions (um)
=====  ============================================================================
south  ``afe_data[31:0]`` from 21.8 to 94.0 in channel order, ``afe_strobe``
       58.1
north  ``tbl_*`` from 26.1 to 46.1, ``ctl_*`` from 48.1 to 56.1, ``scan_en``
       57.6, ``clk_core`` 58.1, ``test_mode`` 58.6, ``rst_core_n`` 59.1,
       ``grp_*`` from 61.1 to 91.0, and the eight ``scan_in`` and ``scan_out``
       pairs from 7.9 to 108.3
=====  ============================================================================

The top's pins keep the edges and rules of release 1.0, at positions that
follow the compact partitions (``flow/floorplan_top.tcl``, report of stage
``1_floorplan``).

11.3 Clock
----------

The ``clk_core`` insertion of the compact block comes from flat timing of the
whole design on extracted wires, with the compact partition's netlist and
SPEF under each instance (``make compact_skew``,
``runs/flat/compact_skew_slow.txt`` and ``compact_skew_fast.txt``). It is
listed below.

==========  ============================  =======================================
corner      top registers (ps)            register means of the partitions (ps)
==========  ============================  =======================================
SS          356.4 to 410.8 (mean 370.9)   357.7 to 387.6
FF          203.8 to 233.3 (mean 211.2)   220.4 to 236.7
==========  ============================  =======================================

The skew across the hierarchy is 62.7 ps at SS and 39.4 ps at FF. Sign-off
of the compact top reads a mean latency of 372.4 ps (SS) and a skew of
33.8 ps over its registers, and that of the compact partition 158.8 ps with
17.6 ps of skew.

11.4 Bumps and grid
-------------------

The bumps stand in 10 columns and 4 rows at 50 um pitch, centred on the die,
with 16 um pads, as listed below. That is 20 ``VDD`` and 20 ``VSS`` bumps.

=====  ===================================  ==================================
net    columns (centre x, um)               rows (centre y, um)
=====  ===================================  ==================================
VDD    27.936, 127.936, 227.936, 327.936,   10.32, 60.32, 110.32, 160.32
       427.936
VSS    77.936, 177.936, 277.936, 377.936,   10.32, 60.32, 110.32, 160.32
       477.936
=====  ===================================  ==================================

The supply pins are the M9 straps under the columns, as at release 1.0. M8
straps are 2.0 um wide, a ``VDD`` and ``VSS`` pair every 6 um, 1.0 um apart.
M7, M5 and M6 are as at release 1.0.

11.5 Power and IR drop
----------------------

The power and drop figures rest on the SRAM power figures of the
requirements and are estimates. Power at the virus workload (TT, 0.70 V) is
48.61 mW in each compact partition and 231.05 mW in the whole block, each
partition counted at the power of its own run. Under ``+test=virus_swing``
the partition draws 46.44 mW and the whole block 233.43 mW. The figures come
from the whole runs of both compact levels and their power and ir runs on
``+test=virus_swing`` at d258916, which the clean-checkout ``make signoff``
at 9c251ff repeated with the same figures
(``runs/rxbf_group_compact_signoff.txt``, ``runs/rxbf_top_compact_signoff.txt``,
``runs/ir/``).

The drops that sign-off read are listed below.

==========  ======  ====================  ====================
level       limit   ``+test=virus``       ``+test=virus_swing``
                    VDD / VSS             VDD / VSS
==========  ======  ====================  ====================
partition   0.5%    0.253% / 0.281%       0.253% / 0.274%
top         1.9%    1.360% / 1.423%       1.394% / 1.465%
==========  ======  ====================  ====================

The worst drop of the top lies at the beam-history SRAMs of the compression
filter under both workloads, 9.52 mV on ``VDD`` at
``u_comp_fir.u_hist_hi.u_macro`` and 9.96 mV on ``VSS`` at
``u_comp_fir.u_hist_lo.u_macro`` under ``+test=virus``. The row ends, 73.6 um
from the nearest column of the missing rail, read about 0.8%.


12. Release 3.0
===============

Release 3.0 is the function of release 1.1 laid out afresh for ``clk_core``
at 869 ps (1.1507 GHz) in the outline of release 1.0 (Specification, section
22). Its outline, macro places, pins, bump array, grid, ports, resets, scan
rules and kinds of views are those of release 1.0 (sections 1, 2, 4, 5, 6.1,
7 and 8), with the interface of release 1.1. Only the clock, the timing inside
the block and the power change. The AFE then delivers one sample every 16
cycles (71.9 MS/s a channel) and the block one beam sample every 8 cycles
(17.97 MS/s a beam). Its views are built by ``make handoff`` in
``build/handoff/rxbf_group_1150/`` and ``build/handoff/rxbf_top_1150/``,
under the cell names ``rxbf_group`` and ``rxbf_top``. The figures below come
from the clean-checkout ``make signoff`` at 79718b0
(``runs/rxbf_group_1150_signoff.txt``, ``runs/rxbf_top_1150_signoff.txt``).

12.1 Clock
----------

``clk_core`` runs at 869 ps in ``func`` and ``capture``. ``clk_seq`` (5 ns)
and scan shift (10 ns) are unchanged, as are the uncertainties (30 ps setup,
10 ps hold). The insertion of the block from flat timing of the whole design
(``make grade_skew``) is listed below.

==========  ============================  =======================================
corner      top registers (ps)            register means of the partitions (ps)
==========  ============================  =======================================
SS          320.2 to 365.8 (mean 333.4)   337.3 to 348.8
FF          198.1 to 219.6 (mean 204.2)   218.2 to 222.1
==========  ============================  =======================================

The skew across the hierarchy is 45.6 ps at SS and 30.6 ps at FF, and the
registers of the top on port paths lie within 6.1 ps (SS) and 3.0 ps (FF) of
the mean arrival. Both levels' clock trees are LVT. Sign-off of the top
reads a mean latency of 334.4 ps (SS), a skew of 20.2 ps over its registers
and a clock slew of 43.5 ps (TT), and that of the partition 170.4 ps with
17.1 ps of skew.

12.2 Port timing as delivered
-----------------------------

The budgets outside the block are those of section 2.2 in ns, because they
are the neighbours' delays and the wire across the die. The scan ports of
``clk_core`` chains have 40% of the period (347.6 ps), and the reset
assertion reaches each asynchronous register pin within 869 ps in ``func``.
Inside the block the AFE bus keeps 369 ps, and ``beam_ready`` and the
``beam_*`` outputs 227 ps each. The 22 output flops that capture
``beam_ready`` and launch ``beam_*`` are SLVT. The worst slacks of the
block's port paths at SS are listed below.

=======================================  =============================
path                                     setup slack at SS
=======================================  =============================
``beam_ready`` to the output register    +17.3 ps (sign-off of the top)
output register to ``beam_*``            +80.7 ps (sign-off of the top)
``afe_*`` to the partitions' pin flops   +77.6 ps (flat timing)
=======================================  =============================

12.3 Timing views
-----------------

The Liberty views of both levels are written one corner a session, as at
release 1.0 (section 7), from the grade's ``impl`` constraints. The
partition's view carries its clock tree (insertion 151 to 155 ps at SS and
98 to 100 ps at FF at its pin), and the top's view the insertion of section
12.1. The SDC files of each mode name the 869 ps period.

12.4 Power, drop and bumps
--------------------------

The power and drop figures rest on the SRAM power figures of the
requirements scaled with the clock (2.71, 4.34 and 3.25 mW) and are
estimates. They are listed below.

=================  =====  ============================  ===============  ==========================
level              limit  power, ``+test=virus``        drop VDD / VSS   ``+test=virus_swing``
=================  =====  ============================  ===============  ==========================
partition          0.5%   52.66 mW (39.02 mW in SRAMs)  0.232% / 0.229%  50.30 mW, 0.230% / 0.233%
top (whole block)  1.9%   249.70 mW                     1.542% / 1.485%  252.09 mW, 1.581% / 1.530%
=================  =====  ============================  ===============  ==========================

The worst drop of the top lies at the beam-history SRAMs of the compression
filter under both workloads, 10.80 mV on ``VDD`` at
``u_comp_fir.u_hist_lo.u_macro`` and 10.40 mV on ``VSS`` at
``u_comp_fir.u_hist_hi.u_macro`` under ``+test=virus``. The partition's worst
drop lies at (13.8, 94.8) um, just above its upper west history SRAM.

The current through each bump under ``+test=virus`` is the sum of the grid
segments that leave the nodes held at the supply under its pad in the top's
whole run (``make grade_bump_currents``, ``scripts/bump_currents.py``), so
that each segment's current is counted once. It is listed below. The totals
equal the block's 249.70 mW at 0.70 V (356.72 mA).

===  =====  =======  ========  =========================  ========
net  bumps  least    mean      greatest                   total
===  =====  =======  ========  =========================  ========
VDD  24     1.48 mA  14.86 mA  23.83 mA at (208, 20) um   356.7 mA
VSS  24     0.60 mA  14.86 mA  31.43 mA at (358, 120) um  356.7 mA
===  =====  =======  ========  =========================  ========

13. Release 3.1
===============

Release 3.1 is release 3.0 laid out again with islands of spare cells at
both levels (Specification, section 23). It drops into the same place as
release 3.0: the outline, pins, bump array, grid, ports, clocks, port timing
and interface are those of section 12, and its views are of the same kinds,
built by ``make handoff`` in ``build/handoff/rxbf_group_spare/`` and
``build/handoff/rxbf_top_spare/`` under the cell names ``rxbf_group`` and
``rxbf_top``. The partition's focus tables stand 4.32 um further apart each
way than in release 3.0, inside the partition, so its abstract's pins are
unchanged. Each level's folder also holds its spare map.

13.1 Spare map
--------------

``spare_map.tsv`` lists every spare cell of the level, one a row, with the
columns below. A fix in the partition uses the partition's map, whose places
are in the partition's own coordinates.

==========  ==============================================================
column      contents
==========  ==============================================================
instance    the spare's instance name, ``spare_<island>_<type><n>``
master      its cell (RVT)
island      ``c`` (flops on ``clk_core``) or ``s`` (``clk_seq``) and a number
x_um, y_um  the cell's origin
domain      the clock of a spare flop, ``-`` for a gate
unit        the control unit of the nearest control register
unit_um     the distance to that register, Manhattan
==========  ==============================================================

13.2 Making a metal-only fix
----------------------------

A fix is made on the routed databases of release 3.1. Every cell stays where
it is, and only wires and vias change, so the base layers of release 3.1 are
reused. A spare gate is taken off its island's tie-low net and wired to the
nets of the fix. A spare flop keeps its clock, scan enable and chain: its D
and the net of QN that it drives in the fix are rewired, and its scan output
stays on its chain, so the scan chains, the clock trees and their loads are
those of release 3.1. Spares left unused stay on their tie net.

Every register of the control units has a complete island of its own clock
within 30 um (Specification, section 23.3). The budget to choose a fix
against is that of the Specification, section 23.4: a tap 30 um from its
island costs the tapped flop's other paths about 60 to 70 ps of setup at SS,
and a fix from a spare flop into an SRAM control input needs both of the
island's HB1xp67 cells for hold at FF. A fix on the output register or on a
partition's port path is beyond a metal-only change. A fix in the partition
is made on its routed database, and its new GDS and abstract then enter the
top in the same place, with the top's routes unchanged.

13.3 Timing, power and drop
---------------------------

The clock, port budgets and timing views are those of sections 12.1 to
12.3. The figures of release 3.1 that differ from release 3.0's are listed
below. They come from the clean-checkout ``make signoff`` at e746785
(``runs/rxbf_group_spare_signoff.txt``, ``runs/rxbf_top_spare_signoff.txt``).

=============================================  ==========================  ==========================
figure                                         release 3.0                 release 3.1
=============================================  ==========================  ==========================
``beam_ready`` to the output register, SS      +17.3 ps                    +11.8 ps
output register to ``beam_*``, SS              +80.7 ps                    +66.7 ps
hold at FF, partition / top                    +4.7 / +7.5 ps              +5.6 / +8.5 ps
skew across the hierarchy, SS / FF             45.6 / 30.6 ps              47.6 / 24.7 ps
power, partition / whole block                 52.66 / 249.70 mW           52.86 / 250.79 mW
drop, partition, VDD / VSS                     0.232% / 0.229%             0.217% / 0.203%
drop, top, VDD / VSS                           1.542% / 1.485%             1.546% / 1.489%
drop, top, ``+test=virus_swing``               1.581% / 1.530%             1.584% / 1.532%
=============================================  ==========================  ==========================

The worst drop of the top lies at the beam-history SRAMs, as in release 3.0.
The block draws 1.1 mW more than release 3.0. The spares leak and the 162
spare flops' clock pins toggle, and the layout's repair cells differ as well,
so the share of the spares was not measured apart.


14. Release 3.2
===============

Release 3.2 is release 3.1 with ECO 2 on its top, a change in metal only
(Specification, section 24). Its partitions are release 3.1's, and its
outline, pins, bump array, grid, ports, clocks, port timing and kinds of
views are those of section 13. Its top views are built by ``make handoff``
in ``build/handoff/rxbf_top_eco2/`` under the cell name ``rxbf_top``, with
the partition views of ``build/handoff/rxbf_group_spare/``.

In releases 1.0 to 3.1 a seq reset asserted while the command queue is full,
with a word staged behind it, can carry out the staged word ahead of the
queued ones and take the next queued word as a header (Specification,
section 24.1). A ``BANK_SWAP`` carried out that way leaves every later line
on the other bank until the next ``BANK_SWAP`` or core reset. Release 3.2
behaves at a seq reset as the Interface Specification, section 7, states.

ECO 2 uses ``spare_s00_and0`` and ``spare_s00_nand0`` of the top. Every
other spare of release 3.1's maps (section 13.1) is still unused. The
figures of section 13.3 hold for release 3.2 as well: setup and hold in
every corner of the ``func`` mode, power and drop are those of release 3.1
at sign-off (``runs/rxbf_top_eco2_signoff.txt``).
