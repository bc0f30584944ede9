# ============================================================================
# flat_timing.tcl: whole design timed flat at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow skew_util.tcl]
source [file join [file dirname [info script]] .. flow skew_flat.tcl]
# Corner, output and design
set corner [rxbf_env RXBF_CORNER]
if {$corner ni {slow typical fast}} {
    error "flat_timing.tcl: RXBF_CORNER is slow, typical or fast, not $corner"
}
set out_file [rxbf_env RXBF_OUT]
if {[whole_design_mode] ne "flat"} {
    error "flat_timing.tcl: the partition's final netlist or SPEF is missing ($::env(RXBF_GROUP_NETLIST), $::env(RXBF_GROUP_SPEF)): flat timing needs both"
}
# The partitions' own constraints are not read, because their registers are
# timed by the top's clocks through their own trees.
set parts [link_whole_design flat $corner]

# Paths as text
proc paths_text {title args} {
    with_output_to_variable text [list report_checks {*}$args -format full_clock_expanded -digits 1 -fields {fanout capacitance slew}]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        error "flat_timing.tcl: no path for '$title' (report_checks $args)"
    }
    return "=== $title\n$text\n"
}

# Worst slack of a report
proc paths_slack {args} {
    with_output_to_variable text [list report_checks {*}$args -format end -digits 3]
    set worst ""
    foreach line [split $text "\n"] {
        # End line: pin, required, arrival, slack
        if {[regexp {^\s*(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> end required arrival slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "flat_timing.tcl: no path read from report_checks $args"
    }
    return $worst
}

# Whole design
set summary {}
set sections {}
lappend summary [format "%-58s %10s %12s %8s" "paths" "worst ps" "total neg ps" "failing"]
foreach {side label} {max setup min hold} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    with_output_to_variable ends [list report_checks -path_delay $side -group_path_count 100000 -slack_max 0 -format end -digits 1]
    set failing [regexp -all -line {\(VIOLATED\)} $ends]
    lappend summary [format "%-58s %10.1f %12.1f %8d" "whole design, $label" $wns $tns $failing]
    lappend sections [paths_text "whole design, worst $label paths" -path_delay $side -group_path_count 5]
}

# Across each partition boundary
foreach part $parts {
    set ins [get_pins $part/* -filter "direction == input"]
    set outs [get_pins $part/* -filter "direction == output"]
    foreach {side label} {max setup min hold} {
        foreach {pins way} [list $ins "into" $outs "out of"] {
            set title "$way $part, $label"
            set slack [paths_slack -path_delay $side -through $pins -group_path_count 1]
            lappend summary [format "%-58s %10.1f" $title $slack]
            if {$side eq "max" || $part in {u_group0 u_group3}} {
                lappend sections [paths_text $title -path_delay $side -through $pins -group_path_count 2]
            }
        }
    }
}

# AFE inputs at either end
# u_group0 and u_group3 are the farthest from the centre pins.
foreach part {u_group0 u_group3} {
    foreach {side label} {max setup min hold} {
        set title "afe_strobe into $part, $label"
        set slack [paths_slack -path_delay $side -from [get_ports afe_strobe] -through [get_pins $part/afe_strobe]]
        lappend summary [format "%-58s %10.1f" $title $slack]
        lappend sections [paths_text $title -path_delay $side -from [get_ports afe_strobe] -through [get_pins $part/afe_strobe]]
        set title "afe_data into $part, $label"
        set slack [paths_slack -path_delay $side -from [get_ports afe_data*] -through [get_pins $part/afe_data*] -group_path_count 1]
        lappend summary [format "%-58s %10.1f" $title $slack]
        lappend sections [paths_text $title -path_delay $side -from [get_ports afe_data*] -through [get_pins $part/afe_data*]]
    }
}

# beam_ready into output registers
foreach {side label} {max setup min hold} {
    set title "beam_ready, $label"
    set slack [paths_slack -path_delay $side -from [get_ports beam_ready] -group_path_count 1]
    lappend summary [format "%-58s %10.1f" $title $slack]
    lappend sections [paths_text $title -path_delay $side -from [get_ports beam_ready] -group_path_count 3]
}

# Output register to beam_*, reported beside beam_ready: the same flops
# capture beam_ready and launch the beam outputs.
set beam_outputs [get_ports {beam_data[*] beam_index[*] beam_last beam_valid}]
foreach {side label} {max setup min hold} {
    set title "output register to beam_*, $label"
    set slack [paths_slack -path_delay $side -to $beam_outputs -group_path_count 1]
    lappend summary [format "%-58s %10.1f" $title $slack]
    lappend sections [paths_text $title -path_delay $side -to $beam_outputs -group_path_count 3]
}

# Report
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set f [open $out_file w]
puts $f "Flat timing of the whole design, $corner corner, func mode (constraints/rxbf_top$grade(sdc_tag)_func.sdc)"
puts $f "top: $::env(RXBF_TOP_NETLIST), $::env(RXBF_TOP_SPEF)"
puts $f "partition under [join $parts {, }]: $::env(RXBF_GROUP_NETLIST), $::env(RXBF_GROUP_SPEF)"
puts $f ""
puts $f [join $summary "\n"]
puts $f ""
puts $f [join $sections "\n"]
close $f
puts "RXBF flat_timing: wrote $out_file"

# Verdict
set failed {}
if {$corner eq "slow" && $setup_wns < 0} {
    lappend failed [format "setup %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
    lappend failed [format "hold %.1f ps" $hold_wns]
}
if {[llength $failed]} {
    error "flat_timing.tcl: the whole design fails at $corner: [join $failed {, }] ($out_file)"
}
