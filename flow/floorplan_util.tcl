# Harmotome-RXBF: helpers of the floorplan scripts (flow/floorplan_group.tcl,
# flow/floorplan_top.tcl). Objects are found by query (master names and
# instance names), never by fixed lists of cells.

# Placement grids of the kit: sites are 0.054 um wide and rows 0.270 um tall;
# M4 tracks (the macros' pin layer) step 0.048 um and M5 tracks 0.048 um.
# A macro whose origin is on 0.432 um in x (8 sites, 9 M5 tracks) and on
# 2.160 um in y (8 rows, 45 M4 tracks) has its pins on tracks and its edges
# on the rows.
set grid_x 0.432
set grid_y 2.160

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_near {value step} {
    return [expr {round($value / $step) * $step}]
}

# Instances whose master is the named cell, in dictionary order of their
# names, so that index numbers in the names (u_ram[0] .. u_ram[3]) give the order.
proc instances_of_master {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc master_size_um {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name is loaded" }
    return [list [dbu2um [$master getWidth]] [dbu2um [$master getHeight]]]
}

# Places a macro with its lower-left corner at (x, y) in microns, fixed.
# Orientation R0 keeps the kit SRAMs' pins on their west edge; MY puts them
# on the east edge.
proc place_block {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "RXBF floorplan: %s (%s) at %.3f %.3f %s" [$inst getName] \
              [[$inst getMaster] getName] $x $y $orient]
}

# Pins on one edge of the die. positions is a list of {port x_or_y} in
# microns along the edge; they are put in order and kept at least min_gap
# apart (pushed along the edge where two groups meet), then placed on the
# layer's tracks at the die boundary.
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

# Bits of a bus port, lowest first: {name[0] name[1] ...}.
proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spreads names evenly over [from, to] (um along the edge).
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

# Ports of the design whose names match a glob pattern, in dictionary order.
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

# Checks that every signal port has been placed.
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

# Taps and end caps: the kit's TAPCELL in every row, at most 30 um from any
# cell of its well (sign-off's rule): taps 20 um apart in a checkerboard.
# Rows stop halo_x (um) beside each macro, where its pins fan out, and
# halo_y above and below it.
proc insert_taps {halo_x halo_y} {
    global flow_vts
    set tap TAPCELL_ASAP7_75t_[kit_vt_tag [lindex $flow_vts 0]]
    tapcell -distance 20 -tapcell_master $tap -endcap_master $tap \
        -halo_width_x $halo_x -halo_width_y $halo_y
}

# Pitch of the top's M7 straps (one VDD and one VSS in each), which cross
# and feed the partitions' M6 supply pins: the top's grid (flow/pdn_top.tcl)
# draws them, the partition's IR check (flow/ir.tcl) takes its sources there.
set top_m7_pitch 5.4

# Keeps the registers of a unit inside a box of the floorplan: a region of
# type INCLUSIVE (other cells may stand in it too) holding the flip-flops
# whose instance names match one of the patterns. Global and detailed
# placement keep them inside; their logic follows them. Returns the count.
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
