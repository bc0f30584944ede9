# Harmotome-RXBF stage 7 of the top (rxbf_top): port buffers, clock trees,
# then setup and hold repair on the trees.
#
# Reads RXBF_BUILD/6_placed.odb with the SS and FF corners loaded and the
# flow's constraints (impl mode). First every port that meets a cell other
# than a buffer gets one (sign-off's electrical check asks a buffer at each
# port). Then the clock structure of doc/specification.rst section 11:
#
#  - clk_core: one tree from the clk_core pin in the centre channel of the
#    south edge to the top's registers, the top's three SRAMs and the four
#    partitions' clock pins. The tree builder balances a partition's pin
#    against the top's registers with the insertion delay that the
#    partition's Liberty view gives (min/max_clock_tree_path of clk_core), so
#    that the pin is reached that much earlier and the partition's own
#    registers are clocked with the top's. The SRAMs' clock pins are taken
#    off the net while the tree is built and then hung on the register tree,
#    each SRAM behind a buffer fed from the same net as the leaf buffer
#    nearest to it, so that no separate macro tree clocks them early.
#  - clk_seq: its own tree, at the west end where the command interface's
#    registers are fenced.
#  - A partition view without a tree inside (written from the placed
#    partition: clock pin of about 2.5 pF, insertion 0) cannot be balanced
#    against: its pins are then kept off the tree builder and driven from
#    the clock port through buffers of their own, the stage says so, and the
#    paths across the partitions' boundary are left out of the repairs
#    (post_cts_top.tcl, flow_session_exceptions).
#
# Both trees are built from RVT clock buffers (kit.tcl: clock buffers come
# from the first flavour), with a skew limit of 30 ps: the bound that the
# registers on port paths must keep from the mean arrival, and a small share
# of the 100 ps cross-hierarchy budget. Once the SRAM buffers hang on it, the
# tree is evened out again by skew alone (skew repair with data paths ignored).
#
# Then, as the sign-off convention asks (port budgets count from the mean
# clock arrival): ::clock_tree_built is set, the constraints are read again
# (at_mean_arrival now gives a reference register), the limits, setup and
# then hold are repaired with both corners loaded (setup at SS, hold at FF),
# and the cells are legalized. Hold into the SRAM inputs uses the kit's HB
# delay cells, which the flow's don't-use list otherwise bars (*xp*).
#
# Writes RXBF_BUILD/7_cts.odb and reports:
#   reports/7_cts.txt                   summary
#   reports/7_cts_tree.txt              report_cts: buffers and sinks of the trees
#   reports/7_cts_arrivals_tree.txt     clock arrivals as built, with the SRAMs hung
#   reports/7_cts_arrivals_before_repair.txt  after the tree is evened out
#   reports/7_cts_arrivals.txt          after repair: the registers' mean and
#                                       spread, the partitions' pins with their
#                                       insertion, the SRAM pins, the port
#                                       registers, against the mean
#   reports/7_cts_setup_paths.txt, 7_cts_hold_paths.txt, 7_cts_limits.txt

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] skew_util.tcl]
source [file join [file dirname [info script]] post_cts_top.tcl]
set stage 7_cts
stage_begin $stage
open_stage [file join $build_dir 6_placed.odb]
stage_note $stage "the partition's pins in the placed database agree with its abstract: [check_block_abstract] signal pins"
free_hold_cells
set_level_routing_layers
set block [ord::get_db_block]

# Repairs here buffer only for timing and the limits: the cures against
# crosstalk that the repair applies to resets, block inputs and wires over
# hardened blocks are off (at a top they flood the channels with buffers).
pnr_noise_cures_off

# Clock wires are estimated on M5, the middle of the tree's layers (M4 to M7),
# rather than with the kit's average clock wire (51 ohm/um, a lower layer's).
set_wire_rc -clock -layer M5

# --- A buffer at each port ---------------------------------------------------------
# Every port meets a buffer before any other cell (sign-off's electrical
# check): the AFE bits and strobe go straight to the partitions' pins, the
# command bits to the FIFO's registers, the beam outputs leave their
# registers. Each input whose net reaches a cell other than a buffer gets one
# buffer right after the port, driving all its loads; each output driven by
# a cell other than a buffer gets one right before the port. The clock ports
# already drive the roots of their trees. Placed at the pin and legalized.
proc is_buffer_inst {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc buffer_bare_ports {buffer_cell} {
    set block [ord::get_db_block]
    set clock_ports [lmap c [all_clocks] { get_full_name [lindex [get_property $c sources] 0] }]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {$name in $clock_ports} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![is_buffer_inst [$iterm getInst]]} {
                set bare 1
            }
        }
        if {!$bare} continue
        lassign [$bterm getFirstPinLocation] ok px py
        set at [list [dbu2um $px] [dbu2um $py]]
        if {[$bterm getIoType] eq "INPUT"} {
            insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location $at \
                -buffer_name port_buf -net_name port_net
        } else {
            insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports $name] -location $at \
                -buffer_name port_buf -net_name port_net
        }
        incr count
    }
    return $count
}
set port_buffers [buffer_bare_ports BUFx4_ASAP7_75t_[kit_vt_tag [lindex $flow_vts 0]]]
detailed_placement
stage_note $stage "ports given a buffer: $port_buffers"

# --- The partitions' insertion delay, from their Liberty views -----------------
set insertion [dict create]
foreach corner {slow fast} {
    dict set insertion $corner [liberty_clock_insertion [block_lib $corner] clk_core]
    lassign [dict get $insertion $corner] ins_min ins_max
    stage_note $stage [format "partition clock insertion from its Liberty view (%s): min %.1f ps, max %.1f ps" \
                           $corner $ins_min $ins_max]
}

# --- Clock pins that the tree builder does not balance -------------------------
# The SRAMs' clock pins come off the clk_core net while the tree is built. So
# do the partitions' clock pins where their view has no tree inside (a view
# from the placed partition: clock insertion 0 and the clock pin loaded with
# every register clock pin of the partition): the tree builder would balance
# the whole top to that load's slow edge.
set part_view_has_tree [partition_view_has_tree [block_lib slow]]
set part_cap [partition_clock_pin_cap [block_lib slow]]
if {!$part_view_has_tree} {
    stage_note $stage [format "the partition's view has no clock tree (clk_core pin %.0f fF): its clock pins are driven apart from the tree, and timing across its boundary is a placeholder until the views of the partition with its tree replace it" $part_cap]
} elseif {[lindex [dict get $insertion slow] 1] <= 0.0} {
    stage_note $stage [format "the partition's view has a clock tree (clk_core pin %.1f fF) but gives no insertion delay (written with ideal clocks): the tree clocks its pins like registers, and its registers come late by its own tree" $part_cap]
} else {
    stage_note $stage [format "the partition's view has a clock tree (clk_core pin %.1f fF): the tree builder balances its pins with the view's insertion delay" $part_cap]
}
set core_net [$block findNet clk_core]
if {$core_net eq "NULL"} {
    error "cts_top: no net clk_core"
}
set sram_pins {}
set partition_pins {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq $part_master_name} {
        lappend partition_pins $iterm
    } else {
        lappend sram_pins $iterm
    }
}
if {[llength $partition_pins] != 4} {
    error "cts_top: expected the clock pins of 4 partitions on clk_core, found [llength $partition_pins]"
}
if {![llength $sram_pins]} {
    error "cts_top: no SRAM clock pin on clk_core"
}
foreach iterm $sram_pins {
    $iterm disconnect
}
stage_note $stage "SRAM clock pins taken off clk_core for the tree: [llength $sram_pins]"
if {!$part_view_has_tree} {
    foreach iterm $partition_pins {
        $iterm disconnect
    }
}

# --- Trees ---------------------------------------------------------------------
set vt [kit_vt_tag [lindex $flow_vts 0]]
set clock_buffers [lmap size {4 6f 8 12f 16f 24} { format BUFx%s_ASAP7_75t_%s $size $vt }]
set max_skew 30
set max_slew 60
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf BUFx24_ASAP7_75t_$vt \
    -max_skew $max_skew \
    -max_slew $max_slew
report_cts -out_file [file join $report_dir 7_cts_tree.txt]

stage_note $stage "after the tree: [cell_note [cell_counts]]"

# --- Pins hung on the tree after it is built ------------------------------------
# Puts a buffer of the given master in front of the iterms (all of one
# instance), fed from parent_net, at x (um) beside the pins.
proc hang_pins {iterms parent_net master x_um name} {
    foreach iterm $iterms {
        $iterm connect $parent_net
    }
    set inst [[lindex $iterms 0] getInst]
    set load_pins [lmap iterm $iterms { get_pins "[$inst getName]/[[$iterm getMTerm] getName]" }]
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        lappend ys $y
    }
    set y_um [dbu2um [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    return [insert_buffer -buffer_cell $master -load_pins $load_pins \
                -location [list $x_um $y_um] -buffer_name $name -net_name ${name}_net]
}

# The x (um) just outside the instance's edge nearest to its pins.
proc beside_pins {iterms gap} {
    set inst [[lindex $iterms 0] getInst]
    set box [$inst getBBox]
    set xs {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
    }
    set px [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    if {abs($px - [$box xMin]) < abs($px - [$box xMax])} {
        return [expr {[dbu2um [$box xMin]] - $gap}]
    }
    return [expr {[dbu2um [$box xMax]] + $gap}]
}

# SRAMs: each behind one buffer fed from the net that feeds the leaf buffer
# nearest to its clock pins (the leaf buffers drive the top's register pins).
set leaves [dict create]
foreach pin [level_register_clock_pins clk_core] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    dict set leaves [$inst getName] $inst
}
if {![dict size $leaves]} {
    error "cts_top: the clk_core tree has no leaf buffer"
}
set by_sram [dict create]
foreach iterm $sram_pins {
    dict lappend by_sram [[$iterm getInst] getName] $iterm
}
dict for {sram_name iterms} $by_sram {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set px [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set py [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set best ""
    set best_d 1e18
    dict for {name inst} $leaves {
        lassign [$inst getLocation] lx ly
        set d [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$d < $best_d} {
            set best $inst
            set best_d $d
        }
    }
    set parent_net [[$best findITerm A] getNet]
    set buffer [hang_pins $iterms $parent_net [[$best getMaster] getName] [beside_pins $iterms 2.0] clkbuf_sram]
    stage_note $stage [format "SRAM %s: %d clock pins behind %s (%s), fed like leaf buffer %s, %.1f um away" \
                           $sram_name [llength $iterms] [get_full_name $buffer] [[$best getMaster] getName] \
                           [$best getName] [dbu2um $best_d]]
}

# Partitions whose view has no tree: each pin behind its own root-size
# buffer at the pin, the four fed by one more beside the clk_core port.
if {!$part_view_has_tree} {
    set port_bterm [$block findBTerm clk_core]
    set port_net [$port_bterm getNet]
    set part_buffers {}
    foreach iterm $partition_pins {
        lassign [$iterm getAvgXY] ok x y
        set buffer [hang_pins [list $iterm] $port_net BUFx24_ASAP7_75t_$vt [dbu2um $x] clkbuf_part]
        lappend part_buffers [get_pins [get_full_name $buffer]/A]
        stage_note $stage "partition [[$iterm getInst] getName]: clock pin behind [get_full_name $buffer]"
    }
    lassign [$port_bterm getFirstPinLocation] ok px py
    set feeder [insert_buffer -buffer_cell BUFx24_ASAP7_75t_$vt -load_pins $part_buffers \
                    -location [list [dbu2um $px] [expr {[dbu2um $py] + 3.0}]] \
                    -buffer_name clkbuf_parts -net_name clkbuf_parts_net]
    stage_note $stage "the partitions' clock buffers fed from [get_full_name $feeder], beside the clk_core port"
}

# --- Constraints with the tree, and repair ------------------------------------
# Parasitics first, then the constraints with ::clock_tree_built set (the
# port budgets count from the registers' mean arrival on these wires), then
# the parasitics again for the loads that the constraints set.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints impl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_note $stage "flow session exceptions: [flow_session_exceptions]"

# The tree with the SRAM buffers and the partitions' pins hung on it is
# evened out by skew alone (no data paths): the buffers added after the
# tree builder load their parents' nets, and its limit of 30 ps is kept.
write_arrivals [file join $report_dir 7_cts_arrivals_tree.txt]
pnr_even_clock_tree $max_skew
estimate_parasitics -placement
stage_note $stage "after the tree, evened out: [cell_note [cell_counts]]"

stage_note $stage "after the tree, before repair: [timing_note]"
write_arrivals [file join $report_dir 7_cts_arrivals_before_repair.txt]

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Hold cells in front of several SRAM inputs can break the slew limit:
# repair the limits again, then the hold that this costs.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin
stage_note $stage "cells after the first hold repair: [cell_note [cell_counts]]"
detailed_placement
check_placement
estimate_parasitics -placement

stage_note $stage "after repair and legalization: [timing_note]"
stage_note $stage [area_note [design_area_summary]]
write_arrivals [file join $report_dir 7_cts_arrivals.txt]
note_file $stage [file join $report_dir 7_cts_arrivals.txt]
write_timing_reports $stage

stage_end $stage
write_db [file join $build_dir 7_cts.odb]
