# Harmotome-RXBF stage 10 of the partition (rxbf_group): filler cells.
#
# Reads RXBF_BUILD/9_route.odb and fills every gap in every row with the
# kit's filler cells FILLER (two sites) and FILLERxp5 (one site), of each
# flavour that the flow places (RVT, LVT): the filler placer matches the
# threshold implant of a gap's neighbours. Sign-off's ASAP7 layout check wants every row
# filled (wells and implants run on unbroken) and the taps kept. The fillers
# carry only implant shapes and the rails' pins, so they change no routed
# wire, and their supply pins join VDD and VSS by the grid's global
# connections.
#
# No decap cells are placed. The partition has no requirement on dynamic
# supply droop; the static drop that sign-off judges is not changed by
# decap; the kit's decap cells add leakage and draw M1 shapes that, placed
# after routing, can break spacing to the routed pin access.
#
# The stage stops if a row keeps a gap, or if the placement is not legal.
# Writes RXBF_BUILD/10_final.odb and reports/10_final.txt.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts_group.tcl]
set stage 10_final
stage_begin $stage
open_clocked_stage [file join $build_dir 9_route.odb] extraction

place_row_fillers [row_fillers]
check_placement

set gaps [row_gaps]
stage_note $stage "filler cells: [dict get [cell_counts] fillers]; sites left empty in the rows: $gaps"
if {$gaps > 0} {
    error "$stage: $gaps sites stay empty in the rows"
}
stage_note $stage "on extracted wires: [timing_note]"
stage_note $stage [cell_note [cell_counts]]

stage_end $stage
write_db [file join $build_dir 10_final.odb]
