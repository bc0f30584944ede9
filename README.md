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

Release 1.1 is release 1.0 with ECO 1, which raises `beam_index[3]` on the
first sample offered after the output queue dropped samples under
back-pressure (a gap flag; in 1.0 the bit is always low). The ECO is a
scripted stage on the routed top of release 1.0, which stays buildable from
the same checkout (`eco/eco1/`, Specification, section 20).

Release 2.0 is the compact derivative: release 1.1's function synthesized
and laid out afresh in outlines about a fifth smaller (`rxbf_group_compact`,
116.208 x 114.480 um, and `rxbf_top_compact`, 505.872 x 170.640 um), with
every other target of the requirements held again (`compact.mk`,
Specification, section 21). Releases 1.0 and 1.1 stay buildable from the
same checkout.

![routed top](runs/rxbf_top_eco1_routed.png)

*The routed top of release 1.1 (M5 to M7 shown): the four partitions along
the south edge, the top's logic and its three SRAMs in the north region.
Picture from `make signoff` (openroad read_def, save_image).*

## Targets and measured results

The figures of all three releases come from one `make signoff` on a clean
checkout at commit `9c251ff` (`THREADS=12`; the layout stages run at a pinned
4 threads), which rebuilt every level from RTL to GDS, made the ECO on the
routed top of release 1.0, and signed off the five configurations with the
project's scripts, release 1.0 and then the ECO in one chain and release 2.0
in a second chain beside it. Its final DEF and GDS files are byte-identical
to those of the earlier builds that the figures were first taken from
(`380e0ae` for releases 1.0 and 1.1, the tree of `d258916` for release 2.0;
the partition GDS with its dates cleared), and its recorded figures equal
the committed ones (`runs/records/compact_signoff.rst`, section 5). Excerpts
are in `runs/`, and `runs/README.rst` holds the table of runs.

| target (requirements) | limit | release 1.0 | release 1.1 (ECO 1) | release 2.0 (compact) | run |
| --- | --- | --- | --- | --- | --- |
| clk_core 1.0625 GHz: setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 at 941 ps | partition +9.2 ps; top +19.6 ps; whole design flat +18.4 ps (SS) | top +19.6 ps; flat +18.5 ps (SS) | partition +1.2 ps; top +20.8 ps; flat +17.3 ps (SS) | signoff per level (`runs/rxbf_group_signoff.txt`, `runs/rxbf_top_signoff.txt`, `runs/rxbf_top_eco1_signoff.txt`, `runs/rxbf_group_compact_signoff.txt`, `runs/rxbf_top_compact_signoff.txt`); `make flat_timing eco1_flat_timing compact_flat_timing` |
| hold at SS and FF | slack >= 0 | partition +6.0 ps (FF), +25.5 ps (SS); top +10.3 ps (FF), +31.0 ps (SS); flat +25.8 ps (SS), +6.7 ps (FF) | top +10.3 ps (FF), +31.0 ps (SS); flat +25.8 ps (SS), +6.7 ps (FF) | partition +7.5 ps (FF), +38.7 ps (SS); top +10.9 ps (FF), +30.8 ps (SS); flat +31.7 ps (SS), +9.7 ps (FF) | as above |
| SLVT share per level | at most 32% | 0.0% in both | 0.0% | 0.0% in both | `scripts/vt_share.py` on each final netlist |
| clk_core skew across the hierarchy | within 100 ps | 55.9 ps (SS), 33.7 ps (FF) | 55.9 ps (SS), 33.7 ps (FF) | 62.7 ps (SS), 39.4 ps (FF) | `make top_skew eco1_skew compact_skew` |
| static IR drop at the virus power, shared between levels (3% at 1.25x) | partition 0.5%, top 1.9% | partition 0.188% VDD, 0.187% VSS; top 1.425% VDD, 1.372% VSS | top 1.425% VDD, 1.372% VSS | partition 0.253% VDD, 0.281% VSS; top 1.360% VDD, 1.423% VSS, worst at the beam-history SRAMs, row ends about 0.8% | signoff `ir` of each whole run; maps in `runs/ir/` |
| the same with `+test=virus_swing` | same | partition 0.188%, 0.187%; top 1.461% VDD, 1.414% VSS (233.8 mW), whole run PASS | top 1.461% VDD, 1.414% VSS (233.9 mW), power and ir PASS in `make signoff`, and a whole run PASS (31 checks, `runs/rxbf_top_eco1_swing_signoff.txt`) | partition 0.253%, 0.274% (46.4 mW); top 1.394% VDD, 1.465% VSS (233.4 mW), power and ir PASS at both levels | signoff `power,ir` (partition, ECO); the top's whole run on `virus_swing` (`runs/rxbf_top_swing_signoff.txt`) |
| IR and timing from the same final routed databases | same files | yes | yes | yes | the whole sign-off runs |
| cells, as placed | about 113,000 | 115,982 (4 x 22,576 + 25,678; taps and fill left out), 2.6% over | 115,985 (4 x 22,576 + 25,681), 2.6% over | 114,748 (4 x 22,429 + 25,032), 1.5% over | signoff `placement` of each level; `make compact_cell_count` |
| SRAMs | 27 | 27 (16 x 256x64, 9 x 64x256, 2 x 128x64) | 27 | 27 | netlists |
| die area (locked goals) | 17,247 and 107,653 um2; 2.0: 13,400 and 87,000 um2 | 17,246.9 and 107,652.2 um2 | 107,652.2 um2 | 13,303.5 and 86,322.0 um2 | signoff `goals` |
| partition starting utilization | 54% (1.0, 1.1); 70% within 1% (2.0, its own requirement, Specification, section 21.1) | 53.7% | 53.7% | 69.8% | `make floorplan_check-rxbf_group floorplan_check-rxbf_group_compact` |
| output rate per beam | at least 16.6 MS/s | 16.605 MS/s | 16.605 MS/s | 16.605 MS/s | bench `+test=virus` (`bench_beam_msps`) |
| bench coverage | 90% lines and branches | partition 100% and 100%; top 99.78% and 99.25% | 99.78% and 99.26% | partition 100% and 100%; top 99.78% and 99.26% | signoff `coverage` |
| mutants | 85% of 30, 70% of 20 in control | partition 29/30 and 19/20; top 30/30 and 20/20 | 30/30 and 20/20 | partition 29/30 and 19/20; top 30/30 and 20/20 | signoff `mutants` |
| scan chains | at most 800 flops, one clock each | 8 chains a partition (632 and 633 flops) and 40 at the top (25,290 flops, longest 640), flushed in simulation | 40 at the top, 25,291 flops, longest 640, flushed | 8 a partition (632 and 633) and 40 at the top (25,291 flops, longest 640), flushed | `make scan_flush eco1_scan_flush compact_scan_flush` |
| ECO targets (the ECO's configuration) | no frozen cell moved, removed or resized; at most 6 cells added, 12 nets rerouted | | 0, 0, 0; 3 cells added, 10 nets rerouted; ports, pins, pin order, outline and placement unchanged | | signoff `frozen`, `goals` |
| the flag's `beam_ready` path | slack >= 0 | `beam_data[11]` +19.6 ps, `beam_index[3]` +20.0 ps | the same | whole top +20.8 ps | signoff `func` SS setup report |

Power on the virus workload (TT): partition 48.8 mW each (36.1 mW of it in
its six SRAMs), whole design 231.5 mW on `+test=virus` in both releases
(the top's `power` check, each partition counted at its own run's power).
Release 2.0: compact partition 48.6 mW each, whole design 231.05 mW.
The SRAM power is the requirements' figure for each macro, so power and IR
drop are estimates, as are paths through the SRAMs, whose timing views are
typical only.


## What is signed off and what is open

Signed off (`SIGNOFF PASS`, no pending row), all in the `make signoff` at
`9c251ff`: the partition `rxbf_group` (whole run with `--record`), the top
`rxbf_top` of release 1.0 (whole runs on `+test=virus` with `--record` and
on `+test=virus_swing`), the top with ECO 1 (`signoff/rxbf_top_eco1.toml`,
whole run with `--record`, `runs/rxbf_top_eco1_signoff.txt`), and release
2.0's partition `rxbf_group_compact` and top `rxbf_top_compact` (whole runs
with `--record`, the partition first). The project's own scripts passed on
all three tops, and `make signoff` ended with every step passed after
2 h 47 min (`THREADS=12`). The same configurations passed in the `make
signoff` at `380e0ae` (releases 1.0 and 1.1, 4 h 4 min at `THREADS=8`).

The ECO is recorded in `runs/records/eco1.rst`, and the closure runs of
release 1.0 in `runs/records/` (scan ports, `test_mode` slew, M8 straps,
side strips). The ECO's top has since also passed a whole run on
`+test=virus_swing` (31 checks, `runs/rxbf_top_eco1_swing_signoff.txt`),
with the configuration of `468a937` on the layouts of the `380e0ae` build,
which that commit rebuilds byte-identically.

Release 2.0: both compact levels reached `SIGNOFF PASS` in the `make
signoff` at `9c251ff`, the partition (`rxbf_group_compact`, 28 checks
passed) and then the top (`rxbf_top_compact`, 29 passed, its `levels` check
reading the partition's run), and power and ir passed on `virus_swing` at
both levels. The project's scripts passed on the same final files. Their
release runs passed in the same checkout (section Release).
The compact partition's table and history pin band (DR-25) is
recorded in `runs/records/compact_table_band.rst` with its congestion map
(`runs/rxbf_group_compact_congestion.png`), the row ends of the bump array
(DR-24) in `runs/records/compact_row_ends.rst` and the runs in
`runs/records/compact_signoff.rst`. After the flow changes, releases 1.0 and
1.1 rebuild with byte-identical final DEF and top GDS, and a partition GDS
equal but for its time stamps (same record). The compact top's testbench is
release 1.1's, which CI runs on the ECO's patched copy.

Open or not done:

* at the chip, no drop can happen while `beam_ready` toggles, and none
  between a core reset and the first queued sample, so those two cases of
  the flag are tested by the unit test of `out_stage` only (Specification,
  section 20.4);
* two modules of the partition (`hist_fetch`, `hist_mem`) still give their
  assertion enable a declared start value, which synthesis drops; only the
  assertions read it, and the RTL of release 1.0 is frozen (Design Review,
  DR-20);
* one partition mutant (the rate hold path of `focus_tbl`) survives
  sign-off's mutants check. It differs only under strobes closer than the
  interface allows and is proved equal on a harness of the rate path, from
  a reset and with the strobe once every 16 cycles at any phase, not on the
  whole partition (DR-21);
* the kit's fakeram macros have no layout: both GDS files hold them as empty
  cells, and sign-off's DRC and LVS take them as their LEF pins;
* the top's crossings beyond the reset synchronizers are listed with a
  reason in `signoff/rxbf_top.toml` and not verified by sign-off;
* the compact partition meets setup by +1.2 ps at SS, on the `afe_strobe`
  input path, whose hold buffers at FF take the margin (+9.2 ps at release
  1.0);
* the early IR estimate of the compact top read the row ends about twice as
  high as sign-off (1.67% against 0.80%), so it overstates the ends and is
  not a sign-off figure.

Release 2.0's outlines: partition 116.208 x 114.480 um (13,303.5 um2, 69.8%
starting utilization), top 505.872 x 170.640 um (86,322.0 um2, 2.965:1,
10 bump columns by 4 rows).

RTL freeze: commit `edf6de4`. Later RTL commits change comments and
simulation-only code, with both netlists byte-identical; the RTL of release
1.0 is locked since. Die outlines: partition 130.896 x 131.760 um, top
566.352 x 190.080 um (2.98:1). NUM_BEAMS is 7, set by the size rule of the
Specification, section 19: at 8 the placed design came to 117,667 cells,
4.1% over 113,000.


## Release

Release 1.0 of Harmotome-RXBF is the design of commit `4f53d96`. Its
release runs (`signoff run --release`) ended `SIGNOFF PASS` at both levels,
29 checks passed for the partition and 30 for the top
(`runs/release_signoff.txt`). The `make signoff` at `380e0ae` rebuilt it
with the same figures.

Release 1.1 is release 1.0 with ECO 1, the design of commit `380e0ae`
(`eco/eco1/`). It was signed off in the `make signoff` above, and its
release run (`signoff run signoff/rxbf_top_eco1.toml --release`) was made in
the same checkout, started once the ECO's whole run had recorded its
figures, while `make signoff` went on with the ECO's scripts and the
hand-off views. It ended `SIGNOFF PASS` with 31 checks passed, its `record` check
holding every figure to the recorded run (`runs/release_signoff.txt`).
Release 1.0 stays buildable from the same checkout, and `make signoff`
rebuilds both.

Release 2.0, the compact derivative, is the design of commit `9c251ff`
(`compact.mk`, `flow/variant.tcl`, Specification, section 21). Its two
levels were signed off in the `make signoff` above, and their release runs
(`signoff run --release`, each with its own `--out`) were made in the same
checkout, each started once its level's whole run had recorded its figures
and taking its turn for the sign-off lock, while `make signoff` went on with
the other runs. Both ended `SIGNOFF PASS`: the partition with 29 checks
passed and the top with 30, their `record` checks holding every figure to
the recorded runs (`runs/release_signoff.txt`). Releases 1.0 and 1.1 stay
buildable from the same checkout, and `make signoff` rebuilds all three.


## How to build and test

Tools the project needs, all installed on the machine: synthesis, a router
that runs the project's Tcl stages, a four-state simulator and an
equivalence checker, whose commands are kept in `tools/` (`tools/README.rst`
gives their versions and the tool of each step), `openroad` (pictures),
`verilator` (two-state simulation), `signoff` (the project's sign-off: only
`SIGNOFF PASS` is signed off), `flock` (util-linux, for `make signoff`), Python 3 with NumPy, and the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, read in place. CI (`.ci/run`) checks
that they are there and installs the Debian packages and NumPy it needs.

| command | what it does |
| --- | --- |
| `make test` | the test command (CI runs it; on a clean checkout with an empty HOME it took 12.7 minutes at `c0aff35` on an idle machine and 20 minutes at `380e0ae` beside a sign-off run): generated cases up to date, unit tests of both levels in Verilator and the four-state simulator, signoff's lock, design, bench, coverage and mutants at both levels, the partition's flow through placement held to its constraints in every mode, a legal placement, connected supplies and the floorplan and scan targets (that check also seen to fail on a spoiled copy), its placed netlist checked against the RTL by the equivalence checker, `signoff --early` on the placed partition and on the top's synthesized netlist, the four-state reset test of the top, the ECO's patched copy through its unit tests and signoff's lock, design, bench, coverage and mutants, and, beside the partition's flow, the compact partition through placement (flow checks in every mode, floorplan check and its spoiled copy, `signoff --early`, equivalence of the placed netlist) with signoff's lock of both compact configurations; on a clean clone with an empty HOME it took 19 minutes at `24f4e73` and 16.5 minutes at `23a2143`, each beside a sign-off run |
| `make group_routed group_handoff` | the partition from RTL to its routed layout and hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC by mode) in `build/rxbf_group/` |
| `make top_routed` | the top from RTL to its routed layout in `build/rxbf_top/` (reads the partition's views) |
| `make group_measures top_skew flat_timing` | the project's own measurements: clock tree and skew, SLVT share, utilization, clk_core skew across the hierarchy, flat timing of the whole design |
| `signoff run signoff/rxbf_group.toml` then `signoff run signoff/rxbf_top.toml` | the whole sign-off of each level (the top's `levels` check reads the partition's run) |
| `make eco1_src eco1_unit` | the ECO's patches applied to a copy of the sources in `build/eco1/src`, its cases made by its own model, and its unit tests of the top |
| `make eco1_routed` | the ECO's stages on the routed top of release 1.0, to its final DEF, GDS, netlist and SPEF in `build/eco1/rxbf_top/` |
| `signoff run signoff/rxbf_top_eco1.toml` | the whole sign-off of the top with ECO 1 (frozen layout, targets of the ECO, the bench on the patched copy) |
| `make compact_group_handoff compact_top_routed` | release 2.0: the compact partition and top from the patched copy's RTL to their routed layouts and views, in `build/rxbf_group_compact/` and `build/rxbf_top_compact/` (`compact.mk`; the stages of release 1.0 with `RXBF_VARIANT=compact`, settings in `flow/variant.tcl`) |
| `signoff run signoff/rxbf_group_compact.toml` then `signoff run signoff/rxbf_top_compact.toml` | the whole sign-off of each compact level |
| `make signoff_compact` | release 2.0's chain alone: its layouts, whole runs with `--record`, power and ir on `virus_swing`, and the project's scripts (`compact_scan_flush`, `compact_reset_x`, `compact_flat_timing`, `compact_skew`, floorplan checks, SLVT, cell count, IR maps, pictures) |
| `make results` | the same as `make signoff` |
| `make signoff` | every level rebuilt to GDS, ECO stages included; the whole sign-off of the partition and then of the top with `--record`, the partition's power and IR and the top's whole run on `virus_swing`, and the excerpts in `runs/`; the scan flush test, the four-state reset test, flat timing, skew across the hierarchy, the floorplan check of both levels, SLVT share, utilization, placed cell count, the IR maps in `runs/ir/` and the layout pictures; then ECO 1: its stages, its whole sign-off with `--record`, its power and IR on `virus_swing`, the same scripts on its top. Beside that chain runs release 2.0's (`signoff_compact`), and the whole runs of the two chains wait for each other through a lock (`flock`), so that one runs at a time. Last come the hand-off views of releases 1.0, 1.1 and 2.0 (`make handoff`, in `build/handoff/`). Every step runs, and the target fails at the end if one failed. Its parts (`signoff_release`, `signoff_group_runs`, `signoff_top_runs`, `signoff_scripts`, `signoff_eco1_runs`, `signoff_eco1_scripts`, `signoff_compact`, `signoff_verdict`) can be run alone |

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
| `eco/eco1/` | ECO 1: the patches of RTL, model, cases, testbench, unit tests and interface, the ECO's layout stages and make rules, and its design file |
| `compact.mk`, `designs/` | release 2.0's make rules, and the design file of each partition configuration |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | specification, interface specification, design review, integration notes (reStructuredText) |
| `runs/` | the table of runs and their records (`runs/README.rst`, `runs/records/`), layout pictures, IR maps, flat timing and skew summaries, and short excerpts of the sign-off reports |
