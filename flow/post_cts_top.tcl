# Harmotome-RXBF: what the top's stages from the clock tree on share
# (flow/cts_top.tcl, route_top.tcl, eco_top.tcl, gds_top.tcl). Sourced after
# flow/common.tcl and flow/skew_util.tcl.

if {$level ne "rxbf_top"} {
    error "the top's stages from the clock tree on run for rxbf_top; RXBF_LEVEL is $level"
}

# The partition's master and the kit's hold delay cells, which the flow's
# don't-use list bars with the other sub-unit cells (*xp*): hold into the
# SRAM inputs needs about 50 ps at every corner (doc/specification.rst
# section 16), and hold repair may use them.
set part_master_name rxbf_group
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
proc free_hold_cells {} {
    global hold_cells
    unset_dont_use [get_lib_cells [lmap c $hold_cells { string cat */ $c }]]
}

# Margins of the repairs, in ps: hold as the partition's flow keeps it (flat
# timing reads hold a few ps worse than a level alone); setup before
# detailed routing, which costs some of it.
set hold_margin 5.0
set setup_margin 10.0

# Parasitics of the wires as the stage has them.
proc update_parasitics {kind} {
    switch -- $kind {
        placement { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        extraction { extract_parasitics -for_timing }
        default { error "update_parasitics: placement, global_routing or extraction, not $kind" }
    }
}

# Exceptions of the flow's sessions only (never written to the constraints):
#  - with a partition view that has no tree inside, paths to and from the
#    partitions' pins (skew_util.tcl, untime_partition_boundary);
#  - scan_en into the clk_seq registers. The impl mode times scan_en on
#    clk_core alone, with no delay outside. Once the tree is built, that
#    input delay counts from a clk_core register's arrival (at_mean_arrival
#    gives a reference pin), and the crossing bound toward clk_seq
#    (set_max_delay -ignore_clock_latency) does not take that arrival off:
#    the path then reads about 500 ps later than the bound means it. Sign-off
#    times scan_en in the shift mode on both clocks, where it is a port of
#    each. Returns a line for the stage's report.
proc flow_session_exceptions {{mode impl}} {
    global part_master_name
    set notes {}
    if {![partition_view_has_tree [block_lib slow]]} {
        untime_partition_boundary $part_master_name
        lappend notes "paths to and from the partitions' pins untimed (their view has no clock tree)"
    }
    if {$mode eq "impl"} {
        set_false_path -from [get_ports scan_en] -to [get_clocks clk_seq]
        lappend notes "scan_en into clk_seq registers untimed (impl mode: timed on clk_core only)"
    }
    if {![llength $notes]} {
        return "none"
    }
    return [join $notes "; "]
}

# The Liberty files of one corner, as read_views reads them.
proc corner_libs {corner} {
    global flow_vts macros
    return [concat [kit_cell_libs $corner $flow_vts] [kit_macro_libs $macros] [list [block_lib $corner]]]
}

# Reads the constraints of sign-off's modes (func, shift, capture) with the
# clock tree built, each timed at SS and FF: the first mode takes the
# session's corners (scenes slow and fast), the others get scenes
# MODE_slow and MODE_fast. Parasitics must be there before (at_mean_arrival
# in the SDC) and be taken again after. Returns the notes of the session's
# exceptions, by mode.
proc load_signoff_modes {modes} {
    set ::clock_tree_built 1
    set first [lindex $modes 0]
    foreach mode $modes {
        read_sdc -mode $mode constraints/rxbf_top_$mode.sdc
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

# Opens a database whose clock tree is built, with sign-off's modes.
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

# Timing reports of each mode, into reports/STAGE_MODE_*.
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

# Worst setup and hold slack of each scene, one line.
proc scenes_note {} {
    set parts {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        lappend parts [format "%s setup %.1f hold %.1f" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
    return "[join $parts {; }] ps; [limit_violations] slew, capacitance or fanout violations"
}

# Opens a database whose clock tree is built, with both corners. The wires'
# parasitics come first and the constraints after them, with
# ::clock_tree_built set, so that the port budgets (at_mean_arrival in the
# SDC) count from the registers' mean arrival on those wires; the parasitics
# are taken again after, since loads that the SDC sets are not timed until
# they are.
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

# Standard cells by kind.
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

# Worst setup slack at SS and hold slack at FF, with totals, and the limits.
proc timing_note {} {
    set setup [worst_slack -max -corner slow]
    set setup_tns [total_negative_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    set hold_tns [total_negative_slack -min -corner fast]
    set hold_ss [worst_slack -min -corner slow]
    return [format "setup WNS %.1f ps (TNS %.1f) at SS; hold WNS %.1f ps (TNS %.1f) at FF, %.1f ps at SS; %d slew, capacitance or fanout violations" \
                $setup $setup_tns $hold $hold_tns $hold_ss [limit_violations]]
}

proc write_timing_reports {stage {slow_scene slow} {fast_scene fast}} {
    global report_dir
    report_checks -path_delay max -corner $slow_scene -group_path_count 10 -format full_clock_expanded -digits 1 \
        -fields {fanout capacitance slew} > [file join $report_dir ${stage}_setup_paths.txt]
    report_checks -path_delay min -corner $fast_scene -group_path_count 10 -format full_clock_expanded -digits 1 \
        > [file join $report_dir ${stage}_hold_paths.txt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $report_dir ${stage}_limits.txt]
}

# Arrivals of the clk_core sinks that the top balances: its registers (mean
# and spread), the partitions' clock pins plus the insertion that their
# view gives, the SRAM clock pins, and the registers on port paths; and the
# clk_seq registers. One line each, for both corners, into the file.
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
            # The view's insertion at the transition at the pin (the session's
            # worst over its corners: the fast corner reads slightly long).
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

# Copies each line of a report into the stage's summary.
proc note_file {stage file_name} {
    set f [open $file_name r]
    foreach line [split [read $f] "\n"] {
        if {$line ne ""} {
            stage_note $stage $line
        }
    }
    close $f
}

# The router's violations in a report of detailed_route (-output_drc).
proc drc_count {file_name} {
    if {![file exists $file_name]} {
        error "drc_count: no report $file_name"
    }
    set f [open $file_name r]
    set count [regexp -all -line {^violation type:} [read $f]]
    close $f
    return $count
}

# The partition's master in the database (taken into the floorplan from
# the abstract of that time) against its abstract on disk (block_lef): the
# size and every signal pin's shapes must agree, or the top's wires end
# where the partition's pins no longer are. An error names the first
# differences; the top's stages then have to run again from the floorplan.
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
    # Shapes of each signal pin in the abstract: "layer x0 y0 x1 y1" in um,
    # read line by line from PIN NAME to END NAME.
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
