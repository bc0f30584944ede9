# Harmotome-RXBF: the top's bump array, shared by the power grid
# (flow/pdn_top.tcl) and the IR check (flow/ir.tcl).
#
# Bumps stand at 50 um in both directions, centred on the die, at least half
# a pad inside its edges; VDD and VSS alternate by column, so each M9 strap
# set runs under a column of same-net bumps 50 um apart (the plan's power
# section). A bump's pad is 16 um wide.

set bump_pitch 50.0
set bump_pad 16.0

# Column positions and their nets: {{x net} ...}, west to east, VDD first.
proc bump_columns {} {
    global bump_pitch bump_pad
    set die [[ord::get_db_block] getDieArea]
    set w [dbu2um [$die dx]]
    set n [expr {int(floor(($w - $bump_pad) / $bump_pitch)) + 1}]
    set x0 [expr {($w - ($n - 1) * $bump_pitch) / 2.0}]
    set columns {}
    for {set k 0} {$k < $n} {incr k} {
        lappend columns [list [expr {$x0 + $k * $bump_pitch}] [expr {$k % 2 == 0 ? "VDD" : "VSS"}]]
    }
    return $columns
}

# Row positions, south to north.
proc bump_rows {} {
    global bump_pitch bump_pad
    set die [[ord::get_db_block] getDieArea]
    set h [dbu2um [$die dy]]
    set n [expr {int(floor(($h - $bump_pad) / $bump_pitch)) + 1}]
    set y0 [expr {($h - ($n - 1) * $bump_pitch) / 2.0}]
    set rows {}
    for {set k 0} {$k < $n} {incr k} {
        lappend rows [expr {$y0 + $k * $bump_pitch}]
    }
    return $rows
}

# The bumps of one net: {{x y} ...}.
proc bump_sites {net} {
    set sites {}
    foreach column [bump_columns] {
        lassign $column x column_net
        if {$column_net ne $net} continue
        foreach y [bump_rows] {
            lappend sites [list $x $y]
        }
    }
    return $sites
}
