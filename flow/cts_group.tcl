# Harmotome-RXBF stage 7 of the partition (rxbf_group): clock tree, then
# setup and hold repair on the tree.
#
# Reads RXBF_BUILD/6_placed.odb with the SS and FF corners loaded and the
# flow's constraints (impl mode). The partition has one clock, clk_core,
# entering at the centre of the north edge (flow/floorplan_group.tcl), with
# 5,186 scan flops and six SRAM clock pins as sinks and no clock gate.
#
# First every port gets a buffer (sign-off's electrical check wants one at
# each port that switches).
#
# The tree (doc/specification.rst section 11: each partition builds its own):
#  - clock wires are estimated on M5, in the middle of the clock's layers
#    (M4 to M6), rather than with the kit's average clock wire (51 ohm/um,
#    a lower layer's; M5 has 19);
#  - LVT buffers of drive 8 to 16, a BUFx24 at the root. The insertion
#    delay sets how much the 5% derates, and the early and late readings of
#    the clock wires, take from every port path, which gets no credit for
#    the clock path it shares with its reference register: the afe_*
#    inputs' setup and hold window is a few ps wide. Trials, at SS with
#    estimated wires: RVT cells of drive 8 to 16, 229 ps (175 buffers);
#    LVT, 180 ps (133 buffers), which widened the afe_* window of the final
#    layout by about 1 ps; RVT cells of drive 2 to 4 gave the same insertion
#    with more levels, a tree of inverters eight levels and 270 ps;
#  - a skew limit of 20 ps: every register, the port registers included,
#    is then well within the 30 ps of the mean arrival that the port budgets
#    ask for;
#  - every clock net, the leaves too, at twice the layer's width and
#    spacing (a non-default rule): less resistance, and less coupling to the
#    wires beside it;
#  - the SRAMs' clock pins: the tree builder gives each SRAM a leaf buffer
#    of its own at the registers' level of the tree, so the SRAMs are on the
#    register tree (no separate macro tree that clocks them early). The
#    stage checks this after the tree is built, corner by corner, and stops
#    if an SRAM clock pin is driven from elsewhere or is clocked more than
#    the skew limit away from the registers' range.
#
# Then, as sign-off's convention asks (port budgets count from the mean
# clock arrival): the wires are estimated, ::clock_tree_built is set and the
# constraints are read again, so that at_mean_arrival gives a reference
# register; setup is repaired with a margin, then hold with a margin, with
# the kit's HB delay cells freed; the cell count right after this first hold
# repair is recorded (doc/specification.rst section 19); the registers
# behind input ports whose setup and hold window is too narrow get the delay
# cell and flop size that widen it (widen_input_hold_windows); the cells are
# legalized.
#
# Writes RXBF_BUILD/7_cts.odb and reports:
#   reports/7_cts.txt              summary (tree, slacks, cells)
#   reports/7_cts_tree.txt         report_cts: buffers and sinks of the tree
#   reports/7_cts_setup_paths.txt  worst setup paths (SS)
#   reports/7_cts_hold_paths.txt   worst hold paths (FF)
#   reports/7_cts_limits.txt       slew, capacitance and fanout violations

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts_group.tcl]
set stage 7_cts
stage_begin $stage
open_stage [file join $build_dir 6_placed.odb]
free_hold_cells
set_level_routing_layers
set block [ord::get_db_block]

set_wire_rc -clock -layer M5

# --- A buffer at every port ----------------------------------------------------
# Each input that switches enters through a buffer and each output leaves
# through one (sign-off's electrical check; the top's wire then sees one
# known cell). buffer_ports leaves out the clock and the ports held constant
# (test_mode in this mode); the repairs keep the buffers. The cell is named,
# since the freed HB delay cells would else be taken as the smallest buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_[kit_vt_tag [lindex $flow_vts 0]]
detailed_placement

# --- The tree --------------------------------------------------------------
set vt [kit_vt_tag LVT]
set tree_cells [lmap drive {8 12f 16f} { string cat BUFx${drive}_ASAP7_75t_ $vt }]
set root_cell BUFx24_ASAP7_75t_$vt
set max_skew 20.0

# The SRAMs' clock pins on clk_core, found by query: pins of block masters.
set sram_count 0
foreach iterm [[$block findNet clk_core] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        incr sram_count
    }
}
if {$sram_count != 6} {
    error "$stage: expected the six SRAM clock pins on clk_core, found $sram_count"
}

clock_tree_synthesis -buf_list $tree_cells -root_buf $root_cell -max_skew $max_skew
report_cts -out_file [file join $report_dir ${stage}_tree.txt]

# Every clock net, the leaves too, at twice the width and twice the spacing
# of its layer: less resistance, and less coupling to the neighbours, which
# the timer counts against the clock (late paths slower, early ones
# faster). That difference, on the clock paths of a port's register and of
# the reference register that the port budget counts from, comes straight
# off the afe_* inputs' setup and hold window (it widened by about 2 ps).
create_ndr -name clock_2w2s -width *2 -spacing *2
assign_ndr -ndr clock_2w2s -all_clocks

# --- Constraints again, now on the tree --------------------------------------
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints impl
estimate_parasitics -placement

# --- The SRAMs on the register tree ------------------------------------------
# Latency midway between early and late rising arrival at one corner.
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

# --- Repair on the tree --------------------------------------------------------
stage_note $stage "after the tree, before repair: [timing_note]"
stage_note $stage "after the tree: [cell_note [cell_counts]]"

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

set counts [cell_counts]
stage_note $stage "cells after the first hold repair: [cell_note $counts]"

# The registers behind input ports whose hold and setup windows the
# repair's delay cells leave too narrow (flow/post_cts_group.tcl).
set widened [widen_input_hold_windows $stage $hold_margin]
stage_note $stage "registers behind input ports given a wider hold window: $widened"

detailed_placement
check_placement
estimate_parasitics -placement

stage_note $stage "after repair and legalization: [timing_note]"
set area [design_area_summary]
stage_note $stage [area_note $area]
write_timing_reports $stage

stage_end $stage
write_db [file join $build_dir 7_cts.odb]
