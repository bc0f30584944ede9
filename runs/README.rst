===========================
Harmotome-RXBF runs
===========================

1. Runs
=======

The runs whose figures were committed are listed below. Each is named by the
commit that recorded its figures, and new runs are added at the end in
commit order. WNS and TNS are setup slack at SS and hold is hold slack at
FF, unless a cell says otherwise. The DRC count is the number of router
violations, and the area is that of the standard cells. A run that decided
something has a record in ``records/``.

Drops rest on the SRAM power figures of the requirements and are estimates.
Slack at SS and FF counts the SRAMs at their typical timing with 10% derates
and is an estimate for paths through an SRAM. A cell reads not run where the
run did not measure the figure, and not recorded where it was measured but
not kept.

.. list-table::
   :header-rows: 1
   :widths: 14 8 9 22 7 6 7 7 6 7 14

   * - run
     - commit
     - level
     - stage reached
     - WNS, ps
     - TNS, ps
     - hold, ps
     - overflow
     - DRC count
     - area, um2
     - record
   * - flow to placement
     - 49b10ce
     - rxbf_group
     - placement at NB 8, ideal clocks
     - +59.6
     - 0
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - none
   * - flow to placement
     - 49b10ce
     - rxbf_top
     - placement at NB 8, ideal clocks
     - +39.3
     - 0
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - none
   * - flow to routing, sign-off slack, electrical and clocks
     - 05bca4a
     - rxbf_top
     - routed at NB 8, the three checks passed
     - +40.5
     - 0
     - +10.3
     - not recorded
     - 0
     - not recorded
     - none
   * - whole sign-off
     - f652d47
     - rxbf_group
     - every check at NB 8, FAIL on structure, sdc and record
     - +4.3
     - 0
     - +3.8
     - not recorded
     - 0
     - 3,656.6
     - ``records/group_first_signoff.rst``
   * - trial synthesis
     - 9479a62
     - whole design
     - synthesis at NB 7 and 6, NB set to 7
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``records/num_beams_sizing.rst``
   * - flow to routing, early IR
     - 4135328
     - rxbf_top
     - routed at NB 7 on 12 bump columns, early IR 1.24% (VDD)
     - +27.0
     - 0
     - +10.6
     - not recorded
     - not recorded
     - not recorded
     - ``records/top_bump_columns.rst``
   * - early IR estimate
     - ae871ac
     - rxbf_group
     - first placement at NB 8, 0.385% (VDD) against 0.5%
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - none
   * - early IR estimate
     - ae871ac
     - rxbf_top
     - first placement at NB 8, 12 bump columns, 1.279% (VSS)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``records/top_bump_columns.rst``
   * - flow to routing, early IR
     - ae871ac
     - rxbf_top
     - routed at NB 7 on 11 bump columns, early IR 2.269% (VSS)
     - +21.1
     - 0
     - +11.0
     - not recorded
     - 0
     - not recorded
     - ``records/top_bump_columns.rst``
   * - whole sign-off
     - ae871ac
     - rxbf_group
     - every check at NB 7, FAIL on record only
     - +9.2
     - 0
     - +6.0
     - not recorded
     - 0
     - not recorded
     - ``records/group_signoff_pass.rst``
   * - whole sign-off with record
     - 6735b1d
     - rxbf_group
     - every check, PASS
     - +9.2
     - 0
     - +6.0
     - not recorded
     - 0
     - 3,557.5
     - ``records/group_signoff_pass.rst``
   * - whole sign-off
     - 81dba92
     - rxbf_top
     - every check, FAIL on ir (2.66% VDD), gate-level simulation and levels
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``records/top_first_signoff.rst``
   * - flow to routing
     - 81dba92
     - rxbf_top
     - routed with M5 and M6 at 2.16 um, ECO without setup margin
     - -1.7
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``records/top_grid_ir.rst``
   * - whole sign-off with record
     - a2db4fd
     - rxbf_group
     - every check on the RTL of 81dba92, PASS
     - +9.2
     - 0
     - +6.0
     - not recorded
     - 0
     - 3,557.5
     - ``records/group_signoff_pass.rst``
   * - flat timing and skew
     - a2db4fd
     - whole design
     - SS and FF, top with M5 at 2.16 um
     - +27.6
     - 0
     - +6.7
     - not run
     - not run
     - not run
     - ``flat/`` as of a2db4fd
   * - sign-off power and ir
     - fc087b4
     - rxbf_top
     - M5 at 2.16 um, 2.30% (VDD), over 1.9%
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``records/top_grid_ir.rst``
   * - sign-off power and ir
     - fc087b4
     - rxbf_top
     - mesh over each SRAM, 2.50% (VDD), dropped
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``records/top_grid_ir.rst``
   * - flow to routing
     - fc087b4
     - rxbf_top
     - routed with M5 and M6 at 2.16 um, the final grid
     - -1.4
     - not recorded
     - +6.7
     - not recorded
     - 0
     - not recorded
     - ``records/top_grid_ir.rst``
   * - sign-off power and ir
     - fc087b4
     - rxbf_top
     - final grid, partitions without power, 1.85% (VDD), not a measure
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``records/top_grid_ir.rst``
   * - flat timing and skew
     - 432c672
     - whole design
     - SS, final layouts
     - -8.1
     - -8.1
     - +25.8 (SS)
     - not run
     - not run
     - not run
     - ``flat/flat_timing_slow_summary.txt``
   * - whole sign-off
     - edf6de4
     - rxbf_top
     - stopped before drc and levels, gate-level simulation 0 of 22
     - -8.2
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``records/top_reset_pin.rst``
   * - flat timing
     - 3746757
     - whole design
     - FF, final layouts
     - +150.9 (FF)
     - 0
     - +6.7
     - not run
     - not run
     - not run
     - ``flat/flat_timing_fast_summary.txt``
   * - sign-off power and ir
     - 3746757
     - rxbf_group
     - ``+test=virus_swing``, 0.188% (VDD), passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``records/group_signoff_pass.rst``
   * - sign-off power and ir
     - 3746757
     - rxbf_top
     - ``+test=virus_swing``, 1.979% (VDD), failed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``records/top_grid_ir.rst``
   * - whole sign-off with record
     - 71b6997
     - rxbf_group
     - every check on the final RTL, PASS
     - +9.2
     - 0
     - +6.0
     - not recorded
     - 0
     - 3,557.5
     - ``records/group_signoff_pass.rst``
   * - whole sign-off with record
     - 71b6997
     - rxbf_top
     - every check, FAIL, slack and electrical open, levels and ir without the partition's run
     - -8.2
     - -8.2
     - +5.8
     - not recorded
     - 0
     - 3,817.1
     - ``records/top_signoff.rst``
   * - sign-off power and ir
     - 71b6997
     - rxbf_top
     - partitions at their own power, 1.922% (VDD), over 1.9%
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``records/top_signoff.rst``
   * - sign-off levels, power and ir
     - 82807ce
     - rxbf_top
     - levels passed, ir open at 1.9217% (VDD)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``records/top_signoff.rst``
   * - flow to final, sign-off slack and electrical
     - ad4d30b
     - rxbf_top
     - routed, scan ports above the partitions; 5 slew pins over
     - +29.4
     - 0
     - +9.9
     - 0
     - 0
     - 4065.2
     - ``records/top_scan_ports.rst``
   * - sign-off power and ir
     - ad4d30b
     - rxbf_top
     - 1.879% (VDD), 1.776% (VSS)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``records/top_m8_ir.rst``
   * - flow to final, sign-off slack and electrical
     - 584db30
     - rxbf_top
     - routed, test_mode nets repaired; slack and electrical passed
     - +24.6
     - 0
     - +8.5
     - 0
     - 0
     - 4197.6
     - ``records/top_test_mode_slew.rst``
   * - flow to final, sign-off power and ir
     - e09b009
     - rxbf_top
     - M8 1.8 um every 6 um: 1.430% (VDD), 1.368% (VSS)
     - +23.0 (flow)
     - 0
     - +9.4 (flow)
     - 0
     - 0
     - 4220.3
     - ``records/top_m8_ir.rst``
   * - flow to final, sign-off power and ir
     - e09b009 with M5, M6 at 4.32 um
     - rxbf_top
     - 2.035% (VDD), 1.899% (VSS); not kept
     - +12.0 (flow)
     - 0
     - +12.2 (flow)
     - 0
     - 0
     - 4238.3
     - ``records/top_m8_ir.rst``
   * - make signoff on a clean checkout, stopped
     - a45c2f5
     - both
     - partition SIGNOFF PASS; top: 5 slew pins over (0.417 ns), ir passed, stopped before drc
     - +9.2 / met
     - 0
     - +6.0 / met
     - 0
     - 0
     - 3557.5 / 4220.3
     - ``records/top_side_strips.rst``
   * - flow to final, sign-off slack and electrical
     - b4fe768
     - rxbf_top
     - side strips kept free; slack and electrical passed
     - +19.6
     - 0
     - +10.3
     - 0
     - 0
     - 4238.9
     - ``records/top_side_strips.rst``
   * - whole sign-off with record (make signoff)
     - a45c2f5
     - rxbf_group
     - SIGNOFF PASS, 28 checks passed
     - +9.2
     - 0
     - +6.0
     - 0
     - 0
     - 3557.5
     - ``rxbf_group_signoff.txt``
   * - power and ir on virus_swing
     - a45c2f5
     - rxbf_group
     - 0.188% (VDD), 0.187% (VSS), 46.6 mW
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``ir/rxbf_group_virus_swing_VDD.txt``, ``_VSS.txt``
   * - whole sign-off with record (make signoff_top_runs)
     - 4f53d96
     - rxbf_top
     - SIGNOFF PASS, 29 checks passed; 1.425% (VDD), 1.372% (VSS)
     - +19.6
     - 0
     - +10.3
     - 0
     - 0
     - 3981.3
     - ``rxbf_top_signoff.txt``, ``records/top_side_strips.rst``
   * - whole sign-off on virus_swing
     - 4f53d96
     - rxbf_top
     - stopped in drc; every earlier check passed; 1.461% (VDD), 1.414% (VSS)
     - +19.6
     - 0
     - +10.3
     - 0
     - not run
     - 3981.3
     - ``rxbf_top_swing_signoff.txt``
   * - flat timing and skew
     - 4f53d96
     - both
     - setup +18.4 ps (SS), hold +6.7 ps (FF); skew 55.9 ps (SS), 33.7 ps (FF)
     - +18.4
     - 0
     - +6.7
     - not run
     - not run
     - not run
     - ``flat/``
   * - power and ir on virus_swing
     - 4f53d96
     - rxbf_top
     - power 233.8 mW; 1.461% (VDD), 1.414% (VSS)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``rxbf_top_swing_signoff.txt``
   * - release run (signoff --release)
     - 4f53d96
     - rxbf_group
     - SIGNOFF PASS, 29 checks passed
     - +9.2
     - 0
     - +6.0
     - 0
     - 0
     - 3557.5
     - ``release_signoff.txt``
   * - release run (signoff --release)
     - 4f53d96
     - rxbf_top
     - SIGNOFF PASS, 30 checks passed
     - +19.6
     - 0
     - +10.3
     - 0
     - 0
     - 3981.3
     - ``release_signoff.txt``
   * - whole sign-off with record (make signoff, clean checkout)
     - 380e0ae
     - rxbf_group
     - SIGNOFF PASS, 28 checks passed; 0.188% (VDD), 0.187% (VSS)
     - +9.2
     - 0
     - +6.0
     - 0
     - 0
     - 3557.5
     - ``rxbf_group_signoff.txt``
   * - whole sign-off with record (make signoff, clean checkout)
     - 380e0ae
     - rxbf_top
     - SIGNOFF PASS, 29 checks passed; 1.425% (VDD), 1.372% (VSS)
     - +19.6
     - 0
     - +10.3
     - 0
     - 0
     - 3981.3
     - ``rxbf_top_signoff.txt``
   * - whole sign-off on virus_swing (make signoff)
     - 380e0ae
     - rxbf_top
     - SIGNOFF PASS, 30 checks passed; 233.8 mW; 1.461% (VDD), 1.414% (VSS)
     - +19.6
     - 0
     - +10.3
     - 0
     - 0
     - 3981.3
     - ``rxbf_top_swing_signoff.txt``
   * - ECO 1 stage and whole sign-off with record (make signoff)
     - 380e0ae
     - rxbf_top with ECO 1
     - SIGNOFF PASS, 30 checks passed; 3 cells added, 0 moved, 10 nets rerouted; 1.425% (VDD), 1.372% (VSS)
     - +19.6
     - 0
     - +10.3
     - 0
     - 0
     - 3981.9
     - ``rxbf_top_eco1_signoff.txt``, ``records/eco1.rst``
   * - power and ir on virus_swing (make signoff)
     - 380e0ae
     - rxbf_top with ECO 1
     - power 233.9 mW; 1.461% (VDD), 1.414% (VSS)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``ir/rxbf_top_eco1_virus_swing_VDD.txt``, ``_VSS.txt``
   * - release run (signoff --release)
     - 380e0ae
     - rxbf_top with ECO 1
     - SIGNOFF PASS, 31 checks passed
     - +19.6
     - 0
     - +10.3
     - 0
     - 0
     - 3981.9
     - ``release_signoff.txt``
   * - compact partition to global route, four arrangements of the table band (make rxbf_group_compact-8_grt)
     - 6e11f64 (trials A to C on the working tree before it)
     - rxbf_group_compact
     - global route; overflow 1, 0, 1 and 0 tracks (A to D); D routed with no violation
     - +0.5 (D)
     - 0
     - +10.3 (D)
     - 0 (D)
     - 0 (D)
     - not recorded
     - ``records/compact_table_band.rst``, ``rxbf_group_compact_congestion.png``
   * - compact top, early IR estimate of the first floorplan (flow/ir.tcl)
     - 6e11f64 (M8 1.8 um on the working tree before it)
     - rxbf_top_compact
     - placement; 1.789% and 1.741% with M8 at 1.8 um, 1.671% and 1.623% at 2.0 um, worst at the row ends
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``records/compact_row_ends.rst``
   * - compact partition, whole sign-off with record
     - d258916
     - rxbf_group_compact
     - SIGNOFF PASS, 28 checks passed; 0.253% (VDD), 0.281% (VSS); 48.6 mW
     - +1.2
     - 0
     - +7.5
     - 0
     - 0
     - 3573.3
     - ``rxbf_group_compact_signoff.txt``, ``records/compact_signoff.rst``
   * - power and ir on virus_swing
     - d258916
     - rxbf_group_compact
     - power 46.4 mW; 0.253% (VDD), 0.274% (VSS)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``ir/rxbf_group_compact_virus_swing_VDD.txt``, ``_VSS.txt``
   * - compact top, whole sign-off with record
     - d258916
     - rxbf_top_compact
     - SIGNOFF PASS, 29 checks passed (levels reads the compact partition's run); 1.360% (VDD), 1.423% (VSS); 231.05 mW
     - +20.8
     - 0
     - +10.9
     - 0
     - 0
     - 4000.7
     - ``rxbf_top_compact_signoff.txt``, ``records/compact_signoff.rst``, ``records/compact_row_ends.rst``
   * - power and ir on virus_swing
     - d258916
     - rxbf_top_compact
     - power 233.4 mW; 1.394% (VDD), 1.465% (VSS)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``ir/rxbf_top_compact_virus_swing_VDD.txt``, ``_VSS.txt``
   * - flat timing, skew, scan flush, four-state reset and cell count of release 2.0
     - d258916
     - whole design, compact
     - flat +17.3 ps setup (SS), +9.7 ps hold (FF); skew 62.7 ps (SS), 39.4 ps (FF); 48 chains flushed; 114,748 cells
     - +17.3
     - 0
     - +9.7
     - not run
     - not run
     - not run
     - ``flat/compact_flat_timing_slow_summary.txt``, ``flat/compact_skew_slow.txt``
   * - CI on a clean clone with an empty HOME (.ci/run)
     - 24f4e73
     - both releases
     - 15 of 15 steps passed in 1,138 s, beside the compact top's whole run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - none
   * - CI on a clean clone with an empty HOME (.ci/run)
     - 23a2143
     - both releases
     - 15 of 15 steps passed in 992 s, beside a whole sign-off run of the ECO's top
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - none
   * - whole sign-off on virus_swing, configuration of 468a937 on the layouts of the 380e0ae build (byte-identical to those that 468a937 rebuilds)
     - 468a937
     - rxbf_top with ECO 1
     - SIGNOFF PASS, 31 checks passed (record 18 of 18); 1.461% (VDD), 1.414% (VSS); 233.85 mW
     - +19.6
     - 0
     - +10.3
     - 0
     - 0
     - 3981.9
     - ``rxbf_top_eco1_swing_signoff.txt``
   * - clean-checkout make signoff (THREADS=12) of all five configurations, with an empty HOME
     - 9c251ff
     - releases 1.0, 1.1 and 2.0
     - every step passed; whole runs with record of rxbf_group (28 checks), rxbf_top (29), rxbf_top with ECO 1 (30), rxbf_group_compact (28) and rxbf_top_compact (29), rxbf_top on virus_swing (30); final DEF and GDS equal to the earlier builds, recorded figures equal to runs/signoff.csv
     - as at 380e0ae and d258916
     - 0
     - as at 380e0ae and d258916
     - 0
     - 0
     - as at 380e0ae and d258916
     - ``records/compact_signoff.rst`` (section 5)
   * - release run (signoff --release)
     - 9c251ff
     - rxbf_group_compact
     - SIGNOFF PASS, 29 checks passed (record 17 of 17)
     - +1.2
     - 0
     - +7.5
     - 0
     - 0
     - 3573.3
     - ``release_signoff.txt``
   * - release run (signoff --release)
     - 9c251ff
     - rxbf_top_compact
     - SIGNOFF PASS, 30 checks passed (record 18 of 18)
     - +20.8
     - 0
     - +10.9
     - 0
     - 0
     - 4000.7
     - ``release_signoff.txt``
   * - CI on a clean clone with an empty HOME (.ci/run)
     - 1e5a4d9
     - all three releases
     - 15 of 15 steps passed in 516 s, alone on the machine
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - none
   * - first layout at 0.869 ns, flow to the ECO stage
     - 82195e6
     - rxbf_group_1150
     - routed, extracted wires (SS setup, FF hold)
     - +24.3
     - 0
     - +5.4
     - 0
     - 0
     - 3599.3
     - ``records/grade_closure.rst`` (section 1)

   * - first whole sign-off, bench cases made at 0.941 ns
     - 82195e6
     - rxbf_group_1150
     - SIGNOFF FAIL: bench 5 of 14 (expected samples of the wrong period), coverage and mutants not run
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - 3538.4
     - ``records/grade_closure.rst`` (section 3)

   * - whole sign-off with the grade's cases
     - 82195e6
     - rxbf_group_1150
     - SIGNOFF FAIL on record only (no recorded run yet); 28 other checks passed
     - +25.9
     - 0
     - +4.7
     - 0
     - 0
     - 3538.4
     - ``records/grade_closure.rst`` (section 1)

   * - first top at 0.869 ns, flow to the ECO stage (trial A)
     - 82195e6
     - rxbf_top_1150
     - routed, extracted wires; flat timing -0.1 ps on beam_ready
     - +5.4
     - 0
     - +3.5
     - 0
     - 0
     - not recorded
     - ``records/grade_closure.rst`` (section 4)

   * - output register trials B to E, 7_cts to 9_eco
     - e834cdf
     - rxbf_top_1150
     - routed; trial E kept (22 output flops SLVT)
     - +13.0
     - 0
     - +6.8
     - 0
     - 0
     - not recorded
     - ``records/grade_closure.rst`` (section 4)

   * - whole sign-off of trial E (partition GDS streamed again after its run)
     - e834cdf
     - rxbf_top_1150
     - SIGNOFF FAIL on levels and record only; 28 checks passed, drc clean
     - +17.3
     - 0
     - +7.5
     - 0
     - 0
     - 3835.3
     - ``records/grade_closure.rst`` (section 5)

   * - CI on a clean clone with an empty HOME (.ci/run)
     - 79718b0
     - all four releases
     - 16 of 16 steps passed in 894 s, beside make signoff
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - none
   * - whole sign-off with record, in the clean-checkout make signoff
     - 79718b0
     - rxbf_group_1150
     - SIGNOFF PASS, 28 checks passed; 0.232% (VDD), 0.229% (VSS); 52.66 mW
     - +25.9
     - 0
     - +4.7
     - 0
     - 0
     - 3538.4
     - ``rxbf_group_1150_signoff.txt``, ``records/grade_signoff.rst``

   * - whole sign-off with record, in the clean-checkout make signoff
     - 79718b0
     - rxbf_top_1150
     - SIGNOFF PASS, 29 checks passed; 1.542% (VDD), 1.485% (VSS); 249.70 mW
     - +17.3
     - 0
     - +7.5
     - 0
     - 0
     - 3835.3
     - ``rxbf_top_1150_signoff.txt``, ``records/grade_signoff.rst``

   * - power and ir on virus_swing, in the same make signoff
     - 79718b0
     - rxbf_group_1150 and rxbf_top_1150
     - PASS; partition 0.230%, 0.233% (50.30 mW); top 1.581%, 1.530% (252.09 mW)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``ir/rxbf_*_1150_virus_swing_*.txt``

   * - flat timing, skew, scan flush, four-state reset and cell count of release 3.0
     - 79718b0
     - whole design, grade
     - flat +7.3 ps setup (SS), +6.6 ps hold (FF); skew 45.6 ps (SS), 30.6 ps (FF); 48 chains flushed; 113,589 cells
     - +7.3
     - 0
     - +6.6
     - not run
     - not run
     - not run
     - ``flat/grade_flat_timing_slow_summary.txt``, ``flat/grade_skew_slow.txt``

   * - release run (signoff --release)
     - 79718b0
     - rxbf_group_1150
     - SIGNOFF PASS, 29 checks passed (record 17 of 17)
     - +25.9
     - 0
     - +4.7
     - 0
     - 0
     - 3538.4
     - ``release_signoff.txt``

   * - release run (signoff --release)
     - 79718b0
     - rxbf_top_1150
     - SIGNOFF PASS, 30 checks passed (record 18 of 18)
     - +17.3
     - 0
     - +7.5
     - 0
     - 0
     - 3835.3
     - ``release_signoff.txt``

   * - clean-checkout make signoff (THREADS=12) of all seven configurations, with an empty HOME
     - 79718b0
     - releases 1.0, 1.1, 2.0 and 3.0
     - every step passed in 3 h 26 min; whole runs with record of all seven configurations SIGNOFF PASS, rxbf_top on virus_swing PASS; final DEF, GDS and SDC views of releases 1.0 to 2.0 equal to the 9c251ff build; hand-off 207 files
     - as at 380e0ae, d258916 and above
     - 0
     - as at 380e0ae, d258916 and above
     - 0
     - 0
     - as at 380e0ae, d258916 and above
     - ``records/grade_signoff.rst``
   * - CI on a clean clone with an empty HOME (.ci/run)
     - e502c47
     - all four releases
     - 16 of 16 steps passed in 544 s, alone on the machine
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - none
   * - spare partition, first insertion, flow to final layout (release 3.0's floorplan)
     - before d3c864f
     - rxbf_group_spare
     - stage 11_eco; 12 islands, 43 control registers in the north band beyond every island place
     - +18.6
     - 0
     - +6.5
     - 0
     - 0
     - not recorded
     - ``records/spare_closure.rst``
   * - spare partition with the focus tables 8.64 um apart, whole run with record
     - d3c864f
     - rxbf_group_spare
     - SIGNOFF PASS, 28 checks; reach of every control register within 26.6 um
     - +22.5
     - 0
     - +5.6
     - 0
     - 0
     - 3586.6
     - ``records/spare_closure.rst``
   * - spare top, first whole run
     - 78f6583
     - rxbf_top_spare
     - stopped after FAIL electrical (``beam_ready`` meets logic without its port buffer)
     - +7.4 (flow)
     - 0
     - not recorded
     - 0
     - 0
     - not recorded
     - ``records/spare_closure.rst``
   * - spare top with its port nets kept, electrical, slack and clocks, then a whole run without record
     - e746785
     - rxbf_top_spare
     - electrical, slack, clocks PASS; the whole run 29 checks passed, record not asked for
     - +11.8
     - 0
     - +8.5
     - 0
     - 0
     - 3908.4
     - ``records/spare_closure.rst``
   * - CI on a clean clone with an empty HOME (.ci/run)
     - e746785
     - all five releases
     - 17 of 17 steps passed in 784 s, beside make signoff
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - none
   * - clean-checkout make signoff (THREADS=12) of all nine configurations, with an empty HOME
     - e746785
     - releases 1.0, 1.1, 2.0, 3.0 and 3.1
     - every step passed in 2 h 47 min; whole runs with record of all nine configurations SIGNOFF PASS, rxbf_top on virus_swing PASS, release runs of both 3.1 levels PASS; final DEF, GDS and SDC views of releases 1.0 to 3.0 equal to the 79718b0 build; hand-off 269 files
     - partition +22.5, top +11.8 (3.1); the others as at 79718b0
     - 0
     - partition +5.6, top +8.5 (3.1); the others as at 79718b0
     - 0
     - 0
     - 3586.6 and 3908.4 (3.1)
     - ``records/spare_signoff.rst``
   * - CI on a clean clone with an empty HOME (.ci/run)
     - 6169de1
     - all five releases
     - 17 of 17 steps passed in 377 s, alone on the machine
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - none
   * - ECO 2 tests with and without the RTL patch (make eco2_unit eco2_unmended)
     - 3b8e207
     - command queue unit and bench run reset_seq_full
     - mended: unit test PASS in both simulators, every bench run PASS; unmended: unit test FAIL (15 entries changed, 15 pointer moves, 5 wrong words), reset_seq_full FAIL (662 errors)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``records/eco2.rst``
   * - ECO 2 on the routed top of release 3.1, whole sign-off with record (run at 9a3bcfd)
     - 3b8e207
     - rxbf_top_eco2
     - SIGNOFF PASS, 30 checks; 0 cells added, moved, removed or resized, 6 nets rerouted; power and ir on virus_swing passed
     - +11.8
     - 0
     - +8.5
     - 0
     - 0
     - 3908.4
     - ``records/eco2.rst``
   * - CI on a clean clone with an empty HOME (.ci/run)
     - 3b8e207
     - releases 1.0, 2.0, 3.0, 3.1 and 3.2
     - 17 of 17 steps passed in 797 s, beside make signoff; function_eco2 773 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - none
   * - clean-checkout make signoff (THREADS=12) with an empty HOME, release 2.0's top chain and make handoff again after 5dad126
     - faa9b4e
     - releases 1.0, 2.0, 3.0, 3.1 and 3.2
     - every step passed after the rerun (2 h 12 min, then 38 min); whole runs with record SIGNOFF PASS at all nine configurations, rxbf_top on virus_swing PASS; final DEF, GDS and SDC views of releases 1.0 to 3.0 equal to the 79718b0 build; hand-off 273 files
     - top +11.8 (3.2); the others as at e746785
     - 0
     - top +8.5 (3.2); the others as at e746785
     - 0
     - 0
     - 3908.4 (3.2)
     - ``records/eco2.rst``
