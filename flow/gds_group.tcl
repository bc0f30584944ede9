# Harmotome-RXBF: the partition's GDS (rxbf_group), streamed by KLayout.
#
# Reads RXBF_BUILD/final.def, the final layout that stage 11_eco wrote (and
# sign-off reads), and streams it as RXBF_BUILD/final.gds ([files] gds in
# signoff/rxbf_group.toml) with KLayout's LEF/DEF reader and the installed
# flow's merge script ($FLOW_HOME/util/def2stream.py), both used in place:
#  - the kit's KLayout technology (asap7.lyt) gives the layer map; a copy
#    made at run time in RXBF_BUILD/gds/ names the LEF files with absolute
#    paths (the kit's copy names the technology LEF relative to the DEF's
#    folder, and a DEF streamed from elsewhere would lose its vias): the
#    technology LEF, the cell LEFs of the flavours that the flow places and
#    the SRAMs' LEFs;
#  - the standard cells' layouts come unchanged from the kit's GDS files of
#    those flavours, read in place, and stay instances of their own cells;
#  - the kit's SRAM views (fakeram_256x64, fakeram7_64x256) have no layout:
#    they stay empty cells of their names (GDS_ALLOW_EMPTY=^fakeram), to be
#    replaced by the memories' layouts at chip assembly. Any other empty
#    cell, or a cell that nothing places, is an error of the merge and
#    stops the stage. Sign-off's drc sees no shapes inside the SRAMs; its
#    lvs takes each as a black box whose LEF pins are compared.
# Writes RXBF_BUILD/final.gds and logs/gds_klayout.log.

source [file join [file dirname [info script]] common.tcl]
if {$level ne "rxbf_group"} {
    error "gds_group.tcl streams the partition; RXBF_LEVEL is $level"
}
stage_begin gds

set def_file [file join $build_dir final.def]
set out [file join $build_dir final.gds]
set work_dir [file join $build_dir gds]
file mkdir $work_dir
if {![file exists $def_file]} {
    error "gds: no $def_file (stage 11_eco writes it)"
}

# The technology copy with absolute LEF paths.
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
