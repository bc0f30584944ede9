# ============================================================================
# cts_group.tcl: stage 7, partition clock tree and repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts_group.tcl]
set stage 7_cts
stage_begin $stage
open_stage [file join $build_dir 6_placed.odb]
free_hold_cells
set_level_routing_layers
set block [ord::get_db_block]

# Clock wires are estimated on M5, the middle of the clock layers, because the
# kit's average clock wire is a lower layer's (51 ohm/um against 19).
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# The buffer cell is named because the freed HB delay cells would otherwise be
# taken as the smallest buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_[kit_vt_tag [lindex $flow_vts 0]]
detailed_placement

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# LVT buffers keep the insertion delay short, and with it what the derates take
# from every port path. At SS on estimated wires, RVT cells of drive 8 to 16
# gave 229 ps (175 buffers) and LVT 180 ps (133 buffers). The 20 ps skew limit
# keeps every register well within the 30 ps of the mean arrival that the port
# budgets ask for.
set vt [kit_vt_tag LVT]
set tree_cells [lmap drive {8 12f 16f} { string cat BUFx${drive}_ASAP7_75t_ $vt }]
set root_cell BUFx24_ASAP7_75t_$vt
set max_skew 20.0

# SRAM clock pins on clk_core
set sram_count 0
foreach iterm [[$block findNet clk_core] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        incr sram_count
    }
}
if {$sram_count != 6} {
    error "$stage: expected the six SRAM clock pins on clk_core, found $sram_count"
}

# Build the tree
clock_tree_synthesis -buf_list $tree_cells -root_buf $root_cell -max_skew $max_skew
report_cts -out_file [file join $report_dir ${stage}_tree.txt]

# Clock nets at twice the width and spacing, leaves included. The timer counts
# coupling against the clock, and on a port's register and its reference
# register that comes straight off the afe_* setup and hold window, which
# widened by about 2 ps.
create_ndr -name clock_2w2s -width *2 -spacing *2
assign_ndr -ndr clock_2w2s -all_clocks

# ---------------------------------------------------------------------------
# Constraints on the tree
# ---------------------------------------------------------------------------
# The constraints are read again with ::clock_tree_built set, so that
# at_mean_arrival finds its reference register on the built tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints impl
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SRAMs on the register tree
# ---------------------------------------------------------------------------
# The tree builder gives each SRAM a leaf buffer at the registers' level, so
# the SRAMs get no separate early tree. The stage stops where an SRAM clock
# pin is driven from elsewhere or clocked beyond the skew limit.

# Mean rising latency at a corner
proc rise_latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk_core arrival at [get_full_name $pin] ($corner): $text"
    }
    return [expr {($early + $late) / 2.0}]
}
proc is_block_pin {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    return [[$inst getMaster] isBlock]
}

# Register and SRAM clock pins
set register_pins {}
set sram_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    if {[is_block_pin $pin]} {
        lappend sram_pins $pin
    } else {
        lappend register_pins $pin
    }
}
if {[llength $sram_pins] != $sram_count} {
    error "$stage: [llength $sram_pins] of the $sram_count SRAM clock pins are clocked by clk_core after the tree"
}

# Latency ranges by corner
foreach corner {slow fast} {
    set values [lmap pin $register_pins { rise_latency $pin $corner }]
    set reg_min [tcl::mathfunc::min {*}$values]
    set reg_max [tcl::mathfunc::max {*}$values]
    stage_note $stage [format "clock latency at the %d registers (%s, estimated wires): %.1f to %.1f ps" \
                           [llength $values] $corner $reg_min $reg_max]
    foreach pin $sram_pins {
        set name [get_full_name $pin]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![string match clkbuf_* [get_full_name $driver]]} {
            error "$stage: the SRAM clock pin $name is driven by [get_full_name $driver], not by a buffer of the tree"
        }
        set latency [rise_latency $pin $corner]
        if {$latency < $reg_min - $max_skew || $latency > $reg_max + $max_skew} {
            error [format "%s: the SRAM clock pin %s is clocked at %.1f ps (%s), off the registers' %.1f to %.1f ps" \
                       $stage $name $latency $corner $reg_min $reg_max]
        }
        stage_note $stage [format "SRAM clock pin %s (%s): %.1f ps, from %s" $name $corner $latency [get_full_name $driver]]
    }
}

# ---------------------------------------------------------------------------
# Repair on the tree
# ---------------------------------------------------------------------------
stage_note $stage "after the tree, before repair: [timing_note]"
stage_note $stage "after the tree: [cell_note [cell_counts]]"

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Cells after the first hold repair
set counts [cell_counts]
stage_note $stage "cells after the first hold repair: [cell_note $counts]"

# Input hold windows
set widened [widen_input_hold_windows $stage $hold_margin]
stage_note $stage "registers behind input ports given a wider hold window: $widened"

# Legalize and report
detailed_placement
check_placement
estimate_parasitics -placement

stage_note $stage "after repair and legalization: [timing_note]"
set area [design_area_summary]
stage_note $stage [area_note $area]
write_timing_reports $stage

stage_end $stage
write_db [file join $build_dir 7_cts.odb]
