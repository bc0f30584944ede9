# ============================================================================
# synth.tcl: synthesis of one level with gatesyn
# ============================================================================

# Level, output folder and sources
if {[llength $argv] < 3} {
    error "usage: gatesyn tools/synth.tcl LEVEL OUT_DIR SOURCE..."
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
# Kit views and the release's settings (RXBF_VARIANT)
source flow/kit.tcl
source flow/variant.tcl

# SS libraries, RVT first
# Releases 1.0 to 2.0 take LVT beside it, and the speed grade SLVT as well
# (flow/variant.tcl).
set vts $grade(vts)
if {[info exists ::env(RXBF_VTS)]} {
    set vts $::env(RXBF_VTS)
}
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

# Every register keeps its RTL name and polarity, so that sign-off's register
# checks and eqcheck can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The top keeps the partition as a black box, since the partition is
# hardened and placed into the top as a macro.
if {$level eq "rxbf_top"} {
    read_rtl -top rxbf_top -include rtl -blackbox rxbf_group {*}$sources
} else {
    read_rtl -top rxbf_group -include rtl {*}$sources
}

# Functional constraints with scan_en free
read_sdc -read_dir /opt/signoff constraints/${level}$grade(sdc_tag)_impl.sdc

# Synthesis, with inner stages for eqcheck
synthesize -stages [file join $out_dir stages]

# Reports and netlist
report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cells.txt]
report_checks -path_count 20 -digits 1 > [file join $out_dir timing.txt]
write_netlist [file join $out_dir $level.v]
