# ============================================================================
# floorplan.tcl: stage 1, die, macros, pins and taps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] floorplan_util.tcl]
stage_begin 1_floorplan

# Netlist and constraints
read_views {slow fast}
read_verilog [rxbf_env RXBF_NETLIST]
link_design $level
read_constraints impl
set_wire_values
set_dont_use $kit_dont_use

# Level floorplan and taps
if {$level eq "rxbf_group"} {
    source [file join [file dirname [info script]] floorplan_group.tcl]
} else {
    source [file join [file dirname [info script]] floorplan_top.tcl]
}
insert_taps $halo_x $halo_y

# Summary
set area [design_area_summary]
stage_note 1_floorplan [area_note $area]
set die [[ord::get_db_block] getDieArea]
stage_note 1_floorplan [format "die %.3f x %.3f um" [dbu2um [$die dx]] [dbu2um [$die dy]]]
stage_end 1_floorplan
write_db [file join $build_dir 1_floorplan.odb]
