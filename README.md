# Harmotome-RXBF

Harmotome-RXBF is the receive beamformer of a deep-penetration ultrasound
scanner chip, in the ASAP7 kit at 1.0625 GHz (`clk_core`, 941 ps). It takes
128 one-bit sigma-delta channels at 66.4 MS/s, keeps 2,048 samples of each in
SRAM history, and forms NUM_BEAMS (7) parallel receive beams a transmit with a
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
the top's logic and its three SRAMs in the north region. Picture from
`make signoff` (openroad read_def, save_image).*

## Targets and measured results

The figures below come from `make signoff` on a clean checkout and name the
run that made them. The partition's layout and whole sign-off run are those
of commit `a45c2f5`. The top's layout was then changed (commit `b4fe768`,
`runs/records/top_side_strips.rst`), and its layout and whole runs were
redone in the same checkout at commit `4f53d96` with `make
signoff_top_runs` (the partition's layout, RTL and run unchanged, no stage
of the partition redone). The project's own scripts then ran there through
the make targets that `signoff_scripts` calls, the top's floorplan check with
the rule of commit `6528269` for the moved scan ports. Excerpts are in `runs/`,
and `runs/README.rst` holds the table of runs.

| target (requirements) | limit | measured | run |
| --- | --- | --- | --- |
| clk_core 1.0625 GHz: setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 at 941 ps | partition +9.2 ps; top +19.6 ps; whole design flat +18.4 ps (SS) | signoff per level (`runs/rxbf_group_signoff.txt`, `runs/rxbf_top_signoff.txt`); `make flat_timing` (`runs/flat/`) |
| hold at SS and FF | slack >= 0 | partition +6.0 ps (FF), +25.5 ps (SS); top +10.3 ps (FF), +31.0 ps (SS); flat +25.8 ps (SS), +6.7 ps (FF) | as above |
| SLVT share per level | at most 32% | 0.0% in both (partition RVT 94.1%, LVT 5.9%; top RVT 73.0%, LVT 27.0%) | `scripts/vt_share.py` on each final netlist |
| clk_core skew across the hierarchy | within 100 ps | 55.9 ps (SS), 33.7 ps (FF) | `make top_skew` (`runs/flat/skew_*.txt`) |
| static IR drop at the virus power, shared between levels (3% at 1.25x) | partition 0.5%, top 1.9% | partition 0.188% VDD, 0.187% VSS; top 1.425% VDD, 1.372% VSS | signoff `ir` of each whole run; maps in `runs/ir/` |
| the same with `+test=virus_swing` | same | partition 0.188% VDD, 0.187% VSS; top 1.461% VDD, 1.414% VSS (233.8 mW) | signoff `power,ir` (partition); the top's whole run on `virus_swing`, stopped in its `drc` check, and its `power,ir` checks again alone (`runs/rxbf_top_swing_signoff.txt`) |
| IR and timing from the same final routed databases | same files | yes: `build/<level>/final.def` and `final.gds` of each run | the whole sign-off runs |
| cells, as placed | about 113,000 | 115,982 (4 x 22,576 + 25,678; taps and fill left out), 2.6% over | signoff `placement` of each level |
| SRAMs | 27 | 27 (16 x 256x64, 9 x 64x256, 2 x 128x64) | netlists |
| die area (locked goals) | 17,247 and 107,653 um2 | 17,246.9 and 107,652.2 um2 | signoff `goals` |
| output rate per beam | at least 16.6 MS/s | 16.605 MS/s | bench `+test=virus` (`bench_beam_msps`) |
| bench coverage | 90% lines and branches | partition 100% and 100%; top 99.78% and 99.25% | signoff `coverage` |
| mutants | 85% of 30, 70% of 20 in control | partition 29/30 and 19/20; top 30/30 and 20/20 | signoff `mutants` |
| scan chains | at most 800 flops, one clock each | 8 chains a partition (632 and 633 flops) and 40 at the top (25,290 flops, longest 640), one clock each, flushed in simulation through both final netlists | `make scan_flush` |

Power on the virus workload (TT): partition 48.8 mW each (36.1 mW of it in
its six SRAMs), whole design 231.5 mW on `+test=virus` (the top's `power`
check, each partition counted at its own run's power). The SRAM power is the
requirements' figure for each macro, so power and IR drop are estimates, as
are paths through the SRAMs, whose timing views are typical only.


## What is signed off and what is open

Signed off (`SIGNOFF PASS`, no pending row): the partition `rxbf_group`
(whole run with `--record`, `runs/rxbf_group_signoff.txt`) and the top
`rxbf_top` (whole run with `--record`, `runs/rxbf_top_signoff.txt`). The top's
whole run with `virus_swing` as its power workload passed every check up to
its `drc` check and was then stopped, so that the release run could finish
in the session (`runs/rxbf_top_swing_signoff.txt`). The same GDS passed
`drc`, `levels` and `goals` in the run on `+test=virus`.

The closure runs of the top are recorded in `runs/records/`: the scan ports
moved above the partitions (`top_scan_ports.rst`), the slew of the nets
behind `test_mode` (`top_test_mode_slew.rst`), wider and denser M8 straps
for the static drop (`top_m8_ir.rst`) and the side strips kept free of
cells (`top_side_strips.rst`).

Open or not done:

* the top's whole run with `virus_swing` stopped in its `drc` check, as
  above; its `power` and `ir` checks passed, and passed again in a run of
  their own (233.8 mW, 1.461% VDD, 1.414% VSS), whose IR maps the hand-off
  views take (`make handoff HANDOFF_IR_TOP_SWING=...`);
* two modules of the partition (`hist_fetch`, `hist_mem`) still give their
  assertion enable a declared start value, which synthesis drops; only the
  assertions read it (Design Review, DR-20);
* one partition mutant (the rate hold path of `focus_tbl`) survives
  sign-off's mutants check. It differs only under strobes closer than the
  interface allows and is proved equal on a harness of the rate path with
  the strobe held low, not on the whole partition (DR-21);
* the kit's fakeram macros have no layout: both GDS files hold them as empty
  cells, and sign-off's DRC and LVS take them as their LEF pins;
* the top's crossings beyond the reset synchronizers are listed with a
  reason in `signoff/rxbf_top.toml` and not verified by sign-off.

RTL freeze: commit `edf6de4`. Later RTL commits change comments and
simulation-only code, with both netlists byte-identical. Die outlines:
partition 130.896 x 131.760 um, top 566.352 x 190.080 um (2.98:1). NUM_BEAMS
is 7, set by the size rule of the Specification, section 19: at 8 the placed
design came to 117,667 cells, 4.1% over 113,000.


## Release

Release 1.0 of Harmotome-RXBF is the design of commit `4f53d96`. Its
release runs (`signoff run --release`) were made in the checkout of the
final runs, with the sign-off record `runs/signoff.csv` as committed in
`46c3325`, and both ended `SIGNOFF PASS`: the partition with 29 checks
passed and the top with 30, its `record` check holding every figure to the
recorded run (`runs/release_signoff.txt`). Later commits change only
comments, documents and run records.


## How to build and test

Tools the project needs, all installed on the machine: synthesis, a router
that runs the project's Tcl stages, a four-state simulator and an
equivalence checker, whose commands are kept in `tools/` (`tools/README.rst`
gives their versions and the tool of each step), `openroad` (pictures),
`verilator` (two-state simulation), `signoff` (the project's sign-off: only
`SIGNOFF PASS` is signed off), Python 3 with NumPy, and the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, read in place. CI (`.ci/run`) checks
that they are there and installs the Debian packages and NumPy it needs.

| command | what it does |
| --- | --- |
| `make test` | the test command (CI runs it; on a clean checkout with an empty HOME it took 12.7 minutes at `c0aff35` on an idle machine and 22.7 minutes at `3db795f` beside two sign-off runs): generated cases up to date, unit tests of both levels in Verilator and the four-state simulator, signoff's lock, design, bench, coverage and mutants at both levels, the partition's flow through placement held to its constraints in every mode, a legal placement, connected supplies and the floorplan and scan targets (that check also seen to fail on a spoiled copy), its placed netlist checked against the RTL by the equivalence checker, `signoff --early` on the placed partition and on the top's synthesized netlist, and the four-state reset test of the top |
| `make group_routed group_handoff` | the partition from RTL to its routed layout and hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC by mode) in `build/rxbf_group/` |
| `make top_routed` | the top from RTL to its routed layout in `build/rxbf_top/` (reads the partition's views) |
| `make group_measures top_skew flat_timing` | the project's own measurements: clock tree and skew, SLVT share, utilization, clk_core skew across the hierarchy, flat timing of the whole design |
| `signoff run signoff/rxbf_group.toml` then `signoff run signoff/rxbf_top.toml` | the whole sign-off of each level (the top's `levels` check reads the partition's run) |
| `make results` | the same as `make signoff` |
| `make signoff` | every level rebuilt to GDS, ECO stages included; the whole sign-off of the partition and then of the top with `--record`, the partition's power and IR and the top's whole run on `virus_swing`, and the excerpts in `runs/`; the scan flush test, the four-state reset test, flat timing, skew across the hierarchy, the floorplan check of both levels, SLVT share, utilization, placed cell count, the IR maps in `runs/ir/`, the layout pictures and the hand-off views (`make handoff`, in `build/handoff/`). Every step runs, and the target fails at the end if one failed. Its parts (`signoff_group_runs`, `signoff_top_runs`, `signoff_scripts`, `signoff_verdict`) can be run alone |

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
| `flow/`, `scripts/` | the layout stages: floorplan, power grid, scan swap and stitching, placement, clock tree, routing, fill, ECO, GDS, views; measurement and CI check scripts |
| `tools/` | the EDA tools' commands for make, the synthesis script, the router's hooks, the equivalence job, and the tools' versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | specification, interface specification, design review, integration notes (reStructuredText) |
| `runs/` | the table of runs and their records (`runs/README.rst`, `runs/records/`), layout pictures, IR maps, flat timing and skew summaries, and short excerpts of the sign-off reports |
