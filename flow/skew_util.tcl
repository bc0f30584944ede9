# Harmotome-RXBF: clock arrival measurement shared by the top's clock-tree
# stage (flow/cts_top.tcl), its later stages and the cross-hierarchy skew
# script (flow/skew.tcl). Sourced into a place-and-route session that has a design
# linked, its constraints read and its clocks propagated.
#
# Arrivals are those of the clock's rising edge at a pin, midway between the
# early and the late arrival at one corner (scene), in ps: the measure that
# port budgets count from (the "mean clock arrival at the registers" of
# doc/specification.rst section 16).

# The clock insertion delay inside a hardened block, from its Liberty view:
# the min_clock_tree_path and max_clock_tree_path arcs of the clock pin, as
# write_timing_model writes them: a scalar (a view without a tree: 0) or a
# table over the input transition, read at the given transition (ps; by
# linear interpolation, held at the table's ends), for a rising clock edge
# (cell_rise; every register of the design takes the rising edge). Returns
# {min max} in the file's time unit
# (ps for the partition's views). An error if the pin, either arc or a value
# cannot be read.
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
    # The pin's group ends where the next pin group starts.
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

# Linear interpolation in a one-dimensional table, held at its ends.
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

# Early and late arrival (ps) of the rising edge of clock at the pin, at one
# scene, read from report_arrival. Returns {} where the rising edge does not
# reach the pin upright.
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

# Midway arrival of the clock's rising edge at the pin (ps), or an error.
proc clock_pin_arrival {pin clock scene} {
    set pair [clock_edge_arrival $pin $clock $scene]
    if {![llength $pair]} {
        error "clock_pin_arrival: the rising edge of $clock does not reach [get_full_name $pin] upright at $scene"
    }
    lassign $pair early late
    return [expr {($early + $late) / 2.0}]
}

# The clock pins of the standard-cell registers that the rising edge of the
# clock reaches, hardened blocks and SRAMs left out (their pins are no
# registers of this level).
proc level_register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} continue
        lappend pins $pin
    }
    return $pins
}

# {pin_name arrival} of every register clock pin of the clock at one scene.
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

# Mean, least and greatest of a list of {name value} pairs.
proc arrival_stats {pairs} {
    set values [lmap pair $pairs { lindex $pair 1 }]
    set sum [tcl::mathop::+ {*}$values]
    return [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The clock pins of the registers on port paths of a level, for one clock:
# registers that a data input port reaches through logic alone and those
# from which logic alone reaches an output port. Clock ports and the ports
# named in skip_ports (test controls held by case analysis in the functional
# mode, resets bounded by set_max_delay) are left out, and so are macros.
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

# Whether the partition's Liberty view has a clock tree inside: its clock
# pin then loads the top with a root buffer's input, a few fF; a view
# written from the placed partition loads it with every register clock pin
# of the partition (about 2.5 pF) and has clock insertion 0.
proc partition_view_has_tree {lib_file} {
    return [expr {[partition_clock_pin_cap $lib_file] < 100.0}]
}

# The capacitance (fF) of the partition's clock pin in its Liberty view: a
# few fF behind the root buffer of its own tree, the sum of all its register
# clock pins (about 2.5 pF) in a view without a tree.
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

# With a partition view that has no tree, the top's clock reaches the
# partitions' clock pins through a 2.5 pF load, hundreds of ps after its
# registers, and every path across the boundary is timed against that. The
# flow's repairs then leave those paths alone (false paths in the session
# only, never in the constraints); sign-off, which reads the constraints,
# still times them. Returns the number of partition instances covered.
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
