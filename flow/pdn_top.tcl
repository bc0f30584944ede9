# ============================================================================
# pdn_top.tcl: top power grid, M1 to M9
# ============================================================================

source [file join [file dirname [info script]] bumps.tcl]

# Core edges
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [dbu2um [$core xMin]]
set core_ly [dbu2um [$core yMin]]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 and M6 pairs stand every 2.16 um, twice the partitions' density, because
# the north region holds the filter's MAC array and its three SRAMs, about two
# thirds of the top's own power in some 80 x 45 um. With both at 4.32 um the
# virus workload's static VDD drop there read 2.66%, and 2.04% with the denser
# M8 below.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$top_m7_pitch / 2 - 0.544}] \
    -pitch $top_m7_pitch -offset 1.35 -extend_to_core_ring
# M8 carries each bump column's current sideways to the beam-history SRAMs,
# 25 um from the nearest column of each net. At 1.6 um every 10 um its straps
# carried most of the 13 mV drop there. At 1.8 um every 6 um, 1.2 um apart
# (above the kit's 1.0 um for wide M8 and under its 2.0 um width limit), the
# VDD drop fell from 1.88% to 1.43%.
add_pdn_stripe -grid core -layer M8 -width $outline(top_m8_width) -spacing [expr {3.0 - $outline(top_m8_width)}] \
    -pitch 6.0 -offset 2.0

# M9 under the bump columns
# Four 1.6 um straps under each 16 um pad let the bump feed M9 across its
# whole width.
set m9_width 1.6
set m9_step 4.0
set m9_count 4
set first_column [lindex [bump_columns] 0]
lassign $first_column first_x first_net
if {$first_net ne "VDD"} { error "pdn_top: the first bump column is expected to be VDD" }
for {set j 0} {$j < $m9_count} {incr j} {
    set centre [expr {$first_x + ($j - ($m9_count - 1) / 2.0) * $m9_step}]
    # The offset places the strap's centre and counts from the core edge.
    set offset [expr {$centre - $core_lx}]
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch [expr {2 * $bump_pitch}] \
        -offset $offset -nets VDD
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch [expr {2 * $bump_pitch}] \
        -offset [expr {$offset + $bump_pitch}] -nets VSS
}

# Grid vias
# The cut pitches above M6 keep the vias to the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.080
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rxbf_group} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAM supply bars
# A separate mesh over each SRAM, M5 and M6 every 1.08 um, read a higher drop
# at the beam-history register files (2.50% against 2.30%).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} -halo {1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M9 under every bump column
foreach column [bump_columns] {
    lassign $column x net
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
            set centre [dbu2um [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
            if {abs($centre - $x) <= $bump_pad / 2} { incr found }
        }
    }
    if {$found < $m9_count} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
                puts [format "M9 %s %.3f %.3f" $net [dbu2um [$sbox xMin]] [dbu2um [$sbox xMax]]]
            }
        }
        error [format "pdn_top: %d M9 straps of %s under the bump column at x = %.2f um, expected %d" $found $net $x $m9_count]
    }
}
puts [format "RXBF pdn: %d bump columns (%s first), %d rows; M7 pairs every %.2f um" \
          [llength [bump_columns]] $first_net [llength [bump_rows]] $top_m7_pitch]
