# ============================================================================
# rxbf_top.sdc: top constraints of every mode
# ============================================================================

# Mode from the caller
if {![info exists rxbf_mode] || $rxbf_mode ni {func shift capture impl}} {
    error "rxbf_top.sdc: set rxbf_mode to func, shift, capture or impl before reading this file"
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# Periods by mode (ps)
# A speed grade's mode files set rxbf_core_period before reading this file;
# without it the period is release 1.0's.
if {![info exists rxbf_core_period]} {
    set rxbf_core_period 941.0
}
if {$rxbf_mode eq "shift"} {
    set core_period 10000.0
    set seq_period 10000.0
} else {
    set core_period $rxbf_core_period
    set seq_period 5000.0
}
# Clocks, uncertainty and tree
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_seq -period $seq_period [get_ports clk_seq]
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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------
if {$rxbf_mode eq "func"} {
    # In functional use scan shift and the test bypasses are off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$rxbf_mode eq "impl"} {
    # In the flow scan_en and test_mode stay free, so that the scan-shift paths
    # are placed and repaired with the functional ones and the nets behind
    # test_mode get their slew and load repaired. Every sign-off mode holds
    # test_mode constant, and sign-off's timer still checks slew on a constant
    # net where the flow's reports none.
} elseif {$rxbf_mode eq "shift"} {
    # Scan shift selects the chains and bypasses the reset synchronizers.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # At-speed capture takes the functional D inputs with the reset synchronizers
    # bypassed.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    # The tester holds both resets inactive during capture, because resets are
    # applied and shifted only in shift, where their ports are timed.
    set_case_analysis 1 [get_ports {rst_core_n rst_seq_n}]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
# A BUFx4 drives every input, clocks included. The beam outputs carry 10 fF
# because the image processor is across the die. Timing views are written
# with ::rxbf_no_drivers set, so that no driver enters their arcs.
if {![info exists ::rxbf_no_drivers] || !$::rxbf_no_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [get_ports {cmd_ready scan_out[*]}]
set_load 10 [get_ports {beam_data[*] beam_index[*] beam_last beam_valid}]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set seq_edge [at_mean_arrival clk_seq]

# Scan ports by clock
# Chain 32 is the top's clk_seq chain, and every other chain runs on clk_core.
set core_scan_in {}
set core_scan_out {}
for {set i 0} {$i < 40} {incr i} {
    if {$i != 32} {
        lappend core_scan_in "scan_in\[$i\]"
        lappend core_scan_out "scan_out\[$i\]"
    }
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set seq_scan_in [get_ports {scan_in[32]}]
set seq_scan_out [get_ports {scan_out[32]}]

# Functional ports by mode
if {$rxbf_mode eq "shift"} {
    # In shift every port has 40% of the 10 ns period outside.
    set core_in [expr {0.40 * $core_period}]
    set seq_in [expr {0.40 * $seq_period}]
    set core_inputs [get_ports {afe_data[*] afe_strobe beam_ready rst_core_n}]
    set seq_inputs [get_ports {cmd_data[*] cmd_valid rst_seq_n}]
    set core_outputs [get_ports {beam_data[*] beam_index[*] beam_last beam_valid}]
    set seq_outputs [get_ports cmd_ready]
    set_input_delay {*}$core_edge -max $core_in $core_inputs
    set_input_delay {*}$core_edge -min 0 $core_inputs
    set_input_delay {*}$seq_edge -max $seq_in $seq_inputs
    set_input_delay {*}$seq_edge -min 0 $seq_inputs
    set_output_delay {*}$core_edge -max $core_in $core_outputs
    set_output_delay {*}$core_edge -min 0 $core_outputs
    set_output_delay {*}$seq_edge -max $seq_in $seq_outputs
    set_output_delay {*}$seq_edge -min 0 $seq_outputs
} else {
    # AFE bus and strobe, 470 ps
    set_input_delay {*}$core_edge -max 470 [get_ports {afe_data[*] afe_strobe}]
    set_input_delay {*}$core_edge -min 0 [get_ports {afe_data[*] afe_strobe}]
    # Command stream, 2.2 ns
    set_input_delay {*}$seq_edge -max 2200 [get_ports {cmd_data[*] cmd_valid}]
    set_input_delay {*}$seq_edge -min 0 [get_ports {cmd_data[*] cmd_valid}]
    set_output_delay {*}$seq_edge -max 2200 [get_ports cmd_ready]
    set_output_delay {*}$seq_edge -min 0 [get_ports cmd_ready]
    # Beam stream, 612 ps
    set_input_delay {*}$core_edge -max 612 [get_ports beam_ready]
    set_input_delay {*}$core_edge -min 0 [get_ports beam_ready]
    set_output_delay {*}$core_edge -max 612 [get_ports {beam_data[*] beam_index[*] beam_last beam_valid}]
    set_output_delay {*}$core_edge -min 0 [get_ports {beam_data[*] beam_index[*] beam_last beam_valid}]
}

# Scan data, 40% of the chain clock
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_input_delay {*}$seq_edge -max [expr {0.40 * $seq_period}] $seq_scan_in
set_input_delay {*}$seq_edge -min 0 $seq_scan_in
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_output_delay {*}$seq_edge -max [expr {0.40 * $seq_period}] $seq_scan_out
set_output_delay {*}$seq_edge -min 0 $seq_scan_out

# Scan enable
# scan_en reaches the scan flops of both clocks and is timed where it is not
# held constant, in shift with 40% of the period outside on each clock.
if {$rxbf_mode eq "shift"} {
    set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
    set_input_delay {*}$seq_edge -max [expr {0.40 * $seq_period}] [get_ports scan_en] -add_delay
    set_input_delay {*}$seq_edge -min 0 [get_ports scan_en] -add_delay
} elseif {$rxbf_mode eq "impl"} {
    # In the flow scan_en is timed at the core period although it only changes
    # between shift and capture, so nothing counts outside and the period is left
    # to its buffer trees, as in the partition's constraints.
    set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Asynchronous inputs and clock-domain crossings
# ---------------------------------------------------------------------------
# clk_core and clk_seq are asynchronous. The only paths between them are the
# command FIFO (words and Gray pointers), the reset hold-offs and the
# cmd_ready status, each into a two-flop synchronizer or read under the
# FIFO's Gray-pointer handshake. Each crossing is bounded by the shorter
# period of the mode without clock latency, so that a FIFO word settles
# before its pointer is seen and Gray bits stay one sample apart.
set crossing_bound [expr {min($core_period, $seq_period)}]
# Bound the command FIFO, reset hold-off and status crossings from clk_seq into clk_core.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_seq] -to [get_clocks clk_core]
# Bound the Gray read pointer, reset hold-off and status crossings from clk_core into clk_seq.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_seq]
# Hold between asynchronous clocks is no functional check, and the two bounds above keep setup.
set_false_path -hold -from [get_clocks clk_seq] -to [get_clocks clk_core]
# Hold between asynchronous clocks is no functional check, and the two bounds above keep setup.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_seq]

# Reset assertion
if {$rxbf_mode in {func impl}} {
    # The resets are asserted asynchronously and released through two-flop
    # synchronizers in each domain. Each assertion from the ports to the
    # registers' asynchronous pins is bounded by one core period. With test_mode
    # low the ports' other paths, through the synchronizers' bypass gates, carry
    # no change and are not timed.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_seq_n}] -to [all_registers -async_pins]
    # Hold from an asynchronous reset port is no functional check, and the bound above keeps setup.
    set_false_path -hold -from [get_ports {rst_core_n rst_seq_n}]
}
