# ============================================================================
# post_cts_group.tcl: partition helpers from the clock tree on
# ============================================================================

if {$level ne "rxbf_group"} {
    error "the partition's stages from the clock tree on run for rxbf_group; RXBF_LEVEL is $level"
}

# HB hold cells
# The don't-use list bars them with the other sub-unit cells, but hold repair
# may use them, because SRAM inputs need about 50 ps of hold at every corner.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
proc free_hold_cells {} {
    global hold_cells
    unset_dont_use [get_lib_cells [lmap c $hold_cells { string cat */ $c }]]
}

# Repair margins (ps)
# The hold margin covers flat timing, which reads hold inside a partition a
# few ps worse than the partition alone.
set hold_margin 5.0
set setup_margin 10.0

# Parasitics by stage
proc update_parasitics {kind} {
    switch -- $kind {
        placement { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        extraction { extract_parasitics -for_timing }
        default { error "update_parasitics: placement, global_routing or extraction, not $kind" }
    }
}

# Open a clocked stage
# Parasitics come before the constraints, so that at_mean_arrival counts from
# the registers' mean arrival on those wires, and again after them, because
# loads that the SDC sets are not timed until then.
proc open_clocked_stage {odb parasitics {corners {slow fast}} {mode impl}} {
    global kit_dont_use
    read_views $corners
    read_db $odb
    set_wire_values
    set_dont_use $kit_dont_use
    free_hold_cells
    set_level_routing_layers
    update_parasitics $parasitics
    set ::clock_tree_built 1
    read_constraints $mode
    update_parasitics $parasitics
}

# Cell counts by kind
proc cell_counts {} {
    set counts [dict create logic 0 taps 0 fillers 0 hold 0 clock 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
        } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
            dict incr counts fillers
        } else {
            dict incr counts logic
            if {[string match HB* $name]} {
                dict incr counts hold
            }
            if {[string match clkbuf_* [$inst getName]]} {
                dict incr counts clock
            }
        }
    }
    return $counts
}

proc cell_note {counts} {
    return [format "standard cells %d (taps %d and fillers %d apart), of which clock-tree buffers %d and HB delay cells %d" \
                [dict get $counts logic] [dict get $counts taps] [dict get $counts fillers] \
                [dict get $counts clock] [dict get $counts hold]]
}

# Timing summary line
proc timing_note {} {
    set setup [worst_slack -max -corner slow]
    set setup_tns [total_negative_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    set hold_tns [total_negative_slack -min -corner fast]
    set hold_ss [worst_slack -min -corner slow]
    return [format "setup WNS %.1f ps (TNS %.1f) at SS; hold WNS %.1f ps (TNS %.1f) at FF, %.1f ps at SS; %s" \
                $setup $setup_tns $hold $hold_tns $hold_ss [limit_note]]
}

proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                  + [sta::max_fanout_violation_count]}]
}

proc limit_note {} {
    return "[limit_violations] slew, capacitance or fanout violations"
}

# Stage reports
proc write_timing_reports {stage} {
    global report_dir
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 \
        -fields {fanout capacitance slew} > [file join $report_dir ${stage}_setup_paths.txt]
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 \
        > [file join $report_dir ${stage}_hold_paths.txt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $report_dir ${stage}_limits.txt]
}

# DRC markers in a report
# A missing report is an error, not a count of zero.
proc count_drc_markers {file_name} {
    if {![file exists $file_name]} {
        error "count_drc_markers: no report $file_name"
    }
    set f [open $file_name r]
    set count 0
    while {[gets $f line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $f
    return $count
}

# Filler masters
proc row_fillers {} {
    global flow_vts
    set masters {}
    foreach vt $flow_vts {
        lappend masters FILLER_ASAP7_75t_[kit_vt_tag $vt] FILLERxp5_ASAP7_75t_[kit_vt_tag $vt]
    }
    return $masters
}

# Fill every row gap
proc place_row_fillers {masters} {
    filler_placement $masters
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# Empty row sites
proc row_gaps {} {
    set block [ord::get_db_block]
    # Cell spans by row
    set by_y [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        dict lappend by_y [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set empty 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set site_width [[$row getSite] getWidth]
        set covered 0
        set reach $x0
        set intervals {}
        if {[dict exists $by_y [$box yMin]]} {
            set intervals [lsort -integer -index 0 [dict get $by_y [$box yMin]]]
        }
        foreach interval $intervals {
            lassign $interval a b
            set a [expr {max($a, $reach)}]
            set b [expr {min($b, $x1)}]
            if {$b > $a} {
                incr covered [expr {$b - $a}]
                set reach $b
            }
        }
        incr empty [expr {(($x1 - $x0) - $covered) / $site_width}]
    }
    return $empty
}

# Data inputs
proc data_inputs {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {scan_en test_mode}} {
            lappend inputs $port
        }
    }
    return $inputs
}

# Narrow input windows
proc narrow_input_windows {margin} {
    set count 0
    foreach endpoint [get_fanout -from [data_inputs] -endpoints_only] {
        if {[get_property $endpoint slack_min] < $margin
            && [string match SDFH* [get_property [get_cells -of_objects $endpoint] ref_name]]} {
            incr count
        }
    }
    return $count
}

# Input hold windows
# An input with a minimum delay of 0 needs its hold delay at FF, while its
# maximum budget (afe_* 760 ps of 941) leaves little room at SS, and hold
# repair's delay cells can use up that window. In sign-off's timing of the
# first routed layout, 33 afe_* registers missed hold by up to 6 ps. For each
# register under the margin, the buffer chain before D and the flop are
# resized in turn (HB cells, BUFx2 to x4, SDFHx1 to x4, RVT and LVT) to the
# largest smaller slack, then kept from later resizing. The caller legalizes.
proc widen_input_hold_windows {stage margin} {
    set chain_cells {}
    set flops {}
    foreach vt {R L} {
        foreach size {1 2 3 4} {
            lappend chain_cells [lindex [get_lib_cells */HB${size}xp67_ASAP7_75t_$vt] 0]
            lappend flops [lindex [get_lib_cells */SDFHx${size}_ASAP7_75t_$vt] 0]
        }
        foreach size {2 3 4} {
            lappend chain_cells [lindex [get_lib_cells */BUFx${size}_ASAP7_75t_$vt] 0]
        }
    }
    set changed 0
    foreach endpoint [get_fanout -from [data_inputs] -endpoints_only] {
        set hold [get_property $endpoint slack_min]
        if {$hold >= $margin} continue
        set flop [get_cells -of_objects $endpoint]
        if {![string match SDFH* [get_property $flop ref_name]]} continue
        set setup [get_property $endpoint slack_max]
        # Buffer chain back from D
        set choices [list [list $flop $flops]]
        set pin $endpoint
        while {1} {
            set net [get_nets -of_objects $pin]
            set driver_pin [get_pins -of_objects $net -filter "direction == output"]
            if {[llength $driver_pin] != 1} break
            if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
            set cell [get_cells -of_objects $driver_pin]
            if {![regexp {^(HB[1-4]xp67|BUFx[234])_ASAP7} [get_property $cell ref_name]]} break
            lappend choices [list $cell $chain_cells]
            set pin [get_pins -of_objects $cell -filter "direction == input"]
        }
        foreach pair $choices {
            unset_dont_touch [lindex $pair 0]
        }

        # Resize until nothing gains
        set best_score [expr {min($setup, $hold)}]
        set gained 1
        while {$gained} {
            set gained 0
            foreach pair $choices {
                lassign $pair inst candidates
                set kept [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
                foreach candidate $candidates {
                    replace_cell $inst $candidate
                    set score [expr {min([get_property $endpoint slack_max], [get_property $endpoint slack_min])}]
                    if {$score > $best_score + 0.05} {
                        set best_score $score
                        set kept $candidate
                        set gained 1
                    }
                }
                replace_cell $inst $kept
            }
        }
        set names {}
        foreach pair $choices {
            set inst [lindex $pair 0]
            set_dont_touch $inst
            lappend names [get_property $inst ref_name]
        }
        incr changed
        stage_note $stage [format "input hold window: %s: %s; setup %.1f ps, hold %.1f ps (were %.1f and %.1f ps)" \
                               [get_full_name $endpoint] [join $names " behind "] \
                               [get_property $endpoint slack_max] [get_property $endpoint slack_min] $setup $hold]
    }
    return $changed
}

# Utilization without fillers
proc utilization_note {} {
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match FILLER* $name]} continue
        set area [expr {[dbu2um [$master getWidth]] * [dbu2um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[dbu2um [$core dx]] * [dbu2um [$core dy]]}]
    return [format "standard cells %.1f um2 (fillers left out), macros %.1f um2, core %.1f um2: utilization %.1f%%, cells over the room macros leave %.1f%%" \
                $cells $macros $core_area [expr {100.0 * ($cells + $macros) / $core_area}] \
                [expr {100.0 * $cells / ($core_area - $macros)}]]
}
