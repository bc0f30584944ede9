# Harmotome-RXBF

Harmotome-RXBF is the receive beamformer of a deep-penetration ultrasound
scanner chip, in the ASAP7 kit. It takes 128 one-bit sigma-delta channels,
one sample every 16 `clk_core` cycles, keeps 2,048 samples of each in SRAM
history, and forms NUM_BEAMS (7) parallel receive beams with a zone-indexed
delay law, an eight-tap boxcar and apodization per channel. Four 32-channel
partitions (`rxbf_group`, hardened) form the group sums. The top
(`rxbf_top`) adds them, decimates by four in a third-order CIC, runs a
64-tap compression filter whose coefficients follow the depth zone, and
sends one beam sample every 8 cycles on a valid/ready port. A command stream
on `clk_seq` (200 MHz, asynchronous) carries line descriptors and table and
coefficient writes. The design holds 27 SRAMs.

![routed top](runs/rxbf_top_eco2_routed.png)

*The routed top of release 3.2 (M5 to M7 shown), with the four partitions
along the south edge and the top's logic, spare islands and three SRAMs in
the north region. Picture from `make signoff_eco2_scripts` (openroad
read_def, save_image).*

## Releases

Every release builds from the same checkout. The headline figures of each
are listed below; the full tables are in the Specification (sections 19 to
24) and the excerpts of every sign-off run in `runs/`.

| release | commit | what it is | setup at SS: partition / top / flat | hold at FF: partition / top | drop at the top, worse rail: virus / virus_swing | cells as placed |
| --- | --- | --- | --- | --- | --- | --- |
| 1.0 | `4f53d96` | the design at 1.0625 GHz (`clk_core` 941 ps) | +9.2 / +19.6 / +18.4 ps | +6.0 / +10.3 ps | 1.425% / 1.461% | 115,982 |
| 1.1 | `380e0ae` | 1.0 with ECO 1, a gap flag on `beam_index[3]`, made on the routed top (section 20) | -- / +19.6 / +18.5 ps | -- / +10.3 ps | 1.425% / 1.461% | 115,985 |
| 2.0 | `9c251ff` | 1.1's function in outlines about a fifth smaller (section 21) | +1.2 / +20.8 / +17.3 ps | +7.5 / +10.9 ps | 1.423% / 1.465% | 114,748 |
| 3.0 | `79718b0` | 1.1's function at `clk_core` 869 ps (1.15 GHz) in 1.0's outline (section 22) | +25.9 / +17.3 / +7.3 ps | +4.7 / +7.5 ps | 1.542% / 1.581% | 113,589 |
| 3.1 | `e746785` | 3.0 with spare-cell islands for metal-only fixes (section 23) | +22.5 / +11.8 / +13.5 ps | +5.6 / +8.5 ps | 1.546% / 1.584% | 115,371 (1,377 of them spares) |
| 3.2 | `5dad126` | 3.1 with ECO 2, the command queue held at a seq reset, made in metal only on the routed top (section 24) | -- / +11.8 / +13.5 ps | -- / +8.5 ps | 1.546% / 1.584% | 115,371 (1,375 spares unused) |

Release 3.2 alone carries the mend of the command queue at a seq reset.
Releases 1.0 to 3.1 still have the fault: a seq reset asserted while the
queue is full, with a word staged behind it, can carry out the staged word
ahead of the queued ones (Specification, section 24.1).

The drop limits are 0.5% in a partition and 1.9% at the top, and the
partitions of every release read 0.19% to 0.28%. The cell estimate of
113,000 is of function cells: release 3.1 counts 113,994 of them (0.9%
over) and 1,377 spares apart, and release 3.2 uses two of the spares.
Every release has 27 SRAMs and meets its die-area goals, at least 16.6 MS/s a beam (17.97 from release 3.0), at most
32% SLVT (3.0 to 3.2; the earlier releases use none) and the bench's
coverage and mutant limits.

## What is signed off and what is open

Signed off (`SIGNOFF PASS`, no pending row) in one `make signoff` on a
clean checkout at `faa9b4e` with an empty HOME (`THREADS=12`, the layout
stages pinned to 4 threads), which rebuilt every level of releases 1.0,
2.0, 3.0 and 3.1 from RTL to GDS and made ECO 2 on the routed top of 3.1 in
2 h 12 min: `rxbf_group` and `rxbf_top` (1.0, the top also whole on
`+test=virus_swing`), `rxbf_group_compact` (2.0), `rxbf_group_1150` and
`rxbf_top_1150` (3.0), `rxbf_group_spare` and `rxbf_top_spare` (3.1) and
`rxbf_top_eco2` (3.2), each whole run with `--record`, partitions first.
Release 2.0's top failed there, because `faa9b4e` had taken out the ECO 1
synthesis that it lays out. With that mended (`5dad126`), its layout, whole
run (`rxbf_top_compact`, PASS), power and ir on `+test=virus_swing`,
scripts and `make handoff` (273 files) ran in the same checkout and build,
and the verdict read every step passed. Power and ir passed on
`+test=virus_swing` at every other level, and the project's scripts on all
five tops. The final DEF, GDS and SDC views of releases 1.0 to 3.0 came out
byte-identical to those of the 3.0 build, and those of 3.1 and 3.2 to a
separate build folder (`runs/records/eco2.rst`). The release run
of 3.2 (`signoff run --release`, 31 checks, record 18 of 18) passed in the
same checkout, those of the
earlier releases at their own commits (`runs/release_signoff.txt`). Run
records are in `runs/records/`, that of release 3.2 in `eco2.rst`, and
`runs/README.rst` holds the table of runs. The layout of release 1.1 is not
rebuilt (see How to build and test).

Open or not done:

* two cases of the gap flag are covered only by the unit test of
  `out_stage` (Specification, section 20.4): a drop between a core reset and
  the first queued sample, which cannot happen at the chip, and a drop while
  `beam_ready` toggles, which does happen at the chip when the receiver
  takes fewer than NUM_BEAMS samples in 64 cycles (for example with
  `beam_ready` high one cycle in 16);
* `hist_fetch` and `hist_mem` give their assertion enable a declared start
  value that synthesis drops; only the assertions read it, and the RTL is
  locked (Design Review, DR-20);
* the rate-hold mutant of `focus_tbl` and the start-frame load mutant of
  `group_ctl` survive the mutants check in every partition (29 of 30, 19 of
  20 in control); the testbench is locked, so no better test was added
  (DR-21);
* the kit's fakeram macros have no layout, so the GDS files hold them as
  empty cells, and sign-off's DRC and LVS take them as their LEF pins;
* the top's crossings beyond the reset synchronizers are listed with a
  reason in each top's configuration and not verified by sign-off;
* the compact partition meets setup by +1.2 ps on its `afe_strobe` input
  path (2.0);
* the early IR estimate reads the top's row ends about twice as high as
  sign-off;
* release 3.0 meets `beam_ready` by +7.3 ps in flat timing, and 1.2 GHz
  would need the load-enable restructuring of the Specification, section
  22.1;
* release 3.1's budget for a metal-only fix (Specification, section 23.4)
  is an estimate on placement wires; a fix from a spare flop into an SRAM
  control input reads +20.3 ps of hold at FF with both delay cells, but -4.0
  ps when the routed error of the pin's present path is added, so such a fix
  must check hold on its own routes;
* in release 3.2 the synchronized seq reset, asserted asynchronously, can
  still let part of a queue write happen at a `clk_seq` edge whose setup
  window it falls in, as for any register that an asynchronous assertion
  gates; the tests assert it 0.1 ns or more before an edge
  (`runs/records/eco2.rst`);
* release 3.1's top holds 33 islands, not the plan's 24, because 16 are
  needed to reach every register of its control units; its output register
  keeps +66.7 ps on the `beam_*` side at sign-off against +80.7 ps in 3.0
  (+26.8 ps in flat timing).

RTL freeze: commit `edf6de4`, locked since. NUM_BEAMS is 7, set by the size
rule of the Specification, section 19.

## How to build and test

Tools the project needs, all installed on the machine: synthesis, a router
that runs the project's Tcl stages, a four-state simulator and an
equivalence checker, whose commands are kept in `tools/` (`tools/README.rst`
gives their versions and the tool of each step), `openroad` (pictures),
`verilator` (two-state simulation), `signoff` (the project's sign-off: only
`SIGNOFF PASS` is signed off), `flock` (util-linux), Python 3 with NumPy,
and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, read in place.
CI (`.ci/run`) checks that they are there and installs the Debian packages
and NumPy it needs.

| command | what it does |
| --- | --- |
| `make test` | the test command, which CI runs: generated cases, unit tests, signoff's lock, design, bench, coverage and mutants at both levels and on the ECO's copy, and the partitions of releases 1.0, 2.0, 3.0 and 3.1 through placement with flow checks in every mode, floorplan checks (and a spoiled copy that must fail), equivalence of the placed netlist and `signoff --early` (17 of 17 steps on a clean clone with an empty HOME: 797 s at `3b8e207` beside `make signoff`) |
| `make group_handoff top_routed` | release 1.0's levels, in `build/rxbf_group/` and `build/rxbf_top/` |
| `make compact_group_handoff compact_top_routed` | release 2.0's levels |
| `make grade_group_handoff grade_top_routed` | release 3.0's levels |
| `make spare_group_handoff spare_top_routed` | release 3.1's levels; `make spare_reach spare_clocks spare_cell_count spare_detour_budget` for its spare checks and budget |
| `make eco2_routed` | release 3.2: ECO 2 on the routed top of release 3.1; `make eco2_unit eco2_unmended` for its tests, which must fail without its RTL patch |
| `signoff run signoff/NAME.toml` | the whole sign-off of one configuration, a partition before its top |
| `make signoff` | every level of every release rebuilt to GDS and signed off with `--record`, power and ir on `virus_swing`, the project's scripts and the excerpts in `runs/`, in four chains whose whole runs take turns through a lock, then `make handoff`; it fails at the end if any step failed |
| `make handoff` | the hand-off views of every release in `build/handoff/` |

`build/` is a link to a folder outside the checkout (any folder serves). A
stage is redone only when the content of one of its inputs changes.

Release 3.2 does not need ECO 1's change on the routed top of release 1.0,
so the stages, checks and sign-off of release 1.1 (`eco/eco1/eco1_top.tcl`,
`eco/eco1/eco1_final.tcl`, `scripts/eco_scan_netlist.py`,
`signoff/rxbf_top_eco1.toml`) are outside `make signoff`, `make handoff` and
CI. They run at `e746785` (`make eco1_routed signoff_eco1_runs`). ECO 1's
patches still make the patched copy of the sources that releases 3.0 to 3.2
are built from, and its synthesis is release 2.0's top netlist.

## Repository

| folder | contents |
| --- | --- |
| `rtl/`, `models/`, `model/` | Verilog RTL; models of the kit's SRAM macros; the bit-exact reference model |
| `tb/`, `tests/` | the chip testbench, its generated cases and the unit and check tests |
| `constraints/`, `signoff/` | SDC by level and mode; sign-off configurations, with the locked limits in `*.limits.toml` |
| `flow/`, `scripts/` | the layout stages and each release's settings; measurement and check scripts |
| `tools/` | the EDA tools' commands, hooks and versions |
| `eco/eco1/`, `compact.mk`, `grade.mk`, `spare.mk`, `eco/eco2/`, `designs/` | releases 1.1, 2.0, 3.0, 3.1 and 3.2 |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | the table of runs, run records, pictures, IR maps and sign-off excerpts |
