# ============================================================================
# detour_budget.tcl: timing of metal-only detours through spare cells
# ============================================================================

source flow/common.tcl

# ---------------------------------------------------------------------------
# Routed top
# ---------------------------------------------------------------------------
# The SPEF is read before the constraints, so that at_mean_arrival counts on
# its wires, and again after them.
set db_file [rxbf_env RXBF_DETOUR_ODB]
set spef_file [rxbf_env RXBF_DETOUR_SPEF]
open_stage $db_file {slow fast} func
set_level_routing_layers
foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
proc pin_of {inst pin_name} {
    return [get_pins "[$inst getName]/$pin_name"]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "detour_budget.tcl: [$inst getName] has no output"
}

proc output_pin {inst} {
    return [pin_of $inst [[[output_iterm $inst] getMTerm] getName]]
}

# Worst slack of the paths found, or {} without a path
proc worst {args} {
    set worst {}
    foreach path [find_timing_paths {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst setup slack at SS through a pin, one endpoint left out
proc other_endpoints {pin skip} {
    set worst {}
    set skip_name [get_full_name $skip]
    foreach path [find_timing_paths -path_delay max -corner slow -through $pin \
                      -group_path_count 5 -endpoint_path_count 1] {
        if {[get_full_name [get_property $path endpoint]] eq $skip_name} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc origin_um {inst} {
    lassign [$inst getLocation] x y
    return [list [dbu2um $x] [dbu2um $y]]
}

proc iterm_um {iterm} {
    lassign [$iterm getAvgXY] ok x y
    return [list [dbu2um $x] [dbu2um $y]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc cell_flavour {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
        return $master
    }
    return "$master ([dict get {R RVT L LVT SL SLVT} $tag])"
}

proc sta_name {inst} {
    return [get_full_name [get_cells [$inst getName]]]
}

proc ps {value} {
    if {$value eq ""} {
        return "none"
    }
    return [format %.1f $value]
}

# Columns aligned on the widest entry
proc table_lines {rows} {
    set widths {}
    foreach row $rows {
        set column 0
        foreach cell $row {
            set width [string length $cell]
            if {$column >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $column]} {
                lset widths $column $width
            }
            incr column
        }
    }
    set lines {}
    foreach row $rows {
        set text ""
        foreach cell $row width $widths {
            append text [format "%-*s  " $width $cell]
        }
        lappend lines [string trimright $text]
    }
    return $lines
}

# ---------------------------------------------------------------------------
# Registers and islands
# ---------------------------------------------------------------------------
set core_registers [dict create]
foreach cell [all_registers -clock clk_core -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        dict set core_registers [$inst getName] $inst
    }
}

# Island boxes (um)
set island_box [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+[0-9]+)_[a-z]+[0-9]$} [$inst getName] -> island]} continue
    set box [$inst getBBox]
    set edges [list [dbu2um [$box xMin]] [dbu2um [$box yMin]] [dbu2um [$box xMax]] [dbu2um [$box yMax]]]
    if {[dict exists $island_box $island]} {
        lassign [dict get $island_box $island] x0 y0 x1 y1
        lassign $edges bx0 by0 bx1 by1
        set edges [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
    }
    dict set island_box $island $edges
}

# An island is on clk_core when its spare scan flop is.
set island_centre [dict create]
dict for {island box} $island_box {
    if {![dict exists $core_registers spare_${island}_sdff0]} continue
    lassign $box x0 y0 x1 y1
    dict set island_centre $island [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
if {![dict size $island_centre]} {
    error "detour_budget.tcl: no spare island on clk_core in $db_file"
}

proc unit_registers {include exclude} {
    global core_registers
    set found {}
    dict for {name inst} $core_registers {
        if {![regexp -- $include $name]} continue
        if {$exclude ne "-" && [regexp -- $exclude $name]} continue
        lappend found $inst
    }
    return $found
}

# Reach band (um)
# The reach is counted as the spare reach rule counts it, Manhattan from the
# register's origin to the island's centre.
set band_near 25.0
set band_far  30.0

proc band_registers {registers centre} {
    global band_near band_far
    set found {}
    foreach inst $registers {
        set reach [manhattan [origin_um $inst] $centre]
        if {$reach >= $band_near && $reach <= $band_far} {
            lappend found $inst
        }
    }
    return $found
}

proc islands_by_distance {point} {
    global island_centre
    set ranked {}
    dict for {island centre} $island_centre {
        lappend ranked [list $island [manhattan $centre $point]]
    }
    return [lmap entry [lsort -real -index 1 $ranked] { lindex $entry 0 }]
}

# Register whose output has the least setup slack at SS
proc worst_launcher {registers} {
    set best {}
    set best_slack {}
    foreach inst $registers {
        set slack [worst -path_delay max -corner slow -through [output_pin $inst] -group_path_count 1]
        if {$slack eq ""} continue
        if {$best_slack eq "" || $slack < $best_slack} {
            set best $inst
            set best_slack $slack
        }
    }
    return $best
}

# Register whose D has the least setup slack at SS
proc worst_capture {registers} {
    set best {}
    set best_slack {}
    foreach inst $registers {
        set slack [worst -path_delay max -corner slow -to [pin_of $inst D]]
        if {$slack eq ""} continue
        if {$best_slack eq "" || $slack < $best_slack} {
            set best $inst
            set best_slack $slack
        }
    }
    return $best
}

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
# A case that cannot be set up keeps its reason and fails the run.
set cases {}
set failures {}
proc case_fails {name reason} {
    global cases failures
    lappend cases [dict create name $name failed $reason]
    lappend failures "$name: $reason"
}

# Spares of a detour that are absent or no longer free
proc missing_spares {island detours} {
    global block
    set tie [$block findNet spare_${island}_tie]
    if {$tie eq "NULL"} {
        return [list "no net spare_${island}_tie"]
    }
    set missing {}
    foreach type [lsort -unique [concat nand0 {*}[dict values $detours]]] {
        set spare [$block findInst spare_${island}_$type]
        if {$spare eq "NULL"} {
            lappend missing "no spare_${island}_$type"
            continue
        }
        foreach iterm [$spare getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {([$iterm isInputSignal] && [$iterm getNet] ne $tie)
                || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL")} {
                lappend missing "spare_${island}_$type in use"
                break
            }
        }
    }
    return $missing
}

# Control units: name, include and exclude expressions
set units {
    command_interface         {^u_cmd_decode\.}                                     -
    line_sequencer            {^u_line_seq\.}                                       -
    zone_coefficient_control  {^u_comp_fir\.(seq_|g_kk|g_zone|g_bank|iss_|wr_hist_)} -
    output_stage              {^u_out_stage\.}                                      {^u_out_stage\.beam_(data|index|last|valid)}
}

# Output register
set output_flops [llength [unit_registers {^u_out_stage\.beam_(data|index|last|valid)} -]]
if {$output_flops != 22} {
    error "detour_budget.tcl: expected the 22 flops of the output register on clk_core, found $output_flops"
}

# Spares after the NAND2, by detour
set unit_detours {a {} b buf0}

# One case per control unit
foreach {unit include exclude} $units {
    set registers [unit_registers $include $exclude]
    if {![llength $registers]} {
        case_fails $unit "no clk_core register of the unit"
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $registers {
        lassign [origin_um $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centroid [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
    set chosen {}
    foreach island [islands_by_distance $centroid] {
        set band [band_registers $registers [dict get $island_centre $island]]
        if {[llength $band] >= 2} {
            set chosen $island
            break
        }
    }
    if {$chosen eq ""} {
        case_fails $unit "no clk_core island has two of the unit's [llength $registers] registers $band_near to $band_far um away"
        continue
    }
    set missing [missing_spares $chosen $unit_detours]
    if {[llength $missing]} {
        case_fails $unit "island $chosen: [join $missing {, }]"
        continue
    }
    set launch [worst_launcher $band]
    if {$launch eq ""} {
        case_fails $unit "no register $band_near to $band_far um from island $chosen has a timed output"
        continue
    }
    set capture [worst_capture [lsearch -all -inline -not -exact $band $launch]]
    if {$capture eq ""} {
        case_fails $unit "no second register $band_near to $band_far um from island $chosen has a timed D"
        continue
    }
    set centre [dict get $island_centre $chosen]
    lappend cases [dict create name $unit failed {} island $chosen launch $launch \
                       capture $capture capture_term D capture_cell [cell_flavour $capture] \
                       launch_reach [manhattan [origin_um $launch] $centre] \
                       capture_reach [manhattan [origin_um $capture] $centre] detours $unit_detours]
}

# Coefficient SRAM
# Of its write and chip enables, the one with the least hold slack at FF is
# taken, because hold is what limits a detour into an SRAM.
set sram_case     coefficient_sram
set sram_name     u_comp_fir.u_coef_ram.u_macro
set sram_pins     {we_in ce_in}
set sram_detours  {i {} ii hb0 iii {hb0 hb1}}
set sram [$block findInst $sram_name]
if {$sram eq "NULL"} {
    error "detour_budget.tcl: no instance $sram_name in $db_file"
}
set sram_iterm {}
set least {}
foreach pin_name $sram_pins {
    set slack [worst -path_delay min -corner fast -to [pin_of $sram $pin_name]]
    if {$slack ne "" && ($least eq "" || $slack < $least)} {
        set least $slack
        set sram_iterm [$sram findITerm $pin_name]
    }
}
if {$sram_iterm eq ""} {
    error "detour_budget.tcl: no timed hold path into $sram_name ([join $sram_pins {, }])"
}
set sram_pin_name [[$sram_iterm getMTerm] getName]
set island [lindex [islands_by_distance [iterm_um $sram_iterm]] 0]
set centre [dict get $island_centre $island]
# The SRAM case is launched from the island's own spare flop, as a fix that
# qualifies an SRAM control input from a new register would be. Its legs are
# the shortest, which is the tight side for hold.
set missing [missing_spares $island $sram_detours]
set spare_flop [[ord::get_db_block] findInst spare_${island}_sdff0]
if {[llength $missing]} {
    case_fails $sram_case "island $island: [join $missing {, }]"
} elseif {$spare_flop eq "NULL"} {
    case_fails $sram_case "island $island has no spare flop spare_${island}_sdff0"
} else {
    lappend cases [dict create name $sram_case failed {} island $island launch $spare_flop \
                       capture $sram capture_term $sram_pin_name capture_cell [cell_flavour $sram] \
                       launch_reach [manhattan [origin_um $spare_flop] $centre] \
                       capture_reach [manhattan [iterm_um $sram_iterm] $centre] detours $sram_detours]
}

proc capture_pin {case} {
    return [pin_of [dict get $case capture] [dict get $case capture_term]]
}

proc capture_iterm {case} {
    return [[dict get $case capture] findITerm [dict get $case capture_term]]
}

# ---------------------------------------------------------------------------
# Slacks before the edit, routed
# ---------------------------------------------------------------------------
# Launch net's other loads, and the capture pin's present paths
proc before_edit {case} {
    set capture_pin [capture_pin $case]
    return [dict create \
                tapped [other_endpoints [output_pin [dict get $case launch]] $capture_pin] \
                setup [worst -path_delay max -corner slow -to $capture_pin] \
                hold [worst -path_delay min -corner fast -to $capture_pin]]
}

set routed [dict create]
foreach case $cases {
    if {[dict get $case failed] ne ""} continue
    dict set routed [dict get $case name] [before_edit $case]
}

# SRAM hold time from its Liberty view
set pin [pin_of $sram $sram_pin_name]
with_output_to_variable text [list report_checks -path_delay min -corner fast -to $pin -digits 1]
if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $text -> sram_hold]} {
    error "detour_budget.tcl: no library hold time in the hold path to [get_full_name $pin]"
}

# ---------------------------------------------------------------------------
# Placement estimates
# ---------------------------------------------------------------------------
# New and changed nets have no routed wires, so every slack from here on,
# before and after each edit, is timed on placement estimates of all nets.
estimate_parasitics -placement
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set estimated [dict create]
foreach case $cases {
    if {[dict get $case failed] ne ""} continue
    dict set estimated [dict get $case name] [before_edit $case]
}

# ---------------------------------------------------------------------------
# Edits in memory
# ---------------------------------------------------------------------------
# Spares, their tie nets and some flow nets are dont-touch, which odb
# enforces on each connect and disconnect. The flags are cleared for the edit
# and put back by the undo.
set edit_log {}
set edit_nets {}
set edit_flags [dict create]

proc unlock {object} {
    global edit_flags
    if {$object eq "NULL" || [dict exists $edit_flags $object]} return
    dict set edit_flags $object [$object isDoNotTouch]
    $object setDoNotTouch 0
}

proc rewire {iterm net} {
    global edit_log
    set old [$iterm getNet]
    lappend edit_log [list $iterm $old]
    unlock [$iterm getInst]
    unlock $old
    unlock $net
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_net {name} {
    global block edit_nets
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "detour_budget.tcl: cannot create the net $name"
    }
    lappend edit_nets $net
    return $net
}

proc undo_edits {} {
    global edit_log edit_nets edit_flags
    foreach entry [lreverse $edit_log] {
        lassign $entry iterm old
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        if {$old ne "NULL"} {
            $iterm connect $old
        }
    }
    dict for {object flag} $edit_flags {
        $object setDoNotTouch $flag
    }
    foreach net $edit_nets {
        odb::dbNet_destroy $net
    }
    set edit_log {}
    set edit_nets {}
    set edit_flags [dict create]
}

# Launch net into both NAND2 inputs, the spares in series, the capture pin.
# Returns the cell that drives the return leg.
proc make_detour {case spares} {
    global block
    set island [dict get $case island]
    set launch_net [[output_iterm [dict get $case launch]] getNet]
    set nand [$block findInst spare_${island}_nand0]
    rewire [$nand findITerm A] $launch_net
    rewire [$nand findITerm B] $launch_net
    set driver $nand
    set count 0
    foreach type $spares {
        set spare [$block findInst spare_${island}_$type]
        set net [new_net detour_${island}_[incr count]]
        rewire [$driver findITerm Y] $net
        rewire [$spare findITerm A] $net
        set driver $spare
    }
    set net [new_net detour_${island}_return]
    rewire [$driver findITerm Y] $net
    rewire [capture_iterm $case] $net
    return $driver
}

set after [dict create]
foreach case $cases {
    if {[dict get $case failed] ne ""} continue
    set name [dict get $case name]
    set launch_iterm [output_iterm [dict get $case launch]]
    set launch_pin [output_pin [dict get $case launch]]
    set nand [$block findInst spare_[dict get $case island]_nand0]
    foreach {tag spares} [dict get $case detours] {
        set driver [make_detour $case $spares]
        estimate_parasitics -placement
        set capture_pin [capture_pin $case]
        set through [pin_of $driver Y]
        set figures [dict create \
                         tap_leg [manhattan [iterm_um $launch_iterm] [iterm_um [$nand findITerm A]]] \
                         return_leg [manhattan [iterm_um [$driver findITerm Y]] [iterm_um [capture_iterm $case]]] \
                         tapped [other_endpoints $launch_pin $capture_pin] \
                         setup [worst -path_delay max -corner slow -through $through -to $capture_pin] \
                         hold [worst -path_delay min -corner fast -through $through -to $capture_pin]]
        set through_name [get_full_name $through]
        undo_edits
        estimate_parasitics -placement
        if {[dict get $figures setup] eq "" || [dict get $figures hold] eq ""} {
            error "detour_budget.tcl: $name, detour $tag: no timed path through $through_name"
        }
        # The undone session must time as it did before the edit.
        set again [before_edit $case]
        foreach key {tapped setup hold} {
            set was [dict get $estimated $name $key]
            set now [dict get $again $key]
            if {$was ne $now && ($was eq "" || $now eq "" || abs($was - $now) > 0.05)} {
                error "detour_budget.tcl: $name, $key slack [ps $now] ps after undoing detour $tag, [ps $was] ps before it"
            }
        }
        dict set after $name $tag $figures
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
proc change {now was} {
    if {$now eq "" || $was eq ""} {
        return ""
    }
    return [expr {$now - $was}]
}

proc projected {routed now was} {
    if {$routed eq "" || $now eq "" || $was eq ""} {
        return ""
    }
    return [expr {$routed + $now - $was}]
}

set lines {}
lappend lines "Spare detour budget of rxbf_top, func mode: setup at SS (slow), hold at FF (fast)"
lappend lines "Layout $db_file, routed parasitics $spef_file"
lappend lines ""
lappend lines "Method. Launch and capture are chosen on the routed timing. New and changed nets have no routed wires, so"
lappend lines "each slack before and after an edit is timed on placement estimates of every net (estimate_parasitics"
lappend lines "-placement), with the edit made in memory and undone before the next. The change is the estimated slack"
lappend lines "after the edit less the estimated slack before it at the same endpoints, and the projection is the routed"
lappend lines "slack before the edit plus that change. The detour is compared with the capture pin's present paths."
lappend lines "Reach is Manhattan from a register's origin (or the SRAM pin) to the island's centre, and a leg is"
lappend lines "Manhattan between the pins it joins. Slacks are in ps and lengths in um."
lappend lines ""

lappend lines "1. Cases"
set rows {{case island launch_cell reach capture_cell reach launch capture}}
foreach case $cases {
    if {[dict get $case failed] ne ""} continue
    lappend rows [list [dict get $case name] [dict get $case island] \
                      [cell_flavour [dict get $case launch]] [format %.1f [dict get $case launch_reach]] \
                      [dict get $case capture_cell] [format %.1f [dict get $case capture_reach]] \
                      [sta_name [dict get $case launch]] [get_full_name [capture_pin $case]]]
}
lappend lines {*}[table_lines $rows]
foreach case $cases {
    if {[dict get $case failed] ne ""} {
        lappend lines "NOT SET UP  [dict get $case name]: [dict get $case failed]"
    }
}
lappend lines ""

lappend lines "2. Before the edit: worst setup of the launch net's loads other than the capture pin, and setup and hold"
lappend lines "   of the capture pin"
set rows {{case launch_loads_routed launch_loads_est capture_setup_routed capture_setup_est capture_hold_routed capture_hold_est}}
foreach case $cases {
    if {[dict get $case failed] ne ""} continue
    set name [dict get $case name]
    set row [list $name]
    foreach key {tapped setup hold} {
        lappend row [ps [dict get $routed $name $key]] [ps [dict get $estimated $name $key]]
    }
    lappend rows $row
}
lappend lines {*}[table_lines $rows] ""

lappend lines "3. After the edit: the detour's setup at SS and hold at FF, and the worst setup of the launch net's other loads"
lappend lines "   Detours: a NAND2 to the register, b NAND2 and BUFx4, i NAND2 to the SRAM pin, ii and iii with one and both"
lappend lines [format "   HB1xp67. Hold time of %s/%s at FF from its Liberty view: %.1f ps." $sram_name $sram_pin_name $sram_hold]
set rows {{case detour tap_leg return_leg setup_est change projected other_loads_est change projected hold_est change projected}}
foreach case $cases {
    if {[dict get $case failed] ne ""} continue
    set name [dict get $case name]
    foreach {tag spares} [dict get $case detours] {
        set row [list $name $tag [format %.1f [dict get $after $name $tag tap_leg]] [format %.1f [dict get $after $name $tag return_leg]]]
        foreach key {setup tapped hold} {
            set now [dict get $after $name $tag $key]
            set was [dict get $estimated $name $key]
            lappend row [ps $now] [ps [change $now $was]] [ps [projected [dict get $routed $name $key] $now $was]]
        }
        lappend rows $row
    }
}
lappend lines {*}[table_lines $rows] ""
if {[llength $failures]} {
    lappend lines "FAILED: [llength $failures] of [llength $cases] cases could not be set up."
} else {
    lappend lines "All [llength $cases] cases set up."
}

set out_file [file join $build_dir detour_budget.txt]
set out [open $out_file w]
foreach line $lines {
    puts $line
    puts $out $line
}
close $out

if {[llength $failures]} {
    error "detour_budget.tcl: [join $failures {; }] ($out_file)"
}
