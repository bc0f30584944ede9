# ============================================================================
# cts_top.tcl: top clock tree and post-tree repair
# ============================================================================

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

# The repair's cures against crosstalk on resets, block inputs and wires over
# hardened blocks are turned off, because at a top they flood the channels
# with buffers.
pnr_noise_cures_off

# Clock wires are estimated on M5, the middle of the tree's layers (M4 to M7),
# because the kit's average clock wire is a lower layer's (51 ohm/um).
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Sign-off's electrical check wants a buffer at every port that meets another
# cell. An input gets one right after the port, driving all its loads, and an
# output one right before the port. The clock ports already drive their roots.
proc is_buffer_inst {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
# Buffer bare ports at the pin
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

# Port nets kept
# With spare islands (RXBF_SPARES=1, release 3.1) the repairs after the tree
# moved a load of beam_ready ahead of its port buffer, which sign-off's
# electrical check fails, so the nets between the ports and their buffers are
# set dont_touch there.
if {[info exists ::env(RXBF_SPARES)] && $::env(RXBF_SPARES)} {
    set kept_nets 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set buffered 1
        foreach iterm [$net getITerms] {
            if {![is_buffer_inst [$iterm getInst]]} { set buffered 0 }
        }
        if {!$buffered || ![llength [$net getITerms]]} continue
        $net setDoNotTouch 1
        incr kept_nets
    }
    stage_note $stage "port nets set dont_touch: $kept_nets"
}

# ---------------------------------------------------------------------------
# Partition insertion delay
# ---------------------------------------------------------------------------
# The tree builder balances each partition's clock pin against the top's
# registers with this insertion, so that the partition's registers are clocked
# with the top's.
set insertion [dict create]
foreach corner {slow fast} {
    dict set insertion $corner [liberty_clock_insertion [block_lib $corner] clk_core]
    lassign [dict get $insertion $corner] ins_min ins_max
    stage_note $stage [format "partition clock insertion from its Liberty view (%s): min %.1f ps, max %.1f ps" \
                           $corner $ins_min $ins_max]
}

# ---------------------------------------------------------------------------
# Pins kept off the tree builder
# ---------------------------------------------------------------------------
# The SRAM clock pins come off clk_core while the tree is built. So do the
# partitions' pins where their view has no tree inside (insertion 0, the pin
# loaded with every register of the partition), because the builder would
# balance the whole top to that load's slow edge.
set part_view_has_tree [partition_view_has_tree [block_lib slow]]
set part_cap [partition_clock_pin_cap [block_lib slow]]
if {!$part_view_has_tree} {
    stage_note $stage [format "the partition's view has no clock tree (clk_core pin %.0f fF): its clock pins are driven apart from the tree, and timing across its boundary is a placeholder until the views of the partition with its tree replace it" $part_cap]
} elseif {[lindex [dict get $insertion slow] 1] <= 0.0} {
    stage_note $stage [format "the partition's view has a clock tree (clk_core pin %.1f fF) but gives no insertion delay (written with ideal clocks): the tree clocks its pins like registers, and its registers come late by its own tree" $part_cap]
} else {
    stage_note $stage [format "the partition's view has a clock tree (clk_core pin %.1f fF): the tree builder balances its pins with the view's insertion delay" $part_cap]
}
# Block clock pins on clk_core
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
# Off the net
foreach iterm $sram_pins {
    $iterm disconnect
}
stage_note $stage "SRAM clock pins taken off clk_core for the tree: [llength $sram_pins]"
if {!$part_view_has_tree} {
    foreach iterm $partition_pins {
        $iterm disconnect
    }
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# Clock buffers come from one flavour, RVT in releases 1.0 to 2.0 and the
# partition's LVT in the speed grade (flow/variant.tcl). The 30 ps skew limit is the
# bound that registers on port paths keep from the mean arrival, and a small
# share of the 100 ps budget across the hierarchy.
set vt [kit_vt_tag $grade(top_clock_vt)]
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

# ---------------------------------------------------------------------------
# Pins hung on the tree
# ---------------------------------------------------------------------------

# Buffer in front of pins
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

# Just outside the nearest edge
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

# SRAMs fed like the nearest leaf
# Each SRAM gets one buffer fed from the net of the leaf buffer nearest to its
# clock pins, so that no separate macro tree clocks it early.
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

# Partitions whose view has no tree
# Each pin gets its own root-size buffer, and the four are fed by one more
# beside the clk_core port.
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

# Output register of a speed grade
# The flops that capture beam_ready also launch beam_*, so in the speed grade
# they take SLVT, whose setup and clock to output are both shorter.
if {$grade(output_slvt)} {
    set output_flops 0
    foreach inst [$block getInsts] {
        if {![regexp {^u_out_stage\.beam_(data|index|last|valid)} [$inst getName]]} continue
        if {[$inst findITerm CLK] eq "NULL"} continue
        set master_name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(R|L|SL)$} $master_name _ASAP7_75t_SL slvt_name]} {
            error "cts_top: the output flop [$inst getName] is a $master_name"
        }
        set slvt [[ord::get_db] findMaster $slvt_name]
        if {$slvt eq "NULL" || ![$inst swapMaster $slvt]} {
            error "cts_top: no SLVT twin $slvt_name for [$inst getName]"
        }
        incr output_flops
    }
    if {$output_flops != 22} {
        error "cts_top: expected the 22 flops of the output register, found $output_flops"
    }
    stage_note $stage "output register: 22 flops on SLVT"
}

# ---------------------------------------------------------------------------
# Constraints on the tree
# ---------------------------------------------------------------------------
# Parasitics come before the constraints, so that the port budgets count from
# the registers' mean arrival on these wires, and again after them for the
# loads that the constraints set.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints impl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_note $stage "flow session exceptions: [flow_session_exceptions]"

# Even out the tree
# The buffers hung after the tree builder load their parents' nets, so the
# tree is evened out again by skew alone, data paths ignored, to 30 ps.
write_arrivals [file join $report_dir 7_cts_arrivals_tree.txt]
pnr_even_clock_tree $max_skew
estimate_parasitics -placement
stage_note $stage "after the tree, evened out: [cell_note [cell_counts]]"

# Repair on estimated wires
stage_note $stage "after the tree, before repair: [timing_note]"
write_arrivals [file join $report_dir 7_cts_arrivals_before_repair.txt]

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Hold cells in front of several SRAM inputs can break the slew limit, so the
# limits are repaired again, then the hold that this costs.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin
stage_note $stage "cells after the first hold repair: [cell_note [cell_counts]]"
detailed_placement
check_placement
estimate_parasitics -placement

# Summary and reports
stage_note $stage "after repair and legalization: [timing_note]"
stage_note $stage [area_note [design_area_summary]]
write_arrivals [file join $report_dir 7_cts_arrivals.txt]
note_file $stage [file join $report_dir 7_cts_arrivals.txt]
write_timing_reports $stage

stage_end $stage
write_db [file join $build_dir 7_cts.odb]
