# ============================================================================
# abstract.tcl: partition views of one corner
# ============================================================================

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

# One corner a session
# A session with several corners writes the slow corner's clock-to-output
# into every view.
read_views [list $corner]
read_db $db_file
set_wire_values
set block [ord::get_db_block]

# Routed database and built tree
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
# Extracted or estimated wires
proc update_wires {routed} {
    if {$routed} {
        extract_parasitics -for_timing
    } else {
        estimate_parasitics -placement
    }
}

# Constraints on the wires
# set_driving_cell stays out, or its delay enters every arc of the model.
update_wires $routed
set ::clock_tree_built $tree
set ::rxbf_no_drivers 1
read_constraints impl
update_wires $routed
# The model is written without the partition's derates, because the top's
# constraints derate every arc of it as they derate the top's own cells.
unset_timing_derate

# Timing model and parasitics
write_timing_model -library_name rxbf_group_$corner -cell_name rxbf_group [file join $build_dir rxbf_group_$corner.lib]
if {$routed} {
    extract_parasitics
    write_spef [file join $build_dir rxbf_group_$corner.spef]
}
# Abstract and netlist, slow corner only
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $build_dir rxbf_group.lef]
    # Filler and tap cells have no Liberty view, so they are named by their LEF
    # masters.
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
