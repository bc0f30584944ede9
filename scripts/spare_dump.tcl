# ============================================================================
# spare_dump.tcl: spare cells, macros and kept cells of a database
# ============================================================================

read_db $::env(RXBF_DUMP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(RXBF_OUT) w]
proc box_um {box} {
    return [format "%.4f %.4f %.4f %.4f" [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
                [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
}

# Spares and macros
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_* $name]} {
        lassign [$inst getLocation] x y
        puts $out "spare $name [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch] [box_um [$inst getBBox]]"
    } elseif {[$master isBlock]} {
        puts $out "macro [$master getName] [box_um [$inst getBBox]]"
    }
}

# Ports and port buffers
# Port buffers are the buffers that the tree stages insert at the ports
# (port_buf at the top, input and output in the partition). Repair buffers and
# clock roots on a port's net are not counted. Before the port buffers are
# inserted, the port's pin stands for its buffer.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lassign [$bterm getFirstPinLocation] ok px py
    if {$ok} {
        set x [expr {double($px) / $dbu}]
        set y [expr {double($py) / $dbu}]
        puts $out [format "port %s %.4f %.4f %.4f %.4f" [$bterm getName] $x $y $x $y]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(port_buf|input|output)[0-9]+$} [$inst getName]]} {
            puts $out "port_buffer [$inst getName] [box_um [$inst getBBox]]"
        }
    }
}

# Output register
foreach inst [$block getInsts] {
    if {[regexp {^u_out_stage\.beam_(data|index|last|valid)} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        puts $out "output_flop [$inst getName] [box_um [$inst getBBox]]"
    }
}
close $out
