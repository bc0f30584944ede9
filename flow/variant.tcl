# ============================================================================
# variant.tcl: outline settings of each release
# ============================================================================

# Releases 1.0 and 1.1
set variant release
if {[info exists ::env(RXBF_VARIANT)] && $::env(RXBF_VARIANT) ne ""} {
    set variant $::env(RXBF_VARIANT)
}
if {$variant ni {release compact grade}} {
    error "RXBF_VARIANT is release, compact or grade, not $variant"
}
array set outline {
    group_utilization     0.54
    group_aspect          1.0
    group_utilization_tol 0.0
    group_north_band        6.48
    top_m8_width            1.8
    group_core_w            {}
    group_core_h            {}
}
# Grade settings: constraint files, flavours of the stages and of the clock
# buffers
array set grade {
    sdc_tag        {}
    vts            {RVT LVT}
    top_clock_vt   RVT
    sram_mw        {fakeram_256x64 2.5 fakeram7_64x256 4.0 fakeregfile_128x64 3.0}
    logic_scale    1.0
    output_slvt    0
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

# Release 3.0, the 1.15 GHz speed grade
# Release 1.0's outline, fixed: the partition's core is release 1.0's
# 128.736 x 129.600 um, which its netlist filled to 54% at the floorplan. The
# stages may take SLVT cells too, the top's clock buffers take the partition's
# LVT, and the grade's constraint files carry its period. The early IR
# estimate takes the SRAM powers of the grade's limits and scales the logic
# with the clock (0.941 / 0.869).
if {$variant eq "grade"} {
    set outline(group_core_w) 128.736
    set outline(group_core_h) 129.600
    set outline(group_utilization_tol) 0.01
    array set grade {
        sdc_tag        _1150
        vts            {RVT LVT SLVT}
        top_clock_vt   LVT
        sram_mw        {fakeram_256x64 2.71 fakeram7_64x256 4.34 fakeregfile_128x64 3.25}
        logic_scale    1.083
        output_slvt    1
    }
}
