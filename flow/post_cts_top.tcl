# ============================================================================
# post_cts_top.tcl: top helpers from the clock tree on
# ============================================================================

if {$level ne "rxbf_top"} {
    error "the top's stages from the clock tree on run for rxbf_top; RXBF_LEVEL is $level"
}

# Partition master and HB hold cells
# The don't-use list bars the HB cells with the other sub-unit cells, but hold
# repair may use them, because SRAM inputs need about 50 ps of hold at every
# corner.
set part_master_name rxbf_group
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
proc free_hold_cells {} {
    global hold_cells
    unset_dont_use [get_lib_cells [lmap c $hold_cells { string cat */ $c }]]
}

# Repair margins (ps)
# The hold margin is the partition's, because flat timing reads hold a few ps
# worse than a level alone.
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

# Exceptions of the flow's sessions
# These are never written to the constraints.
proc flow_session_exceptions {{mode impl}} {
    global part_master_name
    set notes {}
    # Partition view without a tree
    if {![partition_view_has_tree [block_lib slow]]} {
        untime_partition_boundary $part_master_name
        lappend notes "paths to and from the partitions' pins untimed (their view has no clock tree)"
    }
    # The impl mode times scan_en on clk_core alone. On the built tree its input
    # delay counts from a clk_core register's arrival, which the crossing bound
    # toward clk_seq does not take off, so the path reads about 500 ps late.
    # Sign-off times scan_en in shift, on both clocks.
    if {$mode eq "impl"} {
        set_false_path -from [get_ports scan_en] -to [get_clocks clk_seq]
        lappend notes "scan_en into clk_seq registers untimed (impl mode: timed on clk_core only)"
    }
    if {![llength $notes]} {
        return "none"
    }
    return [join $notes "; "]
}

# Liberty files of a corner
proc corner_libs {corner} {
    global flow_vts macros
    return [concat [kit_cell_libs $corner $flow_vts] [kit_macro_libs $macros] [list [block_lib $corner]]]
}

# Sign-off modes on the built tree
# The first mode takes the session's scenes (slow, fast), and the others get
# MODE_slow and MODE_fast. Parasitics must be there before the constraints
# are read (at_mean_arrival) and be taken again after.
proc load_signoff_modes {modes} {
    global grade
    set ::clock_tree_built 1
    set first [lindex $modes 0]
    foreach mode $modes {
        read_sdc -mode $mode constraints/rxbf_top$grade(sdc_tag)_$mode.sdc
        if {$mode ne $first} {
            define_scene ${mode}_slow -mode $mode -liberty [corner_libs slow]
            define_scene ${mode}_fast -mode $mode -liberty [corner_libs fast]
        }
    }
    set notes {}
    foreach mode $modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
        lappend notes "$mode: [flow_session_exceptions $mode]"
    }
    set_mode $first
    return [join $notes "; "]
}

# Open with sign-off's modes
proc open_signoff_modes {odb parasitics modes} {
    global kit_dont_use
    read_views {slow fast}
    read_db $odb
    set_wire_values
    set_dont_use $kit_dont_use
    free_hold_cells
    set_level_routing_layers
    update_parasitics $parasitics
    set notes [load_signoff_modes $modes]
    update_parasitics $parasitics
    return $notes
}

# Reports by mode
proc write_mode_reports {stage modes} {
    foreach mode $modes {
        set_mode $mode
        if {$mode eq [lindex $modes 0]} {
            write_timing_reports ${stage}_$mode
        } else {
            write_timing_reports ${stage}_$mode ${mode}_slow ${mode}_fast
        }
    }
    set_mode [lindex $modes 0]
}

# Slack by scene
proc scenes_note {} {
    set parts {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        lappend parts [format "%s setup %.1f hold %.1f" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
    return "[join $parts {; }] ps; [limit_violations] slew, capacitance or fanout violations"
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
    set_propagated_clock [all_clocks]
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

proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                  + [sta::max_fanout_violation_count]}]
}

# Timing summary line
proc timing_note {} {
    set setup [worst_slack -max -corner slow]
    set setup_tns [total_negative_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    set hold_tns [total_negative_slack -min -corner fast]
    set hold_ss [worst_slack -min -corner slow]
    return [format "setup WNS %.1f ps (TNS %.1f) at SS; hold WNS %.1f ps (TNS %.1f) at FF, %.1f ps at SS; %d slew, capacitance or fanout violations" \
                $setup $setup_tns $hold $hold_tns $hold_ss [limit_violations]]
}

# Stage reports
proc write_timing_reports {stage {slow_scene slow} {fast_scene fast}} {
    global report_dir
    report_checks -path_delay max -corner $slow_scene -group_path_count 10 -format full_clock_expanded -digits 1 \
        -fields {fanout capacitance slew} > [file join $report_dir ${stage}_setup_paths.txt]
    report_checks -path_delay min -corner $fast_scene -group_path_count 10 -format full_clock_expanded -digits 1 \
        > [file join $report_dir ${stage}_hold_paths.txt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $report_dir ${stage}_limits.txt]
}

# Clock arrivals report
proc write_arrivals {file_name} {
    global part_master_name
    set partition_pins {}
    set sram_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] eq "POWER" || [$iterm getSigType] eq "GROUND"} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {![sta::is_clock $pin]} continue
            if {[$master getName] eq $part_master_name} {
                lappend partition_pins $pin
            } else {
                lappend sram_pins $pin
            }
        }
    }
    set f [open $file_name w]
    foreach scene {slow fast} {
        set regs [register_arrivals clk_core $scene]
        lassign [arrival_stats $regs] mean least most
        puts $f [format "%s clk_core registers: %d, mean %.1f ps, least %.1f, most %.1f, spread %.1f ps" \
                     $scene [llength $regs] $mean $least $most [expr {$most - $least}]]
        foreach pin $partition_pins {
            # The view's insertion is read at the pin's slew, the worst over the
            # session's corners, so the fast corner reads slightly long.
            lassign [liberty_clock_insertion [block_lib $scene] clk_core [get_property $pin slew_max_rise]] ins_min ins_max
            set inside [expr {($ins_min + $ins_max) / 2.0}]
            set at [clock_pin_arrival $pin clk_core $scene]
            puts $f [format "%s   %s: pin %.1f ps + insertion %.1f ps (Liberty view) = %.1f ps, %+.1f ps from the top's mean" \
                         $scene [get_full_name $pin] $at $inside [expr {$at + $inside}] [expr {$at + $inside - $mean}]]
        }
        foreach pin $sram_pins {
            set at [clock_pin_arrival $pin clk_core $scene]
            puts $f [format "%s   %s: %.1f ps, %+.1f ps from the mean" $scene [get_full_name $pin] $at [expr {$at - $mean}]]
        }
        set worst 0.0
        set worst_name ""
        set count 0
        foreach pin [port_path_registers clk_core {scan_en test_mode rst_core_n rst_seq_n}] {
            set at [clock_pin_arrival $pin clk_core $scene]
            incr count
            if {abs($at - $mean) > abs($worst)} {
                set worst [expr {$at - $mean}]
                set worst_name [get_full_name $pin]
            }
        }
        puts $f [format "%s   clk_core registers on port paths: %d, farthest from the mean %+.1f ps (%s)" $scene $count $worst $worst_name]
        set seq [register_arrivals clk_seq $scene]
        lassign [arrival_stats $seq] smean sleast smost
        puts $f [format "%s clk_seq registers: %d, mean %.1f ps, spread %.1f ps" $scene [llength $seq] $smean [expr {$smost - $sleast}]]
    }
    close $f
}

# Report into the summary
proc note_file {stage file_name} {
    set f [open $file_name r]
    foreach line [split [read $f] "\n"] {
        if {$line ne ""} {
            stage_note $stage $line
        }
    }
    close $f
}

# Router violations in a report
proc drc_count {file_name} {
    if {![file exists $file_name]} {
        error "drc_count: no report $file_name"
    }
    set f [open $file_name r]
    set count [regexp -all -line {^violation type:} [read $f]]
    close $f
    return $count
}

# Partition abstract check
# The master taken into the floorplan must match the abstract on disk in size
# and in every signal pin's shapes, or the top's wires end where the
# partition's pins no longer are. After a mismatch the top's stages must run
# again from the floorplan.
proc check_block_abstract {} {
    global part_master_name
    set lef_file [block_lef]
    set f [open $lef_file r]
    set text [read $f]
    close $f
    set master [[ord::get_db] findMaster $part_master_name]
    if {$master eq "NULL"} {
        error "check_block_abstract: no master $part_master_name in the database"
    }
    set faults {}
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> w h]} {
        error "check_block_abstract: no SIZE in $lef_file"
    }
    if {abs($w - [dbu2um [$master getWidth]]) > 0.001 || abs($h - [dbu2um [$master getHeight]]) > 0.001} {
        lappend faults [format "size %.3f x %.3f in the database, %s x %s in the abstract" \
                            [dbu2um [$master getWidth]] [dbu2um [$master getHeight]] $w $h]
    }
    # Signal pin shapes in the abstract
    set lef_pins [dict create]
    set pin ""
    foreach line [split $text "\n"] {
        if {$pin eq ""} {
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
                set layer ""
                set shapes {}
                set supply 0
            }
            continue
        }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            if {!$supply} {
                dict set lef_pins $pin [lsort $shapes]
            }
            set pin ""
        } elseif {[regexp {USE\s+(POWER|GROUND)} $line]} {
            set supply 1
        } elseif {[regexp {LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {[regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
            lappend shapes [format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
        }
    }
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
                                    [dbu2um [$box xMin]] [dbu2um [$box yMin]] [dbu2um [$box xMax]] [dbu2um [$box yMax]]]
            }
        }
        incr count
        if {![dict exists $lef_pins $name]} {
            lappend faults "pin $name is not in the abstract"
        } elseif {[lsort $shapes] ne [dict get $lef_pins $name]} {
            lappend faults "pin $name: [lsort $shapes] in the database, [dict get $lef_pins $name] in the abstract"
        }
    }
    if {$count == 0} {
        error "check_block_abstract: the master $part_master_name has no signal pin"
    }
    if {[llength $faults]} {
        error "check_block_abstract: the partition in the database differs from $lef_file ([llength $faults] differences; run the top's stages again from the floorplan): [join [lrange $faults 0 4] {; }]"
    }
    return $count
}
