# Harmotome-RXBF stage 11 of the partition (rxbf_group): the engineering
# change that repairs the last violations on the filled, routed layout, and
# the final layout for sign-off and hand-off.
#
# Reads RXBF_BUILD/10_final.odb, extracts its wires with the kit's rules,
# reads the constraints on them (SS and FF loaded) and looks for these
# classes of violation:
#   setup      worst slack at SS under 0
#   hold       worst slack at FF or SS under 0
#   limits     slew, capacitance and fanout (Liberty's and the SDC's)
#   routing    markers of the router's rule check, and opens in the wiring
# If any timing or limit class fails, the fillers are taken out and
# the routed repair fixes setup (margin 0), hold (margin as in the
# other stages) and the limits on extracted wires, routes the changed nets
# again in each round and keeps only the rounds that gain. Registers behind
# input ports whose hold slack is under the margin (the afe_* inputs' window
# is a few ps wide on extracted wires) get the buffers in front of them and
# their own size chosen anew for the widest window
# (widen_input_hold_windows), and are legalized and routed again. Then the
# rows are filled again. Routing markers left by that are given to the router once
# more. The classes are counted again at the end and written to the report,
# with what was changed. Violations that remain do not stop the stage:
# they are the layout's, and sign-off judges them; the report lists them.
#
# Writes RXBF_BUILD/11_eco.odb, the final layout RXBF_BUILD/final.def (what
# sign-off reads, [files] def in signoff/rxbf_group.toml) and reports:
#   reports/11_eco.txt                        classes before and after
#   reports/11_eco_drc.rpt                    rule check of the final layout
#   reports/11_eco_setup_paths.txt, 11_eco_hold_paths.txt, 11_eco_limits.txt

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts_group.tcl]
set stage 11_eco
stage_begin $stage
open_clocked_stage [file join $build_dir 10_final.odb] extraction

set drc_file [file join $report_dir ${stage}_drc.rpt]
set route_args [list -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1]

# Counts of each class, as a dict.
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

set before [violation_classes]
stage_note $stage "before: [timing_note]"
stage_note $stage "before: [classes_note $before]"
set cells_before [cell_counts]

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
    # Registers behind input ports whose hold is under the margin: the chain
    # in front of each and its size chosen for the widest window, then
    # legalized and routed again.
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

if {[dict get $before routing] > 0 || $changed} {
    drt::check_drc -output_file $drc_file
    if {[count_drc_markers $drc_file] > 0} {
        stage_note $stage "repair: the router takes on [count_drc_markers $drc_file] rule markers"
        detailed_route {*}$route_args
        update_parasitics extraction
    }
}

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
