# ============================================================================
# repair.tcl: stage 6, placement repair and legalization
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
stage_begin 6_placed
open_stage [file join $build_dir 5_scan_stitch.odb]
set_level_routing_layers

# Slack before repair
estimate_parasitics -placement
stage_note 6_placed [format "worst setup slack before repair: %.1f ps" [worst_slack -max]]

# Repair and legalize
# The stitched chains load every flop output, so repair runs after stitching.
# Hold repair waits for the clock tree.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_last_gasp
detailed_placement
improve_placement
optimize_mirroring
detailed_placement
check_placement

# Summary on estimated wires
estimate_parasitics -placement
set setup [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
stage_note 6_placed [format "worst setup slack (SS, 5%% derates, estimated wires, ideal clocks): %.1f ps, total negative %.1f ps" $setup $tns]
stage_note 6_placed [format "worst hold slack (FF, ideal clocks, before hold repair): %.1f ps" $hold]
set area [design_area_summary]
stage_note 6_placed [area_note $area]

# Reports
report_checks -path_delay max -group_path_count 10 -format full -digits 1 -fields {fanout capacitance slew} > [file join $report_dir 6_setup_paths.txt]
report_checks -path_delay min -group_path_count 5 -format full -digits 1 > [file join $report_dir 6_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 6_electrical.txt]

stage_end 6_placed
write_db [file join $build_dir 6_placed.odb]
write_def [file join $build_dir 6_placed.def]
