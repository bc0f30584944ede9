# ============================================================================
# variant.tcl: outline settings of each release
# ============================================================================

# Releases 1.0 and 1.1
set variant release
if {[info exists ::env(RXBF_VARIANT)] && $::env(RXBF_VARIANT) ne ""} {
    set variant $::env(RXBF_VARIANT)
}
if {$variant ni {release compact}} {
    error "RXBF_VARIANT is release or compact, not $variant"
}
array set outline {
    group_utilization     0.54
    group_aspect          1.0
    group_utilization_tol 0.0
    group_north_band        6.48
    top_m8_width            1.8
}

# Release 2.0, compact derivative
# The partition's core is a little wider than tall, so that the top's north
# region above the row of partitions still holds the coefficient SRAM.
if {$variant eq "compact"} {
    array set outline {
        group_utilization     0.70
        group_aspect          1.02
        group_utilization_tol 0.01
        group_north_band        4.32
        top_m8_width            2.0
    }
}
