# ============================================================================
# scan_stitch.tcl: stage 5, scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
stage_begin 5_scan_stitch
# Spare islands (RXBF_SPARES=1, release 3.1) stand between global placement
# and the stitching, so that their flops join the chains of their clocks.
if {[info exists ::env(RXBF_SPARES)] && $::env(RXBF_SPARES)} {
    open_stage [file join $build_dir 4_spares.odb]
} else {
    open_stage [file join $build_dir 4_global_place.odb]
}

# Chains and pin edge by level
# A chain never mixes clocks, so it needs no lock-up latch.
set block [ord::get_db_block]
set max_chain 800

if {$level eq "rxbf_group"} {
    set pin_edge north
    set chains_of_clock [dict create clk_core {0 1 2 3 4 5 6 7}]
} else {
    set pin_edge east
    set chains_of_clock [dict create clk_seq {32} clk_core {33 34 35 36 37 38 39}]
}

# Clock port behind a clock net
array set clock_of_net {}
proc clock_port_of_net {net} {
    global clock_of_net
    set key [$net getName]
    if {[info exists clock_of_net($key)]} { return $clock_of_net($key) }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match ICG* $master]} {
                    set through [$inst findITerm CLK]
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    set through [$inst findITerm A]
                } else {
                    error "clock path through $master ([$inst getName]) is not followed"
                }
                set port [clock_port_of_net [$through getNet]]
            }
        }
    }
    set clock_of_net($key) $port
    return $port
}

# Port centre
proc pin_position {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [dbu2um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu2um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Edge coordinates
# u runs along the pin edge and v away from it.
set die [$block getDieArea]
proc edge_coords {x y} {
    global pin_edge die
    if {$pin_edge eq "north"} {
        return [list $x [expr {[dbu2um [$die yMax]] - $y}]]
    }
    return [list $y [expr {[dbu2um [$die xMax]] - $x}]]
}

# Instance centre
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [dbu2um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu2um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port_of_net [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains_of_clock $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock', which has no chains"
    }
    lassign [inst_centre $inst] x y
    lassign [edge_coords $x $y] u v
    dict lappend flops $clock [list $u $v $inst]
}

# Free a port
# A constant driver that is left without loads is removed too.
proc free_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach inst $drivers {
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [lmap i [$inst getITerms] { if {[$i getNet] ne "NULL" && [$i getNet] ne $net && [[$i getMTerm] getSigType] eq "SIGNAL"} { set i } else { continue } }]] == 0} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $net
    }
}

# Stitch each clock's chains
set report [open [file join $report_dir scan_chains.txt] w]
puts $report "# chain clock flops wire_um: flops in shift order from scan_in to scan_out"
set total 0
dict for {clock chain_ids} $chains_of_clock {
    if {![dict exists $flops $clock]} {
        error "clock $clock has chains $chain_ids but no scan flops"
    }
    set members [lsort -real -index 0 [dict get $flops $clock]]
    set count [llength $members]
    set n [llength $chain_ids]
    # Chains in scan_in order
    set ordered_ids [lmap pair [lsort -real -index 1 [lmap id $chain_ids { list $id [lindex [edge_coords {*}[pin_position "scan_in\[$id\]"]] 0] }]] { lindex $pair 0 }]
    for {set k 0} {$k < $n} {incr k} {
        set id [lindex $ordered_ids $k]
        set first [expr {$k * $count / $n}]
        set last [expr {($k + 1) * $count / $n - 1}]
        set stripe [lrange $members $first $last]
        if {[llength $stripe] > $max_chain} {
            error "chain $id would hold [llength $stripe] flops (at most $max_chain)"
        }
        if {[llength $stripe] == 0} {
            error "chain $id has no flops"
        }
        set in_u [lindex [edge_coords {*}[pin_position "scan_in\[$id\]"]] 0]
        set out_u [lindex [edge_coords {*}[pin_position "scan_out\[$id\]"]] 0]
        # Out through one half of the stripe and back through the other, so
        # that the chain starts and ends at the pin edge.
        set half [expr {[llength $stripe] / 2}]
        set low [lrange $stripe 0 [expr {$half - 1}]]
        set high [lrange $stripe $half end]
        if {$in_u <= $out_u} {
            set out_leg $low
            set back_leg $high
        } else {
            set out_leg $high
            set back_leg $low
        }
        set order [concat [lsort -real -increasing -index 1 $out_leg] [lsort -real -decreasing -index 1 $back_leg]]
        # Join the chain
        # QN drives the next SI, so the chain inverts at every flop.
        set in_bterm [$block findBTerm "scan_in\[$id\]"]
        set out_bterm [$block findBTerm "scan_out\[$id\]"]
        set in_net [$in_bterm getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$id\]"]
            $in_bterm connect $in_net
        }
        set previous $in_net
        set names {}
        set wire 0.0
        lassign [pin_position "scan_in\[$id\]"] px py
        foreach member $order {
            set inst [lindex $member 2]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                error "[$inst getName] already has SI connected"
            }
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                $qn connect $previous
            }
            lassign [inst_centre $inst] x y
            set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
            set px $x
            set py $y
            lappend names [$inst getName]
        }
        lassign [pin_position "scan_out\[$id\]"] x y
        set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
        free_port $out_bterm
        $out_bterm connect $previous
        puts $report "$id $clock [llength $names] [format %.0f $wire]: [join $names { }]"
        stage_note 5_scan_stitch [format "chain %d (%s): %d flops, about %.0f um of wire" $id $clock [llength $names] $wire]
        incr total [llength $names]
    }
}
close $report

# Every SI joined
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan flop [$inst getName] was left out of the chains"
    }
}
stage_note 5_scan_stitch "flops on chains: $total"
stage_end 5_scan_stitch
write_db [file join $build_dir 5_scan_stitch.odb]
