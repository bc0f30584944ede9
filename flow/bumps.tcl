# ============================================================================
# bumps.tcl: top bump array
# ============================================================================

# Pitch and pad
set bump_pitch 50.0
set bump_pad 16.0

# Columns, west to east, VDD first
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

# Rows, south to north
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

# Bumps of one net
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
