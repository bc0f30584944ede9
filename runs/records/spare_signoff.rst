===========================================================
Release 3.1: sign-off in the clean-checkout make signoff
===========================================================

1. The run
==========

``make signoff THREADS=12`` ran on a fresh clone of e746785 with an empty
HOME and an empty build folder, from 21:07:40 to 23:54:46 (2 h 47 min), and
ended with every step passed. The layout stages run at their pinned 4
threads. Four chains ran side by side: release 1.0 and then ECO 1, release
2.0, release 3.0 and release 3.1, after the patched copy of the sources and
the synthesis of the ECO's and the grade's netlists, which release 3.1 lays
out again. Their whole runs took turns through the sign-off lock. The
release runs of release 3.1 were made in the same checkout, each started
once its level's whole run had written its excerpt, and took their turns for
the lock. The checkout's CI (``.ci/run``, 17 of 17 steps in 784 s) ran on
another clone beside the first quarter hour of the run.

The whole runs are listed below, in the order they took the lock.

==========================  ============  =========  ======  ========
run                         verdict       checks     time    ended
==========================  ============  =========  ======  ========
rxbf_group                  SIGNOFF PASS  28 passed  667 s   21:22:18
rxbf_group_spare            SIGNOFF PASS  28 passed  485 s   21:30:27
rxbf_group_1150             SIGNOFF PASS  28 passed  477 s   21:38:29
rxbf_group_compact          SIGNOFF PASS  28 passed  464 s   21:46:18
rxbf_top                    SIGNOFF PASS  29 passed  962 s   22:02:24
rxbf_group_spare, release   SIGNOFF PASS  29 passed  387 s   22:08:56
rxbf_top_spare              SIGNOFF PASS  29 passed  921 s   22:24:22
rxbf_top_1150               SIGNOFF PASS  29 passed  978 s   22:40:44
rxbf_top_compact            SIGNOFF PASS  29 passed  835 s   22:54:44
rxbf_top, virus_swing       SIGNOFF PASS  30 passed  932 s   23:10:19
rxbf_top_spare, release     SIGNOFF PASS  30 passed  929 s   23:25:53
rxbf_top_eco1               SIGNOFF PASS  30 passed  894 s   23:40:52
==========================  ============  =========  ======  ========

The time of a run is that of its longest check, and the end is when its
report was written. ``make handoff`` listed 269 files, the views and spare
maps of release 3.1 among them. The run took 2 h 47 min against the aim of
5 hours, on a machine that ran nothing else but the CI of its first quarter
hour.


2. Release 3.1
==============

Both levels reached SIGNOFF PASS, the partition first:

* ``rxbf_group_spare``: 28 checks passed, ``record`` writing its figures.
  Setup +22.5 ps at SS (``scan_in[3]`` into ``u_tbl.td_q[27]``'s scan
  input), hold +5.6 ps at FF and +24.2 ps at SS, 0.217% and 0.203% of drop,
  52.86 mW, 22,796 placed cells of which 204 spares, coverage 100% of lines
  and branches, mutants 29 of 30 (19 of 20 in control), ``bench_beam_msps``
  17.98. No structure exception was needed for the spares, and ``equiv``
  and ``rtl`` passed with the spares in the netlist.
* ``rxbf_top_spare``: 29 checks passed, its ``levels`` check reading the
  partition's run. Setup +11.8 ps at SS (``beam_ready`` into
  ``u_out_stage.beam_index[0]``), the output side +66.7 ps
  (``u_out_stage.beam_data[0]`` to ``beam_data[0]``), hold +8.5 ps at FF
  and +23.5 ps at SS, 1.546% and 1.489% of drop at the beam-history SRAMs,
  250.79 mW for the whole design, port registers within 11.4 ps of the mean,
  24,187 placed cells of which 561 spares.

Power and ir on ``+test=virus_swing`` passed at both levels: 0.211% and
0.202% in the partition (50.49 mW), 1.584% and 1.532% at the top (253.2 mW).
The project's scripts passed on the final files of release 3.1, as listed
below.

============================================  =========================================================================================================
script                                        result
============================================  =========================================================================================================
``spare_scan_flush``                          8 chains a partition (635 and 636 flops) and 40 at the top (25,453 flops, longest 648), flushed
``spare_reset_x``                             ``cmd_ready`` and ``beam_valid`` known at all 2,014 edges
``spare_flat_timing``                         setup +13.5 ps (SS), hold +23.5 ps (SS) and +6.8 ps (FF); ``beam_ready`` +13.5 ps, output register +26.8 ps
``spare_skew``                                47.6 ps (SS) and 24.7 ps (FF); port registers within 15.7 ps of the top's mean
floorplan checks                              partition 23 items, top 56 items; every spoiled item failed, the fixed core among them
SLVT share                                    partition 1.6%, top 14.9%
``spare_cell_count``                          function cells 113,994 (0.9% over 113,000), spares 1,377, placed 115,371
``spare_reach``                               323 and 2,269 control registers within 30 um of a complete island of their clock, farthest 26.6 um
``spare_clocks``                              24, 58 and 8 spare flops on ungated leaves of ``clk_core`` and ``clk_seq``
``spare_stages-*``                            204 and 561 spares as at ``4_spares`` at every later stage; islands clear of halos, band and kept cells
``spare_spoil``                               every spoiled copy of the final layouts and stage dumps failed with its expected message
``spare_maps``, IR maps, pictures             ``build/*_spare/spare_map.tsv``, ``runs/ir/rxbf_*_spare_*``, ``runs/rxbf_*_spare_routed.png``
============================================  =========================================================================================================

The final DEF and routed database of both levels equal those of the working
build in which the trial runs of ``spare_closure.rst`` were made, so the
detour budget of the Specification, section 23.4 (``make
spare_detour_budget``, run on that build) holds for this layout. The hold at
FF of both levels is above release 3.0's (+4.7 ps and +7.5 ps).


3. Releases 1.0 to 3.0 rebuilt
==============================

The changes of release 3.1 to ``flow/`` and the makefiles take the spares as
a parameter (``RXBF_SPARES``) that the earlier releases leave unset. The
final DEF and GDS of the seven earlier configurations and the SDC views of
``make handoff`` came out of this run as listed below, against the build of
79718b0 (the clean-checkout ``make signoff`` of release 3.0). MD5 is of the
whole file, and the partition GDS rows give the SHA-256 with the dates
cleared (``scripts/gds_checksum.py``). The list is written by
``scripts/release_checksums.sh``.

=====================================================  ================================  =============
file                                                   79718b0 build                     e746785 build
=====================================================  ================================  =============
``rxbf_group/final.def``                               bdc258175bde416bf3a88d34beca7005  equal
``rxbf_top/final.def``                                 6b24b010184642b8998b50756970a5bc  equal
``rxbf_top/final.gds``                                 8bf4f2d8295f15292b8dada1ba52ff36  equal
``eco1/rxbf_top/final.def``                            265c40db75d799aaaf74bfeb768d6755  equal
``eco1/rxbf_top/final.gds``                            b01f86c681b2d869595c3e246bf5b458  equal
``rxbf_group_compact/final.def``                       e1aaf8980a03a602bb4f3fda1f953a2a  equal
``rxbf_top_compact/final.def``                         309247c6bbb67cf42de4f61bfbbd2e2e  equal
``rxbf_top_compact/final.gds``                         6a7e18f6c63e621f7805ad9bc0b41c8a  equal
``rxbf_group_1150/final.def``                          d0074e5af8b634bb7644d9cd8898eb07  equal
``rxbf_top_1150/final.def``                            f39172d8c9b18f3332a70396f00652c2  equal
``rxbf_top_1150/final.gds``                            7a44fc6a2a7bb43577468e851ca57b86  equal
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
``handoff/rxbf_group_1150/rxbf_group_func.sdc``        b5358086288d1ad9df56cd7ca428845d  equal
``handoff/rxbf_group_1150/rxbf_group_shift.sdc``       9317ce8a74ab1ef4076cfa60b82259cb  equal
``handoff/rxbf_group_1150/rxbf_group_capture.sdc``     f5988e6cffe86eacea868e5529f1ec02  equal
``handoff/rxbf_top_1150/rxbf_top_func.sdc``            cf7a625bf7056997aaade28b94498005  equal
``handoff/rxbf_top_1150/rxbf_top_shift.sdc``           94716fdda776cf39b14c7972b365efe3  equal
``handoff/rxbf_top_1150/rxbf_top_capture.sdc``         dd4dac2aefc3d65d336ab795ce98638d  equal
``rxbf_group/final.gds``, no dates                     5b3158be23c98068...41f9b0         equal
``rxbf_group_compact/final.gds``, no dates             599e50e4f340cae7...ec8ede         equal
``rxbf_group_1150/final.gds``, no dates                e79989abe0a1b0cd...58afc8         equal
=====================================================  ================================  =============

Every file is equal. The excerpts, IR maps and pictures of releases 1.0 to
3.0 that the run wrote into ``runs/`` came out byte-identical to the
committed files, and ``runs/signoff.csv`` gained only the rows of
``rxbf_group_spare`` and ``rxbf_top_spare``. The files of release 3.1 are
listed below, for comparison with later builds.

===================================================  ================================
file                                                 e746785 build
===================================================  ================================
``rxbf_group_spare/final.def``                       0e599b7e107b1e3d9e0399f2d2b7c730
``rxbf_top_spare/final.def``                         87098fc970191913bd3f62eac2119990
``rxbf_top_spare/final.gds``                         c97b280505d2ea6f274e725941186b4a
``handoff/rxbf_group_spare/rxbf_group_func.sdc``     df09889a9061d70f1b48d1e17d3f8fd7
``handoff/rxbf_group_spare/rxbf_group_shift.sdc``    665f914d961855442c59415b133eb2c8
``handoff/rxbf_group_spare/rxbf_group_capture.sdc``  02cd9dd41204a256c7454ef840887daf
``handoff/rxbf_top_spare/rxbf_top_func.sdc``         6a4c6ff31f5e016ce947baa77914b8a2
``handoff/rxbf_top_spare/rxbf_top_shift.sdc``        b7ae974a836c910b6ffc54de5df65598
``handoff/rxbf_top_spare/rxbf_top_capture.sdc``      a9ea6e5ab14f3a76c047334c3786e6b3
``rxbf_group_spare/final.gds``, no dates             a142bc38bda321ea...ddec4b
===================================================  ================================


4. Release runs
===============

``signoff run --release`` passed on both levels of release 3.1 in the same
checkout: ``rxbf_group_spare`` with 29 checks (``record`` 17 of 17) and
``rxbf_top_spare`` with 30 (``record`` 18 of 18). Their excerpts are in
``runs/release_signoff.txt``.


5. Not checked
==============

The ECO 2 that the spares serve is not defined yet, so no metal-only fix was
made on this layout. The placement rules of the islands were checked on the
databases, not on the GDS.
