# ============================================================================
# picture_congestion.tcl: global-route congestion map of the partition
# ============================================================================

# Environment
foreach name {RXBF_DEF RXBF_PNG FLOW_HOME} {
    if {![info exists ::env($name)]} { error "picture_congestion.tcl: $name is not set" }
}

# Views and placement
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach m {fakeram_256x64 fakeram7_64x256} {
    read_lef [file join $lef_dir $m.lef]
}
read_def $::env(RXBF_DEF)

# Global route
# The map needs OpenROAD's own global route of the placement, so the stage's
# layers and adjustments are repeated here. Its overflow is reported beside
# the flow's.
set_thread_count 4
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.2
global_route -allow_congestion -verbose

# Drawing
proc rxbf_draw {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
    gui::set_heatmap Routing ShowLegend 1
    set box [[ord::get_db_block] getBBox]
    set longer [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
    save_image -resolution [expr {$longer / 700.0}] $::env(RXBF_PNG)
}
gui::show "rxbf_draw" false
