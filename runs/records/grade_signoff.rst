===========================================================
Release 3.0: sign-off in the clean-checkout make signoff
===========================================================

1. The run
==========

``make signoff THREADS=12`` ran on a fresh clone of 79718b0 with an empty
HOME and an empty build folder, from 16:20:23 to 19:46:10 (3 h 26 min), and
ended with every step passed. The layout stages run at their pinned 4
threads. Three chains ran side by side: release
1.0 and then ECO 1, release 2.0, and release 3.0, with their whole runs taking
turns through the sign-off lock. The release runs of release 3.0 were made in
the same checkout, each started once its level's whole run had written its
excerpt and taking its turn for the lock. The checkout's CI (``.ci/run``, 16
of 16 steps in 894 s) ran on another clone beside the first half hour of
the run.

The whole runs are listed below, in the order they took the lock.

========================  ============  =========  ======  ========
run                       verdict       checks     time    ended
========================  ============  =========  ======  ========
rxbf_group                SIGNOFF PASS  28 passed  1077 s  16:41:22
rxbf_group_compact        SIGNOFF PASS  28 passed  646 s   16:52:16
rxbf_group_1150           SIGNOFF PASS  28 passed  655 s   17:03:18
rxbf_top                  SIGNOFF PASS  29 passed  1486 s  17:28:13
rxbf_top_compact          SIGNOFF PASS  29 passed  1077 s  17:46:16
rxbf_group_1150, release  SIGNOFF PASS  29 passed  505 s   17:54:46
rxbf_top_1150             SIGNOFF PASS  29 passed  1338 s  18:17:11
rxbf_top, virus_swing     SIGNOFF PASS  30 passed  1400 s  18:40:38
rxbf_top_1150, release    SIGNOFF PASS  30 passed  1396 s  19:04:00
rxbf_top_eco1             SIGNOFF PASS  30 passed  1366 s  19:26:53
========================  ============  =========  ======  ========

The time of a run is that of its longest check, and the end is when its
report was written. The seven whole runs with ``--record`` and the top's
whole run on ``+test=virus_swing`` took 2 h 31 min of the lock between them,
and the two release runs 32 min. ``make handoff`` listed 207 files, the
views of release 3.0 among them.


2. Release 3.0
==============

Both levels of the grade reached SIGNOFF PASS, the partition first:

* ``rxbf_group_1150``: 28 checks passed, ``record`` writing its figures.
  Setup +25.9 ps at SS on ``afe_strobe`` into ``u_afe.strobe_q``, hold +4.7
  ps at FF (``scan_in[1]`` into a ring flop's scan input) and +22.5 ps at SS,
  0.232% and 0.229% of drop, 52.66 mW, 22,483 placed cells, coverage 100%
  of lines and branches, mutants 29 of 30 (19 of 20 in control),
  ``bench_beam_msps`` 17.98.
* ``rxbf_top_1150``: 29 checks passed, its ``levels`` check reading the
  partition's run. Setup +17.3 ps at SS (``beam_ready`` into
  ``u_out_stage.beam_data[7]``), the output side +80.7 ps
  (``u_out_stage.beam_data[3]`` to ``beam_data[3]``), hold +7.5 ps at FF
  (``beam_ready`` into ``beam_data[2]``) and +23.0 ps at SS, 1.542% and
  1.485% of drop at the beam-history SRAMs, 249.70 mW for the whole design
  with each partition at 52.66 mW, port registers within 5.5 ps of the mean
  in ``func`` (10.6 ps in ``shift``),
  23,657 placed cells, ``bench_beam_msps`` 17.98 against the goal of 17.97.

Power and ir on ``+test=virus_swing`` passed at both levels: 0.230% and
0.233% in the partition (50.30 mW), 1.581% and 1.530% at the top (252.09
mW). The project's scripts passed on the grade's final files, as listed
below.

=========================================  ==============================================================================================================
script                                     result
=========================================  ==============================================================================================================
``grade_scan_flush``                       8 chains a partition (longest 633 flops) and 40 at the top (25,291 flops, longest 640), flushed
``grade_reset_x``                          ``cmd_ready`` and ``beam_valid`` known at all 2,014 edges
``grade_flat_timing``                      setup +7.3 ps (SS), hold +22.5 ps (SS) and +6.6 ps (FF); ``beam_ready`` +7.3 ps, output register +44.9 ps (SS)
``grade_skew``                             45.6 ps (SS) and 30.6 ps (FF) across the hierarchy; port registers within 6.1 ps of the top's mean
floorplan checks                           partition 23 items (53.7% against 54% within 1%, the fixed core), top 56 items; every spoiled item failed
SLVT share                                 partition 2.8%, top 13.6%
``grade_cell_count``                       113,589 (4 x 22,483 + 23,657)
``grade_vt_stages``, ``grade_sram_flops``  the shares of Specification, section 22.6; 777 of the 785 flops behind SRAM inputs RVT
IR maps, pictures                          ``runs/ir/rxbf_*_1150_*``, ``runs/rxbf_*_1150_routed.png``
=========================================  ==============================================================================================================

The floorplan check's item on the fixed core was also run on the compact
partition's placed database with the grade's settings, where it failed as it
should (``FAIL  core 114.048 x 112.320 um (release grade keeps 128.736 x
129.600 um)``), beside the utilization item (69.8%). The final DEF of the
grade's partition equals that of the trial build of section 1 of
``grade_closure.rst`` (MD5 d0074e5af8b634bb7644d9cd8898eb07), and the top's
figures equal those of trial E.


3. Releases 1.0 to 2.0 rebuilt
==============================

The changes of release 3.0 to ``flow/``, ``constraints/``, ``tools/`` and
the Makefile take the grade's settings as parameters whose defaults are
release 1.0's. The final DEF and GDS of the five earlier configurations and
the SDC views of ``make handoff`` came out of this run as listed below,
against the build of 9c251ff (the clean-checkout ``make signoff`` of release
2.0). MD5 is of the whole file, and the partition GDS rows give the SHA-256
with the dates cleared (``scripts/gds_checksum.py``). The list is written by
``scripts/release_checksums.sh``.

=====================================================  ================================  =============
file                                                   9c251ff build                     79718b0 build
=====================================================  ================================  =============
``rxbf_group/final.def``                               bdc258175bde416bf3a88d34beca7005  equal
``rxbf_top/final.def``                                 6b24b010184642b8998b50756970a5bc  equal
``rxbf_top/final.gds``                                 8bf4f2d8295f15292b8dada1ba52ff36  equal
``eco1/rxbf_top/final.def``                            265c40db75d799aaaf74bfeb768d6755  equal
``eco1/rxbf_top/final.gds``                            b01f86c681b2d869595c3e246bf5b458  equal
``rxbf_group_compact/final.def``                       e1aaf8980a03a602bb4f3fda1f953a2a  equal
``rxbf_top_compact/final.def``                         309247c6bbb67cf42de4f61bfbbd2e2e  equal
``rxbf_top_compact/final.gds``                         6a7e18f6c63e621f7805ad9bc0b41c8a  equal
``handoff/rxbf_group/rxbf_group_func.sdc``             2281122fe75820f7c3c3089169ee49a1  equal
``handoff/rxbf_group/rxbf_group_shift.sdc``            3d61bf548162d8266d345e3c207f168f  equal
``handoff/rxbf_group/rxbf_group_capture.sdc``          9c67ce80174cacc5d88e327bdf43c126  equal
``handoff/rxbf_top/rxbf_top_func.sdc``                 f0d8c0ca50937cfd22858a443c3eae4a  equal
``handoff/rxbf_top/rxbf_top_shift.sdc``                7c597754b6dd6c6c89481735b5fab4f8  equal
``handoff/rxbf_top/rxbf_top_capture.sdc``              e42dd8d4d5d42082d5722259fbe667c1  equal
``handoff/rxbf_top_eco1/rxbf_top_func.sdc``            f0d8c0ca50937cfd22858a443c3eae4a  equal
``handoff/rxbf_top_eco1/rxbf_top_shift.sdc``           7c597754b6dd6c6c89481735b5fab4f8  equal
``handoff/rxbf_top_eco1/rxbf_top_capture.sdc``         e42dd8d4d5d42082d5722259fbe667c1  equal
``handoff/rxbf_group_compact/rxbf_group_func.sdc``     71d7910de572abbca0dcce4ada1baad9  equal
``handoff/rxbf_group_compact/rxbf_group_shift.sdc``    82d7501f2a17b77f26cd0f9de44aef1b  equal
``handoff/rxbf_group_compact/rxbf_group_capture.sdc``  69da5cd251b9aa775ae1dfa4f6533b45  equal
``handoff/rxbf_top_compact/rxbf_top_func.sdc``         cf738d5fbbc2ccc4e064a5fcb8249949  equal
``handoff/rxbf_top_compact/rxbf_top_shift.sdc``        1c6ffd01039676ca3dd3dd0057ffa8d6  equal
``handoff/rxbf_top_compact/rxbf_top_capture.sdc``      e3c32540a69c4a156442a424c38f86b0  equal
``rxbf_group/final.gds``, no dates                     5b3158be23c98068...41f9b0         equal
``rxbf_group_compact/final.gds``, no dates             599e50e4f340cae7...ec8ede         equal
=====================================================  ================================  =============

Every file is equal. The excerpts, IR maps and pictures of releases 1.0 to
2.0 that the run wrote into ``runs/`` came out byte-identical to the
committed files, and ``runs/signoff.csv`` gained only the rows of
``rxbf_group_1150`` and ``rxbf_top_1150``.


4. Release runs
===============

The release runs of both grade levels (``signoff run --release``, each with
its own ``--out``) were made in the checkout of the ``make signoff``, each
started once its level's whole run had written its excerpt and waiting for
the sign-off lock while the other chains went on. Both ended SIGNOFF PASS:
``rxbf_group_1150`` with 29 checks passed (505 s, ending 17:54:46) and
``rxbf_top_1150`` with 30 (1,396 s, ending 19:04:00), their ``record``
checks holding 17 of 17 and 18 of 18 recorded figures. The excerpts are in
``runs/release_signoff.txt``.
