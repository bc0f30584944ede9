# ============================================================================
# eco2_top.tcl: ECO 2 on the routed top of release 3.1, in metal only
# ============================================================================
# The patch gives the command queue's stay_open the synchronized seq reset
# (eco/eco2/rtl.patch). In release 3.1's netlist the term that stay_open
# shares with the restart logic, core_ack_s & seq_state[1] & core_up_s, is
# the output of one OR3 (inverted) and of the inverter after it. Of their
# loads, one OR3 builds stay_open & stg_valid (the queue write, the write
# pointer, stg_valid and cmd_ready) and one AND2 builds stay_open (the
# staging register's load). Two spare cells of the nearest island, an AND2
# and a NAND2, take that term and the synchronized seq reset, and drive
# those two pins. The restart logic keeps the term as it is, as the RTL
# has it. No cell is added, moved, resized or removed: the change is in the
# wires and vias.

source flow/common.tcl
source flow/skew_util.tcl
source flow/post_cts_top.tcl
set stage 11_eco2
stage_begin $stage
set start_db [rxbf_env RXBF_ECO_START]

# Routed release 3.1 in sign-off's modes
set modes {func shift capture}
stage_note $stage "start: $start_db"
stage_note $stage "flow session exceptions: [open_signoff_modes $start_db extraction $modes]"
stage_note $stage "before the ECO: [scenes_note]"
set block [ord::get_db_block]
set db [ord::get_db]

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------
# Every instance, fillers and taps too, with its master, place, orientation
# and status, and every net with its pins.
proc pin_list {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] [pin_list $net]
}
stage_note $stage "start: [cell_note [cell_counts]]"

# ---------------------------------------------------------------------------
# The start layout's structure
# ---------------------------------------------------------------------------
# The cells are named as release 3.1's synthesis named them. Each is checked
# for its master and its connections before any edit, so that the stage
# fails on any other layout.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "11_eco2: the start layout has no cell $name"
    }
    return $inst
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "11_eco2: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}
proc expect_master {inst master} {
    if {[[$inst getMaster] getName] ne $master} {
        error "11_eco2: [$inst getName] is a [[$inst getMaster] getName], not a $master"
    }
}
proc expect_net {inst pin net what} {
    if {[pin_net $inst $pin] ne $net} {
        error "11_eco2: [$inst getName]/$pin is on [[pin_net $inst $pin] getName], not on $what ([$net getName])"
    }
}

# Register outputs (QN, the complement of each register)
set qn_ack    [pin_net [find_inst {u_cmd_cdc.u_sync_core_ack.stage2$_DFF_PP1_}] QN]
set qn_state1 [pin_net [find_inst {u_cmd_cdc.seq_state[1]$_DFF_P_}] QN]
set qn_state0 [pin_net [find_inst {u_cmd_cdc.seq_state[0]$_DFF_P_}] QN]
set qn_up     [pin_net [find_inst {u_cmd_cdc.u_sync_core_up.stage2$_DFF_P_}] QN]
set qn_stg    [pin_net [find_inst {u_cmd_cdc.stg_valid$_DFF_P_}] QN]

# open_n = ~(core_ack_s & seq_state[1] & core_up_s)
set or_open [find_inst _30559_]
expect_master $or_open OR3x1_ASAP7_75t_R
set found [lsort [lmap pin {A B C} { [pin_net $or_open $pin] getName }]]
if {$found ne [lsort [lmap net [list $qn_ack $qn_state1 $qn_up] { $net getName }]]} {
    error "11_eco2: _30559_ takes $found, not the QN of core_ack_s, seq_state\[1\] and core_up_s"
}
set open_n [pin_net $or_open Y]

# open = ~open_n
set inv_open [find_inst _31637_]
expect_master $inv_open INVx1_ASAP7_75t_R
expect_net $inv_open A $open_n "open_n"
set open [pin_net $inv_open Y]

# ~(stay_open & stg_valid) = open_n | seq_state[0] | ~stg_valid
set or_move [find_inst _30561_]
expect_master $or_move OR3x1_ASAP7_75t_R
expect_net $or_move A $open_n "open_n"
expect_net $or_move C $qn_stg "the QN of stg_valid"
set inv_state0 [find_inst _30560_]
expect_master $inv_state0 INVx1_ASAP7_75t_R
expect_net $inv_state0 A $qn_state0 "the QN of seq_state\[0\]"
expect_net $or_move B [pin_net $inv_state0 Y] "seq_state\[0\]"

# stay_open = ~seq_state[0] & open
set and_open [find_inst _31638_]
expect_master $and_open AND2x2_ASAP7_75t_R
expect_net $and_open A $qn_state0 "the QN of seq_state\[0\]"
expect_net $and_open B $open "open"

# The synchronized seq reset is the data input of u_sync_seq_up.
set rst_seq [pin_net [find_inst {u_cmd_cdc.u_sync_seq_up.stage1$_DFF_PN0_}] D]

# The loads of open_n and open that stay
set open_n_loads [lsort [lmap iterm [$open_n getITerms] { if {[$iterm isOutputSignal]} continue; string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
set open_loads [lsort [lmap iterm [$open getITerms] { if {[$iterm isOutputSignal]} continue; string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
stage_note $stage "open_n [$open_n getName]: loads $open_n_loads"
stage_note $stage "open [$open getName]: loads $open_loads"
stage_note $stage "synchronized seq reset: [$rst_seq getName]"
if {$open_n_loads ne [lsort {_30561_/A _31637_/A _34781_/B2}] || $open_loads ne [lsort {_31638_/B _34779_/B2}]} {
    error "11_eco2: the loads of open_n and open are not those of release 3.1"
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# An island is free for the change when its AND2 and a NAND2 are unused: every
# input on the island's tie net and no output net. The island nearest to the
# cells that the new wires join is taken.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc spare_unused {inst} {
    set tie [[ord::get_db_block] findNet "[join [lrange [split [$inst getName] _] 0 1] _]_tie"]
    if {$tie eq "NULL"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net ne $tie} {
            return 0
        }
    }
    return 1
}
set targets [list $inv_open $or_move $and_open [[$rst_seq getFirstOutput] getInst]]
set best {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([sc]\d+)_and0$} [$inst getName] -> island]} continue
    set nands [lmap n {nand0 nand1} {
        set other [$block findInst spare_${island}_$n]
        if {$other eq "NULL" || ![spare_unused $other]} continue
        set other
    }]
    if {![spare_unused $inst] || ![llength $nands]} continue
    lassign [inst_center $inst] x y
    set distance 0
    foreach target $targets {
        lassign [inst_center $target] tx ty
        incr distance [expr {abs($tx - $x) + abs($ty - $y)}]
    }
    if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $island $inst [lindex $nands 0]]
    }
}
if {![llength $best]} {
    error "11_eco2: no island has an unused AND2 and NAND2"
}
lassign $best distance island spare_and spare_nand
set tie [$block findNet spare_${island}_tie]
foreach inst [list $spare_and $spare_nand] {
    lassign [inst_center $inst] x y
    set far 0
    foreach target $targets {
        lassign [inst_center $target] tx ty
        set far [expr {max($far, abs($tx - $x) + abs($ty - $y))}]
    }
    stage_note $stage "spare [$inst getName] ([[$inst getMaster] getName]) at ([format %.3f [dbu2um $x]], [format %.3f [dbu2um $y]]) um, farthest joined cell [format %.1f [dbu2um $far]] um away"
}
expect_master $spare_and AND2x2_ASAP7_75t_R
expect_master $spare_nand NAND2x1_ASAP7_75t_R

# ---------------------------------------------------------------------------
# The change
# ---------------------------------------------------------------------------
# The two spares are let free for the edit and are dont_touch again after
# it. The global router's session of edits opens before the first edit.
# The island's tie net and the nets that the change joins are let free in
# the same way, where they are dont_touch.
set freed {}
foreach object [list $spare_and $spare_nand $tie $open $open_n $rst_seq] {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend freed $object
    }
}
global_route -start_incremental
set net_open_rst [odb::dbNet_create $block eco2_open_rst]
set net_open_rst_n [odb::dbNet_create $block eco2_open_rst_n]
foreach {spare out_net} [list $spare_and $net_open_rst $spare_nand $net_open_rst_n] {
    foreach pin {A B} {
        [$spare findITerm $pin] disconnect
    }
    [$spare findITerm A] connect $open
    [$spare findITerm B] connect $rst_seq
    [$spare findITerm Y] connect $out_net
}
[$and_open findITerm B] disconnect
[$and_open findITerm B] connect $net_open_rst
[$or_move findITerm A] disconnect
[$or_move findITerm A] connect $net_open_rst_n
foreach object $freed {
    $object setDoNotTouch 1
}
stage_note $stage "let free for the edit and dont_touch again: [lmap object $freed { $object getName }]"
stage_note $stage "[$spare_and getName]: A [$open getName], B [$rst_seq getName], Y [$net_open_rst getName] to _31638_/B"
stage_note $stage "[$spare_nand getName]: A [$open getName], B [$rst_seq getName], Y [$net_open_rst_n getName] to _30561_/A"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# The session's end routes the changed nets globally, and the detailed
# router goes on from the wires that are left.
global_route -end_incremental
detailed_route -output_drc [file join $report_dir 11_eco2_route_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
update_parasitics extraction
stage_note $stage "after routing: [scenes_note]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 11_eco2_limits.txt]
if {[limit_violations] > 0} {
    error "$stage: [limit_violations] slew, capacitance or fanout violations after the change (reports/11_eco2_limits.txt)"
}

# ---------------------------------------------------------------------------
# What changed
# ---------------------------------------------------------------------------
# Every start cell, fillers and taps too, stands where it stood with its
# master and orientation, and no cell is added or removed.
set moved 0
set resized 0
set gone 0
dict for {name start} $start_cells {
    lassign $start master_name location orient status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr gone
        continue
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        incr resized
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $start_cells] + $gone}]
stage_note $stage "start cells moved: $moved; resized: $resized; removed: $gone; cells added: $added"
if {$moved > 0 || $resized > 0 || $gone > 0 || $added > 0} {
    error "$stage: $moved cells moved, $resized resized, $gone removed and $added added"
}

# Nets with other pins
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [pin_list $net]} {
        lappend changed $name
    }
}
dict for {name pins} $start_nets {
    if {[$block findNet $name] eq "NULL"} {
        lappend changed $name
    }
}
set changed [lsort $changed]
stage_note $stage "nets with other pins: [llength $changed] ([join $changed {, }])"
set expected [lsort [list [$open_n getName] [$open getName] [$rst_seq getName] [$tie getName] \
    [$net_open_rst getName] [$net_open_rst_n getName]]]
if {$changed ne $expected} {
    error "$stage: the nets with other pins are $changed, not $expected"
}

# Wire lengths of the changed nets
foreach name $changed {
    set net [$block findNet $name]
    set length 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [$wire getLength]
    }
    stage_note $stage "  $name: [format %.1f [dbu2um $length]] um routed"
}

# Routing check and reports
set drc_report [file join $report_dir 11_eco2_drc.rpt]
detailed_route -check_only -output_drc $drc_report
set violations [drc_count $drc_report]
set faults [pnr_wiring_faults]
stage_note $stage "router's violations after the ECO: $violations; wiring check: $faults faults"
write_mode_reports $stage $modes
if {$violations > 0 || $faults > 0} {
    write_db [file join $build_dir 11_eco2_failed.odb]
    error "$stage: $violations routing violations and $faults wiring faults left; the database is in 11_eco2_failed.odb"
}
stage_end $stage
write_db [file join $build_dir 11_eco2.odb]
