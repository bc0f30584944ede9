# ============================================================================
# rxbf_group.sdc: partition constraints of every mode
# ============================================================================

# Mode from the caller
if {![info exists rxbf_mode] || $rxbf_mode ni {func shift capture impl}} {
    error "rxbf_group.sdc: set rxbf_mode to func, shift, capture or impl before reading this file"
}

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
# Period by mode (ps)
# A speed grade's mode files set rxbf_core_period (and the other rxbf_grade_*
# settings below) before reading this file; without them these are release
# 1.0's.
if {![info exists rxbf_core_period]} {
    set rxbf_core_period 941.0
}
if {$rxbf_mode eq "shift"} {
    set core_period 10000.0
} else {
    set core_period $rxbf_core_period
}
# Clock, uncertainty and tree
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation, 5%
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The kit's SRAM views are typical only, so they take 10% early and late at
# every corner in place of a corner view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------
if {$rxbf_mode eq "func"} {
    # In functional use scan shift and the test bypasses are off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$rxbf_mode eq "impl"} {
    # In the flow the test bypasses are off and scan_en stays free, so that the
    # scan-shift paths are placed and repaired with the functional ones.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$rxbf_mode eq "shift"} {
    # Scan shift selects the chains and turns the test bypasses on.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # At-speed capture takes the functional D inputs with the test bypasses on.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
# As at the top, a BUFx4 drives every input and each output carries 5 fF,
# because the top buffers each partition pin where it enters. Timing views are
# written with ::rxbf_no_drivers set, so that no driver enters their arcs.
if {![info exists ::rxbf_no_drivers] || !$::rxbf_no_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# Top wire allowances
# The top's wires to registered ports get 55% of the period. The strobe
# crosses up to 290 um of top wire to the farthest partition, each AFE bit
# about 10 um under its own, and a scan wire up to 530 um from the east edge.
# The top's AFE ports have 470 ps outside, or 40% of the period in shift.
set boundary_share 0.55
set strobe_wire 290.0
if {[info exists rxbf_grade_strobe_wire]} {
    set strobe_wire $rxbf_grade_strobe_wire
}
set afe_bit_wire 120.0
set scan_wire 280.0
if {$rxbf_mode eq "shift"} {
    set afe_outside [expr {0.40 * $core_period}]
} else {
    set afe_outside 470.0
}

# Registered ports
set registered_inputs [get_ports {rst_core_n ctl_* tbl_*}]
set_input_delay {*}$core_edge -max [expr {$boundary_share * $core_period}] $registered_inputs
set_input_delay {*}$core_edge -min 0 $registered_inputs
set_output_delay {*}$core_edge -max [expr {$boundary_share * $core_period}] [get_ports grp_*]
set_output_delay {*}$core_edge -min 0 [get_ports grp_*]

# AFE inputs
set_input_delay {*}$core_edge -max [expr {$afe_outside + $strobe_wire}] [get_ports afe_strobe]
set_input_delay {*}$core_edge -max [expr {$afe_outside + $afe_bit_wire}] [get_ports {afe_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports afe_*]

# Scan data, 40% at the top's port
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period + $scan_wire}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period + $scan_wire}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# Scan enable
if {$rxbf_mode eq "shift"} {
    set_input_delay {*}$core_edge -max [expr {0.40 * $core_period + $scan_wire}] [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
} elseif {$rxbf_mode eq "impl"} {
    # In the flow scan_en is timed at the core period although it only changes
    # between shift and capture, so only the top wire counts outside.
    set_input_delay {*}$core_edge -max $scan_wire [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}
