# Harmotome-RXBF group partition (rxbf_group): timing constraints for every mode.
#
# Units are ps and fF (the ASAP7 standard-cell libraries' own units).
# The caller sets the Tcl variable rxbf_mode before reading this file; the
# files rxbf_group_<mode>.sdc beside it do that. Modes as at the top:
#   func     functional use: scan_en = 0, test_mode = 0
#   shift    scan shift at 100 MHz: scan_en = 1, test_mode = 1
#   capture  at-speed capture at the functional period: scan_en = 0, test_mode = 1
#   impl     the physical flow's mode: func with scan_en left free
#
# Optional Tcl variables:
#   ::rxbf_no_drivers  1 leaves out set_driving_cell (for writing timing views,
#                    whose arcs must not contain the port's driver).
#
# Port budgets. The locked limits give none for the partition; these are the
# project's own, derived from the top floorplan (flow/floorplan_top.tcl):
# four partitions of side s = 136 um in a row along the top's south edge,
# channels of 12 um, the top's line sequencer, beam adder and scan pins in
# the north region and on the east edge. Every partition output leaves a
# register and every input except afe_* enters a register (doc/interface.rst
# section 9), so the partition needs little time at its pins:
#   * ctl_*, tbl_*, rst_core_n in, grp_* out: the top gets 55% of the period
#     (518 ps at 941 ps), more than the half period per wire that the plan
#     requires. The longest such top wire runs from the die centre to the
#     north edge of u_group0 or u_group3, about 250 um. The partition keeps
#     941 - 518 - 30 = 393 ps for pin-to-register or register-to-pin.
#   * afe_*: the top's port has 470 ps outside. The strobe then crosses up to
#     290 um of top wire to the farthest partition: 470 + 290 = 760 ps, which
#     leaves 151 ps for the pin register's wire and setup inside. Each data bit
#     lies under its partition: its top path is the port buffer and about
#     10 um of wire, allowed 120 ps, so 470 + 120 = 590 ps for afe_data.
#   * scan_in, scan_out, scan_en: the top's port takes 40% of the period (the
#     locked limits), then up to 530 um of top wire from the east edge to
#     u_group0, allowed 280 ps.
#   * In shift the functional shares are kept and the period is 10 ns.

if {![info exists rxbf_mode] || $rxbf_mode ni {func shift capture impl}} {
    error "rxbf_group.sdc: set rxbf_mode to func, shift, capture or impl before reading this file"
}

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
if {$rxbf_mode eq "shift"} {
    set core_period 10000.0
} else {
    set core_period 941.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation: 5% early and late on every cell and net delay.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The kit's SRAM views are typical only; they are used at every corner with
# 10% early and late on their delays in place of a corner view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------
if {$rxbf_mode eq "func"} {
    # Functional use: scan shift is off and the test bypasses are off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$rxbf_mode eq "impl"} {
    # Test bypasses are off during the flow; scan_en stays free so that the
    # scan-shift paths are placed and repaired together with the functional ones.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$rxbf_mode eq "shift"} {
    # Scan shift: the chains are selected and the test bypasses are on.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # At-speed capture: functional D inputs with the test bypasses on.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ---------------------------------------------------------------------------
# Drivers and loads: as at the top, a BUFx4 drives every input and each
# output carries 5 fF (the top buffers each partition pin where it enters).
# ---------------------------------------------------------------------------
if {![info exists ::rxbf_no_drivers] || !$::rxbf_no_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

set boundary_share 0.55
set strobe_wire 290.0
set afe_bit_wire 120.0
set scan_wire 280.0
if {$rxbf_mode eq "shift"} {
    set afe_outside [expr {0.40 * $core_period}]
} else {
    set afe_outside 470.0
}

set registered_inputs [get_ports {rst_core_n ctl_* tbl_*}]
set_input_delay {*}$core_edge -max [expr {$boundary_share * $core_period}] $registered_inputs
set_input_delay {*}$core_edge -min 0 $registered_inputs
set_output_delay {*}$core_edge -max [expr {$boundary_share * $core_period}] [get_ports grp_*]
set_output_delay {*}$core_edge -min 0 [get_ports grp_*]

set_input_delay {*}$core_edge -max [expr {$afe_outside + $strobe_wire}] [get_ports afe_strobe]
set_input_delay {*}$core_edge -max [expr {$afe_outside + $afe_bit_wire}] [get_ports {afe_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports afe_*]

set_input_delay {*}$core_edge -max [expr {0.40 * $core_period + $scan_wire}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period + $scan_wire}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

if {$rxbf_mode eq "shift"} {
    set_input_delay {*}$core_edge -max [expr {0.40 * $core_period + $scan_wire}] [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
} elseif {$rxbf_mode eq "impl"} {
    # In the flow scan_en is timed at the core period although it only
    # changes between shift and capture: the top wire alone is outside.
    set_input_delay {*}$core_edge -max $scan_wire [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}
