# ============================================================================
# floorplan_group.tcl: partition die, SRAMs and pins
# ============================================================================

# Die settings
set utilization $outline(group_utilization)
set core_margin 1.08
set north_band $outline(group_north_band)
set column_gap 2.16
set halo_x 2.16
set halo_y 1.08

# ---------------------------------------------------------------------------
# Die
# ---------------------------------------------------------------------------
set area [design_area_summary]
set total [expr {[dict get $area std_area] + [dict get $area macro_area]}]
set side [expr {sqrt($total / $utilization / $outline(group_aspect))}]
set core_w [snap_up [expr {$side * $outline(group_aspect)}] $grid_x]
set core_h [snap_up $side $grid_y]
# A release that keeps an earlier outline gives the core's sides.
if {$outline(group_core_w) ne ""} {
    set core_w $outline(group_core_w)
    set core_h $outline(group_core_h)
}
set die_w [expr {$core_w + 2 * $core_margin}]
set die_h [expr {$core_h + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source [file join $kit_dir openRoad make_tracks.tcl]
puts [format "RXBF floorplan: rxbf_group die %.3f x %.3f um, core %.3f x %.3f um; cells %.1f um2, macros %.1f um2" \
          $die_w $die_h $core_w $core_h [dict get $area std_area] [dict get $area macro_area]]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_w}]
set core_uy [expr {$core_margin + $core_h}]
set cx [expr {$die_w / 2.0}]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set history [instances_of_master fakeram_256x64]
set tables [instances_of_master fakeram7_64x256]
if {[llength $history] != 4 || [llength $tables] != 2} {
    error "rxbf_group needs 4 fakeram_256x64 and 2 fakeram7_64x256, found [llength $history] and [llength $tables]"
}
lassign [master_size_um fakeram_256x64] hist_w hist_h
lassign [master_size_um fakeram7_64x256] tbl_w tbl_h

# History columns, pins facing inward
# SRAM k holds channels 8k to 8k+7. The columns stand on the west and east
# edges so that the staging and channel registers sit between them, beside
# their channels' AFE pins.
set west_x $core_lx
set east_x [snap_down [expr {$core_ux - $hist_w}] $grid_x]
# Both rows stand on the 2.160 um grid from the die origin, where the SRAMs'
# M4 pins meet the M4 tracks. The core edge at 1.080 um is half an M4 pitch
# off that grid, and the router then finds no access to the lower SRAMs' pins.
set low_y [snap_up $core_ly $grid_y]
set high_y [snap_up [expr {$low_y + $hist_h + $column_gap}] $grid_y]
place_block [lindex $history 0] $west_x $low_y MY
place_block [lindex $history 1] $west_x $high_y MY
place_block [lindex $history 2] $east_x $low_y R0
place_block [lindex $history 3] $east_x $high_y R0

# Focus tables, back to back
set tbl_y [snap_down [expr {$core_uy - $north_band - $tbl_h}] $grid_y]
set tbl0_x [snap_near [expr {$cx - $tbl_w}] $grid_x]
# Table 1 goes to the next grid step at least 0.1 um clear of table 0. Their
# obstructions fill M1 to M4 to the macro edges, and the 14 nm gap left by
# snapping the abutting position breaks the metal spacing rules.
set tbl1_x [snap_up [expr {$tbl0_x + $tbl_w + 0.1}] $grid_x]
# With spare islands (RXBF_SPARES=1, release 3.1) the tables stand 8.64 um
# further apart, so that an island between them reaches the pin registers in
# the north band above them. The pins keep the places that the abutting
# tables give them.
set tbl0_place $tbl0_x
set tbl1_place $tbl1_x
if {[info exists ::env(RXBF_SPARES)] && $::env(RXBF_SPARES)} {
    set tbl0_place [expr {$tbl0_x - 4.32}]
    set tbl1_place [expr {$tbl1_x + 4.32}]
}
place_block [lindex $tables 0] $tbl0_place $tbl_y R0
place_block [lindex $tables 1] $tbl1_place $tbl_y MY
if {$tbl0_place < $west_x + $hist_w + $halo_x + 2.0 || $tbl1_place + $tbl_w > $east_x - $halo_x - 2.0} {
    error "rxbf_group: the focus tables do not fit between the history columns"
}
if {$tbl_y < $high_y + $hist_h + $halo_y} {
    puts "RXBF floorplan: note: the focus tables reach down beside the upper history SRAMs"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# South edge, AFE inputs (M5)
set south_from [expr {$west_x + $hist_w + 4.0}]
set south_to [expr {$east_x - 4.0}]
set south [concat \
    [spread [bus_bits afe_data 16] $south_from [expr {$cx - 2.0}]] \
    [list [list afe_strobe $cx]] \
    [spread [lrange [bus_bits afe_data 32] 16 end] [expr {$cx + 2.0}] $south_to]]
place_edge_pins south M5 $south

# North edge, controls and scan (M5)
# Clock and reset stand at the centre, where the top's clock enters. Each
# scan pair stands at the centre of the stripe its chain is stitched in.
set tbl_ports [concat tbl_valid tbl_table [bus_bits tbl_addr 6] [bus_bits tbl_beat 3] [bus_bits tbl_data 32]]
set ctl_ports [concat ctl_start ctl_run [bus_bits ctl_zone 3] [bus_bits ctl_origin 11]]
set grp_ports [concat grp_valid [bus_bits grp_beam 4] [bus_bits grp_sum 17]]
set north [concat \
    [spread $tbl_ports [expr {$tbl0_x + 1.0}] [expr {$cx - 12.0}]] \
    [spread $ctl_ports [expr {$cx - 10.0}] [expr {$cx - 2.0}]] \
    [list [list clk_core $cx] [list rst_core_n [expr {$cx + 1.0}]]] \
    [spread $grp_ports [expr {$cx + 3.0}] [expr {$tbl1_x + $tbl_w - 1.0}]] \
    [list [list scan_en [expr {$cx - 0.5}]] [list test_mode [expr {$cx + 0.5}]]]]
set chains 8
for {set i 0} {$i < $chains} {incr i} {
    set stripe_centre [expr {$core_lx + ($i + 0.5) * $core_w / $chains}]
    lappend north [list "scan_in\[$i\]" [expr {$stripe_centre - 0.3}]]
    lappend north [list "scan_out\[$i\]" [expr {$stripe_centre + 0.3}]]
}
place_edge_pins north M5 $north
check_all_pins_placed
