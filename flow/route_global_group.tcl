# Harmotome-RXBF stage 8 of the partition (rxbf_group): global route, and
# repair on the global routes' wires.
#
# Reads RXBF_BUILD/7_cts.odb. Signals route on M2 to M6 (M1 holds the
# cells' pins and rails; the partition ends at M6, and M7 up belongs to the
# top), clock trunks on M4 to M6 (flow/common.tcl).
#
# Layer adjustments. The global routes use little of any layer (without
# adjustment 9% of M2, 18% of M3, 19% of M4, 10% of M5, 16% of M6; with the
# adjustments below 19%, 27%, 26%, 10% and 16% of what is left) and leave
# no overflow. The router's look at the detailed routes to come
# (the routability check) finds the tightest places at the pin edges of the two
# focus tables, whose 520 signal pins each lie on M4 along one edge, where
# their fan-out meets the cells' own pin access on M2 and M3. Its figure for
# them moves by tens of per cent with small changes of the adjustments
# (on the clock-tree database: none 117%, 0.25 on M2 to M6 100%, 0.15 or
# 0.35 on M2 to M6 136 to 137%, M2 0.5 M3 0.3 M4 0.2 118%), so each
# candidate was also routed in detail, on the same database:
#                          first pass   wire length   vias      setup / hold
#     no adjustment        3198 markers 157,914 um    237,108   6.3 / -2.6 ps
#     0.25 on M2 to M6     2888         158,257       238,520   6.3 / -2.8
#     M2 0.5, M3 0.3, M4 0.2  3121      157,717       237,011   6.3 / -2.5
# All three close to no marker in the same 7 s. The third, with the least
# wire and vias, is used: less room on M2 to M4 lifts the long wires off
# the layers that the cells' and the tables' pins need. Less room on M5 and
# M6 as well (0.1) pushed wires back down at the tables, whose own
# obstructions end at M4 (119%, 75 tracks over 115%).
#
# Then the repair on the global routes' wires: slew, capacitance and fanout
# (repair_design), setup with a margin, hold with a margin, legalization,
# and the routes of the nets that changed, in one incremental session.
# The stage stops if the routes end with overflow.
#
# Writes RXBF_BUILD/8_grt.odb (with the routes), the guides
# RXBF_BUILD/8_grt.guide and reports:
#   reports/8_grt.txt              summary
#   reports/8_grt_congestion.rpt   crowded places as the routability check sees them
#   reports/8_grt_setup_paths.txt, 8_grt_hold_paths.txt, 8_grt_limits.txt

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts_group.tcl]
set stage 8_grt
stage_begin $stage
open_clocked_stage [file join $build_dir 7_cts.odb] placement

set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.2

if {![pnr_routable [file join $report_dir ${stage}_congestion.rpt]]} {
    error "$stage: the routability check finds that the placement will not route (reports/${stage}_congestion.rpt)"
}

global_route -verbose
update_parasitics global_routing
stage_note $stage "on the global routes, before repair: [timing_note]"

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
update_parasitics global_routing

stage_note $stage "on the global routes, after repair: [timing_note]"
stage_note $stage [cell_note [cell_counts]]
stage_note $stage [utilization_note]
write_timing_reports $stage

stage_end $stage
write_guides [file join $build_dir ${stage}.guide]
write_db [file join $build_dir 8_grt.odb]
