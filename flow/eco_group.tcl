# ============================================================================
# eco_group.tcl: stage 11, last repairs and final layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts_group.tcl]
set stage 11_eco
stage_begin $stage
open_clocked_stage [file join $build_dir 10_final.odb] extraction

# Route settings
set drc_file [file join $report_dir ${stage}_drc.rpt]
set route_args [list -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1]

# Violation classes
proc violation_classes {} {
    global drc_file
    file delete -force $drc_file
    drt::check_drc -output_file $drc_file
    return [dict create \
                setup_endpoints [failing_endpoints max slow] \
                hold_endpoints [expr {[failing_endpoints min fast] + [failing_endpoints min slow]}] \
                limits [limit_violations] \
                routing [count_drc_markers $drc_file] \
                wiring [pnr_wiring_faults]]
}

proc failing_endpoints {side corner} {
    with_output_to_variable text [list report_check_types -[expr {$side eq "max" ? "max_delay" : "min_delay"}] \
                                      -corner $corner -violators -format end]
    set count 0
    foreach line [split $text "\n"] {
        if {[string match "*(VIOLATED)*" $line]} {
            incr count
        }
    }
    return $count
}

proc classes_note {classes} {
    return [format "setup: %d failing endpoints at SS; hold: %d failing endpoints at FF and SS; limits: %d; router rule markers: %d; wiring faults: %d" \
                [dict get $classes setup_endpoints] [dict get $classes hold_endpoints] \
                [dict get $classes limits] [dict get $classes routing] [dict get $classes wiring]]
}

# Classes before
set before [violation_classes]
stage_note $stage "before: [timing_note]"
stage_note $stage "before: [classes_note $before]"
set cells_before [cell_counts]

# Repair where a class fails
# The fillers come out for the repair and go back in after it.
set timing_classes [expr {[dict get $before setup_endpoints] + [dict get $before hold_endpoints] \
                              + [dict get $before limits]}]
set narrow [narrow_input_windows $hold_margin]
stage_note $stage "before: registers behind input ports with hold slack under the $hold_margin ps margin: $narrow"
set changed [expr {$timing_classes > 0 || $narrow > 0}]
if {$changed} {
    remove_fillers
    if {$timing_classes > 0} {
        stage_note $stage "repair on extracted wires"
        pnr_repair_routed -setup_margin 0 -hold_margin $hold_margin -route_args $route_args
        update_parasitics extraction
    }
    # Input hold windows
    global_route -start_incremental
    set widened [widen_input_hold_windows $stage $hold_margin]
    if {$widened > 0} {
        detailed_placement
    }
    global_route -end_incremental
    if {$widened > 0} {
        detailed_route {*}$route_args
        update_parasitics extraction
    }
    stage_note $stage "repair: registers behind input ports given a wider hold window: $widened"
    place_row_fillers [row_fillers]
    check_placement
    update_parasitics extraction
} else {
    stage_note $stage "repair: no class fails and no input window is narrow; the layout is kept as it is"
}

# Router on the last markers
if {[dict get $before routing] > 0 || $changed} {
    drt::check_drc -output_file $drc_file
    if {[count_drc_markers $drc_file] > 0} {
        stage_note $stage "repair: the router takes on [count_drc_markers $drc_file] rule markers"
        detailed_route {*}$route_args
        update_parasitics extraction
    }
}

# Classes after
# Violations that remain do not stop the stage, because sign-off judges them
# and the report lists them.
set after [violation_classes]
set cells_after [cell_counts]
stage_note $stage "after: [timing_note]"
stage_note $stage "after: [classes_note $after]"
stage_note $stage [format "cells changed by the repair: %+d standard cells, %+d HB delay cells" \
                       [expr {[dict get $cells_after logic] - [dict get $cells_before logic]}] \
                       [expr {[dict get $cells_after hold] - [dict get $cells_before hold]}]]
set gaps [row_gaps]
if {$gaps > 0} {
    error "$stage: $gaps sites stay empty in the rows"
}
stage_note $stage [cell_note $cells_after]
stage_note $stage [utilization_note]
write_timing_reports $stage

stage_end $stage
write_db [file join $build_dir 11_eco.odb]
write_def [file join $build_dir final.def]
