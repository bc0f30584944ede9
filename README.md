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
the top's logic and its three SRAMs in the north region. Picture:
`make runs/rxbf_top_routed.png` (openroad read_def, save_image).*

## Targets and measured results

Figures come from the final layouts of this commit's flow at NUM_BEAMS = 7
(RTL frozen at commit `edf6de4`; the partition's netlist and layout are the same
as at `81dba92`), and name the run that made them. Excerpts are in `runs/`.

| target (requirements) | limit | measured | run |
| --- | --- | --- | --- |
| clk_core 1.0625 GHz: setup at SS 0.63 V 100 C, 5% OCV | slack >= 0 at 941 ps | partition +9.2 ps; top -8.2 ps on one endpoint, `scan_in[0]` into `u_group0` in `func` and `capture` (open), every other path met; whole design flat -8.1 ps, one endpoint: the same `scan_in[0]` path into `u_group0` (func, SS) | `signoff run` per level (`runs/*_signoff.txt`); `make flat_timing` (`runs/flat/`) |
| hold at SS and FF | slack >= 0 | partition +6.0 ps (FF); top +5.8 ps (FF); flat +25.8 ps (SS), +6.7 ps (FF) | as above |
| SLVT share per level | at most 32% | 0.0% partition, 0.0% top (RVT and LVT only) | `scripts/vt_share.py` on each final netlist |
| clk_core skew across the hierarchy | within 100 ps | 41.6 ps (SS), 33.1 ps (FF) | `make top_skew` (`runs/flat/skew_*.txt`) |
| static IR drop at the virus power, shared between levels (3% at 1.25x) | partition 0.5%, top 1.9% | partition 0.188% VDD, 0.187% VSS; top 1.92% VDD (open), 1.78% VSS | signoff `power,ir` (`build/so_top_ir_final`; maps in `runs/ir/`) |
| the same with `+test=virus_swing` | same | partition 0.188%; top 1.98% VDD, 1.82% VSS (both 0.19% in the partition) | `signoff run ... -D workload=virus_swing --only power,ir` |
| IR and timing from the same final routed databases | same files | yes: `build/<level>/final.def` of each run | the whole sign-off runs |
| cells, as placed | about 113,000 | 114,514 (4 x 22,576 + 24,210; taps and fill left out), 1.3% over | signoff `placement`; `build/rxbf_top/logs/10_final.log` |
| SRAMs | 27 | 27 (16 x 256x64, 9 x 64x256, 2 x 128x64) | netlists |
| output rate per beam | at least 16.6 MS/s | 16.605 MS/s | bench `+test=virus` (`bench_beam_msps`) |
| bench coverage | 90% lines and branches | 100% lines, 99.5% (top) and 100% (partition) branches | signoff `coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 30/30 and 20/20; partition 29/30 and 19/20 | signoff `mutants` |
| scan chains | at most 800 flops, one clock each | 40 chains, 567 to 640 flops, flushed in simulation | `make scan_flush` |

Power on the virus workload (TT): partition 48.8 mW each (36.1 mW of it in
its six SRAMs), whole design 231.3 mW on `+test=virus` and 233.3 mW on `+test=virus_swing`
(top's `power` check with each partition counted at its own run's power).


## What is closed and what is open

Signed off (`SIGNOFF PASS`): the partition `rxbf_group`, whole run with
`--record` on the final layout (`runs/rxbf_group_signoff.txt`).

The top `rxbf_top`: not signed off. Its whole run (`runs/rxbf_top_signoff.txt`,
`build/signoff/rxbf_top`) passed 25 checks, drc and lvs among them, with
`slack` and `electrical` open on the rows below; its `levels` and `ir`
checks failed only because the partition's own run was being redone at the
same time (the run's excerpt says how), and a later run of `levels`,
`power` and `ir` (appended to the excerpt) passes `levels` and leaves `ir`
open on its row. The recorded top figures in
`runs/signoff.csv` come from that whole run; its `power_mw` (36.2 mW) leaves
the partitions out, so the next whole run of the top records again. Open
items, each a row of `signoff/pending`:

* static VDD drop at the virus power: 1.92% against the top's 1.9%, in the
  compression filter's corner of the north region, with the M5 and M6
  straps there already every 2.16 um (2.66% with both at 4.32 um). Not yet
  tried: wider or denser M8 straps over that corner, or moving the MAC
  array and its SRAMs under a bump column;
* setup of the path from `scan_in[0]` on the east edge to `u_group0`, 550 um
  west: 8.2 ps short at SS in `func` and `capture` by sign-off (1.4 ps by the
  flow's own extraction, 8.1 ps in flat timing). The M6 straps at 2.16 um take its horizontal tracks. Not yet
  tried: the partition's scan pins on its east side, or a later clock at
  `u_group0` as an ECO;
* slew on 5 pins of long north-region nets: up to 0.341 ns against 0.32 at
  SS, where sign-off's extraction reads about 1.5 times the flow's slew.

Also open or not done:

* the top's whole run with `+test=virus_swing` as the power workload: only
  `power` and `ir` are run for it (figure above);
* the hand-off views are built for the partition (`make group_handoff`: LEF,
  Liberty and SPEF per corner, netlist, GDS, SDC by mode); the top's are its
  GDS, netlist and SPEF (`make top_routed`) and the SDC files in
  `constraints/`;
* the fakeram macros have no layout in the kit: both GDS files hold them as
  empty cells, and sign-off's DRC and LVS take them as their LEF pins;
* the top's crossings beyond the two reset synchronizers are listed with a
  reason and not verified by sign-off (`signoff/rxbf_top.toml`);
* two mutants in the partition survive (`rtl/group/focus_tbl.v` rate hold
  path, `rtl/group/group_ctl.v` start-frame load), read as equivalent and not
  proved.

RTL freeze: commit `edf6de4` (its last RTL change only holds the partition's
simulation assertions off until reset; the netlists did not change). Die outlines: partition 130.896 x 131.760 um,
top 566.352 x 190.080 um (2.98:1, area 107,651 um2), the top widened to
hold 12 bump columns. NUM_BEAMS is 7, set by the size rule of
`doc/specification.rst` (section 19): at 8 the placed design came to 117,667
cells, 4.1% over 113,000.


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
| `make test` | the test command (CI runs it; 12.7 minutes on a clean checkout with an empty HOME): generated cases up to date, unit tests of both levels in Verilator and the four-state simulator, signoff's lock, design, bench, coverage and mutants at both levels, the partition's flow through placement held to its constraints in every mode, a legal placement, connected supplies and the floorplan and scan targets (that check also seen to fail on a spoiled copy), its placed netlist checked against the RTL by the equivalence checker, `signoff --early` on the placed partition and on the top's synthesized netlist, and the four-state reset test of the top |
| `make group_routed group_handoff` | the partition from RTL to its routed layout and hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC by mode) in `build/rxbf_group/` |
| `make top_routed` | the top from RTL to its routed layout in `build/rxbf_top/` (reads the partition's views) |
| `make group_measures top_skew flat_timing` | the project's own measurements: clock tree and skew, SLVT share, utilization, clk_core skew across the hierarchy, flat timing of the whole design |
| `signoff run signoff/rxbf_group.toml` then `signoff run signoff/rxbf_top.toml` | the whole sign-off of each level (the top's `levels` check reads the partition's run) |
| `make results` | every result above from committed files, in that order |
| `make signoff` | every level rebuilt to GDS, ECO stages included; the whole sign-off of the partition and then of the top with `--record`, and the top again on `virus_swing`; the scan flush test, the four-state reset test, flat timing, skew across the hierarchy, the floorplan check of both levels, SLVT share, utilization, placed cell count and the IR maps in `runs/ir/`. Every step runs, and the target fails at the end if one failed |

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
| `runs/` | layout pictures and short excerpts of the sign-off reports |
