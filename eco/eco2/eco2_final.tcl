# ============================================================================
# eco2_final.tcl: ECO 2 final views and GDS of the top
# ============================================================================
# The change moved no cell, so the fillers and decaps of release 3.1 stay as
# they are and none is placed again.

source flow/common.tcl
source flow/skew_util.tcl
source flow/post_cts_top.tcl
set stage 12_final
stage_begin $stage
# Routed database of the ECO
read_views {slow fast}
read_db [file join $build_dir 11_eco2.odb]
set block [ord::get_db_block]
stage_note $stage "the partition's pins in the database agree with its abstract: [check_block_abstract] signal pins"
set area [design_area_summary]
check_placement
stage_note $stage "cells: [cell_note [cell_counts]]"

# Router check on the final layout
set drc_report [file join $report_dir 12_final_drc.rpt]
detailed_route -check_only -output_drc $drc_report
set violations [drc_count $drc_report]
set faults [pnr_wiring_faults]
stage_note $stage "router's checker on the final layout: $violations violations; wiring check: $faults faults"
if {$violations > 0 || $faults > 0} {
    error "$stage: $violations routing violations and $faults wiring faults on the final layout (reports/12_final_drc.rpt)"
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
# The kit's SRAMs have no layout and stay empty cells.
set cell_gds [lmap t [lmap v $flow_vts { kit_vt_tag $v }] { file join $kit_dir gds asap7sc7p5t_28_${t}_220121a.gds }]
set empty {fakeram.*|fakeregfile.*}
set part_gds [file join [rxbf_env RXBF_BLOCK] final.gds]
if {![file exists $part_gds]} {
    error "$stage: the partition's layout $part_gds is missing"
}
lappend cell_gds $part_gds
stage_note $stage "GDS: the partition's layout merged from $part_gds"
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
stage_note $stage "area, fill included: [area_note $area]"
write_mode_reports $stage $modes
write_arrivals [file join $report_dir 12_final_arrivals.txt]
note_file $stage [file join $report_dir 12_final_arrivals.txt]

stage_end $stage
write_db [file join $build_dir 12_final.odb]
