# ============================================================================
# route_top.tcl: stage 8, top global and detailed route
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] skew_util.tcl]
source [file join [file dirname [info script]] post_cts_top.tcl]
set stage 8_route
stage_begin $stage
open_clocked_stage [file join $build_dir 7_cts.odb] placement
stage_note $stage "flow session exceptions: [flow_session_exceptions]"

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# A quarter of each layer is held back, as in the kit's own settings. The
# router stops on overflow, and what it reports of the held-back quarter is
# noted.
set_global_routing_layer_adjustment M2-M7 0.25
with_output_to_variable grt_log {global_route -congestion_report_file [file join $report_dir 8_route_congestion.rpt] -verbose}
puts $grt_log
# Note on the held-back quarter
proc reserve_note {grt_log} {
    set note "no gcell edge over the adjusted capacity"
    if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; ([^\n]*)} $grt_log -> edges tracks rest]} {
        set note "$edges gcell edges use $tracks tracks of the held-back quarter ($rest)"
    }
    if {[regexp {GRT-9011\] ([^\n]*)} $grt_log -> tightest]} {
        append note "; $tightest"
    }
    return $note
}
stage_note $stage "global route without overflow; [reserve_note $grt_log]"

# ---------------------------------------------------------------------------
# Repair on the global routes
# ---------------------------------------------------------------------------
update_parasitics global_routing
stage_note $stage "on the global routes, before repair: [timing_note]"
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
with_output_to_variable grt_log {global_route -end_incremental -congestion_report_file [file join $report_dir 8_route_congestion.rpt]}
puts $grt_log
stage_note $stage "incremental global route without overflow; [reserve_note $grt_log]"
update_parasitics global_routing
stage_note $stage "on the global routes, after repair: [timing_note]"
stage_note $stage "after repair on the global routes: [cell_note [cell_counts]]"
write_timing_reports $stage
write_db [file join $build_dir 8_grt.odb]

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# Signals stop at M7 because M8 and M9 carry only the power grid.
set drc_report [file join $report_dir 8_route_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
detailed_route -check_only -output_drc $drc_report
set violations [drc_count $drc_report]
set faults [pnr_wiring_faults]
stage_note $stage "detailed route: $violations violations (reports/8_route_drc.rpt); wiring check: $faults opens, dead ends, rings or joints"
if {$violations > 0 || $faults > 0} {
    write_db [file join $build_dir 8_route_failed.odb]
    error "$stage: $violations routing violations and $faults wiring faults left; the database is in 8_route_failed.odb"
}

stage_end $stage
write_db [file join $build_dir 8_route.odb]
