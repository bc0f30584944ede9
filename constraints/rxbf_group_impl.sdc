# ============================================================================
# rxbf_group_impl.sdc: partition constraints, the flow's mode, scan_en free
# ============================================================================

set rxbf_mode impl
source [file join [file dirname [info script]] rxbf_group.sdc]
