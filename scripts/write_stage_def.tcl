# ============================================================================
# write_stage_def.tcl: DEF of a stage's database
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
read_db [rxbf_env RXBF_DEF_ODB]

write_def [rxbf_env RXBF_DEF_OUT]
