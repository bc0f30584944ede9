# ============================================================================
# fill_group.tcl: stage 10, filler cells in every row gap
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_cts_group.tcl]
set stage 10_final
stage_begin $stage
open_clocked_stage [file join $build_dir 9_route.odb] extraction

# Fillers, no decaps
# No decap is placed. The static drop that sign-off judges does not change
# with decap, and the kit's decaps add leakage and M1 shapes that can break
# spacing to the routed pin access.
place_row_fillers [row_fillers]
check_placement

# Every row filled
set gaps [row_gaps]
stage_note $stage "filler cells: [dict get [cell_counts] fillers]; sites left empty in the rows: $gaps"
if {$gaps > 0} {
    error "$stage: $gaps sites stay empty in the rows"
}
stage_note $stage "on extracted wires: [timing_note]"
stage_note $stage [cell_note [cell_counts]]

stage_end $stage
write_db [file join $build_dir 10_final.odb]
