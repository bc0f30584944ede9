# Harmotome-RXBF: the partition's constraints of one mode as a hand-off view
# (rxbf_group), written from the final layout.
#
#   RXBF_MODE  func, shift or capture (the modes that sign-off times)
#
# Reads RXBF_BUILD/11_eco.odb at the slow corner, extracts its wires, reads
# constraints/rxbf_group_<mode>.sdc with the clock tree built (propagated
# clock; the port budgets then count from the register whose clock arrival
# is nearest the mean, as at_mean_arrival picks it) and writes the
# constraints as the timer holds them, with that reference register named,
# to RXBF_BUILD/rxbf_group_<mode>.sdc. The file stands alone: it
# sources nothing and needs no variable.

source [file join [file dirname [info script]] common.tcl]
if {$level ne "rxbf_group"} {
    error "views_sdc_group.tcl writes the partition's constraints; RXBF_LEVEL is $level"
}
set mode [rxbf_env RXBF_MODE]
if {$mode ni {func shift capture}} {
    error "RXBF_MODE is func, shift or capture, not $mode"
}
stage_begin sdc_$mode
read_views {slow}
read_db [file join $build_dir 11_eco.odb]
set_wire_values
extract_parasitics -for_timing
set ::clock_tree_built 1
read_constraints $mode
set out [file join $build_dir rxbf_group_$mode.sdc]
write_sdc -map_hpins $out
if {![file exists $out] || [file size $out] == 0} {
    error "sdc_$mode: $out was not written"
}
stage_note sdc_$mode "wrote $out"
stage_end sdc_$mode
