# ============================================================================
# views_sdc_top.tcl: the top's constraints of one mode, as timed
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
if {$level ne "rxbf_top"} {
    error "views_sdc_top.tcl writes the top's constraints; RXBF_LEVEL is $level"
}
set mode [rxbf_env RXBF_MODE]
if {$mode ni {func shift capture}} {
    error "RXBF_MODE is func, shift or capture, not $mode"
}
set db_file [rxbf_env RXBF_VIEWS_ODB]
set out_dir [rxbf_env RXBF_VIEWS_OUT]
file mkdir $out_dir
stage_begin sdc_top_$mode

read_views {slow}
read_db $db_file
set_wire_values

# The written file names the register whose arrival the port budgets count
# from, so it needs the tree and the extracted wires behind it.
extract_parasitics -for_timing
set ::clock_tree_built 1
read_constraints $mode

# Written constraints
set out_file [file join $out_dir rxbf_top_$mode.sdc]
write_sdc -map_hpins $out_file
if {![file exists $out_file] || [file size $out_file] == 0} {
    error "sdc_top_$mode: $out_file was not written"
}
stage_note sdc_top_$mode "wrote $out_file from [file tail $db_file]"
stage_end sdc_top_$mode
