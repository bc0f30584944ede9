# Harmotome-RXBF

Harmotome-RXBF is the receive beamformer of a deep-penetration ultrasound
scanner chip, in the ASAP7 kit. It takes 128 one-bit sigma-delta channels,
one sample every 16 `clk_core` cycles, keeps 2,048 samples of each in SRAM
history, and forms NUM_BEAMS (7) parallel receive beams a transmit with a
zone-indexed delay law, an eight-tap boxcar and apodization per channel. Four
32-channel partitions (`rxbf_group`, hardened, `u_group0` to `u_group3`) form
the group sums; the top (`rxbf_top`) adds them, decimates by four in a
third-order CIC, runs a 64-tap compression filter whose coefficients follow the
depth zone, and sends one beam sample every 8 cycles on a valid/ready port. A
valid/ready command stream on `clk_seq` (200 MHz, asynchronous) carries line
descriptors and the table and coefficient writes. 27 SRAMs: 16 history
(256x64), 8 focus tables and 1 coefficient memory (64x256), 2 beam-history
register files (128x64).

| release | commit | what it is |
| --- | --- | --- |
| 1.0 | `4f53d96` | the design at 1.0625 GHz (`clk_core` 941 ps) |
| 1.1 | `380e0ae` | release 1.0 with ECO 1, a gap flag on `beam_index[3]`, made on the routed top (`eco/eco1/`, Specification, section 20) |
| 2.0 | `9c251ff` | release 1.1's function laid out afresh in outlines about a fifth smaller (`compact.mk`, section 21) |
| 3.0 | `79718b0` | release 1.1's function laid out afresh for `clk_core` at 869 ps (1.15 GHz) in release 1.0's outline (`grade.mk`, section 22) |

Every release builds from the same checkout.

![routed top](runs/rxbf_top_1150_routed.png)

*The routed top of release 3.0 (M5 to M7 shown): the four partitions along
the south edge, the top's logic and its three SRAMs in the north region.
Picture from `make signoff` (openroad read_def, save_image).*

## Targets and measured results

All figures come from one `make signoff` on a clean checkout at `79718b0`
with an empty HOME (`THREADS=12`, the layout stages pinned to 4 threads),
which rebuilt every level of the four releases from RTL to GDS and signed
off the seven configurations with the project's scripts, in three chains
side by side. The final DEF and GDS of releases 1.0 to 2.0 are byte-identical
to those of the earlier builds (`runs/records/grade_signoff.rst`). Excerpts
are in `runs/`, and `runs/README.rst` holds the table of runs.

| target (requirements) | limit | release 1.0 | release 1.1 | release 2.0 | release 3.0 | run |
| --- | --- | --- | --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 at 941 ps (3.0: 869 ps) | partition +9.2 ps; top +19.6 ps; flat +18.4 ps | top +19.6 ps; flat +18.5 ps | partition +1.2 ps; top +20.8 ps; flat +17.3 ps | partition +25.9 ps; top +17.3 ps; flat +7.3 ps | signoff per level (`runs/*_signoff.txt`); `make flat_timing eco1_flat_timing compact_flat_timing grade_flat_timing` |
| hold at FF and SS | slack >= 0 | partition +6.0 ps (FF); top +10.3 ps (FF); flat +6.7 ps (FF) | top +10.3 ps; flat +6.7 ps | partition +7.5 ps; top +10.9 ps; flat +9.7 ps | partition +4.7 ps (FF), +22.5 ps (SS); top +7.5 ps (FF), +23.0 ps (SS); flat +6.6 ps (FF) | as above |
| `beam_ready` in and `beam_*` out, one register (3.0) | both >= 0 | | | | +17.3 ps and +80.7 ps (sign-off, SS); +7.3 ps and +44.9 ps (flat) | signoff `slack`; `make grade_flat_timing` |
| SLVT share per level | at most 32% | 0.0% in both | 0.0% | 0.0% in both | partition 2.8%, top 13.6% | `scripts/vt_share.py` on each final netlist |
| clk_core skew across the hierarchy | within 100 ps | 55.9 ps (SS), 33.7 ps (FF) | the same | 62.7 ps (SS), 39.4 ps (FF) | 45.6 ps (SS), 30.6 ps (FF) | `make top_skew eco1_skew compact_skew grade_skew` |
| static IR drop at the virus power (3% at 1.25x, shared) | partition 0.5%, top 1.9% | partition 0.188% VDD, 0.187% VSS; top 1.425%, 1.372% | top 1.425%, 1.372% | partition 0.253%, 0.281%; top 1.360%, 1.423% | partition 0.232%, 0.229%; top 1.542%, 1.485% | signoff `ir` of each whole run; maps in `runs/ir/` |
| the same with `+test=virus_swing` | same | partition 0.188%, 0.187%; top 1.461%, 1.414% | top 1.461%, 1.414% | partition 0.253%, 0.274%; top 1.394%, 1.465% | partition 0.230%, 0.233%; top 1.581%, 1.530% | signoff `power,ir` (the top of 1.0: a whole run) |
| cells, as placed | about 113,000 | 115,982 (4 x 22,576 + 25,678), 2.6% over | 115,985, 2.6% over | 114,748 (4 x 22,429 + 25,032), 1.5% over | 113,589 (4 x 22,483 + 23,657), 0.5% over | signoff `placement`; `make cell_count compact_cell_count grade_cell_count` |
| SRAMs | 27 | 27 | 27 | 27 | 27 | netlists |
| die area (locked goals) | 17,247 and 107,653 um2 (2.0: 13,400 and 87,000) | 17,246.9 and 107,652.2 um2 | 107,652.2 um2 | 13,303.5 and 86,322.0 um2 | 17,246.9 and 107,652.2 um2 | signoff `goals` |
| partition starting utilization | 54% (2.0: 70% within 1%) | 53.7% | 53.7% | 69.8% | 53.7% | `make floorplan_check-*` |
| output rate per beam | at least 16.6 MS/s (3.0: 17.97) | 16.605 MS/s | 16.605 MS/s | 16.605 MS/s | 17.980 MS/s | bench `+test=virus` (`bench_beam_msps`) |
| bench coverage | 90% lines and branches | partition 100%, 100%; top 99.78%, 99.25% | 99.78%, 99.26% | partition 100%, 100%; top 99.78%, 99.26% | partition 100%, 100%; top 99.78%, 99.26% | signoff `coverage` |
| mutants | 85% of 30, 70% of 20 in control | partition 29/30, 19/20; top 30/30, 20/20 | 30/30, 20/20 | partition 29/30, 19/20; top 30/30, 20/20 | partition 29/30, 19/20; top 30/30, 20/20 | signoff `mutants` |
| scan chains | at most 800 flops, one clock each | 8 a partition (632, 633 flops), 40 at the top (25,290, longest 640), flushed | 40 at the top (25,291), flushed | 8 a partition (632, 633), 40 at the top (25,291, longest 640), flushed | 8 a partition, 40 at the top (25,291, longest 640), flushed | `make scan_flush eco1_scan_flush compact_scan_flush grade_scan_flush` |
| ECO targets (1.1) | no frozen cell moved, removed or resized; at most 6 cells added, 12 nets rerouted | | 0, 0, 0; 3 added, 10 rerouted | | | signoff `frozen`, `goals` |

Power on `+test=virus` (TT): partition 48.8 mW (releases 1.0 and 1.1), 48.6
mW (2.0) and 52.7 mW (3.0); whole design 231.5, 231.05 and 249.70 mW, each
partition counted at its own run's power. The SRAM power is the requirements'
figure for each macro (scaled with the clock for release 3.0), so power and
IR drop are estimates, as are paths through the SRAMs, whose timing views are
typical only.

## What is signed off and what is open

Signed off (`SIGNOFF PASS`, no pending row) in the `make signoff` at
`79718b0`: `rxbf_group` and `rxbf_top` (release 1.0, the top also whole on
`+test=virus_swing`), `rxbf_top_eco1` (1.1), `rxbf_group_compact` and
`rxbf_top_compact` (2.0), and `rxbf_group_1150` and `rxbf_top_1150` (3.0),
each whole run with `--record`, the partitions first. Power and ir passed on
`+test=virus_swing` at every other level. The project's scripts passed on
all four tops, and `make signoff` ended with every step passed after 3 h 26 min.
The release runs of release 3.0 (`signoff run --release` on both levels)
passed in the same checkout, and those of releases 1.0 to 2.0 at their own
commits (`runs/release_signoff.txt`). The run records are in
`runs/records/`, those of release 3.0 in `grade_closure.rst` and
`grade_signoff.rst`.

Open or not done:

* two cases of the gap flag cannot happen at the chip (a drop while
  `beam_ready` toggles, a drop between a core reset and the first queued
  sample), so only the unit test of `out_stage` covers them (Specification,
  section 20.4);
* `hist_fetch` and `hist_mem` still give their assertion enable a declared
  start value, which synthesis drops; only the assertions read it, and the
  RTL is locked (Design Review, DR-20);
* the rate-hold mutant of `focus_tbl` and the start-frame load mutant of
  `group_ctl` survive sign-off's mutants check in every partition (29 of 30,
  19 of 20 in control). The first differs only under strobes closer than the
  interface allows and is proved equal on a harness of the rate path, not on
  the whole partition (DR-21); the testbench is locked, so no better test
  was added;
* the kit's fakeram macros have no layout: the GDS files hold them as empty
  cells, and sign-off's DRC and LVS take them as their LEF pins;
* the top's crossings beyond the reset synchronizers are listed with a
  reason in each top's configuration and not verified by sign-off;
* the compact partition meets setup by +1.2 ps at SS on its `afe_strobe`
  input path (2.0);
* the early IR estimate reads the top's row ends about twice as high as
  sign-off, so it overstates them and is not a sign-off figure;
* release 3.0 meets the `beam_ready` path by +7.3 ps in flat timing of the
  whole design (+17.3 ps at sign-off of the top, whose port budgets count
  from the top's own registers); the input's hold at FF (+7.5 ps) puts delay
  cells on the same path, so 1.2 GHz would need the load-enable
  restructuring of the Specification, section 22.1 (`runs/records/grade_signoff.rst`,
  section on the next speed grade).

RTL freeze: commit `edf6de4`, locked since. NUM_BEAMS is 7, set by the size
rule of the Specification, section 19 (at 8 the placed design came to
117,667 cells, 4.1% over 113,000). Outlines: partition 130.896 x 131.760 um,
top 566.352 x 190.080 um (releases 1.0, 1.1 and 3.0); 116.208 x 114.480 um
and 505.872 x 170.640 um (2.0).

## How to build and test

Tools the project needs, all installed on the machine: synthesis, a router
that runs the project's Tcl stages, a four-state simulator and an
equivalence checker, whose commands are kept in `tools/` (`tools/README.rst`
gives their versions and the tool of each step), `openroad` (pictures),
`verilator` (two-state simulation), `signoff` (the project's sign-off: only
`SIGNOFF PASS` is signed off), `flock` (util-linux, for `make signoff`),
Python 3 with NumPy, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, read in place. CI (`.ci/run`) checks that they
are there and installs the Debian packages and NumPy it needs.

| command | what it does |
| --- | --- |
| `make test` | the test command, which CI runs: generated cases, unit tests of both levels, signoff's lock, design, bench, coverage and mutants at both levels and on the ECO's copy, the partition's flow through placement in every mode with its floorplan check (and a spoiled copy that must fail), equivalence of its placed netlist, `signoff --early`, the four-state reset test, and beside them the partitions of releases 2.0 and 3.0 through placement with the same checks and signoff's lock of their configurations (16 of 16 steps in 894 s at `79718b0` on a clean clone with an empty HOME, beside `make signoff`) |
| `make group_routed group_handoff top_routed` | release 1.0's partition and top from RTL to routed layout and views, in `build/rxbf_group/` and `build/rxbf_top/` |
| `make eco1_routed` | ECO 1 on the routed top of release 1.0, in `build/eco1/rxbf_top/` |
| `make compact_group_handoff compact_top_routed` | release 2.0's levels, in `build/rxbf_group_compact/` and `build/rxbf_top_compact/` |
| `make grade_group_handoff grade_top_routed` | release 3.0's levels, in `build/rxbf_group_1150/` and `build/rxbf_top_1150/` |
| `signoff run signoff/NAME.toml` | the whole sign-off of one configuration (a partition before its top, whose `levels` check reads the partition's run) |
| `make signoff` | every level of releases 1.0 to 3.0 rebuilt to GDS and signed off with `--record`, power and ir on `virus_swing`, the project's scripts (scan flush, four-state reset, flat timing, skew across the hierarchy, floorplan checks, SLVT share, utilization, cell count, IR maps, pictures) and the excerpts in `runs/`, in three chains side by side (`signoff_release`, `signoff_compact`, `signoff_grade`) whose whole runs take turns through a lock; then `make handoff`. Every step runs, and the target fails at the end if one failed |
| `make handoff` | the hand-off views of every release in `build/handoff/` |

`build/` is a link to a folder outside the checkout (any folder serves; it
is made on first use). Every stage saves its database and is redone only when
the content of one of its inputs changes.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | Verilog RTL: `rxbf_defs.vh` (NUM_BEAMS), `group/` (partition), `top/`, `lib/` (synchronizer and SRAM wrappers) |
| `models/`, `model/` | simulation models of the kit's SRAM macros; the bit-exact reference model (Python) |
| `tb/`, `tests/` | the chip testbench, its generated cases (`tests/cases/`, from `tests/gen_cases.py`) and the unit tests |
| `constraints/` | SDC of both levels by mode (`func`, `shift`, `capture`; `impl` for the flow); the 1.15 GHz grade's mode files over the same shared files |
| `flow/`, `scripts/` | the layout stages and each release's settings (`flow/variant.tcl`); measurement and check scripts |
| `tools/` | the EDA tools' commands for make, the synthesis script, the router's hooks, the equivalence job, and the tools' versions (`tools/README.rst`) |
| `eco/eco1/`, `compact.mk`, `grade.mk`, `designs/` | ECO 1, release 2.0 and release 3.0; the design files of the configurations that are not release 1.0's |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | specification, interface specification, design review, integration notes (reStructuredText) |
| `runs/` | the table of runs and their records, layout pictures, IR maps, flat timing and skew summaries, and excerpts of the sign-off reports |
