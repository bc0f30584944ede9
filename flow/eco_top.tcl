# ============================================================================
# eco_top.tcl: stage 9, top ECO in sign-off's modes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] skew_util.tcl]
source [file join [file dirname [info script]] post_cts_top.tcl]
set stage 9_eco
stage_begin $stage

# Sign-off modes on extracted wires
# The stages before work in the impl mode. The checks that only sign-off's
# modes make, such as reset removal in shift and the test bypasses in
# capture, are met here.
set modes {func shift capture}
stage_note $stage "flow session exceptions: [open_signoff_modes [file join $build_dir 8_route.odb] extraction $modes]"
stage_note $stage "routed, extracted, before the ECO: [scenes_note]"

# Session slew limit
# The limit is 200 ps on every pin, below the libraries' 320. On 633 pins
# above 150 ps sign-off's timer read 0.86 to 1.09 times this session's slew
# (median 0.97), but on a 250 um resistive net 1.29 times, so the margin
# stays.
set eco_max_slew 200
foreach mode $modes {
    set_mode $mode
    set_max_transition $eco_max_slew [current_design]
}
set_mode [lindex $modes 0]
stage_note $stage "slew limit of the session: $eco_max_slew ps; [limit_violations] slew, capacitance or fanout violations under it"

# Routed repair
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
# Setup is repaired with 10 ps of margin, the most by which this session's
# slack and sign-off's have differed on a routed top. test_mode is let free in
# func for the repair, because its nets are constant in every mode and the
# timer reports no slew on them, while sign-off checks their slew and load.
set_mode func
unset_case_analysis [get_ports test_mode]
stage_note $stage "test_mode free in func: [limit_violations] slew, capacitance or fanout violations"
pnr_repair_routed -rounds 4 -setup_margin 10 -hold_margin $hold_margin \
    -route_args $route_args -skip_antennas
update_parasitics extraction
stage_note $stage "test_mode free in func, after the ECO: [limit_violations] slew, capacitance or fanout violations"
set_case_analysis 0 [get_ports test_mode]
stage_note $stage "after the ECO: [scenes_note]"
stage_note $stage "after the ECO: [cell_note [cell_counts]]"

# Routing check and reports
set drc_report [file join $report_dir 9_eco_drc.rpt]
detailed_route -check_only -output_drc $drc_report
set violations [drc_count $drc_report]
set faults [pnr_wiring_faults]
stage_note $stage "router's violations after the ECO: $violations; wiring check: $faults faults"
write_mode_reports $stage $modes
write_arrivals [file join $report_dir 9_eco_arrivals.txt]
note_file $stage [file join $report_dir 9_eco_arrivals.txt]
if {$violations > 0 || $faults > 0} {
    write_db [file join $build_dir 9_eco_failed.odb]
    error "$stage: $violations routing violations and $faults wiring faults left; the database is in 9_eco_failed.odb"
}
stage_end $stage
write_db [file join $build_dir 9_eco.odb]
