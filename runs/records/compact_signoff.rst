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
configurations, with the two chains side by side, has not been run, and
neither have the release runs (``signoff run --release``) of the compact
levels. The partition's setup margin of +1.2 ps is that of the
``afe_strobe`` input path and was not improved. The whole runs ran while
other work loaded the machine, so their times are not those of an idle
machine.
