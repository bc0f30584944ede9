# ============================================================================
# ir.tcl: early static IR estimate of a level
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] floorplan_util.tcl]
stage_begin ir

# Placed database at TT
set odb [rxbf_env RXBF_IR_ODB]
read_views {typical}
read_db $odb
read_constraints func
set_wire_values
set volts 0.70
if {$level eq "rxbf_top"} {
    # M8 and M9 carry no resistance in the kit's LEF, so the figures of
    # the kit's extraction rules (ohm per square) are set here.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
estimate_parasitics -placement

# Workload
# This estimates the power virus at TT (0.7 V) and is not the virus run. A
# partition draws about 55 mW and the top's own logic 35 mW, with the SRAMs at
# their specified figures, all scaled with the clock in a speed grade
# (flow/variant.tcl). One activity for all nets is scaled to reach the cells'
# share, so that power spreads with the cells' loads.
set block [ord::get_db_block]
set sram_mw $grade(sram_mw)
if {$level eq "rxbf_group"} {
    set target_mw [expr {55.0 * $grade(logic_scale)}]
} else {
    set target_mw [expr {35.0 * $grade(logic_scale)}]
    set block_mw [expr {55.0 * $grade(logic_scale)}]
}

# Fixed powers, SRAMs and partitions
set fixed_mw 0.0
set fixed_insts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_mw $master]} {
        set mw [dict get $sram_mw $master]
    } elseif {$master eq "rxbf_group"} {
        set mw $block_mw
    } else {
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw / 1000.0}]
    lappend fixed_insts $inst
    if {$master ne "rxbf_group"} {
        set fixed_mw [expr {$fixed_mw + $mw}]
    }
}

# Cell power at an activity
proc cell_power_mw {activity fixed_insts} {
    set_power_activity -global -activity $activity
    set_power_activity -input -activity $activity
    # design_power lists total, then sequential, combinational, clock, macro and
    # pad, each as internal, switching, leakage and total.
    set groups [sta::design_power [sta::cmd_scene]]
    return [expr {1000.0 * ([lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15])}]
}
# Activity for the cells' share
# Power is linear in activity, so two runs fix the activity.
set p1 [cell_power_mw 0.1 $fixed_insts]
set p2 [cell_power_mw 0.2 $fixed_insts]
set per_activity [expr {($p2 - $p1) / 0.1}]
set static [expr {$p1 - 0.1 * $per_activity}]
set cells_mw [expr {$target_mw - $fixed_mw}]
set activity [expr {($cells_mw - $static) / $per_activity}]
if {$activity <= 0} {
    error "ir: the cells' leakage alone ($static mW) exceeds their share ($cells_mw mW)"
}
set p [cell_power_mw $activity $fixed_insts]
stage_note ir [format "workload: %.1f mW of cells at activity %.3f (%.2f mW of it independent of activity), %.1f mW of SRAMs, %.1f mW in all" \
    $p $activity $static $fixed_mw [expr {$p + $fixed_mw}]]

# ---------------------------------------------------------------------------
# Source points
# ---------------------------------------------------------------------------
set die [$block getDieArea]
set die_ux [dbu2um [$die xMax]]
set die_uy [dbu2um [$die yMax]]
proc strap_boxes {net layer} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            if {[[$sbox getTechLayer] getName] ne $layer} continue
            lappend boxes [list [dbu2um [$sbox xMin]] [dbu2um [$sbox yMin]] [dbu2um [$sbox xMax]] [dbu2um [$sbox yMax]]]
        }
    }
    return $boxes
}

# Source file
proc write_sources {file points volts} {
    set f [open $file w]
    foreach p $points {
        lassign $p x y size
        puts $f [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
    }
    close $f
}

# Analysis by net
foreach net {VDD VSS} {
    set v [expr {$net eq "VDD" ? $volts : 0.0}]
    set points {}
    if {$level eq "rxbf_group"} {
        # Sources at the top's M7 crossings
        foreach box [strap_boxes $net M6] {
            lassign $box x0 y0 x1 y1
            set y [expr {($y0 + $y1) / 2}]
            for {set x [expr {$x0 + $top_m7_pitch / 2}]} {$x < $x1} {set x [expr {$x + $top_m7_pitch}]} {
                lappend points [list $x $y 0.3]
            }
        }
    } else {
        # Sources across each bump pad on M9
        source [file join [file dirname [info script]] bumps.tcl]
        foreach bump [bump_sites $net] {
            lassign $bump bx by
            foreach box [strap_boxes $net M9] {
                lassign $box x0 y0 x1 y1
                if {$x1 < $bx - $bump_pad / 2 || $x0 > $bx + $bump_pad / 2} continue
                set x [expr {($x0 + $x1) / 2}]
                for {set y [expr {$by - $bump_pad / 2}]} {$y <= $by + $bump_pad / 2} {set y [expr {$y + 2.0}]} {
                    if {$y >= $y0 && $y <= $y1} {
                        lappend points [list $x $y 1.0]
                    }
                }
            }
        }
    }
    if {[llength $points] == 0} {
        error "ir: no source points for $net"
    }
    set vsrc [file join $report_dir ir_${net}_sources.csv]
    write_sources $vsrc $points $v
    set_pdnsim_net_voltage -net $net -voltage $v
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file [file join $report_dir ir_${net}.csv]
    # Worst and mean drop
    set worst 0.0
    set sum 0.0
    set count 0
    set f [open [file join $report_dir ir_${net}.csv]]
    while {[gets $f line] >= 0} {
        set fields [split $line ,]
        set value [lindex $fields end]
        if {![string is double -strict $value]} continue
        set drop [expr {abs($value - $v)}]
        set worst [expr {max($worst, $drop)}]
        set sum [expr {$sum + $drop}]
        incr count
    }
    close $f
    if {$count == 0} {
        error "ir: no voltages were written for $net"
    }
    stage_note ir [format "%s: %d source points, worst static drop %.2f mV (%.3f%% of %.2f V), mean %.2f mV over %d pins" \
        $net [llength $points] [expr {1000 * $worst}] [expr {100 * $worst / $volts}] $volts [expr {1000 * $sum / $count}] $count]
}
stage_end ir
