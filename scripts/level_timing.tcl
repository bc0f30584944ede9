# ============================================================================
# level_timing.tcl: timing report of one level, mode and corner
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
set corner [rxbf_env RXBF_CORNER]
if {$corner ni {slow typical fast}} {
    error "level_timing.tcl: RXBF_CORNER is slow, typical or fast, not $corner"
}
set mode [rxbf_env RXBF_MODE]
if {$mode ni {func shift capture}} {
    error "level_timing.tcl: RXBF_MODE is func, shift or capture, not $mode"
}
set db_file [rxbf_env RXBF_TIMING_ODB]
set out_file [rxbf_env RXBF_OUT]

# Paths as text
proc paths_text {title args} {
    with_output_to_variable text [list report_checks {*}$args -format full_clock_expanded -digits 1 -fields {fanout capacitance slew}]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        error "level_timing.tcl: no path for '$title' (report_checks $args)"
    }
    return "=== $title\n$text\n"
}

# Worst slack of a report
proc paths_slack {title args} {
    with_output_to_variable text [list report_checks {*}$args -format end -digits 3]
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> end required arrival slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "level_timing.tcl: no path for '$title' (report_checks $args)"
    }
    return $worst
}

# Failing endpoints
proc failing_count {side} {
    with_output_to_variable ends [list report_checks -path_delay $side -group_path_count 100000 -slack_max 0 -format end -digits 1]
    return [regexp -all -line {\(VIOLATED\)} $ends]
}

# Design, wires and constraints
read_views [list $corner]
read_db $db_file
set_wire_values
extract_parasitics -for_timing
set ::clock_tree_built 1
read_constraints $mode
extract_parasitics -for_timing

set summary {}
set sections {}
set row_format "%-52s %10s %12s %8s"
lappend summary [format $row_format "paths" "worst ps" "total neg ps" "failing"]

# Whole level
foreach {side label} {max setup min hold} {
    lappend summary [format "%-52s %10.1f %12.1f %8d" "$level, $label" \
                         [worst_slack -$side] [total_negative_slack -$side] [failing_count $side]]
    lappend sections [paths_text "$level, worst $label paths" -path_delay $side -group_path_count 5]
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                  + [sta::max_fanout_violation_count]}]

# Across the partition boundaries
# At the top each partition is its Liberty view, so a path into it ends at
# its pin and a path out of it starts there.
if {$level eq "rxbf_top"} {
    set parts {}
    foreach inst [get_cells *] {
        if {[get_property $inst ref_name] eq "rxbf_group"} {
            lappend parts [get_full_name $inst]
        }
    }
    set parts [lsort $parts]
    if {[llength $parts] != 4} {
        error "level_timing.tcl: 4 rxbf_group instances expected, found [llength $parts]"
    }
    set boundary {}
    foreach part $parts {
        lappend boundary "into $part" [list -to [get_pins $part/* -filter "direction == input"]]
        lappend boundary "out of $part" [list -from [get_pins $part/* -filter "direction == output"]]
    }
} else {
    set boundary [list "from the inputs" [list -from [all_inputs -no_clocks]] "to the outputs" [list -to [all_outputs]]]
}
foreach {way selection} $boundary {
    foreach {side label} {max setup min hold} {
        set title "$way, $label"
        lappend summary [format "%-52s %10.1f" $title [paths_slack $title -path_delay $side {*}$selection -group_path_count 1]]
        lappend sections [paths_text $title -path_delay $side {*}$selection -group_path_count 2]
    }
}

# AFE strobe and beam ready
if {$level eq "rxbf_top"} {
    set named {}
    foreach part {u_group0 u_group3} {
        lappend named "afe_strobe into $part" [list -from [get_ports afe_strobe] -to [get_pins $part/afe_strobe]]
    }
    lappend named "beam_ready" [list -from [get_ports beam_ready]]
    # The output register that captures beam_ready also launches beam_*, so
    # both sides are reported together (Specification, release 3.0 section).
    lappend named "output register to beam_*" [list -to [get_ports {beam_data[*] beam_index[*] beam_last beam_valid}]]
} else {
    set named [list "afe_strobe" [list -from [get_ports afe_strobe]]]
}
foreach {name selection} $named {
    foreach {side label} {max setup min hold} {
        set title "$name, $label"
        lappend summary [format "%-52s %10.1f" $title [paths_slack $title -path_delay $side {*}$selection -group_path_count 1]]
        lappend sections [paths_text $title -path_delay $side {*}$selection -group_path_count 3]
    }
}

# Report
set setup [worst_slack -max]
set hold [worst_slack -min]
set f [open $out_file w]
puts $f [format "summary %s %s %s setup %.1f hold %.1f limits %d" $level $mode $corner $setup $hold $limits]
puts $f "Timing of $level, $mode mode, $corner corner: $db_file, wires extracted with the kit's rules, constraints/${level}$grade(sdc_tag)_$mode.sdc"
if {$level eq "rxbf_top"} {
    puts $f "Partitions as their Liberty view [block_lib $corner]"
}
puts $f "Slew, capacitance and fanout violations: $limits"
puts $f ""
puts $f [join $summary "\n"]
puts $f ""
puts $f [join $sections "\n"]
close $f
puts "RXBF level_timing: $level $mode $corner setup [format %.1f $setup] hold [format %.1f $hold], wrote $out_file"
