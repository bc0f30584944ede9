# ============================================================================
# picture.tcl: picture of a placed level
# ============================================================================

# Environment
foreach name {RXBF_LEVEL RXBF_DEF RXBF_PNG FLOW_HOME} {
    if {![info exists ::env($name)]} { error "picture.tcl: $name is not set" }
}
set level $::env(RXBF_LEVEL)
# Views and layout
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
if {$level eq "rxbf_group"} {
    set macros {fakeram_256x64 fakeram7_64x256}
} else {
    set macros {fakeram7_64x256 fakeregfile_128x64}
}
foreach m $macros {
    read_lef [file join $lef_dir $m.lef]
}
if {$level eq "rxbf_top"} {
    read_lef [file join $::env(RXBF_BLOCK) rxbf_group.lef]
}
read_def $::env(RXBF_DEF)

# Drawing
# The power grid, the lower layers and the taps are hidden so that the
# placement reads.
proc rxbf_draw {} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    # Longer side 1400 pixels
    set box [[ord::get_db_block] getBBox]
    set longer [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
    save_image -resolution [expr {$longer / 1400.0}] $::env(RXBF_PNG)
}
gui::show "rxbf_draw" false
