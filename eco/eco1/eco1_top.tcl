# ============================================================================
# eco1_top.tcl: ECO 1 on the routed top of release 1.0
# ============================================================================

source flow/common.tcl
source flow/skew_util.tcl
source flow/post_cts_top.tcl
set stage 11_eco1
stage_begin $stage
set start_db [rxbf_env RXBF_ECO_START]
set eco_netlist [rxbf_env RXBF_ECO_NETLIST]

# Routed release 1.0 in sign-off's modes
set modes {func shift capture}
stage_note $stage "start: $start_db"
stage_note $stage "flow session exceptions: [open_signoff_modes $start_db extraction $modes]"
stage_note $stage "before the ECO: [scenes_note]"
set block [ord::get_db_block]
set db [ord::get_db]

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------
# Every cell but the fillers is locked, so that only new cells are placed.
proc is_filler {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    if {![is_filler $inst] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
stage_note $stage "start: [cell_note [cell_counts]]"

# ---------------------------------------------------------------------------
# Functional change
# ---------------------------------------------------------------------------
# The new netlist is the patched RTL's synthesis with the scan flops, scan
# enables, scan inputs and chain ends of release 1.0, so that the change
# touches only the logic that the patch alters.
pnr_place_route_edits
set changed_nets [pnr_take_netlist $eco_netlist]
stage_note $stage "netlist change: $changed_nets nets with other pins"

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
# The fillers leave with the first edit and come back after routing.
set gone 0
dict for {name start} $start_cells {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $start 0]] && ![string match DECAP* [lindex $start 0]]} {
        incr gone
    }
}
stage_note $stage "new cells: [llength $new_cells]; start cells removed, fillers apart: $gone"
foreach inst $new_cells {
    stage_note $stage "  new [$inst getName] ([[$inst getMaster] getName])"
}
if {$gone > 0} {
    error "$stage: the netlist change removed $gone cells of the frozen layout"
}

# New registers become scan flops
# The synthesis gives plain flops. Each is replaced, under its own name and
# at its place, by the scan flop of the same flavour, whose D, CLK and QN
# take the same nets.
set new_registers {}
foreach inst $new_cells {
    set master_name [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    if {![regexp {^DFFHQNx1_ASAP7_75t_([RL])$} $master_name -> flavour]} {
        error "$stage: new register [$inst getName] is a $master_name, which has no scan flop here"
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set pins {}
    foreach pin {D CLK QN} {
        lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend new_registers $inst
}
set new_cells [lmap inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    set inst
}]
# The netlist change drops the database's supply connection rules, so they
# are given again as the power grid stage gives them.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
stage_note $stage "new registers: [llength $new_registers]"

# Legal places for the new cells
set placed [pnr_place_route_edits]
stage_note $stage "new cells placed and routed globally: $placed"

# ---------------------------------------------------------------------------
# Clock and scan of the new registers
# ---------------------------------------------------------------------------
# Registers of the frozen layout near a point, nearest first
proc registers_near {x y radius} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] ix iy
        set d [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$d <= $radius} {
            lappend found [list $d $inst]
        }
    }
    return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# Each new register takes the clock-tree leaf that clocks most registers
# within 10 um of it, and joins the chain of its nearest scan flop, ahead of
# that flop. The chain is one flop longer, its clock and enable unchanged.
set radius [um2dbu 10]
set chain_inserts [dict create]
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set near [lmap other [registers_near $x $y $radius] {
        if {$other eq $inst || [lsearch -exact $new_registers $other] >= 0} continue
        set other
    }]
    set leaves [dict create]
    foreach other $near {
        set net [[$other findITerm CLK] getNet]
        if {[string match clknet_leaf_* [$net getName]]} {
            dict incr leaves [$net getName]
        }
    }
    if {![dict size $leaves]} {
        error "$stage: no clock-tree leaf within 10 um of [$inst getName]"
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [$block findNet $leaf]
    stage_note $stage "[$inst getName]: clock from $leaf, which clocks [dict get $leaves $leaf] of the [llength $near] registers within 10 um"

    set next "NULL"
    foreach other $near {
        if {[string match SDFH* [[$other getMaster] getName]]} {
            set next $other
            break
        }
    }
    if {$next eq "NULL"} {
        error "$stage: no scan flop within 10 um of [$inst getName]"
    }
    set chain_net [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $chain_net
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    stage_note $stage "[$inst getName]: in the chain ahead of [$next getName], scan input [$chain_net getName], enable [[[$next findITerm SE] getNet] getName]"
    dict set chain_inserts [$next getName] [$inst getName]
}

# Chain report
# The release's stitch report with the new flops in their places. The wire
# lengths stay those of the release's stitch.
set release_report [file join [file dirname $start_db] reports scan_chains.txt]
set in [open $release_report r]
set out [open [file join $report_dir scan_chains.txt] w]
puts $out "# ECO 1: the stitch report of $release_report with the new flops inserted; wire_um as stitched in the release"
set inserted 0
foreach line [split [string trimright [read $in] "\n"] "\n"] {
    if {[string match "#*" $line] || ![regexp {^(\d+) (\S+) (\d+) (\S+): (.*)$} $line -> chain clock count wire names]} {
        puts $out $line
        continue
    }
    set flops {}
    foreach name [split $names " "] {
        if {[dict exists $chain_inserts $name]} {
            lappend flops [dict get $chain_inserts $name]
            incr count
            incr inserted
            stage_note $stage "chain $chain ($clock): $count flops with [dict get $chain_inserts $name]"
            if {$count > 800} {
                error "$stage: chain $chain would hold $count flops, over 800"
            }
        }
        lappend flops $name
    }
    puts $out "$chain $clock $count $wire: [join $flops { }]"
}
close $in
close $out
if {$inserted != [dict size $chain_inserts]} {
    error "$stage: [dict size $chain_inserts] new scan flops, $inserted found in the stitch report's chains"
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set routed [pnr_place_route_edits -detailed]
stage_note $stage "new and changed nets routed: $routed"
stage_note $stage "after routing: [scenes_note]"
global_route -end_incremental
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 11_eco1_limits_routed.txt]

# ---------------------------------------------------------------------------
# Repair of the new nets
# ---------------------------------------------------------------------------
# Only new cells and the nets that the change touched may be repaired: every
# other cell and net is dont_touch, so that the frozen layout stays as it is.
set touched [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match clknet_* [$net getName]]} {
            dict set touched [$net getName] 1
        }
    }
}
set held_cells [lmap inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [lsearch -exact $new_cells $inst] >= 0} continue
    set inst
}]
set held_nets [lmap net [$block getNets] {
    if {[$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
    set net
}]
foreach object [concat $held_cells $held_nets] {
    $object setDoNotTouch 1
}
stage_note $stage "nets open to repair: [lsort [dict keys $touched]]"

# test_mode is let free in func, as in the release's routed ECO, because the
# timer reports no slew on its constant nets.
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
set eco_max_slew 200
foreach mode $modes {
    set_mode $mode
    set_max_transition $eco_max_slew [current_design]
}
set_mode func
unset_case_analysis [get_ports test_mode]
pnr_repair_routed -rounds 4 -setup_margin $setup_margin -hold_margin $hold_margin \
    -route_args $route_args -skip_antennas
update_parasitics extraction
set_case_analysis 0 [get_ports test_mode]
# The hold is taken off again, because a dont_touch supply net takes no new
# pins, and the fillers come later.
foreach object [concat $held_cells $held_nets] {
    $object setDoNotTouch 0
}
stage_note $stage "after the repair: [scenes_note]"
stage_note $stage "after the repair: [cell_note [cell_counts]]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 11_eco1_limits.txt]

# Placement of the start cells
# Every frozen cell must stand where it stood, with its master.
set moved 0
set resized 0
dict for {name start} $start_cells {
    lassign $start master_name location status
    if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$stage: start cell $name is gone"
    }
    if {[$inst getLocation] ne $location} {
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        incr resized
    }
    $inst setPlacementStatus $status
}
stage_note $stage "start cells moved: $moved; resized: $resized"
if {$moved > 0 || $resized > 0} {
    error "$stage: $moved start cells moved and $resized resized"
}

# Routing check and reports
set drc_report [file join $report_dir 11_eco1_drc.rpt]
detailed_route -check_only -output_drc $drc_report
set violations [drc_count $drc_report]
set faults [pnr_wiring_faults]
stage_note $stage "router's violations after the ECO: $violations; wiring check: $faults faults"
write_mode_reports $stage $modes
if {$violations > 0 || $faults > 0} {
    write_db [file join $build_dir 11_eco1_failed.odb]
    error "$stage: $violations routing violations and $faults wiring faults left; the database is in 11_eco1_failed.odb"
}
stage_end $stage
write_db [file join $build_dir 11_eco1.odb]
