# ============================================================================
# path_classes.tcl: worst setup path of each path class
# ============================================================================

source flow/common.tcl

# Final layout at SS, func mode
set db_file [rxbf_env RXBF_CLASSES_ODB]
open_stage $db_file slow func
if {$level eq "rxbf_top"} {
    set spef [rxbf_env RXBF_CLASSES_SPEF]
    read_spef $spef
} else {
    extract_parasitics -for_timing
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
if {$level eq "rxbf_top"} {
    read_spef $spef
} else {
    extract_parasitics -for_timing
}

# Worst path of a selection
proc worst {out title args} {
    set path [find_timing_paths -path_delay max {*}$args -group_path_count 1]
    if {[llength $path] == 0} {
        error "path_classes.tcl: no path for $title"
    }
    puts $out [format "%-36s %8.1f ps  %s -> %s" $title [get_property $path slack] \
                   [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Macros of the level
set srams {}
set parts {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] eq "rxbf_group"} {
        lappend parts [$inst getName]
    } else {
        lappend srams [$inst getName]
    }
}

# Classes
set out [open [rxbf_env RXBF_OUT] w]
puts $out "Worst setup path of each class, $level, slow corner, func mode: $db_file"
if {$level eq "rxbf_top"} {
    worst $out "beam_ready in" -from [get_ports beam_ready]
    worst $out "output register to beam_*" -to [get_ports {beam_data[*] beam_index[*] beam_last beam_valid}]
    worst $out "afe_* into the partitions" -from [get_ports afe_*]
    worst $out "into the partitions" -to [get_cells $parts]
    worst $out "out of the partitions" -from [get_cells $parts]
} else {
    worst $out "afe_strobe in" -from [get_ports afe_strobe]
    worst $out "afe_data in" -from [get_ports afe_data*]
    worst $out "scan_in in" -from [get_ports scan_in*]
    worst $out "to outputs" -to [all_outputs]
}
worst $out "SRAM outputs to registers" -from [get_cells $srams]
worst $out "registers to SRAM inputs" -to [get_cells $srams]

# Register to register, inside the level
# Paths that start or end at a port, a partition or an SRAM, and recovery
# checks, are left out.
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    if {[string first / $from] < 0 || [string first / $to] < 0} continue
    if {[regexp {^(u_group\d|.*u_macro|.*u_sram|u_tbl\.u_tbl\d)/} $from] || [regexp {^(u_group\d|.*u_macro|.*u_sram|u_tbl\.u_tbl\d)/} $to]} continue
    if {[regexp {/(RESETN|SETN)$} $to]} continue
    puts $out [format "%-36s %8.1f ps  %s -> %s" "register to register" [get_property $path slack] $from $to]
    if {[incr count] == 5} break
}
if {$count == 0} {
    error "path_classes.tcl: no register to register path"
}
close $out
