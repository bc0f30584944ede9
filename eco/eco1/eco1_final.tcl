# ============================================================================
# eco1_final.tcl: ECO 1 fill, final views and GDS of the top
# ============================================================================

source flow/common.tcl
source flow/skew_util.tcl
source flow/post_cts_top.tcl
set stage 12_final
stage_begin $stage
# Routed database of the ECO
read_views {slow fast}
read_db [file join $build_dir 11_eco1.odb]
set block [ord::get_db_block]
stage_note $stage "the partition's pins in the database agree with its abstract: [check_block_abstract] signal pins"

# ---------------------------------------------------------------------------
# Fillers
# ---------------------------------------------------------------------------
# The ECO took the fillers out, and they come back as in release 1.0. The
# area summary is taken before the fill. Gaps take the kit's decaps where
# they fit (DECAPx10 down to DECAPx1), else fillers, of every placed flavour
# because a gap takes the implant of its neighbours.
set area [design_area_summary]
set fillers {}
foreach v $flow_vts {
    set t [kit_vt_tag $v]
    foreach size {10 6 4 2 1} {
        lappend fillers DECAPx${size}_ASAP7_75t_$t
    }
    lappend fillers FILLER_ASAP7_75t_$t FILLERxp5_ASAP7_75t_$t
}
filler_placement $fillers
# The netlist change drops the database's supply connection rules, so they
# are given again as the power grid stage gives them.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement
stage_note $stage "after the fillers: [cell_note [cell_counts]]"
# Router check on the filled layout
set drc_report [file join $report_dir 12_final_drc.rpt]
detailed_route -check_only -output_drc $drc_report
set violations [drc_count $drc_report]
set faults [pnr_wiring_faults]
stage_note $stage "router's checker on the filled layout: $violations violations; wiring check: $faults faults"
if {$violations > 0 || $faults > 0} {
    error "$stage: $violations routing violations and $faults wiring faults on the filled layout (reports/12_final_drc.rpt)"
}

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------
# The DEF is written before any extraction, which drops the router's patches.
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells [get_lib_cells {*/TAPCELL_* */FILLER* */DECAP*}] [file join $build_dir final.v]

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The kit's SRAMs have no layout and stay empty cells, and so does the
# partition until its GDS exists.
set cell_gds [lmap t [lmap v $flow_vts { kit_vt_tag $v }] { file join $kit_dir gds asap7sc7p5t_28_${t}_220121a.gds }]
set empty {fakeram.*|fakeregfile.*}
set part_gds [file join [rxbf_env RXBF_BLOCK] final.gds]
if {[file exists $part_gds]} {
    lappend cell_gds $part_gds
    stage_note $stage "GDS: the partition's layout merged from $part_gds"
} else {
    append empty "|$part_master_name"
    stage_note $stage "GDS: no partition layout yet ($part_gds does not exist): $part_master_name stays an empty cell"
}
foreach f $cell_gds {
    if {![file exists $f]} {
        error "$stage: missing cell layout $f"
    }
}
pnr_write_gds [file join $kit_dir KLayout asap7.lyt] $cell_gds $empty [file join $build_dir final.gds]

# ---------------------------------------------------------------------------
# Extraction and final timing
# ---------------------------------------------------------------------------
# The SPEF is read before the constraints, so that at_mean_arrival counts on
# these wires, and again after them.
set_wire_values
extract_parasitics
set spef [file join $build_dir final.spef]
write_spef $spef
read_spef $spef
set modes {func shift capture}
stage_note $stage "flow session exceptions: [load_signoff_modes $modes]"
read_spef $spef
stage_note $stage "final, extracted: [scenes_note]"
stage_note $stage "before the fillers: [area_note $area]"
write_mode_reports $stage $modes
write_arrivals [file join $report_dir 12_final_arrivals.txt]
note_file $stage [file join $report_dir 12_final_arrivals.txt]

stage_end $stage
write_db [file join $build_dir 12_final.odb]
