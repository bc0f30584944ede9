# Harmotome-RXBF

Harmotome-RXBF is the receive beamformer of a deep-penetration ultrasound
scanner chip, in the ASAP7 kit at 1.0625 GHz (`clk_core`, 941 ps). It takes
128 one-bit sigma-delta channels at 66.4 MS/s, keeps 2,048 samples of each in
SRAM history, and forms NUM_BEAMS parallel receive beams a transmit with a
zone-indexed delay law, an eight-tap boxcar and apodization per channel. Four
32-channel partitions (`rxbf_group`, hardened, `u_group0` to `u_group3`) form
the group sums; the top (`rxbf_top`) adds them, decimates by four in a
third-order CIC, runs a 64-tap compression filter whose coefficients follow the
depth zone, and sends one beam sample every 8 cycles on a valid/ready port. A
valid/ready command stream on `clk_seq` (200 MHz, asynchronous) carries line
descriptors and the table and coefficient writes. 27 SRAMs: 16 history
(256x64), 8 focus tables and 1 coefficient memory (64x256), 2 beam-history
register files (128x64).

![routed top](runs/rxbf_top_routed.png)

*The routed top (M5 to M7 shown): the four partitions along the south edge,
the top's logic and its three SRAMs in the north region. Picture:
`make runs/rxbf_top_routed.png` (openroad read_def, save_image).*

## Targets and measured results

FIGURES_TABLE

## What is closed and what is open

STATUS_TEXT

## How to build and test

Tools the project needs, all installed on the machine: `gatesyn`
(synthesis), `laypnr` (the project's Tcl stages), `openroad` (pictures),
`verilator` and `poppy` (simulation), `signoff` (the project's sign-off:
only `SIGNOFF PASS` is signed off), Python 3 with NumPy, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, read in place.

| command | what it does |
| --- | --- |
| `make test` | the test command (CI runs it): generated cases up to date, unit tests of both levels in Verilator and poppy, `signoff lock`, signoff's design, bench, coverage and mutants at both levels, and `signoff --early` at both levels |
| `make group_routed group_handoff` | the partition from RTL to its routed layout and hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC by mode) in `build/rxbf_group/` |
| `make top_routed` | the top from RTL to its routed layout in `build/rxbf_top/` (reads the partition's views) |
| `make group_measures top_skew flat_timing` | the project's own measurements: clock tree and skew, SLVT share, utilization, clk_core skew across the hierarchy, flat timing of the whole design |
| `signoff run signoff/rxbf_group.toml` then `signoff run signoff/rxbf_top.toml` | the whole sign-off of each level (the top's `levels` check reads the partition's run) |
| `make results` | every result above from committed files, in that order |

`build/` is a link to a folder outside the checkout (any folder serves; it
is made on first use). Every stage saves its database and is redone only when
the content of one of its inputs changes.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | Verilog RTL: `rxbf_defs.vh` (NUM_BEAMS), `group/` (partition), `top/`, `lib/` (synchronizer and SRAM wrappers) |
| `models/` | simulation models of the kit's SRAM macros |
| `model/` | the bit-exact reference model (Python) |
| `tb/`, `tests/` | the chip testbench, its generated cases (`tests/cases/`, from `tests/gen_cases.py`) and the unit tests |
| `constraints/` | SDC of both levels by mode (`func`, `shift`, `capture`; `impl` for the flow) |
| `flow/`, `scripts/` | synthesis script and the laypnr stages: floorplan, power grid, scan swap and stitching, placement, clock tree, routing, fill, ECO, GDS, views; measurement scripts |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | specification, interface specification, design review, integration notes (reStructuredText) |
| `runs/` | layout pictures and short excerpts of the sign-off reports |
