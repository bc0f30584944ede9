# Harmotome-RXBF stage 10 of the top (rxbf_top): the final layout and its
# files.
#
# Reads RXBF_BUILD/9_eco.odb (routed, with the ECO's repairs), fills the
# gaps in the rows with the kit's decoupling and filler cells, joins their
# supply pins, checks the routing again, and writes, into RXBF_BUILD:
#   10_final.odb, final.odb   the final database
#   final.def                 the layout as sign-off reads it ([files] def of
#                             signoff/rxbf_top.toml), written before any
#                             extraction, which drops the router's patches
#   final.v                   the routed netlist (the partitions and SRAMs as
#                             instances of their cells; taps, fillers and
#                             decoupling cells left out)
#   final.gds                 the layout with the kit's cell layouts and the
#                             partition's final GDS (RXBF_BLOCK/final.gds)
#                             where it exists; the kit's SRAM macros have no
#                             layout and stay empty cells, and so does the
#                             partition while its GDS does not exist (the
#                             stage's report says which)
#   final.spef                extracted with the kit's rules (one RC set,
#                             every corner)
# and reports/10_final.txt: the cells, the timing on the extracted wires in
# sign-off's modes (func, shift, capture at SS and FF) and the clock
# arrivals; reports/10_final_MODE_*: the worst paths of each mode.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] skew_util.tcl]
source [file join [file dirname [info script]] post_cts_top.tcl]
set stage 10_final
stage_begin $stage
read_views {slow fast}
read_db [file join $build_dir 9_eco.odb]
set block [ord::get_db_block]
stage_note $stage "the partition's pins in the database agree with its abstract: [check_block_abstract] signal pins"

# --- Fillers ---------------------------------------------------------------------
# The cells are counted before the fillers (the area summary is of the
# design's own cells). The gaps take the kit's decoupling cells where they
# fit (DECAPx10 down to DECAPx1, 22 to 2 sites), else its fillers, of every
# flavour that the flow places, since a gap takes the implant of the cells
# beside it; the decoupling cells also serve the supply under the virus
# workload. The router's checker then runs on the filled layout, and the
# stage stops if the new cells broke a rule against the routed wires.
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
global_connect
check_placement
stage_note $stage "after the fillers: [cell_note [cell_counts]]"
set drc_report [file join $report_dir 10_final_drc.rpt]
detailed_route -check_only -output_drc $drc_report
set violations [drc_count $drc_report]
set faults [pnr_wiring_faults]
stage_note $stage "router's checker on the filled layout: $violations violations; wiring check: $faults faults"
if {$violations > 0 || $faults > 0} {
    error "$stage: $violations routing violations and $faults wiring faults on the filled layout (reports/10_final_drc.rpt)"
}

# --- Database, DEF, netlist ----------------------------------------------------------
# The netlist leaves out the cells without function: taps, fillers and
# decoupling cells.
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells [get_lib_cells {*/TAPCELL_* */FILLER* */DECAP*}] [file join $build_dir final.v]

# --- GDS ---------------------------------------------------------------------------------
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

# --- Extraction and the final timing ------------------------------------------------------
# The SPEF is read before the constraints (at_mean_arrival in the SDC counts
# from the registers' mean arrival on these wires) and again after them.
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
write_arrivals [file join $report_dir 10_final_arrivals.txt]
note_file $stage [file join $report_dir 10_final_arrivals.txt]

stage_end $stage
write_db [file join $build_dir 10_final.odb]
