=========================================================
ECO 1: the gap flag on the routed top of release 1.0
=========================================================

1. Change and method
====================

ECO 1 sets ``beam_index[3]`` on the first sample that enters the output
queue after one or more computed samples were dropped (Interface
Specification, section 6.3, as patched by ``eco/eco1/interface.patch``). In
release 1.0 the queue's bit 19, the staging bit and ``beam_index[3]``
already exist and carry bit 3 of the beam number, which is always 0, so the
patch adds one register (``gap_pend``) and routes its value into bit 19
(Specification, section 20).

The patched RTL was synthesized with the release's script. Its netlist
differs from the release's synthesis in most gate names and many gate
kinds, so it cannot be compared gate by gate. The layout takes on the new
netlist and keeps every cell and wire that still serves, with nets matched by
proof. A first try on the plain synthesis turned every scan flop of the
layout back into a plain flop and took out the buffers of the scan paths,
because the synthesis has no scan. ``scripts/eco_scan_netlist.py`` now lays
the release's scan flops, scan enables, scan inputs and chain ends onto the
synthesis first, and the layout then changed only the logic of the patch.


2. What was added and where
===========================

The stage (``eco/eco1/eco1_top.tcl``) locked every cell of the release,
took on the netlist, placed and routed the change, and reported the lines
below.

::

  RXBF 11_eco1: new cells: 3; start cells removed, fillers apart: 0
  RXBF 11_eco1:   new u_out_stage.gap_pend$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_R)
  RXBF 11_eco1:   new eco9641 (INVx1_ASAP7_75t_R)
  RXBF 11_eco1:   new _35739__eco9642 (OA21x2_ASAP7_75t_R)
  RXBF 11_eco1: u_out_stage.gap_pend$_DFFE_PP_: clock from clknet_leaf_61_clk_core, which clocks 26 of the 93 registers within 10 um
  RXBF 11_eco1: u_out_stage.gap_pend$_DFFE_PP_: in the chain ahead of u_out_stage.mem\[27\]\[5\]$_DFFE_PP_, scan input _00571_, enable net1552
  RXBF 11_eco1: chain 37 (clk_core): 640 flops with u_out_stage.gap_pend$_DFFE_PP_
  RXBF 11_eco1: start cells moved: 0; resized: 0
  RXBF 11_eco1: router's violations after the ECO: 0; wiring check: 0 faults

The flop became an ``SDFHx1`` at (235.1, 165.0) um, the inverter and the
``OA21`` at (236.0, 165.8) and (236.1, 165.8) um, in the out_stage region
north of the partitions. The inverter drives the flag net to the 32 gates
that load bit 19 of the queue entries, which moved to it from the net of the
beam number's bit 3. That net now drives only the beam compare of
``comp_fir``. The ``OA21`` takes two nets of the admission logic that
already existed, so the next-state logic needs no copy of it. Repair, open
only to the new cells and the seven nets they touched, added nothing.


3. Frozen figures, slack and drop
=================================

The table compares sign-off's whole runs of the top of release 1.0 and of
the ECO, both from ``make signoff`` on a clean checkout at 380e0ae.

==========================  ==============  ==============
figure                      release 1.0     ECO 1
==========================  ==============  ==============
verdict                     PASS (29)       PASS (30)
cells added                 (start)         3
cells moved                 (start)         0
cells removed               (start)         0
cells resized               (start)         0
nets rerouted               (start)         10
setup, SS                   +19.617 ps      +19.617 ps
hold, FF                    +10.307 ps      +10.307 ps
``beam_data[11]`` setup     +19.6 ps        +19.6 ps
``beam_index[3]`` setup     +20.0 ps        +20.0 ps
static drop, ``VDD``        1.4254%         1.4254%
static drop, ``VSS``        1.3724%         1.3724%
power, ``+test=virus``      231.49 mW       231.49 mW
placed cells of the top     25,678          25,681
==========================  ==============  ==============

The excerpt of the ECO's run is ``runs/rxbf_top_eco1_signoff.txt``. Its
checks include ``frozen`` (ports, pins, pin order, outline and placement
unchanged, 5 of 5) and ``goals`` (7 of 7, the five targets of the ECO and
the two locked goals).

::

  PASS  frozen       5 of 5 items passed
  PASS  goals        7 of 7 items passed
  SIGNOFF PASS rxbf_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record


4. What failed on the way
=========================

* The plain synthesis as the new netlist, as above.
* The ``grid`` check failed on the first layout: 230,384 supply pins of
  fillers on no net. The stage had set dont_touch on every cell and net
  other than the change, the supply nets included, to hold repair to the
  change, and a dont_touch net takes no new pins, so the fillers of the next
  stage stayed unconnected. The stage now takes the hold off after repair,
  and ``grid`` passed (7 of 7).
* The build folder held an earlier top that differed from release 1.0. Its
  stamps did not match the checkout's, so make rebuilt the top before the
  ECO, which is what a clean checkout does.


5. Not checked here
===================

The ECO's run on ``+test=virus_swing`` checks power and ir only, not a
whole run. The ``record`` check did not apply to the ECO's first run, which
wrote its figures to ``runs/signoff.csv``. No mutant of the new logic was
drawn by the mutants check, and six wrong versions of the RTL patch stand
in for it (Specification, section 20.4).
