# ============================================================================
# common.tcl: shared setup of the layout stages
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] variant.tcl]
source tools/pnr_hooks.tcl

# Environment of a stage
proc rxbf_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "the environment variable $name is not set (run the stages through the Makefile)"
    }
    return $::env($name)
}

# Level and folders
set level [rxbf_env RXBF_LEVEL]
if {$level ni {rxbf_group rxbf_top}} {
    error "RXBF_LEVEL is rxbf_group or rxbf_top, not $level"
}

# Threads, at most 4
if {[info exists ::env(RXBF_THREADS)]} {
    set_thread_count [expr {min(4, $::env(RXBF_THREADS))}]
}

set build_dir [rxbf_env RXBF_BUILD]
file mkdir $build_dir
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# Placeable flavours, RVT first
# RVT must come first because the flip-flops, clock buffers and taps are
# taken from the first flavour.
set flow_vts $grade(vts)
if {[info exists ::env(RXBF_VTS)]} {
    set flow_vts $::env(RXBF_VTS)
}
set macros $kit_level_macros($level)

# Partition views for the top
proc block_lef {} {
    return [file join [rxbf_env RXBF_BLOCK] rxbf_group.lef]
}
proc block_lib {corner} {
    return [file join [rxbf_env RXBF_BLOCK] rxbf_group_${corner}.lib]
}

# Technology, cell and macro views
# With two corners, setup is timed at SS and hold at FF in one session. A
# session that writes a view uses a single corner.
proc read_views {corners} {
    global flow_vts macros level
    read_lef [kit_tech_lef]
    foreach lef [kit_cell_lefs $flow_vts] {
        read_lef $lef
    }
    foreach lef [kit_macro_lefs $macros] {
        read_lef $lef
    }
    if {$level eq "rxbf_top"} {
        read_lef [block_lef]
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set libs [concat [kit_cell_libs $corner $flow_vts] [kit_macro_libs $macros]]
        if {$level eq "rxbf_top"} {
            lappend libs [block_lib $corner]
        }
        foreach lib $libs {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# Wire values
# The kit's per-layer table and extraction rules are used rather than one
# average wire, so that estimates put long nets on the upper layers as
# extraction will.
proc set_wire_values {} {
    global kit_dir
    source [file join $kit_dir setRC.tcl]
    pnr_extraction_rules [file join $kit_dir rcx_patterns.rules]
}

# Constraints of one mode
proc read_constraints {mode} {
    global level grade
    read_sdc constraints/${level}$grade(sdc_tag)_${mode}.sdc
}

# Open an earlier stage
proc open_stage {odb {corners {slow fast}} {mode impl}} {
    global kit_dont_use
    read_views $corners
    read_db $odb
    read_constraints $mode
    set_wire_values
    set_dont_use $kit_dont_use
}

# Routing layers
proc set_level_routing_layers {} {
    global level
    if {$level eq "rxbf_group"} {
        set_routing_layers -signal M2-M6 -clock M4-M6
    } else {
        set_routing_layers -signal M2-M7 -clock M4-M7
    }
}

# Database units
proc dbu {} {
    return [[ord::get_db_block] getDbUnitsPerMicron]
}
proc um2dbu {um} {
    return [expr {round($um * [dbu])}]
}
proc dbu2um {d} {
    return [expr {double($d) / [dbu]}]
}

# Stage reports
proc stage_note {stage text} {
    global report_dir
    puts "RXBF $stage: $text"
    set f [open [file join $report_dir $stage.txt] a]
    puts $f $text
    close $f
}

proc stage_begin {stage} {
    global report_dir
    file delete -force [file join $report_dir $stage.txt]
    set ::stage_start [clock milliseconds]
}

proc stage_end {stage} {
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    stage_note $stage [format "run time %.1f s" $seconds]
}

# Cell and macro area
proc design_area_summary {} {
    set block [ord::get_db_block]
    set std_area 0.0
    set std_count 0
    set macro_area 0.0
    set macro_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[dbu2um [$master getWidth]] * [dbu2um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            incr macro_count
        } else {
            set std_area [expr {$std_area + $area}]
            incr std_count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[dbu2um [$core dx]] * [dbu2um [$core dy]]}]
    return [dict create std_count $std_count std_area $std_area macro_count $macro_count \
                macro_area $macro_area core_area $core_area \
                utilization [expr {($std_area + $macro_area) / $core_area}] \
                cell_density [expr {$std_area / ($core_area - $macro_area)}]]
}

# Area summary line
proc area_note {area} {
    return [format "cells %d (%.1f um2), macros %d (%.1f um2), core %.1f um2, utilization (cells + macros) / core %.1f%%, cells over the room macros leave %.1f%%" \
        [dict get $area std_count] [dict get $area std_area] [dict get $area macro_count] \
        [dict get $area macro_area] [dict get $area core_area] [expr {100 * [dict get $area utilization]}] \
        [expr {100 * [dict get $area cell_density]}]]
}
