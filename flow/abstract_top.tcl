# ============================================================================
# abstract_top.tcl: the top's LEF, Liberty and SPEF of one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
if {$level ne "rxbf_top"} {
    error "abstract_top.tcl writes the top's views; RXBF_LEVEL is $level"
}
set corner [rxbf_env RXBF_CORNER]
if {$corner ni {slow typical fast}} {
    error "RXBF_CORNER is slow, typical or fast, not $corner"
}
set db_file [rxbf_env RXBF_VIEWS_ODB]
set out_dir [rxbf_env RXBF_VIEWS_OUT]
file mkdir $out_dir
stage_begin abstract_top_$corner

# One corner a session
# With several corners loaded the fast model gets the slow clock-to-output,
# which hides hold misses at the chip level.
read_views [list $corner]
read_db $db_file
set_wire_values

# Constraints on extracted wires
# The port budgets count from the registers' mean clock arrival on these
# wires, and the loads that the constraints set need a second extraction.
# set_driving_cell stays out, or its delay enters every arc of the model.
extract_parasitics -for_timing
set ::clock_tree_built 1
set ::rxbf_no_drivers 1
read_constraints impl
extract_parasitics -for_timing

# The chip's constraints derate the model as they derate their own cells.
unset_timing_derate

# Timing model
set lib_file [file join $out_dir rxbf_top_$corner.lib]
write_timing_model -library_name rxbf_top_$corner -cell_name rxbf_top $lib_file

# Parasitics
extract_parasitics
write_spef [file join $out_dir rxbf_top_$corner.spef]

# Abstract
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $out_dir rxbf_top.lef]
}

foreach file_name [glob -nocomplain -directory $out_dir rxbf_top_$corner.*] {
    if {[file size $file_name] == 0} {
        error "abstract_top.tcl: $file_name is empty"
    }
}
stage_note abstract_top_$corner "views of [file tail $db_file] (extracted wires, propagated clocks, partition from [block_lib $corner]): $corner"
stage_end abstract_top_$corner
