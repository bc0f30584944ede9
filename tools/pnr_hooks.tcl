# ============================================================================
# pnr_hooks.tcl: laypnr commands that OpenROAD lacks
# ============================================================================

# The layout scripts keep to OpenROAD's commands and call these procedures
# for the steps that only laypnr has, so another place-and-route tool needs
# its own version of this file.

# Extraction rules for extract_parasitics
proc pnr_extraction_rules {rules_file} {
    set_extraction_rules_file $rules_file
}

# Routability of a placed design, true when it will route
proc pnr_routable {report_file} {
    return [check_routability -report_file $report_file]
}

# Opens, dead ends, rings and joints in the wiring
proc pnr_wiring_faults {} {
    return [check_wiring]
}

# Skew repair of a built clock tree, data paths ignored
proc pnr_even_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew -no_timing
}

# Setup, hold and limit repair on extracted routed wires
proc pnr_repair_routed {args} {
    repair_routed_timing {*}$args
}

# Crosstalk cures off: at a top they flood the channels with buffers
proc pnr_noise_cures_off {} {
    set_signoff_parts -noise_cures 0
}

# GDS stream of the database with the cells' layouts merged
proc pnr_write_gds {tech cell_gds allow_empty out} {
    write_gds -tech $tech -cells $cell_gds -allow_empty $allow_empty $out
}

# Functional ECO: the routed design takes on a new netlist, keeping the cells
# that still serve, and returns the number of nets with other pins
proc pnr_take_netlist {netlist} {
    return [update_netlist $netlist]
}

# Placement and routing of the cells and nets that an ECO changed; the first
# call opens the session that global_route -end_incremental closes
proc pnr_place_route_edits {args} {
    return [follow_edits {*}$args]
}
