# ============================================================================
# pdn.tcl: stage 2, power grid
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] floorplan_util.tcl]
stage_begin 2_pdn
open_stage [file join $build_dir 1_floorplan.odb]

# Level grid
if {$level eq "rxbf_group"} {
    source [file join [file dirname [info script]] pdn_group.tcl]
} else {
    source [file join [file dirname [info script]] pdn_top.tcl]
}

# Every supply pin connected
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "2_pdn: $unconnected supply pins are not connected"
}
stage_end 2_pdn
write_db [file join $build_dir 2_pdn.odb]
