# Harmotome-RXBF stage 8 of the top (rxbf_top): global route, repair on the
# global routes, detailed route.
#
# Reads RXBF_BUILD/7_cts.odb (clock trees built, setup and hold repaired on
# estimated wires). Signals route on M2 to M7 and reach the cells' pins on
# M1; clock nets route on M4 to M7 (common.tcl, set_level_routing_layers);
# M8 and M9 carry only the power grid (doc/specification.rst section 14).
#
#  1. Global route with the kit's capacity adjustment (a quarter of each
#     layer's tracks held back, as the kit's own global-route settings do).
#     The stage stops if any overflow is left: detailed routing starts only
#     from a global route without overflow.
#  2. Timing on the global routes (both corners: setup at SS, hold at FF),
#     repair of the limits, setup and hold, legalization of what moved, and
#     the global routes of the changed nets again (incremental).
#  3. Detailed route on the same layers; its violations are written to
#     reports/8_route_drc.rpt, counted after a fresh check, and the stage
#     stops if any is left or the wiring check finds an open.
#
# Writes RXBF_BUILD/8_grt.odb (after step 2, for the record) and
# RXBF_BUILD/8_route.odb, and reports:
#   reports/8_route.txt              summary
#   reports/8_route_congestion.rpt   places of overflow, if any
#   reports/8_route_drc.rpt          detailed-route violations
#   reports/8_route_setup_paths.txt, 8_route_hold_paths.txt, 8_route_limits.txt
#                                    on the global routes, after repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] skew_util.tcl]
source [file join [file dirname [info script]] post_cts_top.tcl]
set stage 8_route
stage_begin $stage
open_clocked_stage [file join $build_dir 7_cts.odb] placement
stage_note $stage "flow session exceptions: [flow_session_exceptions]"

# --- 1. Global route -----------------------------------------------------------
# global_route stops with an error on overflow (no -allow_congestion). What
# it reports of the held-back quarter is noted: gcell edges whose routes use
# part of it, and the tightest place.
set_global_routing_layer_adjustment M2-M7 0.25
with_output_to_variable grt_log {global_route -congestion_report_file [file join $report_dir 8_route_congestion.rpt] -verbose}
puts $grt_log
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

# --- 2. Repair on the global routes --------------------------------------------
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

# --- 3. Detailed route -------------------------------------------------------------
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
