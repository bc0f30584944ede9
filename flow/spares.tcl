# ============================================================================
# spares.tcl: stage 4b, spare-cell islands
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set stage 4_spares
stage_begin $stage
open_stage [file join $build_dir 4_global_place.odb]
set block [ord::get_db_block]
set db [ord::get_db]

# ---------------------------------------------------------------------------
# Island contents
# ---------------------------------------------------------------------------
# Type, cell and count. Every cell is RVT and takes whole sites. The rows
# give the island's three rows of cells, about 2.8 um wide each.
set contents {
    sdff SDFHx1  2
    inv  INVx1   2
    buf  BUFx4   1
    nand NAND2x1 2
    nor  NOR2x1  2
    and  AND2x2  1
    or   OR2x2   1
    xor  XOR2x1  1
    aoi  AOI22x1 1
    oai  OAI22x1 1
    hb   HB1xp67 2
    tie  TIELOx1 1
}
set island_rows {
    {sdff0 sdff1}
    {inv0 inv1 buf0 nand0 nand1 nor0 nor1 tie0}
    {and0 or0 xor0 aoi0 oai0 hb0 hb1}
}
set master_of [dict create]
foreach {type cell count} $contents {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "$stage: no master ${cell}_ASAP7_75t_R"
    }
    for {set n 0} {$n < $count} {incr n} {
        dict set master_of $type$n $master
    }
}
if {[llength [concat {*}$island_rows]] != [dict size $master_of]} {
    error "$stage: the island rows do not hold the island's [dict size $master_of] cells"
}

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
# Islands are chosen to reach the control registers within 25 um, so that
# legalization and repair, which move registers by a few um, leave them within
# the 30 um of the reach rule on the final layout. They keep 8 um from ports
# and the output register, the 5 um of the rule plus what legalization moves
# a port buffer or flop.
set group_islands 12
set top_grid      40.0
set reach_final   30.0
set reach_plan    25.0
set keep_clear    8.0
set candidate_step 2.16

# ---------------------------------------------------------------------------
# Clock domain of a register
# ---------------------------------------------------------------------------
# The clock port behind a net, through buffers, inverters and clock gates
array set domain_of_net {}
proc clock_domain {net} {
    global domain_of_net
    set key [$net getName]
    if {[info exists domain_of_net($key)]} { return $domain_of_net($key) }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set through [$inst findITerm CLK]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set through [$inst findITerm A]
            } else {
                error "clock path through $master ([$inst getName]) is not followed"
            }
            set port [clock_domain [$through getNet]]
        }
    }
    set domain_of_net($key) $port
    return $port
}

# ---------------------------------------------------------------------------
# Control registers by unit
# ---------------------------------------------------------------------------
set units {}
set unit_file [open [file join [file dirname [info script]] spare_units.txt]]
foreach line [split [read $unit_file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line unit_level unit include exclude
    if {$unit_level eq $level} {
        lappend units [list $unit $include $exclude]
    }
}
close $unit_file
if {![llength $units]} {
    error "$stage: flow/spare_units.txt names no control unit of $level"
}

set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    foreach entry $units {
        lassign $entry unit include exclude
        if {![regexp -- $include $name]} continue
        if {$exclude ne "-" && [regexp -- $exclude $name]} continue
        set domain [clock_domain [[$inst findITerm CLK] getNet]]
        lassign [$inst getLocation] x y
        lappend registers [list $name $unit $domain [dbu2um $x] [dbu2um $y]]
        break
    }
}
set domains [lsort -unique [lmap register $registers { lindex $register 2 }]]
foreach entry $units {
    set unit [lindex $entry 0]
    set count [llength [lsearch -all -index 1 $registers $unit]]
    if {$count == 0} {
        error "$stage: no register of unit $unit"
    }
    stage_note $stage "control unit $unit: $count registers"
}
stage_note $stage "clock domains of the control registers: $domains"

# ---------------------------------------------------------------------------
# Room for islands
# ---------------------------------------------------------------------------
# Rows stop at macro halos, since the taps cut them there. Fixed cells, the
# side strips' blockages and the room already given to islands are occupied.
set core [$block getCoreArea]
set core_lx [dbu2um [$core xMin]]
set core_ly [dbu2um [$core yMin]]
set core_ux [dbu2um [$core xMax]]
set core_uy [dbu2um [$core yMax]]
set site_w 0
set row_h 0
array set row_spans {}
array set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_w [$row getSpacing]
    set row_h [$box dy]
    lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
    set row_orient([$box yMin]) [$row getOrient]
}
set row_ys [lsort -integer [array names row_spans]]
set first_row_y [lindex $row_ys 0]

# Occupied spans by row origin y
array set occupied {}
proc occupy {x0 y0 x1 y1} {
    global occupied row_h first_row_y row_spans
    set k [expr {max(0, ($y0 - $first_row_y) / $row_h)}]
    for {set ry [expr {$first_row_y + $k * $row_h}]} {$ry < $y1} {incr ry $row_h} {
        if {$ry + $row_h <= $y0 || ![info exists row_spans($ry)]} continue
        lappend occupied($ry) [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Macros and the level's keep-out areas
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [dbu2um [$box xMin]] [dbu2um [$box yMin]] [dbu2um [$box xMax]] [dbu2um [$box yMax]] \
                                 [[$inst getMaster] getName]]
    }
}
# The partition's north band lies above its highest macro, the focus tables,
# and holds the pin registers and the wires to the north pins. At the top the
# islands stand in the north region, above the partitions, so never in a
# channel between them.
if {$level eq "rxbf_group"} {
    set room_y0 $core_ly
    set room_y1 [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 3 }]]
} else {
    set room_y0 [tcl::mathfunc::max {*}[lmap box $macro_boxes {
        expr {[lindex $box 4] eq "rxbf_group" ? [lindex $box 3] : 0.0}
    }]]
    set room_y1 $core_uy
}
stage_note $stage [format "island room: y %.2f to %.2f um" $room_y0 $room_y1]

# Points kept clear: ports, where the port buffers will stand, and at the top
# the output register, whose beam_ready path has its own budget.
set clear_points {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lassign [$bterm getFirstPinLocation] ok px py
    if {$ok} {
        lappend clear_points [list [dbu2um $px] [dbu2um $py]]
    }
}
set output_flops 0
if {$level eq "rxbf_top"} {
    foreach inst [$block getInsts] {
        if {![regexp {^u_out_stage\.beam_(data|index|last|valid)} [$inst getName]]} continue
        if {[$inst findITerm CLK] eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend clear_points [list [dbu2um $x] [dbu2um $y]]
        incr output_flops
    }
    if {$output_flops != 22} {
        error "$stage: expected the 22 flops of the output register, found $output_flops"
    }
}

# ---------------------------------------------------------------------------
# Island fit
# ---------------------------------------------------------------------------
# Free span of a row near x, on whole sites, or {} where none is within 3 um
proc free_span {row_y x_from width} {
    global occupied site_w row_spans
    set spans [expr {[info exists occupied($row_y)] ? $occupied($row_y) : {}}]
    set limit [um2dbu 3.0]
    for {set shift 0} {$shift <= $limit} {incr shift $site_w} {
        foreach sign {1 -1} {
            foreach segment $row_spans($row_y) {
                lassign $segment rx0 rx1
                set x [expr {$x_from + $sign * $shift}]
                set x [expr {$rx0 + (($x - $rx0) / $site_w) * $site_w}]
                set x1 [expr {$x + $width}]
                if {$x < $rx0 || $x1 > $rx1} continue
                set clash 0
                foreach span $spans {
                    lassign $span s0 s1
                    if {$s0 < $x1 && $s1 > $x} { set clash 1; break }
                }
                if {!$clash} { return $x }
            }
        }
    }
    return {}
}

# Row origins of three stacked rows around y, or {}
proc rows_at {y} {
    global row_h first_row_y row_spans
    set k [expr {([um2dbu $y] - $first_row_y) / $row_h}]
    set picked {}
    foreach j [list [expr {$k - 1}] $k [expr {$k + 1}]] {
        set ry [expr {$first_row_y + $j * $row_h}]
        if {$j < 0 || ![info exists row_spans($ry)]} { return {} }
        lappend picked $ry
    }
    return $picked
}

# Places of an island's cells around a centre, or {}
proc island_fit {cx cy} {
    global island_rows master_of
    set row_ys [rows_at $cy]
    if {![llength $row_ys]} { return {} }
    set places {}
    foreach row_cells $island_rows row_y $row_ys {
        set width 0
        foreach cell $row_cells {
            incr width [[dict get $master_of $cell] getWidth]
        }
        set x [free_span $row_y [expr {[um2dbu $cx] - $width / 2}] $width]
        if {$x eq ""} { return {} }
        foreach cell $row_cells {
            lappend places [list $cell $x $row_y]
            incr x [[dict get $master_of $cell] getWidth]
        }
    }
    return $places
}

# Bounding box of a fit, in um
proc fit_box {places} {
    global master_of
    set xs {}
    set ys {}
    foreach place $places {
        lassign $place cell x y
        set master [dict get $master_of $cell]
        lappend xs $x [expr {$x + [$master getWidth]}]
        lappend ys $y [expr {$y + [$master getHeight]}]
    }
    return [list [dbu2um [tcl::mathfunc::min {*}$xs]] [dbu2um [tcl::mathfunc::min {*}$ys]] \
                 [dbu2um [tcl::mathfunc::max {*}$xs]] [dbu2um [tcl::mathfunc::max {*}$ys]]]
}

# Box within the room and clear of the kept points
proc box_allowed {box} {
    global room_y0 room_y1 clear_points keep_clear core_lx core_ux
    lassign $box x0 y0 x1 y1
    if {$y0 < $room_y0 || $y1 > $room_y1 || $x0 < $core_lx || $x1 > $core_ux} { return 0 }
    foreach point $clear_points {
        lassign $point px py
        set dx [expr {max(0.0, max($x0 - $px, $px - $x1))}]
        set dy [expr {max(0.0, max($y0 - $py, $py - $y1))}]
        if {$dx + $dy < $keep_clear} { return 0 }
    }
    return 1
}

# ---------------------------------------------------------------------------
# Candidate centres
# ---------------------------------------------------------------------------
set candidates {}
for {set cy [expr {$room_y0 + 1.0}]} {$cy < $room_y1 - 1.0} {set cy [expr {$cy + $candidate_step}]} {
    for {set cx [expr {$core_lx + 2.0}]} {$cx < $core_ux - 2.0} {set cx [expr {$cx + $candidate_step}]} {
        set box [list [expr {$cx - 1.5}] [expr {$cy - 0.5}] [expr {$cx + 1.5}] [expr {$cy + 0.5}]]
        if {![box_allowed $box]} continue
        foreach macro $macro_boxes {
            lassign $macro mx0 my0 mx1 my1
            if {$cx > $mx0 - 1.5 && $cx < $mx1 + 1.5 && $cy > $my0 - 0.5 && $cy < $my1 + 0.5} {
                set box {}
                break
            }
        }
        if {![llength $box]} continue
        lappend candidates [list $cx $cy]
    }
}
stage_note $stage "candidate island centres: [llength $candidates]"

# ---------------------------------------------------------------------------
# Island placement
# ---------------------------------------------------------------------------
# An island is placed at the first candidate, in the order given, where its
# cells fit. Its room is then occupied.
set islands {}
proc place_island {ordered domain reason} {
    global islands occupied master_of
    foreach candidate $ordered {
        lassign $candidate cx cy
        set places [island_fit $cx $cy]
        if {![llength $places]} continue
        set box [fit_box $places]
        if {![box_allowed $box]} continue
        foreach place $places {
            lassign $place cell x y
            lappend occupied($y) [list $x [expr {$x + [[dict get $master_of $cell] getWidth]}]]
        }
        lassign $box x0 y0 x1 y1
        set centre [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        lappend islands [list $centre $domain $reason $places]
        return $centre
    }
    return {}
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Registers of a domain that no island of that domain reaches
proc uncovered {domain radius} {
    global registers islands
    set left {}
    foreach register $registers {
        lassign $register name unit register_domain x y
        if {$register_domain ne $domain} continue
        set reached 0
        foreach island $islands {
            if {[lindex $island 1] ne $domain} continue
            if {[distance [lindex $island 0] [list $x $y]] <= $radius} { set reached 1; break }
        }
        if {!$reached} { lappend left [list $x $y] }
    }
    return $left
}

# Candidates by the number of given points they reach, most first
# Points are bucketed on a 10 um grid so that each candidate reads only the
# buckets within the radius.
proc by_reach {points radius} {
    global candidates
    array set bucket {}
    foreach point $points {
        lassign $point x y
        lappend bucket([expr {int(floor($x / 10.0))}],[expr {int(floor($y / 10.0))}]) $x $y
    }
    set reach_cells [expr {int(ceil($radius / 10.0))}]
    set scored {}
    foreach candidate $candidates {
        lassign $candidate cx cy
        set bx [expr {int(floor($cx / 10.0))}]
        set by [expr {int(floor($cy / 10.0))}]
        set count 0
        set total 0.0
        for {set i [expr {$bx - $reach_cells}]} {$i <= $bx + $reach_cells} {incr i} {
            for {set j [expr {$by - $reach_cells}]} {$j <= $by + $reach_cells} {incr j} {
                if {![info exists bucket($i,$j)]} continue
                foreach {x y} $bucket($i,$j) {
                    set d [expr {abs($x - $cx) + abs($y - $cy)}]
                    if {$d <= $radius} {
                        incr count
                        set total [expr {$total + $d}]
                    }
                }
            }
        }
        if {$count > 0} {
            lappend scored [list $count [expr {-$total}] $candidate]
        }
    }
    return [lmap entry [lsort -integer -decreasing -index 0 [lsort -real -decreasing -index 1 $scored]] { lindex $entry 2 }]
}

# Reach
# Each domain's registers left unreached within the planning radius get
# islands of their own, the candidate reaching the most of them first.
# Registers beyond every candidate are tried at the full reach, then listed.
set unreachable {}
foreach domain $domains {
    foreach radius [list $reach_plan $reach_final] {
        while {1} {
            set left [uncovered $domain $radius]
            if {![llength $left]} break
            set ordered [by_reach $left $radius]
            if {![llength $ordered]} break
            if {![llength [place_island $ordered $domain reach]]} break
        }
    }
    foreach point [uncovered $domain $reach_final] {
        lappend unreachable [list $domain {*}$point]
    }
}
# The command interface's clk_seq registers get two islands at least, so that
# a fix there can take a two-flop synchronizer from either.
foreach domain $domains {
    if {$domain eq "clk_core"} continue
    while {[llength [lsearch -all -index 1 $islands $domain]] < 2} {
        set points [lmap register [lsearch -all -inline -index 2 $registers $domain] { lrange $register 3 4 }]
        set taken [lmap island [lsearch -all -inline -index 1 $islands $domain] { lindex $island 0 }]
        set ordered {}
        foreach candidate [by_reach $points $reach_plan] {
            set apart 1
            foreach centre $taken {
                if {[distance $candidate $centre] < 5.0} { set apart 0 }
            }
            if {$apart} { lappend ordered $candidate }
        }
        if {![llength [place_island $ordered $domain second]]} {
            error "$stage: no room for a second $domain island"
        }
    }
}
stage_note $stage "islands after the reach rule: [llength $islands]"

# Top grid
# The top's north region gets an island on every point of a 40 um grid, moved
# to the nearest candidate within 10 um where its cells fit. A grid point
# within 30 um of an island that the reach rule placed is left out, since
# that island serves the point already.
if {$level eq "rxbf_top"} {
    set pitch $top_grid
    set grid_count [expr {int(floor(($room_y1 - $room_y0) / $pitch)) + 1}]
    set first_y [expr {$room_y0 + (($room_y1 - $room_y0) - ($grid_count - 1) * $pitch) / 2.0}]
    for {set k 0} {$k < $grid_count} {incr k} {
        set gy [expr {$first_y + $k * $pitch}]
        for {set gx [expr {$core_lx + $pitch / 2.0}]} {$gx < $core_ux} {set gx [expr {$gx + $pitch}]} {
            set taken 0
            foreach island $islands {
                if {[distance [lindex $island 0] [list $gx $gy]] < $reach_final} { set taken 1 }
            }
            if {$taken} continue
            set near {}
            foreach candidate $candidates {
                set d [distance $candidate [list $gx $gy]]
                if {$d <= 10.0} { lappend near [list $d $candidate] }
            }
            set ordered [lmap entry [lsort -real -index 0 $near] { lindex $entry 1 }]
            place_island $ordered clk_core grid
        }
    }
    stage_note $stage "islands with the grid: [llength $islands]"
}

# Spread
# The partition's islands beyond those the reach rule needs go where they are
# farthest from every island.
if {$level eq "rxbf_group"} {
    while {[llength $islands] < $group_islands} {
        set scored {}
        foreach candidate $candidates {
            set nearest 1e18
            foreach island $islands {
                set nearest [expr {min($nearest, [distance $candidate [lindex $island 0]])}]
            }
            lappend scored [list $nearest $candidate]
        }
        set ordered [lmap entry [lsort -real -decreasing -index 0 $scored] { lindex $entry 1 }]
        if {![llength [place_island $ordered clk_core spread]]} {
            error "$stage: no room for island [llength $islands]"
        }
    }
    if {[llength $islands] > $group_islands} {
        stage_note $stage "note: the reach rule needs [llength $islands] islands, more than the $group_islands planned"
    }
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Islands are numbered west to east, then south to north. Inputs hang on the
# island's tie-low, flops on the scan enable and on their domain's clock net
# ahead of the tree, so the tree builder puts them on an ungated leaf. SI and
# QN are joined by the chain stitching. Every cell but the flops is set
# dont_touch, and every cell is fixed where it stands.
set scan_en_net [[$block findBTerm scan_en] getNet]
set islands [lsort -real -index 1 [lsort -real -index 0 [lmap island $islands {
    list {*}[lindex $island 0] {*}[lrange $island 1 end]
}]]]
set report [open [file join $report_dir spare_islands.txt] w]
puts $report [format "%-6s %-9s %-7s %9s %9s" island domain reason x_um y_um]
set count 0
set index 0
foreach island $islands {
    lassign $island cx cy domain reason places
    set id [format "%s%02d" [expr {$domain eq "clk_seq" ? "s" : "c"}] $index]
    incr index
    puts $report [format "%-6s %-9s %-7s %9.3f %9.3f" $id $domain $reason $cx $cy]
    set tie_net [odb::dbNet_create $block spare_${id}_tie]
    set clock_net [[$block findBTerm $domain] getNet]
    foreach place $places {
        lassign $place cell x y
        set master [dict get $master_of $cell]
        set inst [odb::dbInst_create $block $master spare_${id}_$cell]
        $inst setOrient $row_orient($y)
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {[string match tie* $cell]} { $iterm connect $tie_net }
                continue
            }
            switch -- $pin {
                CLK     { $iterm connect $clock_net }
                SE      { $iterm connect $scan_en_net }
                SI      {}
                default { $iterm connect $tie_net }
            }
        }
        if {![string match sdff* $cell]} {
            $inst setDoNotTouch 1
        }
        incr count
    }
    $tie_net setDoNotTouch 1
}
close $report
global_connect

# Summary
set flops [expr {2 * [llength $islands]}]
stage_note $stage "islands: [llength $islands] ([llength [lsearch -all -index 2 $islands clk_seq]] on clk_seq), spare cells: $count, spare flops: $flops"
foreach entry $units {
    set unit [lindex $entry 0]
    set worst 0.0
    foreach register [lsearch -all -inline -index 1 $registers $unit] {
        lassign $register name register_unit domain x y
        set nearest 1e18
        foreach island $islands {
            if {[lindex $island 2] ne $domain} continue
            set nearest [expr {min($nearest, [distance [lrange $island 0 1] [list $x $y]])}]
        }
        set worst [expr {max($worst, $nearest)}]
    }
    stage_note $stage [format "unit %s: farthest register %.1f um from an island of its domain (global placement)" $unit $worst]
}
foreach point $unreachable {
    lassign $point domain x y
    stage_note $stage [format "note: no island place within %.0f um of the %s register at %.2f %.2f" $reach_final $domain $x $y]
}
stage_note $stage "registers beyond the reach of every island place: [llength $unreachable]"
stage_end $stage
write_db [file join $build_dir 4_spares.odb]
