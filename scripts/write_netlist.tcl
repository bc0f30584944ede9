# ============================================================================
# write_netlist.tcl: netlist of a stage's database
# ============================================================================

source flow/common.tcl

# Views and database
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
read_db [rxbf_env RXBF_NETLIST_ODB]

write_verilog [rxbf_env RXBF_NETLIST_OUT]
