=========================================================
Release 2.0: sign-off of the compact levels
=========================================================

1. Runs
=======

Both compact levels were built by ``compact.mk`` from the patched copy of
the sources, the partition's synthesis made afresh and the top's taken from
``make eco1_synth``, and signed off one whole run at a time on the tree of
d258916. The partition ran first with ``--record`` (32 minutes) and the top
after it with ``--record`` (92 minutes, 5,522 s of it in ``drc``), its
``levels`` check reading the partition's run. Power and ir ran again on
``+test=virus_swing`` at both levels, beside the whole runs. The last lines
of the two whole runs were these:

::

  SIGNOFF PASS rxbf_group_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS rxbf_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

No fix was needed between the first layout of the final arrangement and
sign-off. The faults on the way were found at the global route
(``compact_table_band.rst``) and at the early IR estimate
(``compact_row_ends.rst``).


2. Figures
==========

The table compares the figures of the compact levels with those of release
1.0 (``make signoff`` at 380e0ae).

=============================  ===================  ===================
figure                         release 1.0          release 2.0
=============================  ===================  ===================
partition die                  130.896 x 131.760    116.208 x 114.480
top die                        566.352 x 190.080    505.872 x 170.640
partition starting use         53.7%                69.8%
partition setup, SS            +9.2 ps              +1.2 ps
partition hold, FF             +6.0 ps              +7.5 ps
partition drop, VDD / VSS      0.188% / 0.187%      0.253% / 0.281%
partition power, virus         48.8 mW              48.6 mW
top setup, SS                  +19.6 ps             +20.8 ps
top hold, FF                   +10.3 ps             +10.9 ps
top drop, VDD / VSS            1.425% / 1.372%      1.360% / 1.423%
top drop, virus_swing          1.461% / 1.414%      1.394% / 1.465%
whole design power, virus      231.5 mW             231.05 mW
flat setup (SS) / hold (FF)    +18.4 / +6.7 ps      +17.3 / +9.7 ps
skew across hierarchy          55.9 / 33.7 ps       62.7 / 39.4 ps
placed cells                   115,982              114,748
top coverage, lines            99.78%               99.78%
top mutants                    30 / 30, 20 / 20     30 / 30, 20 / 20
partition mutants              29 / 30, 19 / 20     29 / 30, 19 / 20
=============================  ===================  ===================

The project's scripts passed on the compact levels: the scan flush (8 chains
of 632 and 633 flops in the partition, 40 chains and 25,291 flops at the
top), the four-state reset test on the gate-level netlists, flat timing,
skew across the hierarchy, the floorplan check of both levels (22 and 56
items) and its spoiled copy, SLVT share (0.0%) and the cell count.


3. Releases 1.0 and 1.1 after the changes
=========================================

The flow scripts take the compact outline as settings of
``flow/variant.tcl`` whose defaults are release 1.0's. After the changes to
``flow/``, the Makefile and ``eco/eco1/eco1.mk``, releases 1.0 and 1.1 were
rebuilt from RTL in a separate build folder (``make BUILD=... group_routed
top_routed eco1_routed``) and compared with the clean-checkout build of
380e0ae. The DEF and the top's GDS files are byte-identical. The
partition's GDS, which KLayout streams with the time of writing, differs
only in the dates of its BGNLIB and BGNSTR records, and its checksum with
the dates cleared (``scripts/gds_checksum.py``) is the same.

The checksums are listed below, before (the clean-checkout build of
380e0ae) and after (a rebuild of the tree of 6821b5a, which holds every
change of ``flow/``, ``tools/``, the Makefile and ``eco/eco1/eco1.mk`` made
for release 2.0). MD5 is of the whole file, and the cleared checksum of the
partition GDS is the SHA-256 of ``scripts/gds_checksum.py``.

==========================  ==================================  ==================================
file                        before (380e0ae)                    after (6821b5a)
==========================  ==================================  ==================================
``rxbf_group/final.def``    bdc258175bde416bf3a88d34beca7005    bdc258175bde416bf3a88d34beca7005
``rxbf_top/final.def``      6b24b010184642b8998b50756970a5bc    6b24b010184642b8998b50756970a5bc
``eco1 final.def``          265c40db75d799aaaf74bfeb768d6755    265c40db75d799aaaf74bfeb768d6755
``rxbf_top/final.gds``      8bf4f2d8295f15292b8dada1ba52ff36    8bf4f2d8295f15292b8dada1ba52ff36
``eco1 final.gds``          b01f86c681b2d869595c3e246bf5b458    b01f86c681b2d869595c3e246bf5b458
``rxbf_group/final.gds``    4fe74864ebac051e22e7755e4f006e63    f4ec1b5c937f52b4aec34cf2401bf480
the same, dates cleared     5b3158be23c98068...41f9b0           5b3158be23c98068...41f9b0
==========================  ==================================  ==================================

A first rebuild at 6e11f64, before the make rules of release 2.0, gave the
same checksums.


4. Failed or not checked
========================

``make handoff`` built and listed 147 files with the views of all three
releases. Its IR maps of releases 1.0 and 1.1 were made from the sign-off
runs of the 380e0ae build (set by the ``HANDOFF_IR_*`` variables), because
the working build held none of them.

The clean-checkout ``make signoff`` that builds and signs off all five
configurations, and the release runs of the compact levels, are in the
next section. The partition's setup margin of +1.2 ps is that of the
``afe_strobe`` input path and was not improved. The whole runs ran while
other work loaded the machine, so their times are not those of an idle
machine.


5. The clean-checkout ``make signoff`` at 9c251ff
=================================================

``make signoff THREADS=12`` ran on a fresh clone of commit 9c251ff with an
empty HOME and an empty build folder, from 11:11:02 to 13:58:06 on
2026-12-21 (2 h 47 min), and ended with every step passed. It rebuilt every
level from RTL to GDS (the layout stages at their pinned 4 threads), made
the ECO on the routed top of release 1.0, and ran the chain of releases 1.0
and 1.1 beside the chain of release 2.0, their whole runs taking turns on
the sign-off lock. The whole runs, with times read from their reports:

=============================  ==================  ===========  ============
run                            verdict             checks       time
=============================  ==================  ===========  ============
rxbf_group, ``--record``       SIGNOFF PASS        28 passed    636 s
rxbf_group_compact, record     SIGNOFF PASS        28 passed    626 s
rxbf_top, ``--record``         SIGNOFF PASS        29 passed    1,531 s
rxbf_top_compact, record       SIGNOFF PASS        29 passed    1,351 s
rxbf_top on virus_swing        SIGNOFF PASS        30 passed    1,434 s
rxbf_top_eco1, ``--record``    SIGNOFF PASS        30 passed    1,438 s
=============================  ==================  ===========  ============

Power and ir passed on ``virus_swing`` at both partitions, at the compact
top and at the ECO's top. The project's scripts passed on all three tops,
with the figures of section 2 for release 2.0: the scan flush (8 chains of
632 and 633 flops, 40 chains and 25,291 flops at the top), the four-state
reset test (2,014 clock edges), flat timing (+17.3 ps setup at SS, +9.7 ps
hold at FF), skew across the hierarchy (62.7 and 39.4 ps), the floorplan
checks (22 and 56 items) with every spoiled item failing, SLVT share, cell
count (114,748) and the IR maps. ``make handoff`` listed 147 files.

Every final DEF and GDS equals that of the builds the figures were first
taken from: 380e0ae for releases 1.0 and 1.1 (section 3) and the tree of
d258916 for release 2.0. MD5 is of the whole file, and for the partition
GDS (rows "no dates") the SHA-256 with the dates cleared
(``scripts/gds_checksum.py``):

=====================================  ==================================
file                                   9c251ff
=====================================  ==================================
``rxbf_group/final.def``               bdc258175bde416bf3a88d34beca7005
``rxbf_top/final.def``                 6b24b010184642b8998b50756970a5bc
``rxbf_top/final.gds``                 8bf4f2d8295f15292b8dada1ba52ff36
``rxbf_group/final.gds``, no dates     5b3158be23c98068...41f9b0
``eco1 final.def``                     265c40db75d799aaaf74bfeb768d6755
``eco1 final.gds``                     b01f86c681b2d869595c3e246bf5b458
``rxbf_group_compact/final.def``       e1aaf8980a03a602bb4f3fda1f953a2a
``rxbf_top_compact/final.def``         309247c6bbb67cf42de4f61bfbbd2e2e
``rxbf_top_compact/final.gds``         6a7e18f6c63e621f7805ad9bc0b41c8a
compact partition GDS, no dates        599e50e4f340cae7...ec8ede
=====================================  ==================================

The record runs left ``runs/signoff.csv`` as committed, and the excerpts of
the compact levels, their IR maps and pictures came out byte-identical to
the committed files. The new flat timing reports begin with the committed
summaries (``runs/flat/compact_flat_timing_*_summary.txt``) line for line,
and the skew reports equal ``runs/flat/compact_skew_*.txt``. The excerpts
of releases 1.0 and 1.1 differ only in the item count of the ``lock``
check, which now also checks the locked pending rows.

The release runs (``signoff run --release``, each with its own ``--out``)
were made in the same checkout, each started once its level's record run
had written its excerpt and waiting for the sign-off lock, while ``make
signoff`` went on:

=============================  ==================  ===========  ============
release run                    verdict             checks       time
=============================  ==================  ===========  ============
rxbf_group_compact             SIGNOFF PASS        29 passed    667 s
rxbf_top_compact               SIGNOFF PASS        30 passed    1,080 s
=============================  ==================  ===========  ============

Their ``record`` checks passed with 17 of 17 and 18 of 18 items, holding
every recorded figure. The excerpts are in ``runs/release_signoff.txt``.
The runs of this section were the only work on the machine, apart from the
editing of the documents.
