# ============================================================================
# floorplan_top.tcl: top die, partitions, SRAMs and pins
# ============================================================================

# Die settings
# The partitions stand one margin above the south edge, a strip for the AFE
# wires and the strobe's buffers.
set margin 4.32
set channel 10.8
set core_margin 1.08
# Halos
set halo_x 1.08
set halo_y 1.08
# Rows between the history SRAMs
set history_gap 4.32

# Instances and sizes
set groups [instances_of_master rxbf_group]
if {[llength $groups] != 4} {
    error "rxbf_top needs 4 rxbf_group instances, found [llength $groups]"
}
set coefs [instances_of_master fakeram7_64x256]
set histories [instances_of_master fakeregfile_128x64]
if {[llength $coefs] != 1 || [llength $histories] != 2} {
    error "rxbf_top needs 1 fakeram7_64x256 and 2 fakeregfile_128x64, found [llength $coefs] and [llength $histories]"
}
lassign [master_size_um rxbf_group] part_w part_h
lassign [master_size_um fakeram7_64x256] coef_w coef_h
lassign [master_size_um fakeregfile_128x64] hist_w hist_h

# ---------------------------------------------------------------------------
# Die
# ---------------------------------------------------------------------------
# The width is raised where needed to hold an even number of bump columns, so
# that VDD and VSS get as many columns each and every partition has bumps of
# both nets within 50 um. The extra width is shared by the side margins.
source [file join [file dirname [info script]] bumps.tcl]
set row_w [expr {4 * $part_w + 3 * $channel}]
set die_w [snap_up [expr {2 * $margin + $row_w}] $grid_x]
set bump_columns_fit [expr {int(floor(($die_w - $bump_pad) / $bump_pitch)) + 1}]
if {$bump_columns_fit % 2 == 1} {
    set die_w [snap_up [expr {$bump_columns_fit * $bump_pitch + $bump_pad}] $grid_x]
}
set side_margin [expr {($die_w - $row_w) / 2.0}]
set die_h [snap_up [expr {$die_w / 3.0}] $grid_y]
set north_y0 [expr {$margin + $part_h + $halo_y}]
set north_y1 [expr {$die_h - $core_margin}]
if {$north_y1 - $north_y0 < $coef_h + 2 * $halo_y} {
    error [format "rxbf_top: the north region (%.2f um) cannot hold the %.2f um coefficient SRAM" [expr {$north_y1 - $north_y0}] $coef_h]
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source [file join $kit_dir openRoad make_tracks.tcl]
puts [format "RXBF floorplan: rxbf_top die %.3f x %.3f um (%.2f:1), partitions %.3f x %.3f um, north region %.2f um tall" \
          $die_w $die_h [expr {$die_w / $die_h}] $part_w $part_h [expr {$north_y1 - $north_y0}]]
set cx [expr {$die_w / 2.0}]

# ---------------------------------------------------------------------------
# Partitions along the south edge
# ---------------------------------------------------------------------------
set part_x {}
for {set g 0} {$g < 4} {incr g} {
    set x [snap_near [expr {$side_margin + $g * ($part_w + $channel)}] $grid_x]
    lappend part_x $x
    place_block [lindex $groups $g] $x $margin R0
}

# Side strips
# The 3 um of rows between the die edge and the outer partitions take no
# cells. Logic placed there sat up to 25 um from its drivers in the north
# region, and the router reached it round the partition's corner, through the
# south strip (a 250 um net whose far pins read 0.417 ns of slew at sign-off).
set west_x1 [expr {[lindex $part_x 0] - $halo_x}]
set east_x0 [expr {[lindex $part_x 3] + $part_w + $halo_x}]
set strip_y0 [expr {$margin - $halo_y}]
foreach strip [list [list $core_margin $west_x1] [list $east_x0 [expr {$die_w - $core_margin}]]] {
    lassign $strip x0 x1
    # Soft, so that the fixed end caps and taps in the strip stay legal
    set blockage [odb::dbBlockage_create [ord::get_db_block] [um2dbu $x0] [um2dbu $strip_y0] [um2dbu $x1] [um2dbu $north_y0]]
    $blockage setSoft
    puts [format "RXBF floorplan: no cells in the side strip %.2f to %.2f um, y %.2f to %.2f um" $x0 $x1 $strip_y0 $north_y0]
}

# ---------------------------------------------------------------------------
# FIR SRAMs
# ---------------------------------------------------------------------------
# Every SRAM pin faces the MAC array. The history SRAMs stand west of it (MY)
# with a channel of rows between them for the first one's pins, and the
# coefficient SRAM east of it (R0). The output stage's room is at the centre.
set out_room 40.0
set mac_width 40.0
set hist0_x [snap_up [expr {$cx + $out_room}] $grid_x]
set hist1_x [snap_up [expr {$hist0_x + $hist_w + $history_gap}] $grid_x]
set coef_x [snap_up [expr {$hist1_x + $hist_w + $mac_width}] $grid_x]
set hist_y [snap_down [expr {$north_y1 - $hist_h}] $grid_y]
set coef_y [snap_down [expr {$north_y1 - $coef_h}] $grid_y]
if {$coef_x + $coef_w > $die_w - $core_margin} {
    error "rxbf_top: the FIR's SRAMs do not fit east of the centre"
}
place_block [lindex $histories 0] $hist0_x $hist_y MY
place_block [lindex $histories 1] $hist1_x $hist_y MY
place_block [lindex $coefs 0] $coef_x $coef_y R0

# ---------------------------------------------------------------------------
# Register regions
# ---------------------------------------------------------------------------
# The command interface is held at the west end by its pins, so that the
# clk_seq tree stays there. The output registers are held at the beam pins
# because the beam_ready path has 299 ps inside the block. Only registers are
# held, and their logic follows.
set north_box_y0 [expr {$north_y0 + $halo_y}]
fence_registers command [list $core_margin $north_box_y0 [expr {$core_margin + 50.0}] $north_y1] \
    {u_cmd_cdc.* u_cmd_decode.*}
fence_registers output [list [expr {$cx - 20.0}] [expr {$north_y1 - 14.0}] [expr {$cx + 20.0}] $north_y1] \
    {u_out_stage.beam_* u_out_stage.stg_* u_out_stage.ready_q* u_out_stage.valid_q*}
fence_registers cic [list $cx $north_box_y0 $coef_x [expr {$hist_y - $halo_y}]] \
    {u_cic_dec.*}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Partition pin positions
set block [ord::get_db_block]
set part_master [[ord::get_db] findMaster rxbf_group]
proc master_pin_x {master pin} {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} { error "rxbf_group has no pin $pin" }
    set box [$mterm getBBox]
    return [dbu2um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# South edge, AFE bits under their pins (M5)
set south {}
for {set g 0} {$g < 4} {incr g} {
    for {set i 0} {$i < 32} {incr i} {
        set x [expr {[lindex $part_x $g] + [master_pin_x $part_master "afe_data\[$i\]"]}]
        lappend south [list "afe_data\[[expr {32 * $g + $i}]\]" $x]
    }
}
# Centre channel, clock, reset and strobe
# The clock tree starts here, so that it reaches the four partitions and the
# north region alike.
set centre_channel [expr {[lindex $part_x 1] + $part_w + $channel / 2.0}]
lappend south [list clk_core [expr {$centre_channel - 2.0}]]
lappend south [list rst_core_n [expr {$centre_channel}]]
lappend south [list afe_strobe [expr {$centre_channel + 2.0}]]
place_edge_pins south M5 $south

# North edge, beam stream (M5)
set beam_ports [concat [bus_bits beam_data 16] [bus_bits beam_index 4] beam_last beam_valid beam_ready]
place_edge_pins north M5 [spread $beam_ports [expr {$cx - 6.0}] [expr {$cx + 6.0}]]

# West edge, command stream (M4)
set cmd_ports [concat clk_seq rst_seq_n cmd_valid cmd_ready [bus_bits cmd_data 32]]
place_edge_pins west M4 [spread $cmd_ports [expr {$north_y0 + 4.0}] [expr {$north_y1 - 4.0}]]

# East edge, top scan ports (M4)
set top_chain_ports {}
for {set k 32} {$k < 40} {incr k} {
    lappend top_chain_ports "scan_in\[$k\]" "scan_out\[$k\]"
}
place_edge_pins east M4 [spread [concat scan_en test_mode $top_chain_ports] [expr {$north_y0 + 4.0}] [expr {$north_y1 - 4.0}]]

# North edge, partition scan ports (M5)
# Each port stands above its partition's own scan pin, so that the scan wire
# crosses only the north region (about 54 um). A port over an SRAM or the beam
# ports moves to the nearest free stretch of the edge, in a row away from it.
set edge_pitch 0.576
set blocked [list [list [expr {$cx - 7.0}] [expr {$cx + 7.0}]]]
foreach inst [concat $histories $coefs] {
    set box [$inst getBBox]
    lappend blocked [list [expr {[dbu2um [$box xMin]] - $halo_x}] [expr {[dbu2um [$box xMax]] + $halo_x}]]
}
# Blocked spans less than 6 um apart, such as across the channel between the
# history SRAMs, are merged.
set merged {}
foreach span [lsort -real -index 0 $blocked] {
    lassign $span x0 x1
    if {[llength $merged] > 0 && $x0 - [lindex $merged end 1] < 6.0} {
        lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
    } else {
        lappend merged $span
    }
}
set blocked $merged
set north_scan {}
set moved [dict create]
for {set g 0} {$g < 4} {incr g} {
    for {set j 0} {$j < 8} {incr j} {
        set k [expr {8 * $g + $j}]
        foreach kind {scan_in scan_out} {
            set x [expr {[lindex $part_x $g] + [master_pin_x $part_master "$kind\[$j\]"]}]
            set port "$kind\[$k\]"
            set free 1
            foreach span $blocked {
                lassign $span x0 x1
                if {$x > $x0 && $x < $x1} {
                    set free 0
                    set side [expr {$x - $x0 < $x1 - $x ? "west" : "east"}]
                    dict lappend moved [list $x0 $x1 $side] $port
                }
            }
            if {$free} {
                lappend north_scan [list $port $x]
            }
        }
    }
}
dict for {key ports} $moved {
    lassign $key x0 x1 side
    set n 0
    foreach port $ports {
        if {$side eq "west"} {
            lappend north_scan [list $port [expr {$x0 - $n * $edge_pitch}]]
        } else {
            lappend north_scan [list $port [expr {$x1 + $n * $edge_pitch}]]
        }
        incr n
    }
}
place_edge_pins north M5 $north_scan
foreach pair [lsort -real -index 1 $north_scan] {
    puts [format "RXBF floorplan: north edge %-13s x %.3f um" [lindex $pair 0] [lindex $pair 1]]
}
check_all_pins_placed
