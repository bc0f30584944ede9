# ============================================================================
# views_sdc_group.tcl: partition constraints of one mode, as timed
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
if {$level ne "rxbf_group"} {
    error "views_sdc_group.tcl writes the partition's constraints; RXBF_LEVEL is $level"
}
set mode [rxbf_env RXBF_MODE]
if {$mode ni {func shift capture}} {
    error "RXBF_MODE is func, shift or capture, not $mode"
}
stage_begin sdc_$mode
# Final layout, slow corner
read_views {slow}
read_db [file join $build_dir 11_eco.odb]
set_wire_values
# Constraints on the tree
# The written file names the register whose arrival the port budgets count
# from, so it needs the tree and the extracted wires behind it. It sources
# nothing and needs no variable.
extract_parasitics -for_timing
set ::clock_tree_built 1
read_constraints $mode
# Written constraints
set out [file join $build_dir rxbf_group_$mode.sdc]
write_sdc -map_hpins $out
if {![file exists $out] || [file size $out] == 0} {
    error "sdc_$mode: $out was not written"
}
stage_note sdc_$mode "wrote $out"
stage_end sdc_$mode
