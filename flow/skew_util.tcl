# ============================================================================
# skew_util.tcl: clock arrival measures of the top
# ============================================================================

# Clock insertion from a Liberty view
# The min and max_clock_tree_path arcs are a scalar (0 in a view without a
# tree) or a table over input slew, read by linear interpolation at the given
# slew, for the rising edge.
proc liberty_clock_insertion {lib_file clock_pin {slew 0.0}} {
    if {![file readable $lib_file]} {
        error "liberty_clock_insertion: cannot read $lib_file"
    }
    set f [open $lib_file r]
    set text [read $f]
    close $f
    set start [string first "pin(\"$clock_pin\")" $text]
    if {$start < 0} {
        set start [string first "pin($clock_pin)" $text]
    }
    if {$start < 0} {
        error "liberty_clock_insertion: $lib_file has no pin $clock_pin"
    }
    # Pin group ends at the next pin
    set next [string first "pin(" $text [expr {$start + 4}]]
    if {$next < 0} {
        set next [string length $text]
    }
    set group [string range $text $start $next]
    set found {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $group]
        if {$at < 0} {
            error "liberty_clock_insertion: pin $clock_pin of $lib_file has no $kind arc"
        }
        set rest [string range $group $at end]
        set values {}
        foreach edge {cell_rise} {
            set at_edge [string first $edge $rest]
            if {$at_edge < 0 || ![regexp {^\w+\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} [string range $rest $at_edge end] -> template numbers]} {
                error "liberty_clock_insertion: the $kind arc of $clock_pin in $lib_file has no $edge values"
            }
            set numbers [split [string map {" " ""} $numbers] ,]
            if {$template eq "scalar"} {
                lappend values [lindex $numbers 0]
            } else {
                set at_t [string first "lu_table_template($template)" $text]
                if {$at_t < 0 || ![regexp {index_1\s*\(\s*"([^"]+)"} [string range $text $at_t [expr {$at_t + 400}]] -> index]} {
                    error "liberty_clock_insertion: no index_1 for template $template in $lib_file"
                }
                lappend values [table_at [split [string map {" " ""} $index] ,] $numbers $slew]
            }
        }
        if {$kind eq "min_clock_tree_path"} {
            dict set found $kind [tcl::mathfunc::min {*}$values]
        } else {
            dict set found $kind [tcl::mathfunc::max {*}$values]
        }
    }
    return [list [dict get $found min_clock_tree_path] [dict get $found max_clock_tree_path]]
}

# Table lookup, held at the ends
proc table_at {index values x} {
    if {[llength $index] != [llength $values] || ![llength $index]} {
        error "table_at: index and values differ in length"
    }
    if {$x <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x1 [lindex $index $i]
        if {$x <= $x1} {
            set x0 [lindex $index [expr {$i - 1}]]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
        }
    }
    return [lindex $values end]
}

# Early and late edge arrival
proc clock_edge_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return {}
    }
    set rest [string range $text [expr {$at + [string length $head]}] end]
    if {[scan $rest "%f:%f" early late] != 2} {
        return {}
    }
    return [list $early $late]
}

# Mean edge arrival
# Arrivals are taken midway between early and late, the measure that the port
# budgets count from.
proc clock_pin_arrival {pin clock scene} {
    set pair [clock_edge_arrival $pin $clock $scene]
    if {![llength $pair]} {
        error "clock_pin_arrival: the rising edge of $clock does not reach [get_full_name $pin] upright at $scene"
    }
    lassign $pair early late
    return [expr {($early + $late) / 2.0}]
}

# Register clock pins, macros excluded
proc level_register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} continue
        lappend pins $pin
    }
    return $pins
}

# Register arrivals
proc register_arrivals {clock scene} {
    set found {}
    foreach pin [level_register_clock_pins $clock] {
        set pair [clock_edge_arrival $pin $clock $scene]
        if {![llength $pair]} continue
        lassign $pair early late
        lappend found [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    }
    if {![llength $found]} {
        error "register_arrivals: no register of $clock is reached at $scene"
    }
    return $found
}

# Mean, least and greatest
proc arrival_stats {pairs} {
    set values [lmap pair $pairs { lindex $pair 1 }]
    set sum [tcl::mathop::+ {*}$values]
    return [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Registers on port paths
# Clock ports and skip_ports (test controls held by case analysis, resets
# bounded by set_max_delay) are left out, and so are macros.
proc port_path_registers {clock skip_ports} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni $skip_ports} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {[get_full_name $port] ni $skip_ports} {
            lappend outputs $port
        }
    }
    set regs [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
        set inst [get_cells -of_objects $pin]
        if {$inst eq ""} continue
        dict set regs [get_full_name $inst] 1
    }
    set clock_pins {}
    foreach pin [level_register_clock_pins $clock] {
        if {[dict exists $regs [get_full_name [$pin instance]]]} {
            lappend clock_pins $pin
        }
    }
    if {![llength $clock_pins]} {
        error "port_path_registers: no register of $clock on a port path"
    }
    return $clock_pins
}

# Partition view with a tree
# A view with a tree loads the top with a root buffer's input, a few fF. A
# view of the placed partition loads it with every register clock pin (about
# 2.5 pF) and has insertion 0.
proc partition_view_has_tree {lib_file} {
    return [expr {[partition_clock_pin_cap $lib_file] < 100.0}]
}

# Partition clock pin load (fF)
proc partition_clock_pin_cap {lib_file} {
    set f [open $lib_file r]
    set text [read $f]
    close $f
    set start [string first "pin(\"clk_core\")" $text]
    if {$start < 0 || ![regexp {capacitance\s*:\s*([0-9.eE+-]+)\s*;} [string range $text $start [expr {$start + 400}]] -> cap]} {
        error "partition_clock_pin_cap: no capacitance of clk_core in $lib_file"
    }
    return $cap
}

# Untimed partition boundary
# Without a tree in the view, the top's clock reaches the partitions' pins
# hundreds of ps after its registers. The flow's repairs then leave the
# boundary paths alone through false paths of the session only, and sign-off
# still times them.
proc untime_partition_boundary {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    if {![llength $names]} {
        error "untime_partition_boundary: no instance of $master_name"
    }
    set pins [get_pins -of_objects [get_cells $names]]
    set_false_path -from $pins
    set_false_path -to $pins
    return [llength $names]
}
