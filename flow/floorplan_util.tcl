# ============================================================================
# floorplan_util.tcl: floorplan helpers
# ============================================================================

# Macro placement grid
# A macro origin on 0.432 um in x (8 sites, 9 M5 tracks) and 2.160 um in y
# (8 rows, 45 M4 tracks) puts its pins on tracks and its edges on rows.
set grid_x 0.432
set grid_y 2.160

# Snapping
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_near {value step} {
    return [expr {round($value / $step) * $step}]
}

# Instances of a master
# Names are sorted as in a dictionary so that u_ram[0] to u_ram[3] come in
# index order.
proc instances_of_master {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# Size of a master
proc master_size_um {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name is loaded" }
    return [list [dbu2um [$master getWidth]] [dbu2um [$master getHeight]]]
}

# Fixed macro placement
# R0 keeps the kit SRAMs' pins on their west edge, MY puts them on the east.
proc place_block {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "RXBF floorplan: %s (%s) at %.3f %.3f %s" [$inst getName] \
              [[$inst getMaster] getName] $x $y $orient]
}

# Pins along a die edge
proc place_edge_pins {edge layer positions {min_gap 0.192}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set lx [dbu2um [$die xMin]]
    set ly [dbu2um [$die yMin]]
    set ux [dbu2um [$die xMax]]
    set uy [dbu2um [$die yMax]]
    set ordered [lsort -real -index 1 $positions]
    set last -1e9
    set placed {}
    foreach pair $ordered {
        lassign $pair name at
        if {$at < $last + $min_gap} {
            set at [expr {$last + $min_gap}]
        }
        lappend placed [list $name $at]
        set last $at
    }
    set limit [expr {$edge in {north south} ? $ux - 1.0 : $uy - 1.0}]
    if {$last > $limit} {
        error "place_edge_pins: the $edge edge has no room for [llength $positions] pins ($last > $limit um)"
    }
    foreach pair $placed {
        lassign $pair name at
        if {[$block findBTerm $name] eq "NULL"} {
            error "place_edge_pins: no port $name"
        }
        switch -- $edge {
            north { set xy [list $at $uy] }
            south { set xy [list $at $ly] }
            west { set xy [list $lx $at] }
            east { set xy [list $ux $at] }
        }
        place_pin -pin_name $name -layer $layer -location $xy -force_to_die_boundary
    }
}

# Bits of a bus
proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Even spread along an edge
proc spread {names from to} {
    set n [llength $names]
    set out {}
    set i 0
    foreach name $names {
        if {$n == 1} {
            set at [expr {($from + $to) / 2.0}]
        } else {
            set at [expr {$from + ($to - $from) * $i / double($n - 1)}]
        }
        lappend out [list $name $at]
        incr i
    }
    return $out
}

# Ports by pattern
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

# Every signal port placed
proc check_all_pins_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {[llength [$bterm getBPins]] == 0} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "ports without a pin: [lrange $missing 0 9] ([llength $missing] in all)"
    }
}

# Taps and end caps
# Taps stand 20 um apart in a checkerboard, so that no cell lies more than the
# 30 um of the sign-off tap rule from one.
proc insert_taps {halo_x halo_y} {
    global flow_vts
    set tap TAPCELL_ASAP7_75t_[kit_vt_tag [lindex $flow_vts 0]]
    tapcell -distance 20 -tapcell_master $tap -endcap_master $tap \
        -halo_width_x $halo_x -halo_width_y $halo_y
}

# Top M7 strap pitch
# The partition's IR run takes its sources on this pitch, where the top's M7
# straps cross its M6 supply pins.
set top_m7_pitch 5.4

# Register fences
# The region is INCLUSIVE, so other cells may stand in it too. Only the
# flip-flops are held in the box, and their logic follows them.
proc fence_registers {name box patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [um2dbu $x0] [um2dbu $y0] [um2dbu $x1] [um2dbu $y1]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        set inst_name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $region addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "fence_registers: no register matches $patterns"
    }
    puts [format "RXBF floorplan: region %s (%.1f %.1f %.1f %.1f um) holds %d registers of %s" $name $x0 $y0 $x1 $y1 $count $patterns]
    return $count
}
