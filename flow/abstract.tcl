# Harmotome-RXBF: the partition's views for the top and for hand-off
# (rxbf_group only), one corner a session.
#
#   RXBF_ABSTRACT_ODB  the partition's database to take the views from: the
#                      final layout (11_eco.odb) by default in the Makefile
#                      (GROUP_VIEWS_FROM), or an earlier stage's for a top
#                      that starts before the partition is routed
#   RXBF_CORNER        slow, typical or fast: one corner a session, since a
#                      session with several corners writes the slow corner's
#                      clock-to-output into every view
# Writes into RXBF_BUILD:
#   rxbf_group_<corner>.lib   timing model (write_timing_model), from the
#                             flow's constraints (scan_en free) without
#                             set_driving_cell, whose delay would else enter
#                             every arc of the model, and without derates,
#                             which the top's constraints apply
#   rxbf_group_<corner>.spef  the extracted wires (routed database only)
#   rxbf_group.lef            abstract (write_abstract_lef), with the slow
#                             corner's session only: pins on M5 (the
#                             partition's signal pins), supply pins on M6,
#                             every layer used over the die blocked
#   rxbf_group_final.v        netlist of the database without the filler
#                             and tap cells (no logic), with the slow
#                             corner's session only
# A database with a clock tree is timed with propagated clocks, so the model
# carries the tree's insertion delay (min and max clock_tree_path of
# clk_core), which the top's tree allows for; a placed database has an ideal
# clock and the model no insertion delay. The wires are extracted with the
# kit's rules where the database is routed, else estimated from the placement.
# The kit has one set of extraction rules, so the SPEF of every corner holds
# the same wires; each corner's session writes its own.

source [file join [file dirname [info script]] common.tcl]
if {$level ne "rxbf_group"} {
    error "abstract.tcl writes the partition's views; RXBF_LEVEL is $level"
}
set corner [rxbf_env RXBF_CORNER]
if {$corner ni {slow typical fast}} {
    error "RXBF_CORNER is slow, typical or fast, not $corner"
}
set db_file [rxbf_env RXBF_ABSTRACT_ODB]
stage_begin abstract_$corner

read_views [list $corner]
read_db $db_file
set_wire_values
set block [ord::get_db_block]

# Routed: some net has wires. Clock tree: clk_core's port drives buffers.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set tree 1
foreach iterm [[$block findNet clk_core] getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set tree 0
        break
    }
}
proc update_wires {routed} {
    if {$routed} {
        extract_parasitics -for_timing
    } else {
        estimate_parasitics -placement
    }
}

# Wires first, then the constraints on them (the port budgets count from
# the registers' mean clock arrival on the tree), then the wires again for
# the loads that the constraints set.
update_wires $routed
set ::clock_tree_built $tree
set ::rxbf_no_drivers 1
read_constraints impl
update_wires $routed
# The top's constraints derate every arc of the model by 5%, as they do the
# top's own cells; the model is written without the partition's derates so
# that the boundary paths are not derated twice.
unset_timing_derate

write_timing_model -library_name rxbf_group_$corner -cell_name rxbf_group [file join $build_dir rxbf_group_$corner.lib]
if {$routed} {
    extract_parasitics
    write_spef [file join $build_dir rxbf_group_$corner.spef]
}
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $build_dir rxbf_group.lef]
    # Filler and tap cells have no Liberty view: they are named by their LEF masters.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical [file join $build_dir rxbf_group_final.v]
}
stage_note abstract_$corner [format "views of %s (%s, %s): %s" [file tail $db_file] \
                                 [expr {$routed ? "extracted wires" : "estimated wires"}] \
                                 [expr {$tree ? "propagated clock" : "ideal clock"}] $corner]
stage_end abstract_$corner
