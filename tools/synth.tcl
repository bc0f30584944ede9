# Harmotome-RXBF synthesis of one level with gatesyn.
#
#   gatesyn flow/synth.tcl LEVEL OUT_DIR SOURCE...
#
# LEVEL is rxbf_group (the partition, synthesized alone) or rxbf_top (the top,
# with rxbf_group kept as a black box: the partition is hardened and placed
# into the top as a macro). Run from the repository's root. Writes into
# OUT_DIR: LEVEL.v (netlist), stages/ (inner stages for eqcheck),
# cells.txt (cell usage), results.txt and timing.txt (estimate and paths).
#
# Settings, and why:
#  - SS libraries (the sign-off corner for setup), RVT first, LVT beside it;
#    SLVT is left out while the placed timing does not need it.
#  - set_register_policy keep and set_keep_registers: every register of the
#    RTL stays under its name, so that the register-level checks of sign-off
#    and eqcheck pair them; -same_polarity: no register stores a complement.
#  - No DFFHQx4 (no scan twin), no scan flops and no clock gates here: the
#    flops are swapped to SDFH after the floorplan (flow/scan_swap.tcl).
#  - The functional constraints with scan_en free (constraints/*_impl.sdc).

if {[llength $argv] < 3} {
    error "usage: gatesyn flow/synth.tcl LEVEL OUT_DIR SOURCE..."
}
set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set sources [lrange $argv 2 end]
if {$level ni {rxbf_group rxbf_top}} {
    error "synth.tcl: LEVEL is rxbf_group or rxbf_top, not $level"
}
# At most 4 threads, so that a run repeats exactly whatever make's THREADS.
set threads 4
if {[info exists ::env(RXBF_THREADS)]} {
    set threads [expr {min(4, $::env(RXBF_THREADS))}]
}
set vts {RVT LVT}
if {[info exists ::env(RXBF_VTS)]} {
    set vts $::env(RXBF_VTS)
}

source flow/kit.tcl
file mkdir $out_dir

set_thread_count $threads
foreach lib [kit_cell_libs slow $vts] {
    read_liberty $lib
}
foreach lib [kit_macro_libs $kit_level_macros($level)] {
    read_liberty $lib
}
set_dont_use $kit_dont_use
read_lef [kit_tech_lef]
read_lef [kit_cell_lefs $vts]
read_lef [kit_macro_lefs $kit_level_macros($level)]

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$level eq "rxbf_top"} {
    read_rtl -top rxbf_top -include rtl -blackbox rxbf_group {*}$sources
} else {
    read_rtl -top rxbf_group -include rtl {*}$sources
}

read_sdc -read_dir /opt/signoff constraints/${level}_impl.sdc

synthesize -stages [file join $out_dir stages]

report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cells.txt]
report_checks -path_count 20 -digits 1 > [file join $out_dir timing.txt]
write_netlist [file join $out_dir $level.v]
