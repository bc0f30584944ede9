# ============================================================================
# kit.tcl: ASAP7 kit files read in place
# ============================================================================

if {![info exists ::env(FLOW_HOME)]} {
    error "kit.tcl: FLOW_HOME is not set (the installed flow's folder, such as /opt/orfs/flow)"
}
set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set kit_lib_dir [file join $kit_dir lib NLDM]
set kit_lef_dir [file join $kit_dir lef]

# Flavour tags
proc kit_vt_tag {vt} {
    switch -- $vt {
        RVT { return R }
        LVT { return L }
        SLVT { return SL }
        default { error "kit_vt_tag: unknown threshold flavour $vt" }
    }
}

# Corner tags
proc kit_corner_tag {corner} {
    switch -- $corner {
        slow { return SS }
        typical { return TT }
        fast { return FF }
        default { error "kit_corner_tag: unknown corner $corner" }
    }
}

# Cell libraries of a corner
# The first flavour's sequential library is read first because it sets the
# time unit (ps).
proc kit_cell_libs {corner vts} {
    global kit_lib_dir
    set c [kit_corner_tag $corner]
    set files {}
    foreach vt $vts {
        lappend files [file join $kit_lib_dir asap7sc7p5t_SEQ_${vt}_${c}_nldm_220123.lib]
        lappend files [file join $kit_lib_dir asap7sc7p5t_INVBUF_${vt}_${c}_nldm_220122.lib.gz]
        lappend files [file join $kit_lib_dir asap7sc7p5t_SIMPLE_${vt}_${c}_nldm_211120.lib.gz]
        lappend files [file join $kit_lib_dir asap7sc7p5t_AO_${vt}_${c}_nldm_211120.lib.gz]
        lappend files [file join $kit_lib_dir asap7sc7p5t_OA_${vt}_${c}_nldm_211120.lib.gz]
    }
    foreach f $files {
        if {![file exists $f]} { error "kit_cell_libs: missing $f" }
    }
    return $files
}

# SRAM libraries
proc kit_macro_libs {macros} {
    global kit_lib_dir
    set files {}
    foreach m $macros {
        set f [file join $kit_lib_dir $m.lib]
        if {![file exists $f]} { error "kit_macro_libs: missing $f" }
        lappend files $f
    }
    return $files
}

# LEF views
proc kit_tech_lef {} {
    global kit_lef_dir
    return [file join $kit_lef_dir asap7_tech_1x_201209.lef]
}

proc kit_cell_lefs {vts} {
    global kit_lef_dir
    set files {}
    foreach vt $vts {
        lappend files [file join $kit_lef_dir asap7sc7p5t_28_[kit_vt_tag $vt]_1x_220121a.lef]
    }
    return $files
}

proc kit_macro_lefs {macros} {
    global kit_lef_dir
    return [lmap m $macros { file join $kit_lef_dir $m.lef }]
}

# SRAMs by level
set kit_level_macros(rxbf_group) {fakeram_256x64 fakeram7_64x256}
set kit_level_macros(rxbf_top) {fakeram7_64x256 fakeregfile_128x64}

# Cells barred from synthesis and repair
# The kit's sub-unit cells (*xp*, *x1p*) are barred for pin access, as in the
# kit's own flow. DFFHQx4 has no scan twin, and scan flops and clock gates
# come only from the scan swap and the RTL's clock-gate wrapper.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
