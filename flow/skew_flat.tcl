# Harmotome-RXBF: the whole design in one place-and-route session, for the clock skew
# across the hierarchy (flow/skew.tcl) and the flat timing
# (scripts/flat_timing.tcl). Sourced after flow/common.tcl and
# flow/skew_util.tcl.
#
# Two ways to read the design at one corner:
#   flat      the top's final netlist with the partition's final netlist
#             under each of its instances, each level's SPEF (the partition's
#             read once for each instance, with -path); the partitions'
#             registers are timed with their own clock tree
#   liberty   the top's final netlist and SPEF with the partition as its
#             hardened block (LEF and the corner's Liberty view); the
#             partition's registers are seen only through its view's clock
#             insertion (min/max_clock_tree_path)
# Inputs come from the environment: RXBF_TOP_NETLIST, RXBF_TOP_SPEF,
# RXBF_GROUP_NETLIST, RXBF_GROUP_SPEF (and RXBF_BLOCK for the views).

# flat where the partition's netlist and SPEF both exist, liberty where
# neither does; an error where only one does.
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

proc require_file {path what} {
    if {$path eq "" || ![file readable $path]} {
        error "$what: cannot read '$path'"
    }
    return $path
}

# Reads views, netlists and parasitics of the whole design at one corner,
# links rxbf_top and reads its functional constraints with the clock tree
# built. Returns the names of the partition instances.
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
        # Linked from netlists, the copies after the first are uniquified
        # (rxbf_group_u_group1 and so on).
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
    # Parasitics before the constraints (at_mean_arrival in the SDC counts
    # from the registers' mean arrival on these wires) and again after them
    # (loads that the SDC sets are timed once the parasitics are read again).
    read_spefs $spefs
    set ::clock_tree_built 1
    read_sdc constraints/rxbf_top_func.sdc
    set_propagated_clock [all_clocks]
    read_spefs $spefs
    return $parts
}

# Reads {path file} pairs of SPEF; an empty path is the top.
proc read_spefs {spefs} {
    foreach {path file} $spefs {
        if {$path eq ""} {
            read_spef $file
        } else {
            read_spef -path $path $file
        }
    }
}
