# ============================================================================
# skew.tcl: clk_core skew across the hierarchy
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] skew_util.tcl]
source [file join [file dirname [info script]] skew_flat.tcl]
set corner [rxbf_env RXBF_CORNER]
if {$corner ni {slow typical fast}} {
    error "skew.tcl: RXBF_CORNER is slow, typical or fast, not $corner"
}
# Output and limits (ps)
set out_file [rxbf_env RXBF_OUT]
set skew_limit 100.0
set port_limit 30.0

# Design, flat or by view
# Without the partition's final netlist and SPEF its registers are
# represented by its clock pin's arrival plus the view's insertion, and the
# report says so.
set mode [whole_design_mode]
set parts [link_whole_design $mode $corner]
# The only scene
set scene [lindex [lmap s [sta::scenes] { $s name }] 0]

# Register arrivals by level
set by_level [dict create]
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    set name [get_full_name $pin]
    set level_name top
    foreach part $parts {
        if {[string first "$part/" $name] == 0} {
            set level_name $part
        }
    }
    set pair [clock_edge_arrival $pin clk_core $scene]
    if {![llength $pair]} {
        error "skew.tcl: no rising clk_core arrival at $name"
    }
    lassign $pair early late
    dict lappend by_level $level_name [list $name [expr {($early + $late) / 2.0}]]
}
if {![dict exists $by_level top]} {
    error "skew.tcl: no register of the top is clocked by clk_core"
}

# Report header
set f [open $out_file w]
if {$mode eq "flat"} {
    puts $f "clk_core across the hierarchy, $corner corner, func mode: flat, the partition's netlist ($::env(RXBF_GROUP_NETLIST)) and SPEF ($::env(RXBF_GROUP_SPEF)) under each instance"
} else {
    puts $f "clk_core across the hierarchy, $corner corner, func mode: the partition by its Liberty view ([block_lib $corner]); its registers are represented by its clock pin's arrival plus the view's clock insertion, since its final netlist and SPEF ($::env(RXBF_GROUP_NETLIST), $::env(RXBF_GROUP_SPEF)) do not exist"
}
puts $f "top netlist $::env(RXBF_TOP_NETLIST), SPEF $::env(RXBF_TOP_SPEF)"

# Insertion by level
lassign [arrival_stats [dict get $by_level top]] top_mean top_least top_most
puts $f [format "%-10s registers %6d  insertion least %7.1f  mean %7.1f  greatest %7.1f ps" top \
             [llength [dict get $by_level top]] $top_least $top_mean $top_most]
set all_least $top_least
set all_most $top_most
set least_name top
set most_name top
foreach part $parts {
    if {$mode eq "flat"} {
        if {![dict exists $by_level $part]} {
            error "skew.tcl: no register of $part is clocked by clk_core"
        }
        lassign [arrival_stats [dict get $by_level $part]] mean least most
        set count [llength [dict get $by_level $part]]
    } else {
        # View's insertion at the pin's slew
        set pin [get_pins $part/clk_core]
        lassign [liberty_clock_insertion [block_lib $corner] clk_core [get_property $pin slew_min_rise]] ins_min
        lassign [liberty_clock_insertion [block_lib $corner] clk_core [get_property $pin slew_max_rise]] - ins_max
        set at [clock_pin_arrival $pin clk_core $scene]
        set least [expr {$at + $ins_min}]
        set most [expr {$at + $ins_max}]
        set mean [expr {$at + ($ins_min + $ins_max) / 2.0}]
        set count "(view)"
        puts $f [format "%-10s clock pin %.1f ps, view's insertion %.1f to %.1f ps" $part $at $ins_min $ins_max]
    }
    puts $f [format "%-10s registers %6s  insertion least %7.1f  mean %7.1f  greatest %7.1f ps, mean %+.1f ps from the top's" \
                 $part $count $least $mean $most [expr {$mean - $top_mean}]]
    if {$least < $all_least} {
        set all_least $least
        set least_name $part
    }
    if {$most > $all_most} {
        set all_most $most
        set most_name $part
    }
}
set skew [expr {$all_most - $all_least}]

# Top port-path registers
set worst 0.0
set worst_name ""
set port_pins [port_path_registers clk_core {scan_en test_mode rst_core_n rst_seq_n}]
foreach pin $port_pins {
    set at [clock_pin_arrival $pin clk_core $scene]
    if {abs($at - $top_mean) > abs($worst)} {
        set worst [expr {$at - $top_mean}]
        set worst_name [get_full_name $pin]
    }
}
puts $f [format "top registers on port paths: %d, farthest from the top's mean %+.1f ps (%s), limit %.0f ps: %s" \
             [llength $port_pins] $worst $worst_name $port_limit [expr {abs($worst) <= $port_limit ? "within" : "OVER"}]]
# Skew verdict
set verdict [expr {$skew <= $skew_limit ? "within" : "OVER"}]
puts $f [format "skew across the hierarchy: %.1f ps (least %.1f ps in %s, greatest %.1f ps in %s), limit %.0f ps: %s" \
             $skew $all_least $least_name $all_most $most_name $skew_limit $verdict]
close $f
puts "RXBF skew: wrote $out_file"
if {$skew > $skew_limit} {
    error [format "skew.tcl: clk_core skew across the hierarchy %.1f ps passes %.0f ps (%s)" $skew $skew_limit $out_file]
}
