# Harmotome-RXBF: the partition's views for the top (rxbf_group only).
#
#   RXBF_ABSTRACT_ODB  the partition's database to take the views from
#   RXBF_CORNER        slow, typical or fast: one corner a session, since a
#                      session with several corners writes the slow corner's
#                      clock-to-output into every view
# Writes into RXBF_BUILD:
#   rxbf_group_<corner>.lib  timing model (write_timing_model), from the
#                            flow's constraints (scan_en free) without
#                            set_driving_cell, whose delay would else enter
#                            every arc of the model, and without derates,
#                            which the top's constraints apply
#   rxbf_group.lef           abstract (write_abstract_lef), with the slow
#                            corner's session only
# While the partition is only placed, its clock is ideal and the model has no
# clock-tree latency; the views are written again from later stages.

source [file join [file dirname [info script]] common.tcl]
if {$level ne "rxbf_group"} {
    error "abstract.tcl writes the partition's views; RXBF_LEVEL is $level"
}
set corner [rxbf_env RXBF_CORNER]
if {$corner ni {slow typical fast}} {
    error "RXBF_CORNER is slow, typical or fast, not $corner"
}
stage_begin abstract_$corner

read_views [list $corner]
read_db [rxbf_env RXBF_ABSTRACT_ODB]
set ::rxbf_no_drivers 1
read_constraints impl
set_wire_values
# The top's constraints derate every arc of the model by 5%, as they do the
# top's own cells; the model is written without the partition's derates so
# that the boundary paths are not derated twice.
unset_timing_derate
estimate_parasitics -placement

write_timing_model -library_name rxbf_group_$corner -cell_name rxbf_group [file join $build_dir rxbf_group_$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $build_dir rxbf_group.lef]
}
stage_end abstract_$corner
