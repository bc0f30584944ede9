# ============================================================================
# ci_flow_checks.tcl: constraints, placement and supplies of a placed level
# ============================================================================

source flow/common.tcl

set mode [rxbf_env RXBF_MODE]
open_stage [rxbf_env RXBF_CHECK_ODB] {slow fast} $mode
set block [ord::get_db_block]
set failures 0

# Pass or fail line
proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
estimate_parasitics -placement
verdict [check_setup -verbose] "$mode: check_setup finds no gap in the constraints"

# The layout itself is judged in the flow's impl mode only.
if {$mode eq "impl"} {

    # ------------------------------------------------------------------------
    # Placement
    # ------------------------------------------------------------------------
    set ok [expr {![catch {check_placement -verbose} message]}]
    verdict $ok "legal placement[expr {$ok ? "" : ": $message"}]"

    # Macro placement
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site_w [[$row getSite] getWidth]
    set row_h [[$row getSite] getHeight]
    set macro_insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_insts $inst
        }
    }
    set faults {}
    foreach inst $macro_insts {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_w || ([$box yMin] - [$core yMin]) % $row_h} {
            lappend faults "$name off the site and row grid"
        }
        # Kit SRAM pins on M4 meet the M4 tracks only on the 2.16 um grid.
        if {[string match fake* [[$inst getMaster] getName]] && [$box yMin] % [um2dbu 2.16]} {
            lappend faults "$name off the 2.16 um grid in y"
        }
        foreach other $macro_insts {
            set them [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
                [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    verdict [expr {[llength $faults] == 0}] [string trim "[llength $macro_insts] macros fixed, in the core, on the grid, apart [join $faults {, }]"]

    # ------------------------------------------------------------------------
    # Supplies
    # ------------------------------------------------------------------------
    set unconnected {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    verdict [expr {[llength $unconnected] == 0}] \
        [string trim "supply pins on their rail: [llength $unconnected] off it [lrange $unconnected 0 4]"]

    # Grid connectivity
    foreach net {VDD VSS} {
        set ok [expr {![catch {check_power_grid -net $net} message]}]
        verdict $ok "$net grid connected[expr {$ok ? "" : ": $message"}]"
    }
}

# Verdict
puts "flow checks of $level in $mode: $failures failed"
if {$failures > 0} {
    error "flow checks of $level in $mode failed"
}
