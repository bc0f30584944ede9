# ============================================================================
# sram_input_flops.tcl: flavours of the flops that feed SRAM inputs
# ============================================================================

source flow/common.tcl

# Database at SS
open_stage [rxbf_env RXBF_FLOPS_ODB] slow impl

# Flops behind each SRAM input
# The walk goes back through buffers, delay cells and logic to the launching
# registers; clock pins are left out.
set flops [dict create]
set pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
        set pin_name [[$iterm getMTerm] getName]
        if {[string match *clk* $pin_name]} continue
        incr pins
        foreach cell [get_fanin -to [get_pins "[$inst getName]/$pin_name"] -startpoints_only -only_cells] {
            set master [get_property $cell ref_name]
            if {[regexp {^S?DFF|^SDF} $master]} {
                dict set flops [get_full_name $cell] $master
            }
        }
    }
}
if {$pins == 0 || [dict size $flops] == 0} {
    error "sram_input_flops.tcl: no SRAM input or no flop behind one"
}

# Shares by flavour
set counts [dict create R 0 L 0 SL 0]
dict for {name master} $flops {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        error "sram_input_flops.tcl: $name is a $master, of no known flavour"
    }
    dict incr counts $flavour
}
set total [dict size $flops]
set out [open [rxbf_env RXBF_OUT] w]
puts $out [format "%s: %d SRAM input pins, fed by %d flops: RVT %d (%.1f%%), LVT %d (%.1f%%), SLVT %d (%.1f%%)" \
               [rxbf_env RXBF_FLOPS_ODB] $pins $total \
               [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] \
               [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
               [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
close $out
