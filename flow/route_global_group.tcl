# ============================================================================
# route_global_group.tcl: stage 8, global route and repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts_group.tcl]
set stage 8_grt
stage_begin $stage
open_clocked_stage [file join $build_dir 7_cts.odb] placement

# Layer adjustments
# The routability check's figure at the focus tables' pin edges moves by tens
# of per cent with small changes here, so each candidate was also routed in
# detail on the clock-tree database. All three closed to no marker in 7 s.
#                           first pass   wire (um)   vias      setup / hold (ps)
#   no adjustment           3198         157,914     237,108   6.3 / -2.6
#   0.25 on M2 to M6        2888         158,257     238,520   6.3 / -2.8
#   M2 0.5, M3 0.3, M4 0.2  3121         157,717     237,011   6.3 / -2.5
# The last, with the least wire and vias, lifts long wires off the layers that
# the cells' and the tables' pins need.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.2

# Routability check
if {![pnr_routable [file join $report_dir ${stage}_congestion.rpt]]} {
    error "$stage: the routability check finds that the placement will not route (reports/${stage}_congestion.rpt)"
}

# Global route
global_route -verbose
update_parasitics global_routing
stage_note $stage "on the global routes, before repair: [timing_note]"

# Repair on the global routes
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
update_parasitics global_routing

# Summary and reports
stage_note $stage "on the global routes, after repair: [timing_note]"
stage_note $stage [cell_note [cell_counts]]
stage_note $stage [utilization_note]
write_timing_reports $stage

stage_end $stage
write_guides [file join $build_dir ${stage}.guide]
write_db [file join $build_dir 8_grt.odb]
