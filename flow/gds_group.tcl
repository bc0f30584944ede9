# ============================================================================
# gds_group.tcl: partition GDS streamed by KLayout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
if {$level ne "rxbf_group"} {
    error "gds_group.tcl streams the partition; RXBF_LEVEL is $level"
}
stage_begin gds

# Inputs and work folder
set def_file [file join $build_dir final.def]
set out [file join $build_dir final.gds]
set work_dir [file join $build_dir gds]
file mkdir $work_dir
if {![file exists $def_file]} {
    error "gds: no $def_file (stage 11_eco writes it)"
}

# Technology with absolute LEF paths
# The kit's asap7.lyt names the technology LEF relative to the DEF's folder,
# so a DEF streamed from elsewhere would lose its vias.
set lefs [concat [list [kit_tech_lef]] [kit_cell_lefs $flow_vts] [kit_macro_lefs $macros]]
set f [open [file join $kit_dir KLayout asap7.lyt] r]
set tech [read $f]
close $f
set lef_entries [join [lmap lef $lefs { string cat "<lef-files>" [file normalize $lef] "</lef-files>" }] ""]
if {[regsub {<lef-files>[^<]*</lef-files>} $tech $lef_entries tech] != 1} {
    error "gds: the kit's asap7.lyt has no single <lef-files> entry to replace"
}
set base [file normalize [file join $kit_dir KLayout]]
regsub {<base-path>[^<]*</base-path>} $tech "<base-path>$base/</base-path>" tech
set tech_file [file join $work_dir asap7_rxbf_group.lyt]
set f [open $tech_file w]
puts -nonewline $f $tech
close $f

# Cell layouts and merge script
set gds_files [lmap vt $flow_vts {
    file join $kit_dir gds asap7sc7p5t_28_[kit_vt_tag $vt]_220121a.gds
}]
foreach gds $gds_files {
    if {![file exists $gds]} {
        error "gds: missing $gds"
    }
}
set merge_script [file join $::env(FLOW_HOME) util def2stream.py]
if {![file exists $merge_script]} {
    error "gds: missing $merge_script"
}

# Merge
# The kit's SRAM views have no layout and stay empty cells of their names, to
# be replaced at chip assembly. Any other empty cell stops the stage.
file delete -force $out
set log_file [file join $build_dir logs gds_klayout.log]
set ::env(GDS_ALLOW_EMPTY) {^fakeram}
set status [catch {
    exec klayout -zz \
        -rd tech_file=[file normalize $tech_file] \
        -rd layer_map= \
        -rd in_def=[file normalize $def_file] \
        -rd design_name=rxbf_group \
        -rd in_files=[join [lmap g $gds_files { file normalize $g }] " "] \
        -rd seal_file= \
        -rd out_file=[file normalize $out] \
        -r $merge_script > $log_file 2>@1
} message]
if {$status} {
    error "gds: KLayout's merge failed ($message); see $log_file"
}
# Merge log
set f [open $log_file r]
set log [read $f]
close $f
if {[regexp {\[ERROR\]} $log] || ![file exists $out] || [file size $out] == 0} {
    error "gds: KLayout's merge reported errors or wrote no GDS; see $log_file"
}
set empty [regexp -all {\[WARNING\] LEF Cell '[^']*' ignored} $log]
stage_note gds [format "KLayout wrote %s (%.1f MB) from final.def; cell layouts from %s; %d empty SRAM cells allowed" \
                    $out [expr {[file size $out] / 1e6}] [join [lmap g $gds_files { file tail $g }] ", "] $empty]
stage_end gds
