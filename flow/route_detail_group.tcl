# ============================================================================
# route_detail_group.tcl: stage 9, detailed route and repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts_group.tcl]
set stage 9_route
stage_begin $stage
open_clocked_stage [file join $build_dir 8_grt.odb] global_routing

# Timing gate
# Detailed routing starts only with setup at SS within 2% of the period and
# hold at FF within 10 ps on the global routes, what repair on extracted wires
# can still win.
set period [get_property [get_clocks clk_core] period]
set setup_gr [worst_slack -max -corner slow]
set hold_gr [worst_slack -min -corner fast]
stage_note $stage [format "on the global routes: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $setup_gr $hold_gr]
if {$setup_gr < -0.02 * $period || $hold_gr < -10.0} {
    error [format "%s: timing is not nearly met on the global routes (setup %.1f ps, hold %.1f ps): repair at 8_grt first" \
               $stage $setup_gr $hold_gr]
}

# Detailed route, M2 to M6
# The kit has no antenna rules, so the router cures no antenna violation.
set drc_file [file join $report_dir ${stage}_drc.rpt]
set route_args [list -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $drc_file -verbose 1]
detailed_route {*}$route_args

# Constraints on extracted wires
update_parasitics extraction
set ::clock_tree_built 1
read_constraints impl
update_parasitics extraction
stage_note $stage "on extracted wires, after detailed routing: [timing_note]"

# Repair on extracted wires
pnr_repair_routed -setup_margin 0 -hold_margin $hold_margin -route_args $route_args
update_parasitics extraction
stage_note $stage "on extracted wires, after repair: [timing_note]"

# Clean before fill
# The rule check runs afresh over the whole design, fixed shapes included.
set check_file [file join $report_dir ${stage}_drc_check.rpt]
file delete -force $check_file
drt::check_drc -output_file $check_file
set markers [count_drc_markers $check_file]
set faults [pnr_wiring_faults]
stage_note $stage "router rule violations: $markers; wiring faults (opens, dead ends, rings): $faults"
if {$markers > 0 || $faults > 0} {
    error "$stage: $markers rule violations and $faults wiring faults remain (reports/${stage}_drc.rpt)"
}

# Summary and reports
stage_note $stage [cell_note [cell_counts]]
stage_note $stage [utilization_note]
write_timing_reports $stage

stage_end $stage
write_db [file join $build_dir 9_route.odb]
