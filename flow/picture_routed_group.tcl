# ============================================================================
# picture_routed_group.tcl: picture of the routed partition
# ============================================================================

# Environment
foreach name {RXBF_DEF RXBF_PNG FLOW_HOME} {
    if {![info exists ::env($name)]} { error "picture_routed_group.tcl: $name is not set" }
}
# Views and layout
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach m {fakeram_256x64 fakeram7_64x256} {
    read_lef [file join $lef_dir $m.lef]
}
read_def $::env(RXBF_DEF)

# Drawing
# The supply grid and the filler and tap cells are hidden so that the
# routing reads.
proc rxbf_draw {} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    foreach layer {M1 V1 M7 V7 M8 V8 M9 V9 Pad} {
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
    # Longer side 700 pixels
    set box [[ord::get_db_block] getBBox]
    set longer [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
    save_image -resolution [expr {$longer / 700.0}] $::env(RXBF_PNG)
}
gui::show "rxbf_draw" false
