=========================================================
Compact partition: the table and history pin band
=========================================================

1. Run and cause
================

In the compact partition (116.208 x 114.480 um, release 2.0) the history
columns (84.0 um from the south edge) and the focus tables (46.8 um under the
north band) overlap in height by about 29 um, against 1.2 um at release 1.0.
Each table's pin edge then faces the upper history SRAM's pin edge across a
gap of 7.26 um in the west (x = 17.80 to 25.06 um) and 6.06 um in the east
(x = 92.00 to 98.06 um). The tables' read pins (``rd_out``, the bottom 12.3 um of the edge) face
the SRAM's read and write pins, and the tables' write pins (``wd_in``, 19.5 to
31.8 um up the edge) reach past the top of the SRAM. The 208 write bits are
shared by both tables, so each of these nets runs from the write assembly
registers to the west edge of table 0 and the east edge of table 1.

The first arrangement was the plan's, with release 1.0's grid and north band
(trial A). Stage ``8_grt`` ended with one track of overflow on one M3 edge,
and the router's tightest area lay at the top end of table 0's write pins,
just above the history SRAM:

::

  [INFO GRT-0096] Final congestion report:
  Total          1130136        278668           24.66%             0 /  1 /  1
  [INFO GRT-9011] Tightest area (26.2, 90.1) (28.5, 92.3) um: 118% of what detailed routing can fill


2. Trials and fix
=================

The plan's first measure keeps M5 supply pairs out of the two gaps so that
every vertical track there serves the pin nets (trial B). The overflow went
to zero and the partition routed with no violation, but the early IR estimate
(``flow/ir.tcl``, 55 mW) read 1.909% on ``VDD``, worst at (22.6, 105.0) um:
the rows in the gap beside the table's top are fed only by their M1 and M2
rails. Keeping the regular pairs and dropping only the dense ones (trial C)
left the overflow at one track.

The tables were then moved up by one row pair (trial D): the north band above
them went from 6.48 to 4.32 um (``group_north_band`` in ``flow/variant.tcl``),
with the grid as at release 1.0. The tables stand at y = 60.48 um, their
write pins end 2.8 um above the history SRAM's top edge, and the write nets
turn into the open corner above the SRAM instead of in the gap. The final
global route had no overflow, the routed partition had no violation, and the
early drop fell to 0.500%. Trial D is the compact partition of release 2.0
(6e11f64).

The congestion map ``runs/rxbf_group_compact_congestion.png`` (``make
runs/rxbf_group_compact_congestion.png``) is OpenROAD's own global route of
trial D's placement with the stage's layers and adjustments, since the flow's
router writes no map. It also ended with no overflow (M2 49.7%, M3 36.9%, M4
28.9% of the tracks used). The SRAMs and tables show as full, because they
block M1 to M4.


3. Before and after
===================

Each trial ran the partition's stages from the floorplan to ``8_grt`` (slack
on the global routes, after repair); B and D were also routed.

==============================  ============  ============  ============  ============
figure                          A: plan       B: no M5      C: no dense   D: tables
                                              in gaps       M5 in gaps    up 2.16 um
==============================  ============  ============  ============  ============
overflow, final global route    1 (M3)        0             1 (M3)        0
tightest area                   118%          118%          116%          118%
tightest area at, um            26.2, 90.1    86.6, 90.1    69.5, 87.8    31.9, 92.3
setup / hold at 8_grt, ps       +13.0 / +8.7  +23.7 / +4.3  +14.7 / +3.2  +0.5 / +10.3
routed violations               not routed    0             not routed    0
setup / hold routed, ps         not routed    +20.6 / +7.0  not routed    +1.3 / +7.5
early drop, VDD                 not run       1.909%        0.482%        0.470%
early drop, VSS                 not run       1.435%        0.629%        0.500%
==============================  ============  ============  ============  ============

Sign-off's whole run of trial D (``runs/rxbf_group_compact_signoff.txt``)
passed with setup +1.2 ps, hold +7.5 ps and a static drop of 0.281%.


4. Failed or not checked
========================

Trials A to C ran on the working tree ahead of 6e11f64 and were not
committed. Their figures come from the stage logs of those runs, and the
early estimates rest on the plan's powers. Setup at SS fell from about +20 ps
(B) to +1.2 ps (D). The worst path is the ``afe_strobe`` input path, whose
hold buffers at FF take the setup margin, as at release 1.0 (+9.2 ps there).
It passes sign-off with that margin and was not improved. Turning the tables
(pins facing each other across a centre channel) was not tried, because
their 512 read bits would then have to leave through a channel of about
5 um.
