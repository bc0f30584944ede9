# ============================================================================
# clock_tree.tcl: clock insertion and skew of a level
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

# Corner, database and output
set corner [rxbf_env RXBF_CORNER]
if {$corner ni {slow typical fast}} {
    error "clock_tree.tcl: RXBF_CORNER is slow, typical or fast, not $corner"
}
set db_file [rxbf_env RXBF_MEASURE_DB]
set out_file [rxbf_env RXBF_MEASURE_OUT]
if {![file exists $db_file]} {
    error "clock_tree.tcl: no database $db_file"
}

# Functional mode on the built tree
open_stage $db_file [list $corner] func
set ::clock_tree_built 1
read_constraints func

# Extracted or estimated wires
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing
    set wires "extracted wires"
} else {
    estimate_parasitics -placement
    set wires "wires estimated from the placement (not routed)"
}

# clk_core drives a tree
set clock_port_net [get_nets -of_objects [get_ports clk_core]]
set clock_loads [get_pins -of_objects $clock_port_net -filter "direction == input"]
if {[llength $clock_loads] == 0} {
    error "clock_tree.tcl: clk_core drives nothing"
}
foreach pin $clock_loads {
    if {[get_property $pin is_register_clock]} {
        error "clock_tree.tcl: clk_core drives register [get_full_name $pin] directly: no clock tree"
    }
}

# Mean rising latency of a pin
proc pin_latency {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_tree.tcl: no rising clk_core arrival read at [get_full_name $pin]: $text"
    }
    return [expr {($early + $late) / 2.0}]
}

# Register and SRAM latencies
set register_latency {}
set macro_latency {}
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set latency [pin_latency $pin]
    set master [[[ord::get_db_block] findInst [get_full_name $inst]] getMaster]
    if {[$master isBlock]} {
        dict set macro_latency [get_full_name $pin] $latency
    } else {
        dict set register_latency [get_full_name $pin] $latency
    }
}
set count [dict size $register_latency]
if {$count == 0} {
    error "clock_tree.tcl: no register of clk_core found"
}
set values [dict values $register_latency]
set lat_min [tcl::mathfunc::min {*}$values]
set lat_max [tcl::mathfunc::max {*}$values]
set lat_mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
if {$lat_max <= 0.0} {
    error "clock_tree.tcl: every latency is $lat_max ps: the clock is not propagated through a tree"
}

# Registers on port paths
# scan_en and test_mode reach every flop's scan enable or the test bypasses,
# so they are left out.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
        lappend data_inputs $port
    }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    set inst [get_cells -of_objects $pin]
    foreach clk [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
        dict set port_registers [get_full_name $clk] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    set inst [get_cells -of_objects $pin]
    foreach clk [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
        dict set port_registers [get_full_name $clk] 1
    }
}
set port_worst 0.0
set port_worst_pin ""
set port_count 0
foreach pin [dict keys $port_registers] {
    if {![dict exists $register_latency $pin]} continue
    incr port_count
    set gap [expr {abs([dict get $register_latency $pin] - $lat_mean)}]
    if {$gap > $port_worst} {
        set port_worst $gap
        set port_worst_pin $pin
    }
}
if {$port_count == 0} {
    error "clock_tree.tcl: no register on a port path found"
}

# Report
set f [open $out_file w]
puts $f "clk_core clock tree of $level, corner $corner, [file tail $db_file], $wires"
puts $f [format "registers              %d" $count]
puts $f [format "insertion delay        min %.1f ps, mean %.1f ps, max %.1f ps" $lat_min $lat_mean $lat_max]
puts $f [format "skew at the registers  %.1f ps (max - min latency)" [expr {$lat_max - $lat_min}]]
puts $f [format "port-path registers    %d, farthest from the mean %.1f ps (%s)" $port_count $port_worst $port_worst_pin]
dict for {pin latency} $macro_latency {
    puts $f [format "SRAM clock pin         %s %.1f ps (%+.1f ps from the registers' mean)" $pin $latency [expr {$latency - $lat_mean}]]
}
close $f
puts "RXBF clock_tree: wrote $out_file"
