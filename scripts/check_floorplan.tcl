# ============================================================================
# check_floorplan.tcl: placed level against floorplan and scan targets
# ============================================================================

source flow/common.tcl

# Views and database
read_lef [kit_tech_lef]
foreach lef [kit_cell_lefs {RVT LVT SLVT}] {
    read_lef $lef
}
foreach lef [kit_macro_lefs $macros] {
    read_lef $lef
}
if {$level eq "rxbf_top"} {
    read_lef [block_lef]
}
read_db [rxbf_env RXBF_CHECK_ODB]

set block [ord::get_db_block]
set failures 0
set checks 0

# Pass or fail line
proc verdict {ok text} {
    global failures checks
    incr checks
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# Microns as text
proc um {value} {
    return [format %.3f [dbu2um $value]]
}

# ---------------------------------------------------------------------------
# Targets by level
# ---------------------------------------------------------------------------
set grid_x 0.432
set grid_y 2.160

if {$level eq "rxbf_group"} {
    set utilization_target $outline(group_utilization)
    set utilization_tol $outline(group_utilization_tol)
    set halo_x 2.16
    set halo_y 1.08
    set max_routing_layer 6
    set chain_clocks {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_core}
    set pin_rules {
        {afe_data\[\d+\]|afe_strobe} south M5
        {.*}                         north M5
    }
    set orientations {
        {u_hmem.g_sram\[0\].u_sram} MY
        {u_hmem.g_sram\[1\].u_sram} MY
        {u_hmem.g_sram\[2\].u_sram} R0
        {u_hmem.g_sram\[3\].u_sram} R0
        u_tbl.u_tbl0                R0
        u_tbl.u_tbl1                MY
    }
    set macro_count 6
} else {
    # The top's rows stop 1.08 um around every macro and partition.
    set halo_x 1.08
    set halo_y 1.08
    set max_routing_layer 7
    set chain_clocks {32 clk_seq 33 clk_core 34 clk_core 35 clk_core 36 clk_core 37 clk_core 38 clk_core 39 clk_core}
    set pin_rules {
        {afe_data\[\d+\]|afe_strobe|clk_core|rst_core_n}  south M5
        {beam_.*}                                         north M5
        {cmd_.*|clk_seq|rst_seq_n}                        west  M4
        {scan_(in|out)\[([0-9]|[12][0-9]|3[01])\]}        north M5
        {scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]} east  M4
    }
    set orientations {
        u_group0 R0
        u_group1 R0
        u_group2 R0
        u_group3 R0
    }
    # Beam-history SRAMs with their pins east, the coefficient SRAM west.
    set master_orientations {
        fakeregfile_128x64 MY
        fakeram7_64x256    R0
    }
    set macro_count 7
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [dbu2um [$die dx]]
set die_h [dbu2um [$die dy]]
set core_w [dbu2um [$core dx]]
set core_h [dbu2um [$core dy]]

if {$level eq "rxbf_group"} {
    # Near-square core, within snapping
    set limit [expr {$grid_x + $grid_y}]
    verdict [expr {abs($core_w - $core_h) <= $limit}] \
        [format "near-square core %.3f x %.3f um (sides within %.3f um)" $core_w $core_h $limit]

    # A release that keeps an earlier outline gives the core's sides.
    if {$outline(group_core_w) ne ""} {
        verdict [expr {abs($core_w - $outline(group_core_w)) < 0.001 && abs($core_h - $outline(group_core_h)) < 0.001}] \
            [format "core %.3f x %.3f um (release %s keeps %.3f x %.3f um)" $core_w $core_h $variant \
                 $outline(group_core_w) $outline(group_core_h)]
    }

    # Starting utilization
    # The floorplan report gives the figure. Each side is snapped up by at most
    # one grid step, which sets the lowest utilization allowed.
    set side [expr {sqrt($core_w * $core_h)}]
    set lowest [expr {$utilization_target * $side * $side / (($side + $grid_x) * ($side + $grid_y))}]
    set report [file join $report_dir 1_floorplan.txt]
    set start ""
    if {[file exists $report]} {
        set handle [open $report]
        regexp {utilization \(cells \+ macros\) / core ([0-9.]+)%} [read $handle] -> start
        close $handle
    }
    if {$start eq ""} {
        verdict 0 "starting utilization: no figure in $report"
    } elseif {$utilization_tol > 0} {
        # Compact outline: the target within a tolerance, either side
        verdict [expr {abs($start / 100.0 - $utilization_target) <= $utilization_tol + 1e-9}] \
            [format "starting utilization %.1f%% (target %.0f%% within %.0f%%, release %s)" \
                 $start [expr {100 * $utilization_target}] [expr {100 * $utilization_tol}] $variant]
    } else {
        verdict [expr {$start / 100.0 >= $lowest && $start / 100.0 <= $utilization_target}] \
            [format "starting utilization %.1f%% (target %.0f%%, snapping allows down to %.1f%%)" \
                 $start [expr {100 * $utilization_target}] [expr {100 * $lowest}]]
    }
} else {
    # 3:1 die, height on the row grid
    set ratio [expr {$die_w / $die_h}]
    set limit [expr {3.0 * $grid_y / $die_h}]
    verdict [expr {abs($ratio - 3.0) <= $limit}] \
        [format "die %.3f x %.3f um, aspect %.3f:1 (3:1 within %.3f)" $die_w $die_h $ratio $limit]
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    }
}
dict for {name orient} $orientations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        verdict 0 "macro $name: not found"
        continue
    }
    set ok [expr {[$inst getOrient] eq $orient}]
    verdict $ok "macro $name: orientation [$inst getOrient] (target $orient)"
}
if {[info exists master_orientations]} {
    foreach inst $macro_insts {
        set master [[$inst getMaster] getName]
        if {[dict exists $master_orientations $master]} {
            set orient [dict get $master_orientations $master]
            verdict [expr {[$inst getOrient] eq $orient}] \
                "macro [$inst getName] ($master): orientation [$inst getOrient] (target $orient)"
        }
    }
}
verdict [expr {[llength $macro_insts] == $macro_count}] \
    "macros placed: [llength $macro_insts] (target $macro_count)"

# Keep-outs around macros
set halo_dx [um2dbu $halo_x]
set halo_dy [um2dbu $halo_y]
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macro_insts {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo_dx && [$box xMin] < [$keepout xMax] + $halo_dx &&
            [$box yMax] > [$keepout yMin] - $halo_dy && [$box yMin] < [$keepout yMax] + $halo_dy} {
            lappend intruders "[$inst getName] by [$macro getName]"
        }
    }
}
verdict [expr {[llength $intruders] == 0}] [string trim \
    [format "keep-outs of %.2f um beside and %.2f um above and below each macro: %d cells inside %s" \
         $halo_x $halo_y [llength $intruders] [lrange $intruders 0 4]]]

if {$level eq "rxbf_top"} {
    # Partition row and channels
    set rows {}
    foreach index {0 1 2 3} {
        set inst [$block findInst u_group$index]
        if {$inst ne "NULL"} {
            set box [$inst getBBox]
            lappend rows [list [$box xMin] [$box xMax] [$box yMin]]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    set ys [lsort -unique [lmap row $rows { lindex $row 2 }]]
    verdict [expr {[llength $rows] == 4 && [llength $ys] == 1 && [dbu2um [lindex $ys 0]] <= 4.32 + 1e-6}] \
        "partitions in one row on the south edge at y = [lmap y $ys { um $y }] um"
    set widest 0.0
    for {set i 1} {$i < [llength $rows]} {incr i} {
        set gap [dbu2um [expr {[lindex $rows $i 0] - [lindex $rows [expr {$i - 1}] 1]}]]
        set widest [expr {max($widest, $gap)}]
    }
    verdict [expr {$widest > 0 && $widest <= 12.0}] [format "widest channel between partitions %.3f um (at most 12)" $widest]
}

# ---------------------------------------------------------------------------
# Pins: edge and layer
# ---------------------------------------------------------------------------
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend edges west }
            if {[$box xMax] >= [$die xMax]} { lappend edges east }
            if {[$box yMin] <= [$die yMin]} { lappend edges south }
            if {[$box yMax] >= [$die yMax]} { lappend edges north }
            lappend edges [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $edges]
}

set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    set expected ""
    foreach {pattern edge layer} $pin_rules {
        if {[regexp "^($pattern)\$" $name]} {
            set expected [lsort [list $edge $layer]]
            break
        }
    }
    set found [pin_edge $bterm]
    if {$expected eq "" || $found ne $expected} {
        lappend misplaced "$name on {$found}, target {$expected}"
    }
}
verdict [expr {$pins > 0 && [llength $misplaced] == 0}] \
    [string trim "pin edges and layers: $pins pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"]

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set highest [$block getMaxRoutingLayer]
verdict [expr {$highest == $max_routing_layer}] \
    "highest signal routing layer M$highest (target M$max_routing_layer)"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Clock port behind a pin
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "unconnected"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set inputs [lmap pin [[$driver getInst] getITerms] {
            expr {[$pin isInputSignal] ? $pin : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return "[[$driver getInst] getName]"
        }
        set iterm [lindex $inputs 0]
    }
    return "too deep"
}

# Scan loads of a net
# Buffers and inverters that repair put on a chain are followed.
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list block $inst $pin]
                }
            } elseif {$pin eq "SI" && [$master isSequential]} {
                lappend found [list flop $inst]
            } elseif {![$master isSequential] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Flop output net
proc flop_output {inst} {
    foreach name {QN Q} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Scan flops
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    }
}

# Trace each chain
set on_chains 0
set chain_count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    incr chain_count
    set net [$bterm getNet]
    set flops 0
    set clocks {}
    set end "nothing"
    set through ""
    while {$net ne "NULL" && $flops <= 100000} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set end "[llength $loads] scan loads"
            break
        }
        lassign [lindex $loads 0] kind what pin
        if {$kind eq "port"} {
            set end $what
            break
        }
        if {$kind eq "block"} {
            # A partition's chain continues from its scan_out pin.
            set through "through [$what getName]/$pin"
            set out [$what findITerm [string map {scan_in scan_out} $pin]]
            set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
            continue
        }
        incr flops
        dict set clocks [clock_source [$what findITerm CLK]] 1
        set net [flop_output $what]
    }
    incr on_chains $flops
    set clock_list [dict keys $clocks]
    set ok [expr {$end eq "scan_out\[$chain\]" && $flops <= 800 && [llength $clock_list] <= 1}]
    if {[dict exists $chain_clocks $chain]} {
        set ok [expr {$ok && $through eq "" && $flops > 0 && $clock_list eq [dict get $chain_clocks $chain]}]
    } else {
        # Chains 8g to 8g+7 belong to u_group<g>.
        set partition "through u_group[expr {$chain / 8}]/scan_in\[[expr {$chain % 8}]\]"
        set ok [expr {$ok && $through eq $partition}]
    }
    verdict $ok [string trim "chain $chain: $flops flops, clocks {$clock_list}, ends at $end $through"]
}
verdict [expr {$chain_count == ($level eq "rxbf_group" ? 8 : 40)}] "scan chains: $chain_count"
verdict [expr {$on_chains == $scan_flops}] "scan flops on the chains: $on_chains of $scan_flops"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
puts "floorplan check of $level: [expr {$checks - $failures}] passed, $failures failed"
if {$failures > 0} {
    error "floorplan check of $level failed"
}
