# Harmotome-RXBF stage 9 of the partition (rxbf_group): detailed route, and
# repair on the extracted wires.
#
# Reads RXBF_BUILD/8_grt.odb with its global routes and stops unless timing
# is nearly met on them (setup at SS within 2% of the period, hold at FF
# within 10 ps). Then it routes the nets in detail on M2 to M6 (M1 stays the
# cells' own; no signal or clock wire goes above M6, sign-off's routing
# top_layer for the partition). The router checks its result against the
# technology LEF's rules and cures antenna violations (the kit has no
# antenna rules, so there are none to cure).
#
# Then the wires are extracted with the kit's rules, the constraints are read
# again on them (the port budgets count from the registers' mean arrival on
# the routed clock tree), and the routed repair fixes setup, hold,
# slew and capacitance on the extracted wires, routing the changed nets
# again after each round and keeping only the rounds that gain. The stage
# stops if violations of the router's rules or opens in the wiring remain.
#
# Writes RXBF_BUILD/9_route.odb and reports:
#   reports/9_route.txt              summary
#   reports/9_route_drc.rpt          the router's violations at the end
#   reports/9_route_drc_check.rpt    the rule check of the routed design
#   reports/9_route_setup_paths.txt, 9_route_hold_paths.txt, 9_route_limits.txt

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts_group.tcl]
set stage 9_route
stage_begin $stage
open_clocked_stage [file join $build_dir 8_grt.odb] global_routing

# Detailed routing starts only where global routing left timing nearly met:
# setup at SS within 2% of the period and hold at FF within 10 ps, on the
# global routes' wires (what the repairs on extracted wires can still win).
set period [get_property [get_clocks clk_core] period]
set setup_gr [worst_slack -max -corner slow]
set hold_gr [worst_slack -min -corner fast]
stage_note $stage [format "on the global routes: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $setup_gr $hold_gr]
if {$setup_gr < -0.02 * $period || $hold_gr < -10.0} {
    error [format "%s: timing is not nearly met on the global routes (setup %.1f ps, hold %.1f ps): repair at 8_grt first" \
               $stage $setup_gr $hold_gr]
}

set drc_file [file join $report_dir ${stage}_drc.rpt]
set route_args [list -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $drc_file -verbose 1]
detailed_route {*}$route_args

update_parasitics extraction
set ::clock_tree_built 1
read_constraints impl
update_parasitics extraction
stage_note $stage "on extracted wires, after detailed routing: [timing_note]"

pnr_repair_routed -setup_margin 0 -hold_margin $hold_margin -route_args $route_args
update_parasitics extraction
stage_note $stage "on extracted wires, after repair: [timing_note]"

# What must hold before fill: no marker of the router's rules (checked
# afresh over the whole design, fixed shapes included), no open.
set check_file [file join $report_dir ${stage}_drc_check.rpt]
file delete -force $check_file
drt::check_drc -output_file $check_file
set markers [count_drc_markers $check_file]
set faults [pnr_wiring_faults]
stage_note $stage "router rule violations: $markers; wiring faults (opens, dead ends, rings): $faults"
if {$markers > 0 || $faults > 0} {
    error "$stage: $markers rule violations and $faults wiring faults remain (reports/${stage}_drc.rpt)"
}

stage_note $stage [cell_note [cell_counts]]
stage_note $stage [utilization_note]
write_timing_reports $stage

stage_end $stage
write_db [file join $build_dir 9_route.odb]
