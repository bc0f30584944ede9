# ============================================================================
# place.tcl: stage 4, timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
stage_begin 4_global_place
open_stage [file join $build_dir 3_scan_swap.odb]
set_level_routing_layers

# Target density
# The cells fill only about a third of the partition's free room and an eighth
# of the top's, so the density sets how far the logic spreads. Spread cells
# share out the virus workload's current: on the first floorplan the
# partition's worst drop fell from 0.42% (density 0.62) to 0.39% (0.45) and
# the top's from 1.50% to 1.23% (0.35), with placed setup slack no worse.
if {$level eq "rxbf_group"} {
    set density 0.45
} else {
    set density 0.35
}
global_placement -timing_driven -density $density
estimate_parasitics -placement
report_worst_slack -max -digits 1
stage_note 4_global_place [format "worst setup slack after global placement (SS, estimated wires): %.1f ps" [worst_slack -max]]
stage_end 4_global_place
write_db [file join $build_dir 4_global_place.odb]
