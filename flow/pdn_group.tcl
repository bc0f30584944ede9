# ============================================================================
# pdn_group.tcl: partition power grid
# ============================================================================

# Core edges
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [dbu2um [$core xMin]]
set core_ly [dbu2um [$core yMin]]
set core_ux [dbu2um [$core xMax]]
set core_uy [dbu2um [$core yMax]]

# Dense regions
# The virus workload's power peaks between the history columns and above the
# lower history SRAMs, so a second set of pairs halves the pitch there.
set history [instances_of_master fakeram_256x64]
set west_edge $core_lx
set east_edge $core_ux
set lower_top $core_ly
foreach inst $history {
    set box [$inst getBBox]
    set x0 [dbu2um [$box xMin]]
    set x1 [dbu2um [$box xMax]]
    if {$x0 - $core_lx < $core_ux - $x1} {
        set west_edge [expr {max($west_edge, $x1)}]
    } else {
        set east_edge [expr {min($east_edge, $x0)}]
    }
    if {[dbu2um [$box yMin]] - $core_ly < 1.0} {
        set lower_top [expr {max($lower_top, [dbu2um [$box yMax]])}]
    }
}

# Strap sizes
set pitch 4.32
set m5_width 0.120
set m5_spacing 0.072
set m6_width 0.288
set m6_spacing 0.096
set m5_offset 1.08
set m6_offset 1.08

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M6 straps run to the die edge as the partition's supply pins, where the
# top's M7 straps cross and join them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $pitch -offset $m6_offset -extend_to_boundary

# Dense M5 between history columns
set dense_x0 [expr {$west_edge + 2.16}]
set dense_x1 [expr {$east_edge - 2.16}]
set first [expr {ceil(($dense_x0 - $core_lx - $m5_offset - $pitch / 2) / $pitch)}]
set m5_dense_offset [expr {$m5_offset + $pitch / 2 + $first * $pitch}]
set m5_dense_count [expr {int(($dense_x1 - $core_lx - $m5_dense_offset) / $pitch)}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $pitch -offset $m5_dense_offset -number_of_straps $m5_dense_count

# Dense M6 above lower SRAMs
set first [expr {ceil(($lower_top - $core_ly - $m6_offset - $pitch / 2) / $pitch)}]
set m6_dense_offset [expr {$m6_offset + $pitch / 2 + $first * $pitch}]
set m6_dense_count [expr {int(($core_uy - $core_ly - $m6_dense_offset) / $pitch)}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $pitch -offset $m6_dense_offset -number_of_straps $m6_dense_count -extend_to_boundary

# Grid vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo {1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
puts [format "RXBF pdn: M5 and M6 pairs every %.2f um; dense M5 x %.2f..%.2f um (%d pairs), dense M6 y from %.2f um (%d pairs)" \
          $pitch $dense_x0 $dense_x1 $m5_dense_count [expr {$core_ly + $m6_dense_offset}] $m6_dense_count]
