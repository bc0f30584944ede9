# ============================================================================
# skew_flat.tcl: whole design in one session
# ============================================================================

# Flat or by Liberty view
# Flat reads the partition's final netlist and SPEF under each instance, so
# its registers are timed with their own tree. Otherwise the partition is its
# hardened view, seen only through the view's clock insertion.
proc whole_design_mode {} {
    set found {}
    foreach name {RXBF_GROUP_NETLIST RXBF_GROUP_SPEF} {
        if {[info exists ::env($name)] && [file exists $::env($name)]} {
            lappend found $name
        }
    }
    switch -- [llength $found] {
        0 { return liberty }
        2 { return flat }
        default {
            error "whole_design_mode: only $found of the partition's netlist and SPEF exists"
        }
    }
}

# Readable input
proc require_file {path what} {
    if {$path eq "" || ![file readable $path]} {
        error "$what: cannot read '$path'"
    }
    return $path
}

# Link the whole design
proc link_whole_design {mode corner} {
    global flow_vts kit_level_macros
    set top_netlist [require_file [rxbf_env RXBF_TOP_NETLIST] "the top's final netlist"]
    set top_spef [require_file [rxbf_env RXBF_TOP_SPEF] "the top's SPEF"]
    set macros [lsort -unique [concat $kit_level_macros(rxbf_top) $kit_level_macros(rxbf_group)]]
    read_lef [kit_tech_lef]
    foreach lef [kit_cell_lefs $flow_vts] {
        read_lef $lef
    }
    foreach lef [kit_macro_lefs $macros] {
        read_lef $lef
    }
    set libs [concat [kit_cell_libs $corner $flow_vts] [kit_macro_libs $macros]]
    if {$mode eq "liberty"} {
        read_lef [require_file [block_lef] "the partition's abstract"]
        lappend libs [require_file [block_lib $corner] "the partition's $corner view"]
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $top_netlist
    if {$mode eq "flat"} {
        read_verilog [require_file [rxbf_env RXBF_GROUP_NETLIST] "the partition's final netlist"]
        link_design -hier rxbf_top
    } else {
        link_design rxbf_top
    }
    set parts {}
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        # Linked from netlists, the copies after the first are uniquified, as in
        # rxbf_group_u_group1.
        if {[string first / $name] < 0 && [string match rxbf_group* [get_property $inst ref_name]]} {
            lappend parts $name
        }
    }
    if {[llength $parts] != 4} {
        error "link_whole_design: expected 4 instances of rxbf_group, found [llength $parts]"
    }
    set_wire_values
    set spefs [list {} $top_spef]
    if {$mode eq "flat"} {
        set group_spef [require_file [rxbf_env RXBF_GROUP_SPEF] "the partition's SPEF"]
        foreach part $parts {
            lappend spefs $part $group_spef
        }
    }
    # Parasitics come before the constraints, for at_mean_arrival, and again
    # after them for the loads that the SDC sets.
    read_spefs $spefs
    set ::clock_tree_built 1
    read_sdc constraints/rxbf_top$::grade(sdc_tag)_func.sdc
    set_propagated_clock [all_clocks]
    read_spefs $spefs
    return $parts
}

# SPEF by instance path
proc read_spefs {spefs} {
    foreach {path file} $spefs {
        if {$path eq ""} {
            read_spef $file
        } else {
            read_spef -path $path $file
        }
    }
}
