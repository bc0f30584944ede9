# Harmotome-RXBF: the ASAP7 kit files that synthesis and the layout stages read.
#
# Everything is read in place from the installed kit ($FLOW_HOME/platforms/asap7);
# nothing is copied. Sourced by synthesis and by the layout stages
# (flow/common.tcl).
#
# Corners: SS (0.63 V, 100 C) for setup, FF (0.77 V, 25 C) for hold, TT for
# power. Threshold flavours: RVT is the default and gives the flip-flops and
# clock buffers (it is named first); LVT and SLVT are allowed for speed, SLVT
# at most 32% of the cells of a level (scripts/vt_share.py measures it).

if {![info exists ::env(FLOW_HOME)]} {
    error "kit.tcl: FLOW_HOME is not set (the installed flow's folder, such as /opt/orfs/flow)"
}
set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set kit_lib_dir [file join $kit_dir lib NLDM]
set kit_lef_dir [file join $kit_dir lef]

# Flavour tag as in the kit's file names (R, L, SL) and in cell names (_R, _L, _SL).
proc kit_vt_tag {vt} {
    switch -- $vt {
        RVT { return R }
        LVT { return L }
        SLVT { return SL }
        default { error "kit_vt_tag: unknown threshold flavour $vt" }
    }
}

# Corner letters as in the kit's file names.
proc kit_corner_tag {corner} {
    switch -- $corner {
        slow { return SS }
        typical { return TT }
        fast { return FF }
        default { error "kit_corner_tag: unknown corner $corner" }
    }
}

# The standard-cell Liberty files of one corner for the given flavours, the
# sequential library of the first flavour first (it sets the time unit, ps).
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

# Liberty views of the kit's SRAM macros (one typical view each; the SDC
# derates them by 10% at the slow and fast corners).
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

# The SRAM macros of each level.
set kit_level_macros(rxbf_group) {fakeram_256x64 fakeram7_64x256}
set kit_level_macros(rxbf_top) {fakeram7_64x256 fakeregfile_128x64}

# Cells that synthesis and repair may not use:
#  - the kit's sub-unit cells (*xp*, *x1p*), as the kit's own flow bars them
#    for pin access and congestion;
#  - DFFHQx4, which has no scan twin: every flop must be an SDFH after the swap;
#  - scan flops and clock gates, which come only from the scan swap and from
#    the clock-gate wrapper in the RTL.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
